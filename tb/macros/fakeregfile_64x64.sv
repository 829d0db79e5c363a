// Two-port 64x64 register file model

module fakeregfile_64x64 (
  input  logic wclk,
  input  logic wen_in,
  input  logic [5:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic rclk,
  input  logic ren_in,
  input  logic [5:0] raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];
  logic [63:0] stuck_mask;
  logic [63:0] stuck_bits;
  int stuck_row;
  logic [63:0] couple_mask;
  logic [63:0] couple_bits;
  int couple_aggressor;
  int couple_victim;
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
    couple_mask = '0;
    couple_bits = '0;
    couple_aggressor = -1;
    couple_victim = -1;
    rdata_out = '0;
    for (int row = 0; row < 64; row++) begin
      memory[row] = '0;
    end
    if ($test$plusargs("macro_random_init")) begin
      for (int row = 0; row < 64; row++) begin
        memory[row] = {$urandom, $urandom};
      end
    end
    path = $sformatf("%m");
    bit_index = 0;
    bit_value = 0;
    if ($value$plusargs("stuck_macro=%s", target) && path_matches(path, target)) begin
      void'($value$plusargs("stuck_bit=%d", bit_index));
      void'($value$plusargs("stuck_value=%d", bit_value));
      if (bit_index < 0 || bit_index >= 64 || bit_value < 0 || bit_value > 1) begin
        $fatal(1, "%s: stuck bit %0d or value %0d out of range", path, bit_index, bit_value);
      end
      stuck_mask[bit_index] = 1'b1;
      stuck_bits[bit_index] = bit_value[0];
      if ($value$plusargs("stuck_row=%d", stuck_row) && (stuck_row < 0 || stuck_row >= 64)) begin
        $fatal(1, "%s: stuck row %0d out of range", path, stuck_row);
      end
      $display("%s: bit %0d stuck at %0d in row %0d, or every row if negative", path, bit_index, bit_value[0], stuck_row);
    end

    // Load the optional coupling fault
    bit_index = 0;
    bit_value = 0;
    if ($value$plusargs("couple_macro=%s", target) && path_matches(path, target)) begin
      void'($value$plusargs("couple_bit=%d", bit_index));
      void'($value$plusargs("couple_value=%d", bit_value));
      void'($value$plusargs("couple_aggressor=%d", couple_aggressor));
      void'($value$plusargs("couple_victim=%d", couple_victim));
      if (bit_index < 0 || bit_index >= 64 || bit_value < 0 || bit_value > 1) begin
        $fatal(1, "%s: coupled bit %0d or value %0d out of range", path, bit_index, bit_value);
      end
      if (couple_aggressor < 0 || couple_aggressor >= 64 || couple_victim < 0 || couple_victim >= 64
          || couple_aggressor == couple_victim) begin
        $fatal(1, "%s: aggressor row %0d or victim row %0d out of range", path, couple_aggressor, couple_victim);
      end
      couple_mask[bit_index] = 1'b1;
      couple_bits[bit_index] = bit_value[0];
      $display("%s: a change of bit %0d to %0d in row %0d forces it in row %0d", path, bit_index, bit_value[0],
               couple_aggressor, couple_victim);
    end
  end

  // Write masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      // Force the victim bit when the aggressor's bit changes to the fault value
      if (couple_aggressor == int'(waddr_in) && (wmask_in & couple_mask) != '0
          && (memory[waddr_in] & couple_mask) != couple_bits && (wdata_in & couple_mask) == couple_bits) begin
        memory[couple_victim] <= (memory[couple_victim] & ~couple_mask) | couple_bits;
      end
    end
  end

  // Read the old word when the same row is written
  always @(posedge rclk) begin
    if (ren_in) begin
      if (stuck_row < 0 || stuck_row == int'(raddr_in)) begin
        rdata_out <= (memory[raddr_in] & ~stuck_mask) | stuck_bits;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
