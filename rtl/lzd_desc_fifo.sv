// Descriptor FIFO

module lzd_desc_fifo
  import lzd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,

  input  logic desc_valid,
  output logic desc_ready,
  input  logic [63:0] desc,

  output logic out_valid,
  input  logic out_ready,
  output logic [63:0] out_desc,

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

  localparam int PTR_W = $clog2(DESC_DEPTH);
  localparam int ROW_BITS = PTR_W - 1;
  localparam int QUEUE_DEPTH = 3;

  logic [PTR_W:0] write_ptr;
  logic [PTR_W:0] read_ptr;
  logic push;

  logic [1:0] write_enable;
  logic [ROW_BITS-1:0] write_row;
  logic [63:0] write_data;
  logic write_clock;

  logic read_issue;
  logic [1:0] read_enable;
  logic [ROW_BITS-1:0] read_row;
  logic read_data_valid;
  logic read_data_bank;
  logic [1:0][63:0] ram_rdata;

  logic [QUEUE_DEPTH-1:0][63:0] queue_data;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [1:0] queue_count;
  logic pop;
  logic [2:0] committed;

  // Accept descriptors
  assign desc_ready = !((write_ptr[PTR_W] != read_ptr[PTR_W]) && (write_ptr[PTR_W-1:0] == read_ptr[PTR_W-1:0]));
  assign push = desc_valid && desc_ready;

  // Register the write, even entries to u_ram0 and odd to u_ram1
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      write_enable <= '0;
    end else begin
      write_enable[0] <= push && !write_ptr[0];
      write_enable[1] <= push && write_ptr[0];
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
    end
  end

  // Gate the write clock
  lzd_clock_gate u_write_gate (.clk(clk), .en(push), .test_en(test_en), .gclk(write_clock));

  always_ff @(posedge write_clock) begin
    write_row <= write_ptr[PTR_W-1:1];
    write_data <= desc;
  end

  // Issue reads ahead of the output queue
  // An entry is read no earlier than the cycle after its write, so the macro never returns the old word.
  assign pop = out_valid && out_ready;
  assign committed = 3'(queue_count) + 3'(|read_enable) + 3'(read_data_valid) - 3'(pop);
  assign read_issue = (write_ptr != read_ptr) && (committed < 3'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      read_enable <= '0;
      read_data_valid <= 1'b0;
    end else begin
      read_enable[0] <= read_issue && !read_ptr[0];
      read_enable[1] <= read_issue && read_ptr[0];
      read_data_valid <= |read_enable;
      if (read_issue) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_row <= read_ptr[PTR_W-1:1];
    end
    if (|read_enable) begin
      read_data_bank <= read_enable[1];
    end
  end

  // Entry memories
  lzd_sram_rf128x64 u_ram0 (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .wen(write_enable[0]),
    .waddr(write_row),
    .wdata(write_data),
    .ren(read_enable[0]),
    .raddr(read_row),
    .rdata(ram_rdata[0]),
    .bist_mode(bist_mode),
    .bist_clear(bist_clear),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[0]),
    .bist_fail_addr(bist_fail_addr[0])
  );

  lzd_sram_rf128x64 u_ram1 (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .wen(write_enable[1]),
    .waddr(write_row),
    .wdata(write_data),
    .ren(read_enable[1]),
    .raddr(read_row),
    .rdata(ram_rdata[1]),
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
    logic [63:0] entry_data;

    // Gate the entry clock
    assign entry_load = read_data_valid && (queue_tail == 2'(e));
    lzd_clock_gate u_entry_gate (.clk(clk), .en(entry_load), .test_en(test_en), .gclk(entry_clock));

    always_ff @(posedge entry_clock) begin
      entry_data <= ram_rdata[read_data_bank];
    end

    assign queue_data[e] = entry_data;
  end

  assign out_valid = queue_count != 2'd0;
  assign out_desc = queue_data[queue_head];

  assign idle = (write_ptr == read_ptr) && !(|read_enable) && !read_data_valid && (queue_count == 2'd0);

endmodule
