// Two-port register file model

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input logic [5:0] raddr_in,
  input logic [5:0] waddr_in,
  input logic [63:0] wdata_in,
  input logic [63:0] wmask_in,
  input logic wen_in,
  input logic ren_in,
  input logic wclk,
  input logic rclk
);

  logic [63:0] memory [0:63];

  // masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read returns the contents before a write on the same edge
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
