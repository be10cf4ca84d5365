// Flit FIFO

module flit_fifo #(
  parameter int WIDTH = 64,
  parameter int INDEX_BITS = 2
) (
  input logic clk,
  input logic reset,
  input logic test_enable,
  input logic push,
  input logic [WIDTH-1:0] push_flit,
  input logic pop,
  output logic [WIDTH-1:0] head_flit,
  output logic not_empty
);

  localparam int DEPTH = 1 << INDEX_BITS;

  logic [INDEX_BITS-1:0] write_index;
  logic [DEPTH-1:0] read_select;
  logic [INDEX_BITS:0] count;
  logic full;
  logic [DEPTH-1:0][WIDTH-1:0] entry_selected;

  // write each entry through its own gate
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic entry_enable;
    logic entry_clk;
    logic [WIDTH-1:0] entry;

    assign entry_enable = push && write_index == slot;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_flit;
    end

    assign entry_selected[slot] = read_select[slot] ? entry : '0;
  end

  // Pointers and fill level. A push and a pop of an empty FIFO in one cycle
  // drop the flit, which the channel has passed on from its capture register.
  // The read pointer is one-hot, so that each of its flops drives the select
  // of one entry rather than a decoder in front of every entry.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(pop);
    end
  end

  // read the head through an AND-OR mux
  always_comb begin
    head_flit = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_flit = head_flit | entry_selected[index];
    end
  end

  assign not_empty = count != '0;
  assign full = count == (INDEX_BITS + 1)'(DEPTH);

  // Check only once the core reset has acted, because the flops hold any
  // value from power-up until its first edge.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // check the credit accounting upstream
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(push && full && !pop)) else $error("flit_fifo: push into a full FIFO");
      assert (!(pop && !not_empty && !push)) else $error("flit_fifo: pop from an empty FIFO");
    end
  end

endmodule
