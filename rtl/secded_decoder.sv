// SEC-DED check and correction of one word

module secded_decoder (
  input logic [63:0] data,
  input logic [7:0] check,
  output logic [63:0] corrected_data,
  output logic corrected,
  output logic uncorrectable
);

  logic [7:0] recomputed;
  logic [6:0] syndrome;
  logic parity;
  logic in_range;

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

  // data bits that the overall check bit leaves out
  function automatic logic [63:0] odd_weight();
    logic [63:0] mask;
    for (int index = 0; index < 64; index++) begin
      mask[index] = ^POSITIONS[index];
    end
    return mask;
  endfunction

  localparam logic [63:0] ODD_WEIGHT = odd_weight();

  secded_encoder u_encoder (
    .data(data),
    .check(recomputed)
  );

  // Build the parity of all 72 stored bits from the data beside the syndrome,
  // not from the syndrome, so that it does not add XOR levels after it.
  assign syndrome = recomputed[6:0] ^ check[6:0];
  assign parity = recomputed[7] ^ ^(data & ODD_WEIGHT) ^ ^check;
  assign in_range = syndrome < 7'd72;

  // classify
  assign corrected = parity && in_range;
  assign uncorrectable = parity ? !in_range : syndrome != 7'd0;

  // flip the data bit that the syndrome names
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      corrected_data[index] = data[index] ^ (parity && syndrome == POSITIONS[index]);
    end
  end

endmodule
