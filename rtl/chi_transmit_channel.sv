// One outbound CHI channel

module chi_transmit_channel #(
  parameter int WIDTH = 64
) (
  input logic clk,
  input logic reset,
  input logic test_enable,
  input logic link_run,
  input logic link_deactivate,
  input logic valid,
  output logic ready,
  input logic [WIDTH-1:0] flit,
  output logic [WIDTH-1:0] mesh_flit,
  output logic mesh_flitv,
  input logic mesh_lcrdv
);

  logic credit_seen;
  logic credits_held;
  logic [3:0] credits;
  logic send;
  logic credit_return;
  logic used;
  logic flit_clk;
  logic flit_clear;

  // count credits from the registered port
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_seen <= 1'b0;
    end else begin
      credit_seen <= mesh_lcrdv;
    end
  end

  assign credits_held = credits != 4'd0;
  assign ready = link_run && credits_held;
  assign send = valid && ready;
  assign credit_return = link_deactivate && credits_held;
  assign used = send || credit_return;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= '0;
    end else begin
      credits <= credits + {3'b000, credit_seen} - {3'b000, used};
    end
  end

  // Load the flit register only for a flit, with zeros for an LCrdReturn flit
  // and during a core reset, when link_run is low. The reset reaches the gate
  // through a flop of its own, because the reset net is kept off gate enables.
  always_ff @(posedge clk) begin
    flit_clear <= reset;
  end

  clock_gate u_flit_gate (
    .clk(clk),
    .enable(used || flit_clear),
    .test_enable(test_enable),
    .gated_clk(flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    if (link_run) begin
      mesh_flit <= flit;
    end else begin
      mesh_flit <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mesh_flitv <= 1'b0;
    end else begin
      mesh_flitv <= used;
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

  // the mesh stop never holds more than 15 credits for us
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(credit_seen && !used && credits == 4'd15)) else $error("chi_transmit_channel: credit count overflow");
    end
  end

endmodule
