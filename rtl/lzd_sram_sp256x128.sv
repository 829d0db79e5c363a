// History bank with BIST collar

module lzd_sram_sp256x128 (
  input  logic clk,
  input  logic rst,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic test_en,
  input  logic bist_mode,
  input  logic bist_clear,
  input  logic bist_valid,
  input  logic bist_write,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  output logic bist_fail,
  output logic [7:0] bist_fail_addr
);

  logic mode_q;
  logic op_ce_q;
  logic op_we_q;
  logic [7:0] op_addr_q;
  logic op_data_q;
  logic check_q;
  logic [7:0] check_addr_q;
  logic check_data_q;
  logic macro_ce;
  logic macro_we;
  logic [7:0] macro_addr;
  logic [127:0] macro_wdata;
  logic mismatch;
  logic collar_load;
  logic collar_clock;
  logic macro_clock;

  // Register the BIST operation
  always_ff @(posedge clk) begin
    if (rst) begin
      mode_q <= 1'b0;
      op_ce_q <= 1'b0;
    end else begin
      mode_q <= bist_mode;
      op_ce_q <= bist_mode & bist_valid;
    end
  end

  // Gate the collar clock outside BIST
  // The operation and check registers are read only while mode_q or check_q is set, so they may
  // keep stale values while BIST is idle.
  assign collar_load = bist_mode | mode_q;
  lzd_clock_gate u_collar_gate (.clk(clk), .en(collar_load), .test_en(test_en), .gclk(collar_clock));

  always_ff @(posedge collar_clock) begin
    op_we_q <= bist_write;
    op_addr_q <= bist_addr;
    op_data_q <= bist_data;
  end

  // Select the macro inputs
  // Hold the macro idle during scan shift to keep shift power down.
  assign macro_ce = (mode_q ? op_ce_q : ce) & !test_en;
  assign macro_we = mode_q ? op_we_q : we;
  assign macro_addr = mode_q ? op_addr_q : addr;
  assign macro_wdata = mode_q ? {128{op_data_q}} : wdata;

  // Gate the macro clock
  lzd_clock_gate u_macro_gate (.clk(clk), .en(macro_ce), .test_en(test_en), .gclk(macro_clock));

  fakeram_256x128 u_macro (
    .clk(macro_clock),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(rdata)
  );

  // Track the read in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      check_q <= 1'b0;
    end else begin
      check_q <= op_ce_q & !op_we_q;
    end
  end

  always_ff @(posedge collar_clock) begin
    check_addr_q <= op_addr_q;
    check_data_q <= op_data_q;
  end

  // Compare and keep the first failure
  assign mismatch = check_q && (rdata != {128{check_data_q}});

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      bist_fail <= 1'b0;
      bist_fail_addr <= '0;
    end else if (mismatch && !bist_fail) begin
      bist_fail <= 1'b1;
      bist_fail_addr <= check_addr_q;
    end
  end

endmodule
