// Compressed input buffer

module lzd_in_buf
  import lzd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic hold,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0] s_axis_tkeep,
  input  logic s_axis_tlast,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,

  output logic in_valid,
  input  logic in_ready,
  output logic [127:0] in_data,
  output logic [4:0] in_bytes,
  output logic in_last,

  output logic idle,

  input  logic bist_mode,
  input  logic bist_clear,
  input  logic bist_valid,
  input  logic bist_write,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  output logic [1:0] bist_fail,
  output logic [1:0][7:0] bist_fail_addr
);

  localparam int ADDR_W = $clog2(IN_DEPTH);
  localparam int QUEUE_DEPTH = 3;
  localparam int SIDE_GROUP = 4;
  localparam int SIDE_GROUP_W = $clog2(SIDE_GROUP);

  logic [ADDR_W:0] write_ptr;
  logic [ADDR_W:0] read_ptr;
  logic full;
  logic accept;

  logic beat_valid;
  logic [ADDR_W-1:0] beat_addr;
  logic [127:0] beat_data;
  logic [15:0] beat_keep;
  logic beat_last;
  logic [4:0] beat_bytes;
  logic beat_clock;

  logic [IN_DEPTH-1:0][4:0] side_bytes;
  logic [IN_DEPTH-1:0] side_last;

  logic read_issue;
  logic read_enable;
  logic [ADDR_W-1:0] read_addr;
  logic read_data_valid;
  logic [4:0] read_bytes;
  logic read_last;
  logic [63:0] ram0_rdata;
  logic [63:0] ram1_rdata;

  logic [QUEUE_DEPTH-1:0][127:0] queue_data;
  logic [QUEUE_DEPTH-1:0][4:0] queue_bytes;
  logic [QUEUE_DEPTH-1:0] queue_last;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [1:0] queue_count;
  logic pop;
  logic [2:0] committed;

  // Accept beats
  assign full = (write_ptr[ADDR_W] != read_ptr[ADDR_W]) && (write_ptr[ADDR_W-1:0] == read_ptr[ADDR_W-1:0]);
  assign s_axis_tready = !rst && !hold && !full;
  assign accept = s_axis_tvalid && s_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
      if (accept) begin
        write_ptr <= write_ptr + 1'b1;
      end
    end
  end

  // Gate the beat clock
  lzd_clock_gate u_beat_gate (.clk(clk), .en(accept), .test_en(test_en), .gclk(beat_clock));

  always_ff @(posedge beat_clock) begin
    beat_addr <= write_ptr[ADDR_W-1:0];
    beat_data <= s_axis_tdata;
    beat_keep <= s_axis_tkeep;
    beat_last <= s_axis_tlast;
  end

  // Count kept bytes
  // The keep mask is contiguous from byte 0, so the highest set bit gives the count.
  always_comb begin
    beat_bytes = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (beat_keep[i]) begin
        beat_bytes = 5'(i + 1);
      end
    end
  end

  // Keep byte count and last flag beside the data
  // An entry holds only six flops, so one gate serves a group of four entries.
  for (genvar g = 0; g < IN_DEPTH / SIDE_GROUP; g++) begin : g_side
    logic side_load;
    logic side_clock;
    logic [SIDE_GROUP-1:0][4:0] group_bytes;
    logic [SIDE_GROUP-1:0] group_last;

    assign side_load = beat_valid && (beat_addr[ADDR_W-1:SIDE_GROUP_W] == (ADDR_W - SIDE_GROUP_W)'(g));
    lzd_clock_gate u_side_gate (.clk(clk), .en(side_load), .test_en(test_en), .gclk(side_clock));

    always_ff @(posedge side_clock) begin
      group_bytes[beat_addr[SIDE_GROUP_W-1:0]] <= beat_bytes;
      group_last[beat_addr[SIDE_GROUP_W-1:0]] <= beat_last;
    end

    assign side_bytes[g * SIDE_GROUP +: SIDE_GROUP] = group_bytes;
    assign side_last[g * SIDE_GROUP +: SIDE_GROUP] = group_last;
  end

  // Issue reads ahead of the output queue
  assign pop = in_valid && in_ready;
  assign committed = 3'(queue_count) + 3'(read_enable) + 3'(read_data_valid) - 3'(pop);
  assign read_issue = (write_ptr != read_ptr) && (committed < 3'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      read_enable <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_enable <= read_issue;
      read_data_valid <= read_enable;
      if (read_issue) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_addr <= read_ptr[ADDR_W-1:0];
    end
    if (read_enable) begin
      read_bytes <= side_bytes[read_addr];
      read_last <= side_last[read_addr];
    end
  end

  // Data memories, low and high halves of each beat
  lzd_sram_rf64x64 u_ram0 (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .wen(beat_valid),
    .waddr(beat_addr),
    .wdata(beat_data[63:0]),
    .ren(read_enable),
    .raddr(read_addr),
    .rdata(ram0_rdata),
    .bist_mode(bist_mode),
    .bist_clear(bist_clear),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[0]),
    .bist_fail_addr(bist_fail_addr[0])
  );

  lzd_sram_rf64x64 u_ram1 (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .wen(beat_valid),
    .waddr(beat_addr),
    .wdata(beat_data[127:64]),
    .ren(read_enable),
    .raddr(read_addr),
    .rdata(ram1_rdata),
    .bist_mode(bist_mode),
    .bist_clear(bist_clear),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[1]),
    .bist_fail_addr(bist_fail_addr[1])
  );

  // Output queue
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (read_data_valid) begin
        queue_tail <= (queue_tail == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= (queue_head == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_head + 2'd1;
      end
      queue_count <= queue_count + 2'(read_data_valid) - 2'(pop);
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic entry_load;
    logic entry_clock;
    logic [127:0] entry_data;
    logic [4:0] entry_bytes;
    logic entry_last;

    // Gate the entry clock
    assign entry_load = read_data_valid && (queue_tail == 2'(e));
    lzd_clock_gate u_entry_gate (.clk(clk), .en(entry_load), .test_en(test_en), .gclk(entry_clock));

    always_ff @(posedge entry_clock) begin
      entry_data <= {ram1_rdata, ram0_rdata};
      entry_bytes <= read_bytes;
      entry_last <= read_last;
    end

    assign queue_data[e] = entry_data;
    assign queue_bytes[e] = entry_bytes;
    assign queue_last[e] = entry_last;
  end

  assign in_valid = queue_count != 2'd0;
  assign in_data = queue_data[queue_head];
  assign in_bytes = queue_bytes[queue_head];
  assign in_last = queue_last[queue_head];

  // Count a beat accepted in this cycle
  // A BIST start in the same cycle must be refused, since March C- would overwrite that beat.
  assign idle = (write_ptr == read_ptr) && !accept && !read_enable && !read_data_valid && (queue_count == 2'd0);

endmodule
