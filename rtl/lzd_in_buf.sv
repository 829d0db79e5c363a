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

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_addr <= write_ptr[ADDR_W-1:0];
      beat_data <= s_axis_tdata;
      beat_keep <= s_axis_tkeep;
      beat_last <= s_axis_tlast;
    end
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
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      side_bytes[beat_addr] <= beat_bytes;
      side_last[beat_addr] <= beat_last;
    end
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

  always_ff @(posedge clk) begin
    if (read_data_valid) begin
      queue_data[queue_tail] <= {ram1_rdata, ram0_rdata};
      queue_bytes[queue_tail] <= read_bytes;
      queue_last[queue_tail] <= read_last;
    end
  end

  assign in_valid = queue_count != 2'd0;
  assign in_data = queue_data[queue_head];
  assign in_bytes = queue_bytes[queue_head];
  assign in_last = queue_last[queue_head];

  // Count a beat accepted in this cycle
  // A BIST start in the same cycle must be refused, since March C- would overwrite that beat.
  assign idle = (write_ptr == read_ptr) && !accept && !read_enable && !read_data_valid && (queue_count == 2'd0);

endmodule
