// Memory BIST engine

module lzd_bist (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic dec_idle,
  input  logic apb_start,
  input  logic [1:0] tap_start_req,
  output logic [1:0] tap_start_ack,
  input  logic tap_status_req,
  output logic tap_status_ack,
  output logic [111:0] tap_status_hold,
  input  logic refused_clear,
  input  logic [11:0] macro_fail,
  input  logic [11:0][7:0] macro_fail_addr,
  output logic bist_mode,
  output logic bist_clear,
  output logic bist_valid,
  output logic bist_write,
  output logic bist_data,
  output logic [7:0] bist_addr,
  output logic status_running,
  output logic status_done,
  output logic status_pass,
  output logic status_refused,
  output logic status_source,
  output logic [11:0] status_fail,
  output logic [11:0][7:0] status_fail_addr
);

  // March C- elements
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // Cycles from the last operation until the collars' flags are settled
  localparam logic [1:0] SETTLE = 2'd2;

  logic [1:0] tap_level;
  logic [1:0] tap_level_q;
  logic tap_start;
  logic start;
  logic accept;
  logic refuse;
  logic [2:0] element_q;
  logic phase_q;
  logic two_ops;
  logic descending;
  logic element_end;
  logic settling_q;
  logic [1:0] settle_q;
  logic finish;
  logic refused_next;
  logic tap_status_req_sync;
  logic tap_status_load;
  logic tap_status_clock;
  logic march_load;
  logic march_clock;
  logic status_load;
  logic status_clock;

  // Detect the rising edge of either TAP request channel
  // The synchronizers are not reset, so a request left high across a core reset is acknowledged
  // but does not start a run.
  lzd_sync u_tap_sync0 (
    .clk(clk),
    .rst(1'b0),
    .d(tap_start_req[0]),
    .q(tap_level[0])
  );

  lzd_sync u_tap_sync1 (
    .clk(clk),
    .rst(1'b0),
    .d(tap_start_req[1]),
    .q(tap_level[1])
  );

  always_ff @(posedge clk) begin
    tap_level_q <= tap_level;
  end

  assign tap_start = |(tap_level & ~tap_level_q);
  assign tap_start_ack = tap_level;

  // Accept or refuse a start
  assign start = apb_start || tap_start;
  assign accept = start && dec_idle && !status_running;
  assign refuse = start && !accept;

  // Gate the March registers outside a run
  // Open on start rather than accept, because accept waits on dec_idle from every unit. A refused
  // start then opens the gate for one cycle without a load.
  assign march_load = rst || start || bist_mode;
  lzd_clock_gate u_march_gate (.clk(clk), .en(march_load), .test_en(test_en), .gclk(march_clock));

  // Step through the March elements
  assign two_ops = element_q != 3'd0 && element_q != LAST_ELEMENT;
  assign descending = element_q == 3'd3 || element_q == 3'd4;
  assign element_end = (two_ops ? phase_q : 1'b1) && bist_addr == (descending ? 8'd0 : 8'd255);

  always_ff @(posedge march_clock) begin
    if (rst) begin
      bist_valid <= 1'b0;
      element_q <= '0;
      phase_q <= 1'b0;
      bist_addr <= '0;
    end else if (accept) begin
      bist_valid <= 1'b1;
      element_q <= '0;
      phase_q <= 1'b0;
      bist_addr <= '0;
    end else if (bist_valid) begin
      phase_q <= two_ops && !phase_q;
      if (element_end) begin
        bist_valid <= element_q != LAST_ELEMENT;
        element_q <= element_q + 3'd1;
        bist_addr <= element_q == 3'd2 || element_q == 3'd3 ? 8'd255 : 8'd0;
      end else if (!two_ops || phase_q) begin
        bist_addr <= descending ? bist_addr - 8'd1 : bist_addr + 8'd1;
      end
    end
  end

  // Read, then write the complement in two-operation elements
  assign bist_write = element_q == 3'd0 || (two_ops && phase_q);
  assign bist_data = (element_q == 3'd2 || element_q == 3'd4) ? !phase_q : (two_ops && phase_q);

  // Wait for the collars after the last read
  assign finish = settling_q && settle_q == SETTLE;

  always_ff @(posedge march_clock) begin
    if (rst) begin
      settling_q <= 1'b0;
      settle_q <= '0;
    end else if (bist_valid && element_q == LAST_ELEMENT && element_end) begin
      settling_q <= 1'b1;
      settle_q <= '0;
    end else if (finish) begin
      settling_q <= 1'b0;
    end else if (settling_q) begin
      settle_q <= settle_q + 2'd1;
    end
  end

  // Hand the macros to the collars for the whole run
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_mode <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_mode <= accept || (bist_mode && !finish);
      bist_clear <= accept;
    end
  end

  // Keep the status
  assign refused_next = refuse || (status_refused && !refused_clear);

  always_ff @(posedge clk) begin
    if (rst) begin
      status_refused <= 1'b0;
    end else begin
      status_refused <= refused_next;
    end
  end

  // Gate the run status on a start or the finish
  assign status_load = rst || start || finish;
  lzd_clock_gate u_status_gate (.clk(clk), .en(status_load), .test_en(test_en), .gclk(status_clock));

  always_ff @(posedge status_clock) begin
    if (rst) begin
      status_running <= 1'b0;
      status_done <= 1'b0;
      status_pass <= 1'b0;
      status_source <= 1'b0;
      status_fail <= '0;
      status_fail_addr <= '0;
    end else if (accept) begin
      status_running <= 1'b1;
      status_done <= 1'b0;
      status_pass <= 1'b0;
      status_source <= tap_start && !apb_start;
      status_fail <= '0;
      status_fail_addr <= '0;
    end else if (finish) begin
      status_running <= 1'b0;
      status_done <= 1'b1;
      status_pass <= macro_fail == '0;
      status_fail <= macro_fail;
      status_fail_addr <= macro_fail_addr;
    end
  end

  // Hold a status snapshot for the TAP
  // The acknowledge and the snapshot have no reset, so a core reset never changes them while the
  // TAP may be taking them. A new snapshot is loaded only on a new request.
  lzd_sync u_tap_status_sync (
    .clk(clk),
    .rst(1'b0),
    .d(tap_status_req),
    .q(tap_status_req_sync)
  );

  assign tap_status_load = tap_status_req_sync != tap_status_ack;
  lzd_clock_gate u_tap_status_gate (.clk(clk), .en(tap_status_load), .test_en(test_en), .gclk(tap_status_clock));

  always_ff @(posedge clk) begin
    tap_status_ack <= tap_status_req_sync;
  end

  always_ff @(posedge tap_status_clock) begin
    tap_status_hold <= {status_fail_addr, status_fail, status_refused, status_pass, status_done, status_running};
  end

endmodule
