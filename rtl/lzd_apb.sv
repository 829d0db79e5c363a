// APB front end

module lzd_apb (
  input  logic apb_clk,
  input  logic apb_rst_n,
  input  logic test_mode,
  input  logic core_rst,
  input  logic [11:0] apb_paddr,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  output logic apb_pready,
  output logic [31:0] apb_prdata,
  output logic apb_pslverr,
  output logic req,
  output logic [11:0] addr,
  output logic write,
  output logic [31:0] wdata,
  output logic [3:0] strb,
  input  logic ack,
  input  logic [31:0] rdata,
  input  logic slverr
);

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    BUSY,
    DONE
  } state_t;

  logic rst;
  logic ack_sync;
  logic core_in_reset;
  logic issue;
  state_t state;

  // reset and crossings
  lzd_reset_sync u_reset_sync (
    .clk(apb_clk),
    .rst_n_in(apb_rst_n),
    .test_mode(test_mode),
    .rst(rst)
  );

  // Hold the acknowledge high through an APB reset so that the first request waits for the
  // core to drop an acknowledge left over from an abandoned access.
  lzd_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(apb_clk),
    .rst(rst),
    .d(ack),
    .q(ack_sync)
  );

  lzd_sync #(
    .RESET_VALUE(1'b1)
  ) u_core_rst_sync (
    .clk(apb_clk),
    .rst(rst),
    .d(core_rst),
    .q(core_in_reset)
  );

  // start once the previous handshake has closed
  assign issue = (state == HOLD || (state == IDLE && apb_psel)) && !ack_sync;

  // capture the access
  always_ff @(posedge apb_clk) begin
    if (state == IDLE && apb_psel) begin
      addr <= apb_paddr;
      write <= apb_pwrite;
      wdata <= apb_pwdata;
      strb <= apb_pstrb;
    end
  end

  // transfer state
  always_ff @(posedge apb_clk) begin
    if (rst) begin
      state <= IDLE;
      req <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else if (issue && core_in_reset) begin
      state <= DONE;
      apb_prdata <= '0;
      apb_pslverr <= 1'b1;
    end else if (issue) begin
      state <= BUSY;
      req <= 1'b1;
    end else if (state == IDLE && apb_psel) begin
      state <= HOLD;
    end else if (state == BUSY && ack_sync) begin
      state <= DONE;
      req <= 1'b0;
      apb_prdata <= rdata;
      apb_pslverr <= slverr;
    end else if (state == DONE && apb_psel && apb_penable) begin
      state <= IDLE;
    end
  end

  // Gate the ready with the reset itself, because the state flops clear one edge later.
  assign apb_pready = state == DONE && !rst;

endmodule
