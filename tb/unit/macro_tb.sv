// Macro model bench

module macro_tb;

  logic clk;
  logic ce;
  logic we;
  logic [7:0] addr;
  logic [127:0] wd;
  logic [127:0] rd;
  logic [1:0] wen;
  logic [1:0] ren;
  logic [6:0] waddr;
  logic [6:0] raddr;
  logic [63:0] wdata;
  logic [63:0] wmask;
  logic [63:0] rdata128;
  logic [63:0] rdata64;

  logic [127:0] ram_model [256];
  logic [63:0] rf128_model [128];
  logic [63:0] rf64_model [64];
  logic [127:0] rd_model;
  logic [63:0] rdata128_model;
  logic [63:0] rdata64_model;
  int errors;

  fakeram_256x128 u_ram (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wd),
    .rd_out(rd)
  );

  fakeregfile_128x64 u_rf128 (
    .wclk(clk),
    .wen_in(wen[0]),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in(wmask),
    .rclk(clk),
    .ren_in(ren[0]),
    .raddr_in(raddr),
    .rdata_out(rdata128)
  );

  fakeregfile_64x64 u_rf64 (
    .wclk(clk),
    .wen_in(wen[1]),
    .waddr_in(waddr[5:0]),
    .wdata_in(wdata),
    .wmask_in(wmask),
    .rclk(clk),
    .ren_in(ren[1]),
    .raddr_in(raddr[5:0]),
    .rdata_out(rdata64)
  );

  initial clk = 1'b0;
  always #1 clk = !clk;

  // Reference with one-cycle reads, held output and old data on a same-row write
  always @(posedge clk) begin
    if (ce && we) begin
      ram_model[addr] <= wd;
    end
    if (ce && !we) begin
      rd_model <= ram_model[addr];
    end
    if (wen[0]) begin
      rf128_model[waddr] <= (rf128_model[waddr] & ~wmask) | (wdata & wmask);
    end
    if (ren[0]) begin
      rdata128_model <= rf128_model[raddr];
    end
    if (wen[1]) begin
      rf64_model[waddr[5:0]] <= (rf64_model[waddr[5:0]] & ~wmask) | (wdata & wmask);
    end
    if (ren[1]) begin
      rdata64_model <= rf64_model[raddr[5:0]];
    end
  end

  initial begin
    errors = 0;
    ce = 1'b0;
    wen = '0;
    ren = '0;

    // Start from the models' own contents, zero or random
    @(negedge clk);
    for (int row = 0; row < 256; row++) begin
      ram_model[row] = u_ram.memory[row];
    end
    for (int row = 0; row < 128; row++) begin
      rf128_model[row] = u_rf128.memory[row];
    end
    for (int row = 0; row < 64; row++) begin
      rf64_model[row] = u_rf64.memory[row];
    end
    if ($test$plusargs("macro_random_init") && ram_model[0] == '0 && rf64_model[63] == '0) begin
      $display("BENCH FAIL contents not randomized");
      errors++;
    end
    rd_model = '0;
    rdata128_model = '0;
    rdata64_model = '0;

    $display("random operations on a few rows");
    for (int step = 0; step < 4000; step++) begin
      @(negedge clk);
      if (rd !== rd_model || rdata128 !== rdata128_model || rdata64 !== rdata64_model) begin
        $display("BENCH FAIL step %0d: read data differs", step);
        errors++;
      end
      ce = 1'($urandom);
      we = 1'($urandom);
      addr = 8'($urandom % 8);
      wd = {$urandom, $urandom, $urandom, $urandom};
      wen = 2'($urandom);
      ren = 2'($urandom);
      waddr = 7'($urandom % 6);
      raddr = 7'($urandom % 6);
      wdata = {$urandom, $urandom};
      wmask = step % 3 == 0 ? '1 : {$urandom, $urandom};
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
