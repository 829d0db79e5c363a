// Veranda-LZD shared definitions

package lzd_pkg;

  // datapath sizes
  parameter int COPY_LANES = 16;
  parameter int BLOCK_BYTES = 16384;
  parameter int BYTE_ADDR_W = 14;
  parameter int WORD_ADDR_W = 10;
  parameter int BANKS = 4;
  parameter int ROW_W = 8;

  // queue and buffer sizes
  parameter int IN_DEPTH = 64;
  parameter int DESC_DEPTH = 256;
  parameter int MERGE_ENTRIES = 32;
  parameter int MERGE_RESERVE = 4;
  parameter int REPLAY_ENTRIES = 16;

  // descriptor kinds
  parameter logic [1:0] DESC_MATCH = 2'd0;
  parameter logic [1:0] DESC_END = 2'd1;
  parameter logic [1:0] DESC_ABORT = 2'd2;

  // block error codes
  parameter logic [2:0] ERR_NONE = 3'd0;
  parameter logic [2:0] ERR_OFFSET_ZERO = 3'd1;
  parameter logic [2:0] ERR_OFFSET_RANGE = 3'd2;
  parameter logic [2:0] ERR_OVERRUN = 3'd3;
  parameter logic [2:0] ERR_TRUNCATED = 3'd4;

  // one descriptor FIFO entry (64 bits, one macro word)
  typedef struct packed {
    logic [12:0] unused;
    logic [1:0] kind;
    logic set;
    logic [2:0] error;
    logic [14:0] dest;
    logic [14:0] offset;
    logic [14:0] length;
  } desc_t;

  // BIST macro numbering
  parameter int BIST_MACROS = 12;
  parameter int BIST_HISTORY_FIRST = 0;
  parameter int BIST_DESC_FIRST = 8;
  parameter int BIST_IN_FIRST = 10;

  // TAP
  parameter logic [31:0] IDCODE = 32'h14C5_A001;

endpackage
