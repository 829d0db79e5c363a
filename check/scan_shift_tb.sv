// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_shift_plan::*;

  // One waveform for both scan clocks
  logic scan_clock = 1'b0;
  always #5 scan_clock = !scan_clock;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire tck;
  wire tms;
  wire tdi;
  wire tdo;
  wire trst_n;
  wire [511:0] ring_out_data;
  wire [63:0] ring_out_ctrl;
  wire s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire [31:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire m_axis_tuser;
  wire m_axis_tvalid;
  wire apb_pready;
  wire [31:0] apb_prdata;
  wire apb_pslverr;

  check_tap u_tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo)
  );

  lzd dut (
    .core_clk(scan_clock),
    .core_rst_n(1'b1),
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
    .apb_clk(scan_clock),
    .apb_rst_n(1'b1),
    .apb_paddr(12'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_pready(apb_pready),
    .apb_prdata(apb_prdata),
    .apb_pslverr(apb_pslverr),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  wire [FLOPS-1:0] flop_state;

  scan_shift_probe u_probe (
    .state(flop_state)
  );

  logic [47:0] vectors [CYCLES];
  logic [FLOPS-1:0] states [CHECKS];

  initial begin
    string vector_file;
    string state_file;
    logic [127:0] captured;
    logic [3:0] instruction;
    logic [15:0] expected;
    logic [15:0] mask;
    int compared;
    int mismatches;
    int state_compared;
    int state_mismatches;
    int check;
    int reported;

    // Read the plan
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("states=%s", state_file)) begin
      $fatal(1, "SHIFT needs +vectors= and +states=");
    end
    $readmemh(vector_file, vectors);
    $readmemh(state_file, states);
    $display("SHIFT plan of %0d cycles, %0d flops, %0d state checks", CYCLES, FLOPS, CHECKS);

    // Set test_mode through the TAP
    u_tap.reset();
    u_tap.shift_dr(128'd0, 32, captured);
    $display("SHIFT idcode %h", captured[31:0]);
    u_tap.write_ir(4'h8, instruction);
    $display("SHIFT ir capture %b", instruction);
    u_tap.shift_dr(128'd1, 1, captured);
    u_tap.shift_dr(128'd1, 1, captured);
    $display("SHIFT test_mode %b", captured[0]);

    // Shift, judging scan_out just before each capturing edge
    compared = 0;
    mismatches = 0;
    state_compared = 0;
    state_mismatches = 0;
    check = 0;
    reported = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clock);
      scan_en = 1'b1;
      scan_in = vectors[cycle][47:32];
      expected = vectors[cycle][31:16];
      mask = vectors[cycle][15:0];
      #4;
      for (int chain = 0; chain < 16; chain++) begin
        if (mask[chain]) begin
          compared++;
          if (scan_out[chain] !== expected[chain]) begin
            mismatches++;
            if (reported < 20) begin
              $display("SHIFT out cycle %0d chain %0d read %b expected %b", cycle, chain, scan_out[chain], expected[chain]);
              reported++;
            end
          end
        end
      end
      if (check < CHECKS && cycle == CHECK_CYCLES[check]) begin
        for (int index = 0; index < FLOPS; index++) begin
          state_compared++;
          if (flop_state[index] !== states[check][index]) begin
            state_mismatches++;
            if (reported < 40) begin
              $display("SHIFT state check %0d flop %0d read %b expected %b", check, index, flop_state[index], states[check][index]);
              reported++;
            end
          end
        end
        check++;
      end
    end

    $display("SHIFT scan_out bits %0d mismatches %0d", compared, mismatches);
    $display("SHIFT flop states %0d mismatches %0d", state_compared, state_mismatches);
    $display("SHIFT done");
    $finish;
  end

endmodule
