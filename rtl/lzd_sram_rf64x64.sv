// 64x64 register file with BIST collar

module lzd_sram_rf64x64 (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic wen,
  input  logic [5:0] waddr,
  input  logic [63:0] wdata,
  input  logic ren,
  input  logic [5:0] raddr,
  output logic [63:0] rdata,
  input  logic bist_mode,
  input  logic bist_clear,
  input  logic bist_valid,
  input  logic bist_write,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  output logic bist_fail,
  output logic [7:0] bist_fail_addr
);

  logic bist_in_range;
  logic mode_q;
  logic op_wen_q;
  logic op_ren_q;
  logic [5:0] op_addr_q;
  logic op_data_q;
  logic check_q;
  logic [5:0] check_addr_q;
  logic check_data_q;
  logic macro_wen;
  logic [5:0] macro_waddr;
  logic [63:0] macro_wdata;
  logic macro_ren;
  logic [5:0] macro_raddr;
  logic mismatch;
  logic collar_load;
  logic collar_clock;
  logic macro_write_clock;
  logic macro_read_clock;

  // Register the BIST operation
  // Drop operations beyond the depth because the engine walks 256 rows.
  assign bist_in_range = bist_addr[7:6] == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_q <= 1'b0;
      op_wen_q <= 1'b0;
      op_ren_q <= 1'b0;
    end else begin
      mode_q <= bist_mode;
      op_wen_q <= bist_mode & bist_valid & bist_in_range & bist_write;
      op_ren_q <= bist_mode & bist_valid & bist_in_range & !bist_write;
    end
  end

  // Gate the collar clock outside BIST
  // The operation and check registers are read only while mode_q or check_q is set, so they may
  // keep stale values while BIST is idle.
  assign collar_load = bist_mode | mode_q;
  lzd_clock_gate u_collar_gate (.clk(clk), .en(collar_load), .test_en(test_en), .gclk(collar_clock));

  always_ff @(posedge collar_clock) begin
    op_addr_q <= bist_addr[5:0];
    op_data_q <= bist_data;
  end

  // Select the macro inputs
  assign macro_wen = mode_q ? op_wen_q : wen;
  assign macro_waddr = mode_q ? op_addr_q : waddr;
  assign macro_wdata = mode_q ? {64{op_data_q}} : wdata;
  assign macro_ren = mode_q ? op_ren_q : ren;
  assign macro_raddr = mode_q ? op_addr_q : raddr;

  // Gate the macro clocks
  lzd_clock_gate u_write_gate (.clk(clk), .en(macro_wen), .test_en(test_en), .gclk(macro_write_clock));
  lzd_clock_gate u_read_gate (.clk(clk), .en(macro_ren), .test_en(test_en), .gclk(macro_read_clock));

  fakeregfile_64x64 u_macro (
    .wclk(macro_write_clock),
    .wen_in(macro_wen),
    .waddr_in(macro_waddr),
    .wdata_in(macro_wdata),
    .wmask_in({64{1'b1}}),
    .rclk(macro_read_clock),
    .ren_in(macro_ren),
    .raddr_in(macro_raddr),
    .rdata_out(rdata)
  );

  // Track the read in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      check_q <= 1'b0;
    end else begin
      check_q <= op_ren_q;
    end
  end

  always_ff @(posedge collar_clock) begin
    check_addr_q <= op_addr_q;
    check_data_q <= op_data_q;
  end

  // Compare and keep the first failure
  assign mismatch = check_q && (rdata != {64{check_data_q}});

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      bist_fail <= 1'b0;
      bist_fail_addr <= '0;
    end else if (mismatch && !bist_fail) begin
      bist_fail <= 1'b1;
      bist_fail_addr <= {{2{1'b0}}, check_addr_q};
    end
  end

endmodule
