// Single-port 256x128 SRAM model

module fakeram_256x128 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];
  logic [127:0] stuck_mask;
  logic [127:0] stuck_bits;
  int stuck_row;
  string path;
  string target;
  int bit_index;
  int bit_value;

  // Load contents and the optional stuck bit.
  // Contents start at zero, or random with +macro_random_init.
  // A stuck bit applies to every row unless +stuck_row names one.
  initial begin
    stuck_mask = '0;
    stuck_bits = '0;
    stuck_row = -1;
    rd_out = '0;
    for (int row = 0; row < 256; row++) begin
      memory[row] = '0;
    end
    if ($test$plusargs("macro_random_init")) begin
      for (int row = 0; row < 256; row++) begin
        memory[row] = {$urandom, $urandom, $urandom, $urandom};
      end
    end
    path = $sformatf("%m");
    bit_index = 0;
    bit_value = 0;
    if ($value$plusargs("stuck_macro=%s", target) && target == path) begin
      void'($value$plusargs("stuck_bit=%d", bit_index));
      void'($value$plusargs("stuck_value=%d", bit_value));
      if (bit_index < 0 || bit_index >= 128 || bit_value < 0 || bit_value > 1) begin
        $fatal(1, "%s: stuck bit %0d or value %0d out of range", path, bit_index, bit_value);
      end
      stuck_mask[bit_index] = 1'b1;
      stuck_bits[bit_index] = bit_value[0];
      if ($value$plusargs("stuck_row=%d", stuck_row) && (stuck_row < 0 || stuck_row >= 256)) begin
        $fatal(1, "%s: stuck row %0d out of range", path, stuck_row);
      end
      $display("%s: bit %0d stuck at %0d in row %0d, or every row if negative", path, bit_index, bit_value[0], stuck_row);
    end
  end

  // Write all bits or read one word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        if (stuck_row < 0 || stuck_row == int'(addr_in)) begin
        rd_out <= (memory[addr_in] & ~stuck_mask) | stuck_bits;
      end else begin
        rd_out <= memory[addr_in];
      end
      end
    end
  end

endmodule
