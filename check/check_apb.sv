// APB4 driver for the netlist harnesses

`timescale 1ns/1ps

module check_apb (
  input  logic apb_clk,
  output logic [11:0] apb_paddr,
  output logic apb_psel,
  output logic apb_penable,
  output logic apb_pwrite,
  output logic [31:0] apb_pwdata,
  output logic [3:0] apb_pstrb,
  input  logic apb_pready,
  input  logic [31:0] apb_prdata,
  input  logic apb_pslverr
);

  initial begin
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    apb_pstrb = '0;
  end

  // One access, driven and judged on the falling edge
  // An access that is still waiting after 100 cycles ends the run.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = 4'hF;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge apb_clk);
      waited++;
      if (waited > 100) begin
        $display("APB no ready for the access to %h after 100 cycles", address);
        $finish;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

endmodule
