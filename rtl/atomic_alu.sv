// Atomic operation and byte-lane merge on one line

module atomic_alu
  import atomic_engine_pkg::*;
(
  input logic [511:0] line,
  input logic [7:0] bad_words,
  input op_kind_e kind,
  input logic [2:0] size,
  input logic [5:0] offset,
  input logic [127:0] operand,
  input logic [127:0] swap_value,
  output logic [511:0] new_line,
  output logic [127:0] old_value,
  output logic error
);

  logic [1:0] pair_index;
  logic [127:0] pair;
  logic [63:0] word;
  logic [63:0] operand_word;
  logic [15:0] size_lanes;
  logic [15:0] pair_lanes;
  logic [7:0] word_lanes;
  logic [7:0] sign_lanes;
  logic [127:0] pair_bits;
  logic [63:0] word_bits;
  logic [63:0] sign_bits;
  logic [127:0] size_bits;
  logic [7:0] touched_words;
  logic is_compare;
  logic is_signed;
  logic is_max;
  logic [63:0] old_ordered;
  logic [63:0] operand_ordered;
  logic less;
  logic take_operand;
  logic [6:0][63:0] carry_generate;
  logic [6:0][63:0] carry_propagate;
  logic [63:0] sum;
  logic [6:0][63:0] order_greater;
  logic [6:0][63:0] order_equal;
  logic [63:0] result;
  logic equal;
  logic [127:0] compare_data;
  logic [127:0] write_data;
  logic [63:0] line_lanes;
  logic [63:0] write_lanes;
  logic [127:0] shifted_pair;

  // decode the operation
  assign is_compare = kind == OP_COMPARE;
  assign is_signed = kind == OP_SMAX || kind == OP_SMIN;
  assign is_max = kind == OP_SMAX || kind == OP_UMAX;

  // find the target's byte lanes
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      size_lanes[lane] = lane < (1 << size);
    end
  end

  assign pair_lanes = size_lanes << offset[3:0];
  assign word_lanes = offset[3] ? pair_lanes[15:8] : pair_lanes[7:0];
  assign sign_lanes = word_lanes & ~(word_lanes >> 1);

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      pair_bits[8*lane +: 8] = {8{pair_lanes[lane]}};
      size_bits[8*lane +: 8] = {8{size_lanes[lane]}};
    end
    for (int lane = 0; lane < 8; lane++) begin
      word_bits[8*lane +: 8] = {8{word_lanes[lane]}};
      sign_bits[8*lane +: 8] = {is_signed && sign_lanes[lane], 7'd0};
    end
  end

  // fail on a bad word that the operation reads
  assign pair_index = offset[5:4];
  assign touched_words = size == 3'd4 ? 8'b11 << {pair_index, 1'b0} : 8'b1 << offset[5:3];
  assign error = |(bad_words & touched_words);

  // select the target pair and word
  always_comb begin
    pair = '0;
    for (int index = 0; index < 4; index++) begin
      pair = pair | ({128{pair_index == 2'(index)}} & line[128*index +: 128]);
    end
  end

  assign word = offset[3] ? pair[127:64] : pair[63:0];
  assign operand_word = offset[3] ? operand[127:64] : operand[63:0];

  // Compare in place: both fields sit at the same bit position with zeros
  // around them, and flipping the field's sign bit turns a signed order into
  // an unsigned one.
  assign old_ordered = (word & word_bits) ^ sign_bits;
  assign operand_ordered = operand_word ^ sign_bits;

  // Reduce the unsigned order in a tree of six levels. Each node holds
  // whether the operand is greater over its span, or equal.
  always_comb begin
    order_greater = '0;
    order_equal = '0;
    order_greater[0] = ~old_ordered & operand_ordered;
    order_equal[0] = ~(old_ordered ^ operand_ordered);
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        order_greater[level + 1][node] = order_greater[level][2*node + 1] || (order_equal[level][2*node + 1] && order_greater[level][2*node]);
        order_equal[level + 1][node] = order_equal[level][2*node + 1] && order_equal[level][2*node];
      end
    end
  end

  assign less = order_greater[6][0];
  assign take_operand = is_max ? less : !less;

  // Add in place with a Kogge-Stone carry tree, because this add closes the
  // loop through the working line. A carry out of the target only reaches
  // lanes that the merge does not write.
  always_comb begin
    carry_generate = '0;
    carry_propagate = '0;
    carry_generate[0] = word & operand_word;
    carry_propagate[0] = word ^ operand_word;
    for (int level = 0; level < 6; level++) begin
      for (int position = 0; position < 64; position++) begin
        if (position >= (1 << level)) begin
          carry_generate[level + 1][position] = carry_generate[level][position] || (carry_propagate[level][position] && carry_generate[level][position - (1 << level)]);
          carry_propagate[level + 1][position] = carry_propagate[level][position] && carry_propagate[level][position - (1 << level)];
        end else begin
          carry_generate[level + 1][position] = carry_generate[level][position];
          carry_propagate[level + 1][position] = carry_propagate[level][position];
        end
      end
    end
  end

  assign sum = carry_propagate[0] ^ {carry_generate[6][62:0], 1'b0};

  // select the result
  always_comb begin
    unique case (kind)
      OP_ADD: result = sum;
      OP_CLR: result = word & ~operand_word;
      OP_EOR: result = word ^ operand_word;
      OP_SET: result = word | operand_word;
      OP_SWAP: result = operand_word;
      default: result = take_operand ? operand_word : word;
    endcase
  end

  // compare up to 16 bytes
  assign equal = ((pair ^ operand) & pair_bits) == 128'd0;

  // Merge the result by byte lanes. A failed compare writes the old bytes
  // back, so that the late equal only steers data and the lane enables
  // depend on the descriptor and the bad-word bits alone.
  assign compare_data = equal ? swap_value : pair;
  assign write_data = is_compare ? compare_data : {result, result};
  assign line_lanes = {48'd0, pair_lanes} << {pair_index, 4'd0};
  assign write_lanes = error ? 64'd0 : line_lanes;

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      new_line[8*lane +: 8] = write_lanes[lane] ? write_data[8*(lane % 16) +: 8] : line[8*lane +: 8];
    end
  end

  // Right-align the old target in stages. The target is aligned to its
  // size, so each offset bit only moves the lanes below the target size.
  always_comb begin
    shifted_pair = pair;
    if (offset[3]) begin
      shifted_pair[63:0] = shifted_pair[127:64];
    end
    if (offset[2]) begin
      shifted_pair[31:0] = shifted_pair[63:32];
    end
    if (offset[1]) begin
      shifted_pair[15:0] = shifted_pair[31:16];
    end
    if (offset[0]) begin
      shifted_pair[7:0] = shifted_pair[15:8];
    end
  end

  assign old_value = shifted_pair & size_bits;

endmodule
