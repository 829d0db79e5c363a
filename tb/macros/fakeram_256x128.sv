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

  // Compare instance paths by their letters and digits below the bench's dut
  // A netlist flattens the hierarchy and may escape or prefix the names, so the target is matched
  // at the end of this instance's path.
  function automatic string path_key(string text);
    string key;
    byte character;
    key = "";
    for (int i = 0; i < text.len(); i++) begin
      character = text.getc(i);
      if ((character >= "a" && character <= "z") || (character >= "A" && character <= "Z") || (character >= "0" && character <= "9")) begin
        key = {key, string'(character)};
      end
    end
    return key;
  endfunction

  function automatic bit path_matches(string here, string wanted);
    string here_key;
    string wanted_key;
    int start;
    start = 0;
    for (int i = 0; i + 5 <= wanted.len(); i++) begin
      if (wanted.substr(i, i + 4) == ".dut.") begin
        start = i + 5;
      end
    end
    here_key = path_key(here);
    wanted_key = path_key(wanted.substr(start, wanted.len() - 1));
    if (wanted_key.len() == 0 || wanted_key.len() > here_key.len()) begin
      return 1'b0;
    end
    return here_key.substr(here_key.len() - wanted_key.len(), here_key.len() - 1) == wanted_key;
  endfunction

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
    if ($value$plusargs("stuck_macro=%s", target) && path_matches(path, target)) begin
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
