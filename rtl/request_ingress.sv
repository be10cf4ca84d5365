// Request ingress and tag hand-off pairing

module request_ingress
  import atomic_engine_pkg::*;
(
  input logic clk,
  input logic port_clk,
  input logic reset,
  input logic clock_on,
  input logic wake_held,

  // requests from the receive link
  input logic req_valid,
  output logic req_ready,
  input logic [REQ_W-1:0] req_flit,

  // tag pipeline port
  input logic [127:0] tag_handoff,
  input logic tag_valid,
  output logic tag_ready,

  // paired request to the table
  output logic pair_valid,
  input logic pair_ready,
  output op_desc_t pair_desc,
  output logic [LINE_ADDR_BITS-1:0] pair_line,
  output logic pair_wide,
  output logic [LOCATION_BITS-1:0] pair_location,
  output logic [CORES-1:0] pair_sharers,
  output logic pair_mismatch,

  // status
  output logic tag_seen,
  output logic busy,
  output logic empty,

  // memory BIST
  input mbist_req_t mbist,
  output logic [1:0] mbist_fail
);

  localparam int QUEUE_DEPTH = 64;
  localparam int DECODED_DEPTH = 4;
  localparam int HANDOFF_DEPTH = 4;
  localparam int DECODED_W = $bits(op_desc_t) + LINE_ADDR_BITS + 1;
  localparam int HANDOFF_W = LINE_ADDR_BITS + LOCATION_BITS + CORES;

  logic push;
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic stored_any;
  logic read;
  logic read_pending;
  logic [REQ_W-1:0] read_flit;

  logic [5:0] opcode;
  logic [2:0] request_size;
  op_desc_t decoded_desc;
  logic decoded_wide;
  logic [DECODED_W-1:0] decoded_in;
  logic [DECODED_DEPTH-1:0][DECODED_W-1:0] decoded_entry;
  logic [DECODED_W-1:0] decoded_head;
  logic [$clog2(DECODED_DEPTH):0] decoded_count;
  logic decoded_empty;

  logic handoff_push;
  logic [HANDOFF_W-1:0] handoff_head;
  logic [$clog2(HANDOFF_DEPTH):0] handoff_count;
  logic [$clog2(HANDOFF_DEPTH):0] handoff_count_pushed;
  logic handoff_empty;
  logic pop;
  logic [LINE_ADDR_BITS-1:0] pair_line_check;

  // Accept only in a cycle that the core clock will close, because the
  // receiver runs on the ungated clock.
  assign req_ready = clock_on && {!write_pointer[6], write_pointer[5:0]} != read_pointer;
  assign push = req_valid && req_ready;

  // ingress queue pointers, with a wrap bit that tells full from empty
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 7'd1;
      end
    end
  end

  assign stored_any = write_pointer != read_pointer;

  regfile_64x64 #(
    .MACRO_ID(4'd6)
  ) u_queue_low (
    .clk(clk),
    .reset(reset),
    .write_enable(push),
    .write_addr(write_pointer[5:0]),
    .wdata(req_flit[63:0]),
    .read_enable(read),
    .read_addr(read_pointer[5:0]),
    .rdata(read_flit[63:0]),
    .rdata_used(read_pending),
    .mbist(mbist),
    .mbist_fail(mbist_fail[0])
  );

  regfile_64x64 #(
    .MACRO_ID(4'd7)
  ) u_queue_high (
    .clk(clk),
    .reset(reset),
    .write_enable(push),
    .write_addr(write_pointer[5:0]),
    .wdata(req_flit[127:64]),
    .read_enable(read),
    .read_addr(read_pointer[5:0]),
    .rdata(read_flit[127:64]),
    .rdata_used(read_pending),
    .mbist(mbist),
    .mbist_fail(mbist_fail[1])
  );

  // Read ahead while the decoded queue has room for the read in flight, so
  // that requests leave at one per cycle without a path from the table.
  assign read = stored_any && 32'(decoded_count) + 32'(read_pending) < DECODED_DEPTH;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  // decode the flit read last cycle
  assign opcode = read_flit[47:42];
  assign request_size = read_flit[50:48];

  always_comb begin
    decoded_desc = '0;
    decoded_desc.store = opcode[5:3] == 3'b101;
    decoded_desc.offset = read_flit[56:51];
    decoded_desc.src_id = read_flit[17:11];
    decoded_desc.txn_id = read_flit[25:18];
    decoded_desc.size = request_size;
    if (opcode == REQ_ATOMICSWAP) begin
      decoded_desc.kind = OP_SWAP;
    end else if (opcode == REQ_ATOMICCOMPARE) begin
      decoded_desc.kind = OP_COMPARE;
      decoded_desc.size = request_size - 3'd1;
    end else begin
      decoded_desc.kind = op_kind_e'({1'b0, opcode[2:0]});
    end
  end

  assign decoded_wide = opcode == REQ_ATOMICCOMPARE && request_size == 3'd5;

  assign decoded_in = {decoded_desc, read_flit[98:57], decoded_wide};

  // Shift the decoded queue forward on a pop, so that the head is a flop and
  // the table's line match starts without a read mux. A new entry goes in
  // behind the last one that stays. Only entries that hold a request move
  // up, so the head keeps the last request when the queue runs empty and
  // the table's line compares stay still until the next one.
  always_ff @(posedge clk) begin
    for (int position = 0; position < DECODED_DEPTH; position++) begin
      if (pop) begin
        if (read_pending && 32'(decoded_count) == position + 1) begin
          decoded_entry[position] <= decoded_in;
        end else if (position < DECODED_DEPTH - 1 && 32'(decoded_count) > position + 1) begin
          decoded_entry[position] <= decoded_entry[position + 1];
        end
      end else if (read_pending && 32'(decoded_count) == position) begin
        decoded_entry[position] <= decoded_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decoded_count <= '0;
    end else if (read_pending && !pop) begin
      decoded_count <= decoded_count + 1'b1;
    end else if (pop && !read_pending) begin
      decoded_count <= decoded_count - 1'b1;
    end
  end

  assign decoded_head = decoded_entry[0];
  assign decoded_empty = decoded_count == '0;

  // Hand-offs. tag_ready is registered and is high only in cycles that the
  // core clock will close, so a hand-off is never taken while the clock is off.
  // It takes only the wake terms held in flops, because the direct terms come
  // late from the link ports. A hand-off that arrives in the last cycle before
  // the clock would stop is therefore taken one cycle later.
  assign handoff_push = tag_valid && tag_ready;

  register_queue #(
    .WIDTH(HANDOFF_W),
    .DEPTH(HANDOFF_DEPTH)
  ) u_handoff (
    .clk(clk),
    .reset(reset),
    .push(handoff_push),
    .push_data(tag_handoff[121:0]),
    .pop(pop),
    .head(handoff_head),
    .count(handoff_count),
    .empty(handoff_empty),
    .full()
  );

  // A pop always leaves room, so the late pop only forces tag_ready high.
  assign handoff_count_pushed = handoff_count + ($clog2(HANDOFF_DEPTH)+1)'(handoff_push);

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_ready <= 1'b0;
    end else begin
      tag_ready <= wake_held && (pop || handoff_count_pushed != ($clog2(HANDOFF_DEPTH)+1)'(HANDOFF_DEPTH));
    end
  end

  // see a hand-off while the core clock is stopped
  always_ff @(posedge port_clk) begin
    if (reset) begin
      tag_seen <= 1'b0;
    end else begin
      tag_seen <= tag_valid;
    end
  end

  // pair the k-th request with the k-th hand-off
  assign pair_valid = !decoded_empty && !handoff_empty;
  assign pop = pair_valid && pair_ready;

  assign pair_desc = decoded_head[DECODED_W-1 -: $bits(op_desc_t)];
  assign pair_line = decoded_head[LINE_ADDR_BITS:1];
  assign pair_wide = decoded_head[0];
  assign pair_line_check = handoff_head[LINE_ADDR_BITS-1:0];
  assign pair_location = handoff_head[LINE_ADDR_BITS +: LOCATION_BITS];
  assign pair_sharers = handoff_head[LINE_ADDR_BITS+LOCATION_BITS +: CORES];

  // Compare the lines of the pair from flops. The table takes the result
  // into a flop of P3, so the compare stays off the pair's valid.
  assign pair_mismatch = pair_line != pair_line_check;

  // Check only once the core reset has acted, because the flops hold any
  // value from power-up until its first edge.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(read_pending && !pop && 32'(decoded_count) == DECODED_DEPTH)) else $error("request_ingress: push into a full decoded queue");
    end
  end

  // status
  assign empty = !stored_any && !read_pending && decoded_empty && handoff_empty;
  assign busy = !empty || req_valid;

endmodule
