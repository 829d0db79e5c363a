// Memory BIST on the netlist

`timescale 1ns/1ps

module bist_tb;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_BIST_CTRL = 12'h020;
  localparam logic [11:0] REG_BIST_STATUS = 12'h024;
  localparam logic [11:0] REG_BIST_FAIL_ADDR = 12'h040;
  localparam int POLLS = 300;

  // Mission clocks
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  always #0.5 core_clk = !core_clk;
  always #5 apb_clk = !apb_clk;

  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  wire tck;
  wire tms;
  wire tdi;
  wire tdo;
  wire trst_n;
  wire [11:0] apb_paddr;
  wire apb_psel;
  wire apb_penable;
  wire apb_pwrite;
  wire [31:0] apb_pwdata;
  wire [3:0] apb_pstrb;
  wire apb_pready;
  wire [31:0] apb_prdata;
  wire apb_pslverr;
  wire [511:0] ring_out_data;
  wire [63:0] ring_out_ctrl;
  wire s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire [31:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire m_axis_tuser;
  wire m_axis_tvalid;
  wire [15:0] scan_out;

  check_tap u_tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo)
  );

  check_apb u_apb (
    .apb_clk(apb_clk),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pready(apb_pready),
    .apb_prdata(apb_prdata),
    .apb_pslverr(apb_pslverr)
  );

  lzd dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_in_data(512'd0),
    .ring_in_ctrl(64'd0),
    .ring_out_data(ring_out_data),
    .ring_out_ctrl(ring_out_ctrl),
    .s_axis_tdata(128'd0),
    .s_axis_tkeep(16'd0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pready(apb_pready),
    .apb_prdata(apb_prdata),
    .apb_pslverr(apb_pslverr),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  logic [31:0] read_data;
  logic error;

  // Poll BIST_STATUS until a run that the wanted port started is done
  task automatic wait_done(input string label, input logic tap_source);
    int polls;
    polls = 0;
    do begin
      u_apb.access(1'b0, REG_BIST_STATUS, 32'd0, read_data, error);
      polls++;
      if (polls == 1) begin
        $display("BIST %s first_status %h", label, read_data);
      end
    end while (!(read_data[1] === 1'b1 && read_data[0] === 1'b0 && read_data[4] === tap_source) && polls < POLLS);
    $display("BIST %s polls %0d", label, polls);
    $display("BIST %s status %h error %b", label, read_data, error);
    for (int macro = 0; macro < 12; macro++) begin
      u_apb.access(1'b0, REG_BIST_FAIL_ADDR + 12'(4 * macro), 32'd0, read_data, error);
      $display("BIST %s fail_addr %0d %h", label, macro, read_data);
    end
  endtask

  initial begin
    logic [127:0] captured;
    logic [3:0] instruction;

    // Release the resets with the clocks running
    #50;
    @(negedge apb_clk);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    u_tap.reset();
    u_tap.shift_dr(128'd0, 32, captured);
    $display("BIST idcode %h", captured[31:0]);
    u_apb.access(1'b0, REG_ID, 32'd0, read_data, error);
    $display("BIST id %h error %b", read_data, error);

    // Start from APB
    u_apb.access(1'b1, REG_BIST_CTRL, 32'd1, read_data, error);
    $display("BIST apb start error %b", error);
    wait_done("apb", 1'b0);

    // Start from the TAP
    u_tap.write_ir(4'h9, instruction);
    u_tap.shift_dr(128'd1, 1, captured);
    $display("BIST tap start");
    wait_done("tap", 1'b1);

    // Read the TAP's copy once it has followed the core
    repeat (16) @(posedge tck);
    u_tap.write_ir(4'hA, instruction);
    u_tap.shift_dr(128'd0, 112, captured);
    $display("BIST tap_status %h", captured[111:0]);
    $display("BIST done");
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("BIST watchdog at %0t", $time);
    $finish;
  end

endmodule
