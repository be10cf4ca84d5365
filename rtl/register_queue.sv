// Small first-in first-out queue in flip-flops

module register_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit HEAD_REGISTER = 1'b0,
  parameter bit EARLY_WRITE = 1'b0
) (
  input logic clk,
  input logic reset,
  input logic push,
  input logic [WIDTH-1:0] push_data,
  input logic pop,
  output logic [WIDTH-1:0] head,
  output logic [$clog2(DEPTH):0] count,
  output logic empty,
  output logic full,
  output logic [DEPTH-1:0][WIDTH-1:0] entries,
  output logic [DEPTH-1:0] occupied
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [INDEX_BITS:0] write_pointer;
  logic [INDEX_BITS:0] read_pointer;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // Write the free slot at the tail in every cycle where the caller decides
  // late on the push, so that the entries' clock gates are enabled from the
  // pointers alone. The slot counts as queued only once the push moves the
  // pointer, and the caller must then never push into a full queue.
  logic [DEPTH-1:0] slot_write;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      slot_write[slot] = write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(slot) && (EARLY_WRITE ? !full : push);
    end
  end

  // entries
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (slot_write[slot]) begin
        entry[slot] <= push_data;
      end
    end
  end

  // Pointers with a wrap bit. The fill level is their difference, so that a
  // late push or pop only enables a pointer.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign count = write_pointer - read_pointer;

  // Keep the head in a register of its own where the caller decides late on
  // the head's fields, so that the read select ends at these flops. Its value
  // is defined only while the queue holds an entry.
  if (HEAD_REGISTER) begin : g_head_register
    logic [INDEX_BITS-1:0] next_index;
    logic [WIDTH-1:0] head_held;

    assign next_index = read_pointer[INDEX_BITS-1:0] + 1'b1;

    always_ff @(posedge clk) begin
      if (pop ? count == (INDEX_BITS+1)'(1) : empty) begin
        head_held <= push_data;
      end else if (pop) begin
        head_held <= entry[next_index];
      end
    end

    assign head = head_held;
  end else begin : g_head_select
    assign head = entry[read_pointer[INDEX_BITS-1:0]];
  end
  assign empty = write_pointer == read_pointer;
  assign full = count == (INDEX_BITS+1)'(DEPTH);

  // show the queued entries to the callers' checks
  assign entries = entry;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      occupied[slot] = (INDEX_BITS+1)'(INDEX_BITS'(slot) - read_pointer[INDEX_BITS-1:0]) < count;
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

  // check the callers
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(push && full && (EARLY_WRITE || !pop))) else $error("register_queue: push into a full queue");
      assert (!(pop && empty)) else $error("register_queue: pop from an empty queue");
    end
  end

endmodule
