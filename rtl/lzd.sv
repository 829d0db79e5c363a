// Veranda-LZD decompressor top

module lzd
  import lzd_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,

  input  logic [511:0] ring_in_data,
  input  logic [63:0] ring_in_ctrl,
  output logic [511:0] ring_out_data,
  output logic [63:0] ring_out_ctrl,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0] s_axis_tkeep,
  input  logic s_axis_tlast,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,

  output logic [255:0] m_axis_tdata,
  output logic [31:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic m_axis_tuser,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,

  input  logic apb_clk,
  input  logic apb_rst_n,
  input  logic [11:0] apb_paddr,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  output logic apb_pready,
  output logic [31:0] apb_prdata,
  output logic apb_pslverr,

  input  logic tck,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  input  logic trst_n,

  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Core reset
  logic test_mode;
  logic core_rst;

  lzd_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst(core_rst)
  );

  // Result ring
  lzd_ring u_ring (
    .clk(core_clk),
    .ring_in_data(ring_in_data),
    .ring_in_ctrl(ring_in_ctrl),
    .ring_out_data(ring_out_data),
    .ring_out_ctrl(ring_out_ctrl)
  );

  // BIST broadcast
  logic bist_mode;
  logic bist_clear;
  logic bist_valid;
  logic bist_write;
  logic bist_data;
  logic [7:0] bist_addr;
  logic [11:0] macro_fail;
  logic [11:0][7:0] macro_fail_addr;

  // Input buffer
  logic in_valid;
  logic in_ready;
  logic [127:0] in_data;
  logic [4:0] in_bytes;
  logic in_last;
  logic in_buf_idle;

  lzd_in_buf u_in_buf (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .hold(bist_mode),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_bytes(in_bytes),
    .in_last(in_last),
    .idle(in_buf_idle),
    .bist_mode(bist_mode),
    .bist_clear(bist_clear),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(macro_fail[BIST_IN_FIRST +: 2]),
    .bist_fail_addr(macro_fail_addr[BIST_IN_FIRST +: 2])
  );

  // Parser
  logic lit_valid;
  logic lit_ready;
  logic lit_set;
  logic [13:0] lit_addr;
  logic [127:0] lit_data;
  logic [4:0] lit_count;
  logic push_valid;
  logic push_ready;
  desc_t push_desc;
  logic release_valid;
  logic release_set;
  logic parser_idle;

  lzd_parser u_parser (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_bytes(in_bytes),
    .in_last(in_last),
    .lit_valid(lit_valid),
    .lit_ready(lit_ready),
    .lit_set(lit_set),
    .lit_addr(lit_addr),
    .lit_data(lit_data),
    .lit_count(lit_count),
    .desc_valid(push_valid),
    .desc_ready(push_ready),
    .desc(push_desc),
    .release_valid(release_valid),
    .set_busy(),
    .release_set(release_set),
    .idle(parser_idle)
  );

  // Descriptor FIFO
  logic pop_valid;
  logic pop_ready;
  desc_t pop_desc;
  logic desc_fifo_idle;

  lzd_desc_fifo u_desc_fifo (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(scan_en),
    .desc_valid(push_valid),
    .desc_ready(push_ready),
    .desc(push_desc),
    .out_valid(pop_valid),
    .out_ready(pop_ready),
    .out_desc(pop_desc),
    .idle(desc_fifo_idle),
    .bist_mode(bist_mode),
    .bist_clear(bist_clear),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(macro_fail[BIST_DESC_FIRST +: 2]),
    .bist_fail_addr(macro_fail_addr[BIST_DESC_FIRST +: 2])
  );

  // Drain read port
  logic [3:0] drn_en;
  logic drn_set;
  logic [3:0][7:0] drn_row;
  logic [3:0][127:0] drn_rdata;

  // Copy engine
  logic [3:0] rd_en;
  logic [3:0] rd_hold;
  logic rd_set;
  logic [3:0][7:0] rd_row;
  logic [3:0][127:0] rd_data;
  logic [3:0] lk_en;
  logic lk_set;
  logic [3:0][7:0] lk_row;
  logic [3:0][127:0] lk_data;
  logic [3:0][15:0] lk_mask;
  logic [3:0] wr_en;
  logic wr_set;
  logic [3:0][7:0] wr_row;
  logic [3:0][127:0] wr_data;
  logic [3:0][15:0] wr_mask;
  logic [3:0] reserve;
  logic [3:0][3:0] avail;
  logic [3:0] fl_urgent;
  logic [3:0] wr_young;
  logic [3:0] reserve_young;
  logic [3:0][3:0] shared_count;
  logic [3:0] lit_claim;
  logic [1:0] close;
  logic [1:0] set_empty;
  logic blk_valid;
  logic blk_ready;
  logic blk_set;
  logic [14:0] blk_length;
  logic [2:0] blk_error;
  logic copy_idle;

  lzd_copy u_copy (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(scan_en),
    .desc_valid(pop_valid),
    .desc_ready(pop_ready),
    .desc(pop_desc),
    .rd_en(rd_en),
    .rd_hold(rd_hold),
    .rd_set(rd_set),
    .rd_row(rd_row),
    .rd_data(rd_data),
    .lk_en(lk_en),
    .lk_set(lk_set),
    .lk_row(lk_row),
    .lk_data(lk_data),
    .lk_mask(lk_mask),
    .wr_en(wr_en),
    .wr_set(wr_set),
    .wr_row(wr_row),
    .wr_data(wr_data),
    .wr_mask(wr_mask),
    .reserve(reserve),
    .avail(avail),
    .wr_young(wr_young),
    .reserve_young(reserve_young),
    .shared(shared_count),
    .lit_claim(lit_claim),
    .fl_urgent(fl_urgent),
    .close(close),
    .set_empty(set_empty),
    .blk_valid(blk_valid),
    .blk_ready(blk_ready),
    .blk_set(blk_set),
    .blk_length(blk_length),
    .blk_error(blk_error),
    .idle(copy_idle)
  );

  // Write merge buffer
  logic [3:0] fl_en;
  logic [3:0] fl_set;
  logic [3:0][7:0] fl_row;
  logic [3:0][127:0] fl_data;
  logic [3:0] fl_taken;
  logic merge_idle;

  lzd_merge u_merge (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(scan_en),
    .lit_valid(lit_valid),
    .lit_ready(lit_ready),
    .lit_set(lit_set),
    .lit_addr(lit_addr),
    .lit_data(lit_data),
    .lit_count(lit_count),
    .wr_en(wr_en),
    .wr_set(wr_set),
    .wr_row(wr_row),
    .wr_data(wr_data),
    .wr_mask(wr_mask),
    .reserve(reserve),
    .avail(avail),
    .lit_claim(lit_claim),
    .wr_young(wr_young),
    .reserve_young(reserve_young),
    .shared(shared_count),
    .lk_en(lk_en),
    .lk_set(lk_set),
    .lk_row(lk_row),
    .lk_data(lk_data),
    .lk_mask(lk_mask),
    .fl_en(fl_en),
    .fl_set(fl_set),
    .fl_row(fl_row),
    .fl_data(fl_data),
    .fl_taken(fl_taken),
    .fl_urgent(fl_urgent),
    .close(close),
    .set_empty(set_empty),
    .idle(merge_idle)
  );

  // History sets
  lzd_history u_history (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(scan_en),
    .rd_en(rd_en),
    .rd_hold(rd_hold),
    .rd_set(rd_set),
    .rd_row(rd_row),
    .rd_data(rd_data),
    .fl_en(fl_en),
    .fl_set(fl_set),
    .fl_row(fl_row),
    .fl_data(fl_data),
    .fl_taken(fl_taken),
    .drn_en(drn_en),
    .drn_set(drn_set),
    .drn_row(drn_row),
    .drn_rdata(drn_rdata),
    .bist_mode(bist_mode),
    .bist_clear(bist_clear),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(macro_fail[BIST_HISTORY_FIRST +: 8]),
    .bist_fail_addr(macro_fail_addr[BIST_HISTORY_FIRST +: 8])
  );

  // Drain
  logic stat_block;
  logic stat_error;
  logic [2:0] stat_code;
  logic [5:0] stat_bytes;
  logic drain_idle;

  lzd_drain u_drain (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(scan_en),
    .bist_mode(bist_mode),
    .blk_valid(blk_valid),
    .blk_ready(blk_ready),
    .blk_set(blk_set),
    .blk_length(blk_length),
    .blk_error(blk_error),
    .drn_en(drn_en),
    .drn_set(drn_set),
    .drn_row(drn_row),
    .drn_rdata(drn_rdata),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .release_valid(release_valid),
    .release_set(release_set),
    .stat_block(stat_block),
    .stat_error(stat_error),
    .stat_code(stat_code),
    .stat_bytes(stat_bytes),
    .idle(drain_idle)
  );

  // Decoder idle
  logic dec_idle;

  assign dec_idle = in_buf_idle & parser_idle & desc_fifo_idle & copy_idle & merge_idle & drain_idle;

  // Checks
  // Every merge-buffer credit is back once the decoder is idle.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      a_credits_back: assert (core_rst || !dec_idle || ((avail[b] == 4'(MERGE_ENTRIES / BANKS)) && (shared_count[b] == 4'd0)));
    end
  end

  // Memory BIST
  logic [1:0] tap_start_req;
  logic [1:0] tap_start_ack;
  logic tap_status_req;
  logic tap_status_ack;
  logic [111:0] tap_status_hold;
  logic apb_bist_start;
  logic bist_refused_clear;
  logic status_running;
  logic status_done;
  logic status_pass;
  logic status_refused;
  logic status_source;
  logic [11:0] status_fail;
  logic [11:0][7:0] status_fail_addr;

  lzd_bist u_bist (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(scan_en),
    .dec_idle(dec_idle),
    .apb_start(apb_bist_start),
    .tap_start_req(tap_start_req),
    .tap_start_ack(tap_start_ack),
    .tap_status_req(tap_status_req),
    .tap_status_ack(tap_status_ack),
    .tap_status_hold(tap_status_hold),
    .refused_clear(bist_refused_clear),
    .macro_fail(macro_fail),
    .macro_fail_addr(macro_fail_addr),
    .bist_mode(bist_mode),
    .bist_clear(bist_clear),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_data(bist_data),
    .bist_addr(bist_addr),
    .status_running(status_running),
    .status_done(status_done),
    .status_pass(status_pass),
    .status_refused(status_refused),
    .status_source(status_source),
    .status_fail(status_fail),
    .status_fail_addr(status_fail_addr)
  );

  // APB front end and register file
  logic reg_req;
  logic [11:0] reg_addr;
  logic reg_write;
  logic [31:0] reg_wdata;
  logic [3:0] reg_strb;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_slverr;

  lzd_apb u_apb (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .test_mode(test_mode),
    .core_rst(core_rst),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pready(apb_pready),
    .apb_prdata(apb_prdata),
    .apb_pslverr(apb_pslverr),
    .req(reg_req),
    .addr(reg_addr),
    .write(reg_write),
    .wdata(reg_wdata),
    .strb(reg_strb),
    .ack(reg_ack),
    .rdata(reg_rdata),
    .slverr(reg_slverr)
  );

  lzd_regs u_regs (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(scan_en),
    .req(reg_req),
    .addr(reg_addr),
    .write(reg_write),
    .wdata(reg_wdata),
    .strb(reg_strb),
    .ack(reg_ack),
    .rdata(reg_rdata),
    .slverr(reg_slverr),
    .dec_idle(dec_idle),
    .status_running(status_running),
    .status_done(status_done),
    .status_pass(status_pass),
    .status_refused(status_refused),
    .status_source(status_source),
    .status_fail(status_fail),
    .status_fail_addr(status_fail_addr),
    .stat_block(stat_block),
    .stat_error(stat_error),
    .stat_code(stat_code),
    .stat_bytes(stat_bytes),
    .apb_bist_start(apb_bist_start),
    .bist_refused_clear(bist_refused_clear)
  );

  // Test access port
  lzd_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .bist_start_req(tap_start_req),
    .bist_start_ack(tap_start_ack),
    .status_req(tap_status_req),
    .status_ack(tap_status_ack),
    .status_hold(tap_status_hold)
  );

endmodule
