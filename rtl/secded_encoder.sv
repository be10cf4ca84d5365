// SEC-DED check-bit encoder

module secded_encoder (
  input logic [63:0] data,
  output logic [7:0] check
);

  // codeword position of each data bit, skipping 0 and the powers of two
  function automatic logic [63:0][6:0] data_positions();
    logic [63:0][6:0] positions;
    int index;
    positions = '0;
    index = 0;
    for (int candidate = 3; candidate < 72; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        positions[index] = 7'(candidate);
        index++;
      end
    end
    return positions;
  endfunction

  localparam logic [63:0][6:0] POSITIONS = data_positions();

  // data bits covered by each check bit
  function automatic logic [7:0][63:0] coverage();
    logic [7:0][63:0] masks;
    for (int index = 0; index < 64; index++) begin
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        masks[bit_index][index] = POSITIONS[index][bit_index];
      end
      masks[7][index] = !(^POSITIONS[index]);
    end
    return masks;
  endfunction

  localparam logic [7:0][63:0] COVERAGE = coverage();

  // The overall parity bit covers every data bit once more than the Hamming
  // bits do, so it reduces to the data bits whose position has even weight.
  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      check[bit_index] = ^(data & COVERAGE[bit_index]);
    end
  end

endmodule
