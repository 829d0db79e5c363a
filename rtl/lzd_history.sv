// History banks

module lzd_history (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic [3:0] rd_en,
  input  logic [3:0] rd_hold,
  input  logic rd_set,
  input  logic [3:0][7:0] rd_row,
  output logic [3:0][127:0] rd_data,
  input  logic [3:0] fl_en,
  input  logic [3:0] fl_set,
  input  logic [3:0][7:0] fl_row,
  input  logic [3:0][127:0] fl_data,
  output logic [3:0] fl_taken,
  input  logic [3:0] drn_en,
  input  logic drn_set,
  input  logic [3:0][7:0] drn_row,
  output logic [3:0][127:0] drn_rdata,
  input  logic bist_mode,
  input  logic bist_clear,
  input  logic bist_valid,
  input  logic bist_write,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  output logic [7:0] bist_fail,
  output logic [7:0][7:0] bist_fail_addr
);

  logic [7:0] macro_ce;
  logic [7:0] macro_we;
  logic [7:0][7:0] macro_addr;
  logic [7:0][127:0] macro_wdata;
  logic [7:0][127:0] macro_rdata;
  logic [1:0][3:0] read_hit;
  logic [1:0][3:0] flush_hit;
  logic [1:0][3:0] drain_hit;
  logic [3:0] flush_refused;
  logic [3:0] rd_en_q;
  logic [3:0] drn_en_q;
  logic rd_set_q;
  logic drn_set_q;

  // Refuse a flush to a bank that is read, or that holds the flushed word in its read register
  // for a copy piece. A copy read wins over a flush to the same macro. Decode and drain never share
  // a set.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      flush_refused[b] = (rd_set == fl_set[b]) && (rd_en[b] || (rd_hold[b] && (rd_row[b] == fl_row[b])));
      fl_taken[b] = fl_en[b] && !flush_refused[b];
    end
  end

  // Steer requests to the macros of each set
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 4; b++) begin
        read_hit[s][b] = rd_en[b] && (rd_set == 1'(s));
        flush_hit[s][b] = fl_taken[b] && (fl_set[b] == 1'(s));
        drain_hit[s][b] = drn_en[b] && (drn_set == 1'(s));
        macro_ce[s * 4 + b] = read_hit[s][b] || flush_hit[s][b] || drain_hit[s][b];
        macro_we[s * 4 + b] = flush_hit[s][b];
        if (drain_hit[s][b]) begin
          macro_addr[s * 4 + b] = drn_row[b];
        end else if (read_hit[s][b]) begin
          macro_addr[s * 4 + b] = rd_row[b];
        end else begin
          macro_addr[s * 4 + b] = fl_row[b];
        end
        macro_wdata[s * 4 + b] = fl_data[b];
      end
    end
  end

  // Register the read data in the channel
  // A copy read register loads only after a copy read, so it keeps its word for the next piece
  // whatever the macro does in between.
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en_q <= '0;
      drn_en_q <= '0;
    end else begin
      rd_en_q <= rd_en;
      drn_en_q <= drn_en;
    end
  end

  always_ff @(posedge clk) begin
    rd_set_q <= rd_set;
    drn_set_q <= drn_set;
  end

  // Gate the read registers of each bank
  // A drain read register loads only in the cycle after a drain read and keeps an old word
  // otherwise. The drain takes a bank's word only for a beat that read the bank and clears every
  // byte of a beat that read nothing, so the old word is never used.
  for (genvar b = 0; b < 4; b++) begin : g_read
    logic copy_clock;
    logic drain_clock;
    logic [127:0] copy_q;
    logic [127:0] drain_q;

    lzd_clock_gate u_copy_gate (.clk(clk), .en(rd_en_q[b]), .test_en(test_en), .gclk(copy_clock));
    lzd_clock_gate u_drain_gate (.clk(clk), .en(drn_en_q[b]), .test_en(test_en), .gclk(drain_clock));

    always_ff @(posedge copy_clock) begin
      copy_q <= rd_set_q ? macro_rdata[4 + b] : macro_rdata[b];
    end

    always_ff @(posedge drain_clock) begin
      drain_q <= drn_set_q ? macro_rdata[4 + b] : macro_rdata[b];
    end

    assign rd_data[b] = copy_q;
    assign drn_rdata[b] = drain_q;
  end

  // Set 0 banks
  lzd_sram_sp256x128 u_set0_bank0 (
    .clk(clk),
    .rst(rst),
    .ce(macro_ce[0]),
    .we(macro_we[0]),
    .addr(macro_addr[0]),
    .wdata(macro_wdata[0]),
    .rdata(macro_rdata[0]),
    .test_en(test_en),
    .bist_mode(bist_mode),
    .bist_clear(bist_clear),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[0]),
    .bist_fail_addr(bist_fail_addr[0])
  );

  lzd_sram_sp256x128 u_set0_bank1 (
    .clk(clk),
    .rst(rst),
    .ce(macro_ce[1]),
    .we(macro_we[1]),
    .addr(macro_addr[1]),
    .wdata(macro_wdata[1]),
    .rdata(macro_rdata[1]),
    .test_en(test_en),
    .bist_mode(bist_mode),
    .bist_clear(bist_clear),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[1]),
    .bist_fail_addr(bist_fail_addr[1])
  );

  lzd_sram_sp256x128 u_set0_bank2 (
    .clk(clk),
    .rst(rst),
    .ce(macro_ce[2]),
    .we(macro_we[2]),
    .addr(macro_addr[2]),
    .wdata(macro_wdata[2]),
    .rdata(macro_rdata[2]),
    .test_en(test_en),
    .bist_mode(bist_mode),
    .bist_clear(bist_clear),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[2]),
    .bist_fail_addr(bist_fail_addr[2])
  );

  lzd_sram_sp256x128 u_set0_bank3 (
    .clk(clk),
    .rst(rst),
    .ce(macro_ce[3]),
    .we(macro_we[3]),
    .addr(macro_addr[3]),
    .wdata(macro_wdata[3]),
    .rdata(macro_rdata[3]),
    .test_en(test_en),
    .bist_mode(bist_mode),
    .bist_clear(bist_clear),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[3]),
    .bist_fail_addr(bist_fail_addr[3])
  );

  // Set 1 banks
  lzd_sram_sp256x128 u_set1_bank0 (
    .clk(clk),
    .rst(rst),
    .ce(macro_ce[4]),
    .we(macro_we[4]),
    .addr(macro_addr[4]),
    .wdata(macro_wdata[4]),
    .rdata(macro_rdata[4]),
    .test_en(test_en),
    .bist_mode(bist_mode),
    .bist_clear(bist_clear),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[4]),
    .bist_fail_addr(bist_fail_addr[4])
  );

  lzd_sram_sp256x128 u_set1_bank1 (
    .clk(clk),
    .rst(rst),
    .ce(macro_ce[5]),
    .we(macro_we[5]),
    .addr(macro_addr[5]),
    .wdata(macro_wdata[5]),
    .rdata(macro_rdata[5]),
    .test_en(test_en),
    .bist_mode(bist_mode),
    .bist_clear(bist_clear),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[5]),
    .bist_fail_addr(bist_fail_addr[5])
  );

  lzd_sram_sp256x128 u_set1_bank2 (
    .clk(clk),
    .rst(rst),
    .ce(macro_ce[6]),
    .we(macro_we[6]),
    .addr(macro_addr[6]),
    .wdata(macro_wdata[6]),
    .rdata(macro_rdata[6]),
    .test_en(test_en),
    .bist_mode(bist_mode),
    .bist_clear(bist_clear),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[6]),
    .bist_fail_addr(bist_fail_addr[6])
  );

  lzd_sram_sp256x128 u_set1_bank3 (
    .clk(clk),
    .rst(rst),
    .ce(macro_ce[7]),
    .we(macro_we[7]),
    .addr(macro_addr[7]),
    .wdata(macro_wdata[7]),
    .rdata(macro_rdata[7]),
    .test_en(test_en),
    .bist_mode(bist_mode),
    .bist_clear(bist_clear),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[7]),
    .bist_fail_addr(bist_fail_addr[7])
  );

  // Checks
  // A bank serves one word a cycle to the copy engine, read or kept.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      a_read_or_kept: assert (rst || !(rd_en[b] && rd_hold[b]));
      a_read_first: assert (rst || !rd_en[b] || !fl_taken[b] || (rd_set != fl_set[b]));
    end
  end

endmodule
