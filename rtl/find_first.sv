// Lowest or highest set bit of a vector

module find_first #(
  parameter int WIDTH = 32,
  parameter bit HIGHEST = 1'b0
) (
  input logic [WIDTH-1:0] vector,
  output logic found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int BITS = $clog2(WIDTH);
  localparam int LEAVES = 1 << BITS;

  logic [BITS:0][LEAVES-1:0] node_valid;
  logic [BITS:0][LEAVES-1:0][BITS-1:0] node_index;

  // reduce pairs of nodes level by level, so that the depth grows with the log of the width
  always_comb begin
    node_valid = '0;
    for (int level = 0; level <= BITS; level++) begin
      for (int node = 0; node < LEAVES; node++) begin
        node_index[level][node] = '0;
      end
    end
    for (int leaf = 0; leaf < WIDTH; leaf++) begin
      node_valid[0][leaf] = vector[leaf];
      node_index[0][leaf] = BITS'(leaf);
    end
    for (int level = 1; level <= BITS; level++) begin
      for (int node = 0; node < (LEAVES >> level); node++) begin
        node_valid[level][node] = node_valid[level-1][2*node] || node_valid[level-1][2*node+1];
        if (HIGHEST ? node_valid[level-1][2*node+1] : !node_valid[level-1][2*node]) begin
          node_index[level][node] = node_index[level-1][2*node+1];
        end else begin
          node_index[level][node] = node_index[level-1][2*node];
        end
      end
    end
  end

  assign found = node_valid[BITS][0];
  assign index = node_index[BITS][0];

endmodule
