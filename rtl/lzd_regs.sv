// Core register file

module lzd_regs (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic req,
  input  logic [11:0] addr,
  input  logic write,
  input  logic [31:0] wdata,
  input  logic [3:0] strb,
  output logic ack,
  output logic [31:0] rdata,
  output logic slverr,
  input  logic dec_idle,
  input  logic status_running,
  input  logic status_done,
  input  logic status_pass,
  input  logic status_refused,
  input  logic status_source,
  input  logic [11:0] status_fail,
  input  logic [11:0][7:0] status_fail_addr,
  input  logic stat_block,
  input  logic stat_error,
  input  logic [2:0] stat_code,
  input  logic [5:0] stat_bytes,
  output logic apb_bist_start,
  output logic bist_refused_clear
);

  // word offsets
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_ERROR = 10'h002;
  localparam logic [9:0] WORD_BLOCKS = 10'h003;
  localparam logic [9:0] WORD_ERRORS = 10'h004;
  localparam logic [9:0] WORD_BYTES = 10'h005;
  localparam logic [9:0] WORD_BIST_CTRL = 10'h008;
  localparam logic [9:0] WORD_BIST_STATUS = 10'h009;
  localparam logic [9:0] WORD_FAIL_ADDR = 10'h010;
  localparam logic [31:0] ID_VALUE = 32'h4C5A_0001;

  logic req_sync;
  logic repeat_pending;
  logic access;
  logic first_access;
  logic [9:0] word;
  logic write_access;
  logic any_lane;
  logic mapped;
  logic [31:0] read_value;
  logic error_clear;
  logic block_clear;
  logic errors_clear;
  logic bytes_clear;
  logic error_flag;
  logic [2:0] error_code;
  logic [31:0] block_count;
  logic [31:0] error_count;
  logic [31:0] byte_count;
  logic [31:0] block_base;
  logic [31:0] error_base;
  logic [31:0] byte_base;
  logic read_clock;
  logic block_load;
  logic error_load;
  logic byte_load;
  logic block_clock;
  logic error_clock;
  logic byte_clock;
  logic read_held;
  logic [32:0] read_last;

  // request crossing
  // Neither the synchronizer nor the acknowledge is reset. A core reset then leaves an acknowledged
  // access acknowledged, and the front end never sees the acknowledge fall and rise again while it
  // takes rdata.
  lzd_sync u_req_sync (
    .clk(clk),
    .rst(1'b0),
    .d(req),
    .q(req_sync)
  );

  // Perform an access held across a core reset once more after the reset, so that a write takes
  // effect on the reset values.
  always_ff @(posedge clk) begin
    if (rst) begin
      repeat_pending <= 1'b1;
    end else if (access || !req_sync) begin
      repeat_pending <= 1'b0;
    end
  end

  // The address, data and strobes come from apb_clk flops. They are stable while the
  // synchronized request is high, and access gates every use of them.
  assign access = req_sync && (!ack || repeat_pending) && !rst;
  assign first_access = access && !ack;
  assign word = addr[11:2];
  assign write_access = access && write;
  assign any_lane = |strb;

  // read mux
  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    case (word)
      WORD_ID: read_value = ID_VALUE;
      WORD_STATUS: read_value = {30'd0, status_running, dec_idle};
      WORD_ERROR: read_value = {25'd0, error_code, 3'd0, error_flag};
      WORD_BLOCKS: read_value = block_count;
      WORD_ERRORS: read_value = error_count;
      WORD_BYTES: read_value = byte_count;
      WORD_BIST_CTRL: read_value = '0;
      WORD_BIST_STATUS: read_value = {4'd0, status_fail, 11'd0, status_source, status_refused, status_pass, status_done, status_running};
      default: begin
        mapped = 1'b0;
        for (int i = 0; i < lzd_pkg::BIST_MACROS; i++) begin
          if (word == WORD_FAIL_ADDR + 10'(i)) begin
            read_value = {24'd0, status_fail_addr[i]};
            mapped = 1'b1;
          end
        end
      end
    endcase
  end

  // write strobes
  assign error_clear = write_access && word == WORD_ERROR && strb[0] && wdata[0];
  assign block_clear = write_access && word == WORD_BLOCKS && any_lane;
  assign errors_clear = write_access && word == WORD_ERRORS && any_lane;
  assign bytes_clear = write_access && word == WORD_BYTES && any_lane;

  // handshake and read data
  always_ff @(posedge clk) begin
    if (access) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // Load rdata and slverr only while ack is low, since the front end takes them once it sees ack.
  // A repeated read keeps the value from before the reset.
  lzd_clock_gate u_read_gate (.clk(clk), .en(first_access), .test_en(test_en), .gclk(read_clock));

  always_ff @(posedge read_clock) begin
    rdata <= read_value;
    slverr <= !mapped;
  end

  // Once ack is up, rdata and slverr must keep their value until the request falls, because the
  // front end takes them at any apb_clk edge in that time. Each edge checks the edge before it.
  always_ff @(posedge clk) begin
    read_held <= req && (read_held || ack);
    read_last <= {rdata, slverr};
    a_read_held: assert (!read_held || {rdata, slverr} == read_last);
  end

  // BIST pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      apb_bist_start <= 1'b0;
      bist_refused_clear <= 1'b0;
    end else begin
      apb_bist_start <= write_access && word == WORD_BIST_CTRL && strb[0] && wdata[0];
      bist_refused_clear <= write_access && word == WORD_BIST_STATUS && strb[0] && wdata[3];
    end
  end

  // An abort in the same cycle as a clearing write wins, so that no abort is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      error_flag <= 1'b0;
      error_code <= '0;
    end else if (stat_error) begin
      error_flag <= 1'b1;
      error_code <= stat_code;
    end else if (error_clear) begin
      error_flag <= 1'b0;
    end
  end

  // Add a count from the same cycle to the cleared value.
  assign block_base = block_clear ? '0 : block_count;
  assign error_base = errors_clear ? '0 : error_count;
  assign byte_base = bytes_clear ? '0 : byte_count;

  // Gate each counter on its count or clear
  assign block_load = rst || stat_block || block_clear;
  assign error_load = rst || stat_error || errors_clear;
  assign byte_load = rst || (stat_bytes != '0) || bytes_clear;

  lzd_clock_gate u_block_gate (.clk(clk), .en(block_load), .test_en(test_en), .gclk(block_clock));
  lzd_clock_gate u_error_gate (.clk(clk), .en(error_load), .test_en(test_en), .gclk(error_clock));
  lzd_clock_gate u_byte_gate (.clk(clk), .en(byte_load), .test_en(test_en), .gclk(byte_clock));

  // counters
  always_ff @(posedge block_clock) begin
    if (rst) begin
      block_count <= '0;
    end else begin
      block_count <= block_base + {31'd0, stat_block};
    end
  end

  always_ff @(posedge error_clock) begin
    if (rst) begin
      error_count <= '0;
    end else begin
      error_count <= error_base + {31'd0, stat_error};
    end
  end

  always_ff @(posedge byte_clock) begin
    if (rst) begin
      byte_count <= '0;
    end else begin
      byte_count <= byte_base + {26'd0, stat_bytes};
    end
  end

endmodule
