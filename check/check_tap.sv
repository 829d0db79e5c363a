// IEEE 1149.1 driver for the netlist harnesses

`timescale 1ns/1ps

module check_tap #(
  parameter real PERIOD_NS = 20.0
) (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
  end

  always #(PERIOD_NS / 2.0) tck = !tck;

  // Drive after the falling edge and take tdo at the rising edge
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // Pulse trst_n, then walk to Run-Test/Idle
  task automatic reset();
    logic ignored;
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    repeat (5) step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
  endtask

  // Load an instruction from Run-Test/Idle and return what the IR captured
  task automatic write_ir(input logic [3:0] code, output logic [3:0] captured);
    logic ignored;
    step(1'b1, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    for (int index = 0; index < 4; index++) begin
      step(index == 3, code[index], captured[index]);
    end
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
  endtask

  // Shift a data register of the given length from Run-Test/Idle, least significant bit first
  task automatic shift_dr(input logic [127:0] data, input int length, output logic [127:0] captured);
    logic ignored;
    captured = '0;
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    for (int index = 0; index < length; index++) begin
      step(index == length - 1, data[index], captured[index]);
    end
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
  endtask

endmodule
