// Unknown control outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic trst_n = 1'b0;

  logic [511:0] ring_in_data;
  logic [63:0] ring_in_ctrl;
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
  wire tdo;
  wire [15:0] scan_out;

  lzd dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_ctrl(ring_in_ctrl),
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
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Mission clocks
  always #0.5 core_clk = !core_clk;
  always #5 apb_clk = !apb_clk;
  always #10 tck = !tck;

  // Drive the ring with defined data from the first edge
  initial begin
    ring_in_data = '0;
    ring_in_ctrl = '0;
    forever begin
      @(posedge core_clk);
      #0.1;
      for (int word = 0; word < 16; word++) begin
        ring_in_data[32 * word +: 32] = $urandom;
      end
      ring_in_ctrl = {$urandom, $urandom};
    end
  end

  // Count samples and unknowns per output
  int samples[string];
  int unknowns[string];
  int reported;

  // Narrow outputs are zero-extended, so the upper bits never read as unknown.
  task automatic sample(string name, logic [1023:0] value, int cycle);
    samples[name] = samples.exists(name) ? samples[name] + 1 : 1;
    if (!unknowns.exists(name)) begin
      unknowns[name] = 0;
    end
    if ($isunknown(value)) begin
      unknowns[name]++;
      if (reported < 20) begin
        $display("XCHECK unknown %s = %0h at %0t ps, clock cycle %0d", name, value, $time, cycle);
        reported++;
      end
    end
  endtask

  // Judge each output in the middle of its clock's cycle once the reset has acted
  int core_cycle;
  int apb_cycle;
  int tck_cycle;
  bit checking;

  always @(negedge core_clk) begin
    core_cycle++;
    if (checking && core_cycle > 4) begin
      sample("s_axis_tready", s_axis_tready, core_cycle);
      sample("m_axis_tvalid", m_axis_tvalid, core_cycle);
      sample("m_axis_tlast", m_axis_tlast, core_cycle);
      sample("m_axis_tuser", m_axis_tuser, core_cycle);
      sample("m_axis_tkeep", m_axis_tkeep, core_cycle);
    end
    if (checking && core_cycle >= 2) begin
      sample("ring_out_data", ring_out_data, core_cycle);
      sample("ring_out_ctrl", ring_out_ctrl, core_cycle);
    end
  end

  always @(negedge apb_clk) begin
    apb_cycle++;
    if (checking && apb_cycle > 4) begin
      sample("apb_pready", apb_pready, apb_cycle);
      sample("apb_pslverr", apb_pslverr, apb_cycle);
    end
  end

  always @(posedge tck) begin
    tck_cycle++;
    if (checking && tck_cycle > 1) begin
      sample("tdo", tdo, tck_cycle);
    end
  end

  // Hold all three resets with the clocks running, then release them
  int reset_ns;
  int run_ns;

  initial begin
    if (!$value$plusargs("reset_ns=%d", reset_ns)) begin
      reset_ns = 400;
    end
    if (!$value$plusargs("run_ns=%d", run_ns)) begin
      run_ns = 1000;
    end
    $display("XCHECK resets low for %0d ns, released for %0d ns", reset_ns, run_ns);
    checking = 1'b1;
    #(reset_ns * 1ns);
    @(negedge apb_clk);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    trst_n = 1'b1;
    $display("XCHECK resets released at %0t ps", $time);
    #(run_ns * 1ns);
    foreach (samples[name]) begin
      $display("XCHECK output %s samples %0d unknown %0d", name, samples[name], unknowns[name]);
    end
    $display("XCHECK done");
    $finish;
  end

endmodule
