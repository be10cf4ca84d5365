// Reset synchronizer

module reset_synchronizer (
  input logic clk,
  input logic reset_n,
  input logic test_mode,
  output logic reset
);

  logic sync_stage1_n;
  logic sync_stage2_n;

  // assert at once, release after two clock edges
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sync_stage1_n <= 1'b0;
      sync_stage2_n <= 1'b0;
    end else begin
      sync_stage1_n <= 1'b1;
      sync_stage2_n <= sync_stage1_n;
    end
  end

  // bypass in test so that scan controls the reset from its pin
  assign reset = test_mode ? !reset_n : !sync_stage2_n;

endmodule
