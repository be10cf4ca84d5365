// One inbound CHI channel

module chi_receive_channel #(
  parameter int WIDTH = 64,
  parameter int OPCODE_LSB = 26,
  parameter int OPCODE_BITS = 4,
  parameter int BUFFER_INDEX_BITS = 2,
  parameter bit SIDE_PATH = 1'b0,
  parameter int SIDE_OPCODE = 0,
  parameter logic [WIDTH-1:0] SIDE_FIELDS = '1
) (
  input logic clk,
  input logic reset,
  input logic test_enable,
  input logic [WIDTH-1:0] mesh_flit,
  input logic mesh_flitv,
  output logic mesh_lcrdv,
  input logic grant_enable,
  output logic valid,
  input logic ready,
  output logic [WIDTH-1:0] flit,
  output logic side_valid,
  input logic side_ready,
  output logic [WIDTH-1:0] side_flit,
  output logic credits_returned,
  output logic holding
);

  localparam int DEPTH = 1 << BUFFER_INDEX_BITS;
  localparam int COUNT_BITS = BUFFER_INDEX_BITS + 1;

  logic capture_clk;
  logic capture_valid;
  logic [WIDTH-1:0] capture_flit;
  logic credit_return;
  logic push;
  logic pop;
  logic pop_both;
  logic capture_side;
  logic head_side;
  logic side_held;
  logic [WIDTH-1:0] side_held_flit;
  logic side_pop;
  logic side_from_head;
  logic side_overflow;
  logic side_back_held;
  logic main_pop;
  logic fifo_push;
  logic fifo_pop;
  logic fifo_stored;
  logic [WIDTH-1:0] fifo_head;
  logic main_offer;
  logic [WIDTH-1:0] main_flit;
  logic grant;
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] kept_after_release;
  logic [COUNT_BITS-1:0] popped_after_release;
  logic kept_grant;
  logic popped_grant;
  logic [COUNT_BITS-1:0] kept_reserved;
  logic [COUNT_BITS-1:0] popped_reserved;
  logic [COUNT_BITS-1:0] kept_outstanding;
  logic [COUNT_BITS-1:0] popped_outstanding;
  logic [COUNT_BITS-1:0] both_after_release;
  logic both_grant;
  logic [COUNT_BITS-1:0] both_reserved;
  logic [COUNT_BITS-1:0] both_outstanding;
  logic [COUNT_BITS-1:0] outstanding;

  // capture the port, clocked only when a flit arrives
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(mesh_flitv),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_flit <= mesh_flit;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= mesh_flitv;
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

  // drop LCrdReturn flits
  assign credit_return = capture_valid && capture_flit[OPCODE_LSB +: OPCODE_BITS] == '0;
  assign push = capture_valid && !credit_return;

  // Flits of the side opcode leave on an output of their own, from the
  // capture register or from two registers of their own, oldest first, so
  // that they never wait behind flits that the unit behind holds back. A side
  // flit that finds both registers taken joins the buffer, and moves to a
  // register when it reaches the head and one is free.
  if (SIDE_PATH) begin : g_side
    localparam int COPIES = (WIDTH + 63) / 64;

    logic side_clk;
    logic back_clk;
    logic side_next;
    logic back_held;
    logic back_next;
    logic [WIDTH-1:0] back_flit;
    logic front_from_back;
    logic front_from_capture;
    logic front_from_head;
    logic back_from_capture;
    logic back_from_head;
    logic [COPIES-1:0] side_select;

    assign capture_side = push && capture_flit[OPCODE_LSB +: OPCODE_BITS] == OPCODE_BITS'(SIDE_OPCODE);
    assign head_side = fifo_stored && fifo_head[OPCODE_LSB +: OPCODE_BITS] == OPCODE_BITS'(SIDE_OPCODE);
    assign side_valid = side_held || capture_side;
    // Select each 64-bit part of the side flit with its own copy of the held
    // flag, which would otherwise load every data bit. The copies are kept,
    // because synthesis would otherwise merge them into one.
    always_comb begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        side_flit[bit_index] = side_select[bit_index / 64] ? side_held_flit[bit_index] : capture_flit[bit_index] & SIDE_FIELDS[bit_index];
      end
    end
    assign side_pop = side_valid && side_ready;

    // move the flits up: the back register, then the capture register, then the buffer head
    assign front_from_back = side_held && side_pop && back_held;
    assign front_from_capture = capture_side && (side_held ? side_pop && !back_held : !side_pop);
    assign front_from_head = head_side && !capture_side && (side_held ? side_pop && !back_held : 1'b1);
    assign back_from_capture = capture_side && side_held && (side_pop ? back_held : !back_held);
    assign back_from_head = head_side && !capture_side && side_held && !side_pop && !back_held;
    assign side_from_head = front_from_head || back_from_head;
    assign side_overflow = capture_side && side_held && back_held && !side_pop;

    clock_gate u_side_gate (
      .clk(clk),
      .enable(front_from_back || front_from_capture || front_from_head),
      .test_enable(test_enable),
      .gated_clk(side_clk)
    );

    always_ff @(posedge side_clk) begin
      side_held_flit <= front_from_back ? back_flit : ((front_from_head ? fifo_head : capture_flit) & SIDE_FIELDS);
    end

    clock_gate u_back_gate (
      .clk(clk),
      .enable(back_from_capture || back_from_head),
      .test_enable(test_enable),
      .gated_clk(back_clk)
    );

    always_ff @(posedge back_clk) begin
      back_flit <= (back_from_head ? fifo_head : capture_flit) & SIDE_FIELDS;
    end

    assign side_next = front_from_back || front_from_capture || front_from_head || (side_held && !side_pop);
    assign back_next = back_from_capture || back_from_head || (back_held && !front_from_back);

    always_ff @(posedge clk) begin
      if (reset) begin
        side_held <= 1'b0;
        back_held <= 1'b0;
      end else begin
        side_held <= side_next;
        back_held <= back_next;
      end
    end

    for (genvar copy = 0; copy < COPIES; copy++) begin : g_select
      (* keep *)
      always_ff @(posedge clk) begin
        if (reset) begin
          side_select[copy] <= 1'b0;
        end else begin
          side_select[copy] <= side_next;
        end
      end
    end

    assign side_back_held = back_held;

    // the back register is taken only behind the front one
    always_ff @(posedge clk) begin
      if (reset_seen && !reset) begin
        assert (!(back_held && !side_held)) else $error("chi_receive_channel: back side register taken while the front is empty");
      end
    end
  end else begin : g_no_side
    assign capture_side = 1'b0;
    assign head_side = 1'b0;
    assign side_valid = 1'b0;
    assign side_flit = '0;
    assign side_pop = 1'b0;
    assign side_from_head = 1'b0;
    assign side_overflow = 1'b0;
    assign side_held = 1'b0;
    assign side_held_flit = '0;
    assign side_back_held = 1'b0;
  end

  // buffer the other flits
  assign fifo_push = push && (!capture_side || side_overflow);

  flit_fifo #(
    .WIDTH(WIDTH),
    .INDEX_BITS(BUFFER_INDEX_BITS)
  ) u_fifo (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .push(fifo_push),
    .push_flit(capture_flit),
    .pop(fifo_pop),
    .head_flit(fifo_head),
    .not_empty(fifo_stored)
  );

  // Offer a flit in its capture cycle when nothing is stored ahead of it. If
  // the unit behind takes it, the buffer writes and skips the entry.
  assign valid = fifo_stored ? !head_side : push && !capture_side;
  assign flit = fifo_stored ? fifo_head : capture_flit;
  assign main_pop = valid && ready;
  assign fifo_pop = main_pop || side_from_head;
  assign pop = main_pop || side_pop;
  assign pop_both = main_pop && side_pop;

  // Count a credit as reserved space from its grant until its flit leaves the channel or returns it.
  // The capture register is not counted as space, because it must push in the next cycle.
  // The counts are formed for both values of the pop, whose ready comes late from the unit behind.
  assign kept_after_release = reserved - COUNT_BITS'(credit_return);
  assign popped_after_release = kept_after_release - COUNT_BITS'(1);
  assign kept_grant = grant_enable && kept_after_release != COUNT_BITS'(DEPTH);
  assign popped_grant = grant_enable && popped_after_release != COUNT_BITS'(DEPTH);
  assign kept_reserved = kept_after_release + COUNT_BITS'(kept_grant);
  assign popped_reserved = popped_after_release + COUNT_BITS'(popped_grant);
  assign kept_outstanding = outstanding + COUNT_BITS'(kept_grant) - COUNT_BITS'(capture_valid);
  assign popped_outstanding = outstanding + COUNT_BITS'(popped_grant) - COUNT_BITS'(capture_valid);

  // The main and side outputs can each release a space in one cycle.
  assign both_after_release = kept_after_release - COUNT_BITS'(2);
  assign both_grant = grant_enable && both_after_release != COUNT_BITS'(DEPTH);
  assign both_reserved = both_after_release + COUNT_BITS'(both_grant);
  assign both_outstanding = outstanding + COUNT_BITS'(both_grant) - COUNT_BITS'(capture_valid);
  assign grant = pop_both ? both_grant : pop ? popped_grant : kept_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
      outstanding <= '0;
      mesh_lcrdv <= 1'b0;
    end else begin
      reserved <= pop_both ? both_reserved : pop ? popped_reserved : kept_reserved;
      outstanding <= pop_both ? both_outstanding : pop ? popped_outstanding : kept_outstanding;
      mesh_lcrdv <= grant;
    end
  end

  assign credits_returned = outstanding == '0;
  assign holding = capture_valid || side_held || side_back_held || fifo_stored;

  // flag a flit sent without a credit
  always_ff @(posedge clk) begin
    if (reset_seen && !reset && capture_valid) begin
      assert (outstanding != '0) else $error("chi_receive_channel: flit without a credit");
    end
  end

endmodule
