// Line buffer macro wrapper with BIST access

module sram_64x256 #(
  parameter logic [3:0] MACRO_ID = 4'd0
) (
  input logic clk,
  input logic reset,
  input logic enable,
  input logic write,
  input logic [5:0] addr,
  input logic [255:0] wdata,
  output logic [255:0] rdata,
  input logic rdata_used,
  input atomic_engine_pkg::mbist_req_t mbist,
  output logic mbist_fail
);

  localparam int WIDTH = 256;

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
  logic macro_enable;
  logic macro_write;
  logic [5:0] macro_addr;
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
  assign macro_enable = bist_enable || (enable && !mbist.active);
  assign macro_write = bist_enable ? bist_write : write;
  assign macro_addr = bist_enable ? bist_addr : addr;
  assign macro_wdata = bist_enable ? bist_pattern : wdata;

  fakeram7_64x256 u_macro (
    .rd_out(rdata),
    .addr_in(macro_addr),
    .we_in(macro_write),
    .wd_in(macro_wdata),
    .clk(clk),
    .ce_in(macro_enable)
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
      read_pending <= enable && !write && !mbist.active;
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
      assert (rdata_used) else $error("sram_64x256: read data not used");
    end
  end

endmodule
