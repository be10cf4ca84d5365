// Two-port register file wrapper with BIST access

module regfile_64x64 #(
  parameter logic [3:0] MACRO_ID = 4'd0
) (
  input logic clk,
  input logic reset,
  input logic write_enable,
  input logic [5:0] write_addr,
  input logic [63:0] wdata,
  input logic read_enable,
  input logic [5:0] read_addr,
  output logic [63:0] rdata,
  input logic rdata_used,
  input atomic_engine_pkg::mbist_req_t mbist,
  output logic mbist_fail
);

  localparam int WIDTH = 64;

  logic bist_selected;
  logic bist_enable;
  logic bist_write;
  logic [5:0] bist_addr;
  logic bist_checker;
  logic bist_invert;
  logic bist_check;
  logic [WIDTH-1:0] bist_pattern;
  logic [WIDTH-1:0] bist_expected;
  logic [WIDTH-1:0] alternate;
  logic macro_write_enable;
  logic macro_read_enable;
  logic [5:0] macro_write_addr;
  logic [5:0] macro_read_addr;
  logic [WIDTH-1:0] macro_wdata;
  logic read_pending;

  // register the BIST request next to the macro
  assign bist_selected = mbist.active && mbist.macro == MACRO_ID;

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
    end else begin
      bist_enable <= bist_selected && mbist.enable;
      bist_write <= bist_selected && mbist.write;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_selected) begin
      bist_addr <= mbist.addr[5:0];
      bist_checker <= mbist.checkerboard;
      bist_invert <= mbist.invert;
    end
  end

  // solid or checkerboard data from two bits
  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      alternate[bit_index] = bit_index[0];
    end
  end

  assign bist_pattern = {WIDTH{bist_invert}} ^ ({WIDTH{bist_checker}} & (alternate ^ {WIDTH{bist_addr[0]}}));

  // select the macro inputs
  assign macro_write_enable = bist_enable ? bist_write : (write_enable && !mbist.active);
  assign macro_read_enable = bist_enable ? !bist_write : (read_enable && !mbist.active);
  assign macro_write_addr = bist_enable ? bist_addr : write_addr;
  assign macro_read_addr = bist_enable ? bist_addr : read_addr;
  assign macro_wdata = bist_enable ? bist_pattern : wdata;

  fakeregfile_64x64 u_macro (
    .rdata_out(rdata),
    .raddr_in(macro_read_addr),
    .waddr_in(macro_write_addr),
    .wdata_in(macro_wdata),
    .wmask_in({WIDTH{1'b1}}),
    .wen_in(macro_write_enable),
    .ren_in(macro_read_enable),
    .wclk(clk),
    .rclk(clk)
  );

  // compare BIST reads one cycle later
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_check <= 1'b0;
    end else begin
      bist_check <= bist_enable && !bist_write;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_enable && !bist_write) begin
      bist_expected <= bist_pattern;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || (mbist.active && mbist.clear)) begin
      mbist_fail <= 1'b0;
    end else if (bist_check && rdata != bist_expected) begin
      mbist_fail <= 1'b1;
    end
  end

  // every functional read must be used
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable && !mbist.active;
    end
  end

  // Check only once the core reset has acted, because the flops hold any
  // value from power-up until its first edge.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset && read_pending) begin
      assert (rdata_used) else $error("regfile_64x64: read data not used");
    end
  end

endmodule
