// Test access port

module lzd_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic test_mode,
  output logic [1:0] bist_start_req,
  input  logic [1:0] bist_start_ack,
  output logic status_req,
  input  logic status_ack,
  input  logic [111:0] status_hold
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  // instruction codes
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_SCAN_CFG = 4'h8;
  localparam logic [3:0] IR_BIST_CTRL = 4'h9;
  localparam logic [3:0] IR_BIST_STATUS = 4'hA;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  localparam int STATUS_BITS = 112;

  state_t state;
  state_t next_state;
  logic [3:0] ir;
  logic [3:0] ir_shift;
  logic [STATUS_BITS-1:0] dr_shift;
  logic [STATUS_BITS-1:0] dr_shifted;
  logic [STATUS_BITS-1:0] dr_capture;
  logic [STATUS_BITS-1:0] status_copy;
  logic select_idcode;
  logic select_scan_cfg;
  logic select_bist_ctrl;
  logic select_bist_status;
  logic status_ack_sync;
  logic status_take;
  logic [1:0] start_ack_sync;
  logic [1:0] channel_free;
  logic start_update;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default: next_state = TEST_LOGIC_RESET;
    endcase
  end

  // trst_n resets the controller directly, so the first rising edge after its release
  // already moves the state.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // decode instruction
  assign select_idcode = ir == IR_IDCODE;
  assign select_scan_cfg = ir == IR_SCAN_CFG;
  assign select_bist_ctrl = ir == IR_BIST_CTRL;
  assign select_bist_status = ir == IR_BIST_STATUS;

  // BIST status snapshot
  // A two-phase handshake that the TAP restarts as soon as it has taken the last snapshot, so
  // the copy follows the core's status within a few tck cycles of tck running, whatever changed
  // while tck was stopped. The core holds each snapshot until the next request.
  lzd_sync u_status_ack_sync (
    .clk(tck),
    .rst(1'b0),
    .d(status_ack),
    .q(status_ack_sync)
  );

  assign status_take = status_ack_sync == status_req;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_req <= 1'b0;
    end else if (status_take) begin
      status_req <= !status_req;
    end
  end

  always_ff @(posedge tck) begin
    if (status_take) begin
      status_copy <= status_hold;
    end
  end

  // data register capture
  always_comb begin
    dr_capture = '0;
    if (select_idcode) begin
      dr_capture[31:0] = lzd_pkg::IDCODE;
    end else if (select_scan_cfg) begin
      dr_capture[0] = test_mode;
    end else if (select_bist_status) begin
      dr_capture = status_copy;
    end
  end

  // Enter tdi at the top bit of the selected length.
  always_comb begin
    dr_shifted = {tdi, dr_shift[STATUS_BITS-1:1]};
    if (select_idcode) begin
      dr_shifted[31] = tdi;
    end else if (!select_bist_status) begin
      dr_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // test data register updates
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode <= 1'b0;
    end else if (state == UPDATE_DR && select_scan_cfg) begin
      test_mode <= dr_shift[0];
    end
  end

  // BIST start requests
  // Each channel is a four-phase request, so that a TAP reset cannot look like a new start to the
  // core. A start takes the first free channel, because the least DR sequence from one start to
  // the next is shorter than a handshake.
  lzd_sync u_start_ack_sync0 (
    .clk(tck),
    .rst(1'b0),
    .d(bist_start_ack[0]),
    .q(start_ack_sync[0])
  );

  lzd_sync u_start_ack_sync1 (
    .clk(tck),
    .rst(1'b0),
    .d(bist_start_ack[1]),
    .q(start_ack_sync[1])
  );

  assign start_update = state == UPDATE_DR && select_bist_ctrl && dr_shift[0];
  assign channel_free = ~bist_start_req & ~start_ack_sync;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start_req <= '0;
    end else begin
      if (start_ack_sync[0]) begin
        bist_start_req[0] <= 1'b0;
      end else if (start_update && channel_free[0]) begin
        bist_start_req[0] <= 1'b1;
      end
      if (start_ack_sync[1]) begin
        bist_start_req[1] <= 1'b0;
      end else if (start_update && !channel_free[0] && channel_free[1]) begin
        bist_start_req[1] <= 1'b1;
      end
    end
  end

  // tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
