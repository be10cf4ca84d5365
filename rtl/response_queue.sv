// Response queues onto RSP and DAT

module response_queue
  import atomic_engine_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic [6:0] node_id,

  // DBIDResp and CompDBIDResp at allocation
  input logic dbid_valid,
  input op_desc_t dbid_desc,
  input logic dbid_late_comp,
  input logic [ENTRY_BITS-1:0] dbid_entry,
  input logic [SLOT_BITS-1:0] dbid_line_slot,
  output logic dbid_room,

  // line state for a store answered as its DBIDResp leaves
  input logic [LINES-1:0] line_held,
  input logic [SLOTS-1:0] slot_checked,
  input logic [SLOTS-1:0][7:0] slot_bad,
  input logic check_valid,
  input logic [SLOT_BITS-1:0] check_slot,
  input logic [7:0] check_bad,

  // answer bit of the operation at I
  input logic issue_picked,
  input logic [OP_BITS-1:0] issue_slot,
  output logic issue_answered,

  // results of the pipeline, without back-pressure
  input logic res_valid,
  input op_desc_t res_desc,
  input logic [127:0] res_old,
  input logic res_error,
  input logic res_first,
  output logic [4:0] result_room,

  // transmit link
  output logic rsp_out_valid,
  input logic rsp_out_ready,
  output logic [RSP_W-1:0] rsp_out_flit,
  output logic dat_out_valid,
  input logic dat_out_ready,
  output logic [DAT_W-1:0] dat_out_flit,

  // status
  output logic empty,

  // memory BIST
  input mbist_req_t mbist,
  output logic [1:0] mbist_fail
);

  localparam int DBID_DEPTH = 8;
  localparam int COMP_DEPTH = 8;
  localparam int EGRESS_DEPTH = 16;
  localparam int RSP_HEADER_W = 7 + 8 + 8 + 1;
  localparam int DAT_HEADER_W = RSP_HEADER_W + 3 + 6;
  localparam int DBID_W = RSP_HEADER_W + 1 + ENTRY_BITS + SLOT_BITS + 3;

  // a dataless response: target, transaction, DBID and one of two opcodes or an error bit
  logic [DBID_W-1:0] dbid_entry_head;
  logic [RSP_HEADER_W-1:0] dbid_head;
  logic dbid_head_late;
  logic [ENTRY_BITS-1:0] dbid_head_entry;
  logic [SLOT_BITS-1:0] dbid_head_slot;
  logic [2:0] dbid_head_word;
  logic head_held;
  logic head_checked;
  logic [7:0] head_bad;
  logic late_comp;
  logic dbid_comp;
  logic [OPS-1:0] answered;
  logic answer_valid;
  logic [OP_BITS-1:0] answer_slot;
  logic answer_comp;
  logic picked;
  logic slot_answered;
  logic answered_kept;
  logic [DBID_DEPTH-1:0][DBID_W-1:0] dbid_entries;
  logic [DBID_DEPTH-1:0] dbid_occupied;
  logic issue_slot_waiting;
  logic [$clog2(DBID_DEPTH):0] dbid_count;
  logic dbid_empty;
  logic dbid_pop;

  logic [RSP_HEADER_W-1:0] comp_header;
  logic [RSP_HEADER_W-1:0] comp_head;
  logic comp_empty;
  logic comp_full;
  logic comp_push;
  logic comp_pop;

  logic result_comp;
  logic result_data;
  logic rsp_held_valid;
  logic [RSP_W-1:0] rsp_held_flit;
  logic rsp_pass;
  logic rsp_passed;
  logic [RSP_W-1:0] first_rsp_flit;
  logic dat_held_valid;
  logic [DAT_W-1:0] dat_held_flit;
  logic dat_pass;
  logic dat_passed;
  logic [DAT_W-1:0] first_dat_flit;
  logic rsp_free;
  logic dat_free;
  logic first_comp_direct;
  logic first_data_direct;
  logic prefer_comp;
  logic rsp_load;
  logic [RSP_W-1:0] rsp_next;

  logic [DAT_HEADER_W-1:0] data_header;
  logic egress_push;
  logic [3:0] egress_write;
  logic [3:0] egress_read;
  logic [4:0] egress_count;
  logic [4:0] egress_count_more;
  logic [4:0] egress_count_less;
  logic data_idle;
  logic [1:0] stage_fill;
  logic egress_fetch;
  logic egress_fetched;
  logic [DAT_HEADER_W-1:0] egress_header [EGRESS_DEPTH];
  logic [DAT_HEADER_W-1:0] fetched_header;
  logic [127:0] fetched_old;
  logic [1:0][DAT_HEADER_W-1:0] stage_header;
  logic [1:0][127:0] stage_old;
  logic [1:0] stage_count;
  logic stage_pop;
  logic dat_load;
  logic [287:0] direct_payload;
  logic [287:0] stage_payload;
  logic [4:0] comp_room;
  logic [4:0] comp_room_less;
  logic [4:0] comp_room_more;
  logic [4:0] comp_room_next;
  logic [4:0] egress_room;
  logic [4:0] egress_room_less;
  logic [4:0] egress_room_more;
  logic [4:0] egress_room_next;

  // build a dataless response flit
  function automatic logic [RSP_W-1:0] rsp_flit(input logic [RSP_HEADER_W-1:0] header, input logic [3:0] opcode,
                                               input logic [6:0] source);
    logic [RSP_W-1:0] flit;
    flit = '0;
    flit[10:4] = header[23:17];
    flit[17:11] = source;
    flit[25:18] = header[16:9];
    flit[29:26] = opcode;
    flit[31:30] = header[0] ? RESPERR_DERR : RESPERR_OK;
    flit[45:38] = header[8:1];
    return flit;
  endfunction

  // Place the old value in the beat. It is repeated across the beat and
  // then masked by the byte enables, which places it at its offset without
  // a shifter. The result holds the byte enables above the data.
  function automatic logic [287:0] dat_payload(input logic [DAT_HEADER_W-1:0] header, input logic [127:0] old);
    logic [2:0] size;
    logic [5:0] offset;
    logic [31:0] byte_enable;
    logic [15:0] repeat16;
    logic [31:0] repeat32;
    logic [63:0] repeat64;
    logic [127:0] repeat128;
    logic [255:0] data;
    size = header[8:6];
    offset = header[5:0];

    // The old value is aligned to its size, so a lane is enabled when its
    // address bits above the size match the offset. This compare replaces a
    // shifter on the path from W to the DAT parity.
    for (int lane = 0; lane < 32; lane++) begin
      byte_enable[lane] = 1'b1;
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        if (3'(bit_index) >= size && 1'(lane >> bit_index) != offset[bit_index]) begin
          byte_enable[lane] = 1'b0;
        end
      end
    end
    repeat16 = size == 3'd0 ? {2{old[7:0]}} : old[15:0];
    repeat32 = size <= 3'd1 ? {2{repeat16}} : old[31:0];
    repeat64 = size <= 3'd2 ? {2{repeat32}} : old[63:0];
    repeat128 = size <= 3'd3 ? {2{repeat64}} : old;
    for (int lane = 0; lane < 32; lane++) begin
      data[8*lane +: 8] = byte_enable[lane] ? repeat128[8*(lane%16) +: 8] : 8'd0;
    end
    return {byte_enable, data};
  endfunction

  // build CompData around a placed payload
  function automatic logic [DAT_W-1:0] dat_flit(input logic [DAT_HEADER_W-1:0] header, input logic [287:0] payload,
                                               input logic [6:0] source);
    logic [DAT_W-1:0] flit;
    logic [5:0] offset;
    offset = header[5:0];
    flit = '0;
    flit[10:4] = header[32:26];
    flit[17:11] = source;
    flit[25:18] = header[25:18];
    flit[32:26] = source;
    flit[35:33] = DAT_COMPDATA;
    flit[37:36] = header[9] ? RESPERR_DERR : RESPERR_OK;
    flit[51:44] = header[17:10];
    flit[53:52] = offset[5:4];
    flit[55:54] = {offset[5], 1'b0};
    flit[88:57] = payload[287:256];
    flit[344:89] = payload[255:0];
    return flit;
  endfunction

  // DBIDResp queue: the low header bit selects CompDBIDResp
  register_queue #(
    .WIDTH(DBID_W),
    .DEPTH(DBID_DEPTH),
    .HEAD_REGISTER(1'b1),
    .EARLY_WRITE(1'b1)
  ) u_dbid (
    .clk(clk),
    .reset(reset),
    .push(dbid_valid),
    .push_data({dbid_desc.src_id, dbid_desc.txn_id, dbid_desc.op_slot, dbid_desc.early_comp, dbid_late_comp, dbid_entry,
                dbid_line_slot, dbid_desc.offset[5:3]}),
    .pop(dbid_pop),
    .head(dbid_entry_head),
    .count(dbid_count),
    .empty(dbid_empty),
    .full(),
    .entries(dbid_entries),
    .occupied(dbid_occupied)
  );

  assign {dbid_head, dbid_head_late, dbid_head_entry, dbid_head_slot, dbid_head_word} = dbid_entry_head;

  // A store that joined its line before the line was checked gets
  // CompDBIDResp if the line has been checked, with its word good, by the
  // time its DBIDResp leaves. Only responses then share RSP with the Comp
  // responses of a run, and its own Comp is dropped at its result. The
  // check of a read in X counts in its own cycle, one ahead of the slot
  // flags, because the first Comp of the line passes the output register
  // in the next cycle.
  always_comb begin
    head_held = 1'b0;
    for (int entry = 0; entry < LINES; entry++) begin
      head_held = head_held | (dbid_head_entry == ENTRY_BITS'(entry) && line_held[entry]);
    end
    head_checked = 1'b0;
    head_bad = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (dbid_head_slot == SLOT_BITS'(slot)) begin
        head_checked = head_checked | slot_checked[slot];
        head_bad = head_bad | slot_bad[slot];
      end
    end
    if (check_valid && check_slot == dbid_head_slot) begin
      head_checked = 1'b1;
      head_bad = check_bad;
    end
  end

  assign late_comp = dbid_head_late && head_held && head_checked && !head_bad[dbid_head_word];
  assign dbid_comp = dbid_head[0] || late_comp;

  // Register each answer and write its slot's bit in the next cycle, so that
  // the late pop and check reach a few flops instead of 256. A read in that
  // cycle takes the registered answer.
  always_ff @(posedge clk) begin
    if (reset) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= dbid_pop;
    end
  end

  always_ff @(posedge clk) begin
    answer_slot <= dbid_head[8:1];
    answer_comp <= late_comp;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < OPS; slot++) begin
      if (answer_valid && answer_slot == OP_BITS'(slot)) begin
        answered[slot] <= answer_comp;
      end
    end
  end

  // Read the bit in the operation's first cycle at I and keep it there. The
  // slot goes back to the pool as the operation leaves I, and a new request's
  // DBIDResp can then rewrite the bit while the operation is in the pipeline,
  // so the bit travels to the result in the descriptor instead.
  always_ff @(posedge clk) begin
    if (reset) begin
      picked <= 1'b0;
    end else begin
      picked <= issue_picked;
    end
  end

  always_comb begin
    slot_answered = 1'b0;
    for (int slot = 0; slot < OPS; slot++) begin
      slot_answered = slot_answered | (issue_slot == OP_BITS'(slot) && answered[slot]);
    end
    if (answer_valid && answer_slot == issue_slot) begin
      slot_answered = answer_comp;
    end
  end

  always_ff @(posedge clk) begin
    if (picked) begin
      answered_kept <= slot_answered;
    end
  end

  assign issue_answered = picked ? slot_answered : answered_kept;

  // Register the room for the next cycle, so that the table's stall starts
  // from a flop. A pop always leaves room, because the table never pushes
  // into a full queue, and the late push only selects the compare.
  always_ff @(posedge clk) begin
    if (reset) begin
      dbid_room <= 1'b1;
    end else if (dbid_valid) begin
      dbid_room <= dbid_pop || dbid_count < ($clog2(DBID_DEPTH)+1)'(DBID_DEPTH - 1);
    end else begin
      dbid_room <= dbid_pop || dbid_count < ($clog2(DBID_DEPTH)+1)'(DBID_DEPTH);
    end
  end

  // sort the results
  assign result_comp = res_valid && res_desc.store && !res_desc.early_comp;
  assign result_data = res_valid && !res_desc.store;
  assign comp_header = {res_desc.src_id, res_desc.txn_id, res_desc.op_slot, res_error};
  assign data_header = {res_desc.src_id, res_desc.txn_id, res_desc.op_slot, res_error, res_desc.size, res_desc.offset};

  // A newly held line's first response is offered to the transmitter in its
  // result cycle, ahead of the flit in the output register. Other responses
  // are offered so only when nothing of their channel waits. A response that
  // the transmitter cannot take goes to the free output register, or else to
  // its queue.
  assign data_idle = egress_count == '0 && !egress_fetched && stage_count == '0;
  assign rsp_pass = result_comp && (res_first || (comp_empty && dbid_empty && !rsp_held_valid));
  assign rsp_passed = rsp_pass && rsp_out_ready;
  assign dat_pass = result_data && (res_first || (data_idle && !dat_held_valid));
  assign dat_passed = dat_pass && dat_out_ready;

  assign rsp_out_valid = rsp_pass || rsp_held_valid;
  assign rsp_out_flit = rsp_pass ? first_rsp_flit : rsp_held_flit;
  assign dat_out_valid = dat_pass || dat_held_valid;
  assign dat_out_flit = dat_pass ? first_dat_flit : dat_held_flit;

  // Other responses go to the free output register only when their queue is empty.
  assign rsp_free = !rsp_held_valid || (rsp_out_ready && !rsp_pass);
  assign dat_free = !dat_held_valid || (dat_out_ready && !dat_pass);
  assign first_comp_direct = result_comp && !rsp_passed && rsp_free && (res_first || (comp_empty && dbid_empty));
  assign first_data_direct = result_data && !dat_passed && dat_free && (res_first || data_idle);

  // Comp queue
  assign comp_push = result_comp && !rsp_passed && !first_comp_direct;

  register_queue #(
    .WIDTH(RSP_HEADER_W),
    .DEPTH(COMP_DEPTH)
  ) u_comp (
    .clk(clk),
    .reset(reset),
    .push(comp_push),
    .push_data(comp_header),
    .pop(comp_pop),
    .head(comp_head),
    .count(),
    .empty(comp_empty),
    .full(comp_full)
  );

  // RSP output register: first response, then the two queues in turn
  assign first_rsp_flit = rsp_flit(comp_header, RSP_COMP, node_id);

  always_comb begin
    rsp_load = 1'b0;
    dbid_pop = 1'b0;
    comp_pop = 1'b0;
    rsp_next = '0;
    if (rsp_free) begin
      if (first_comp_direct) begin
        rsp_load = 1'b1;
        rsp_next = first_rsp_flit;
      end else if (!comp_empty && (prefer_comp || dbid_empty)) begin
        rsp_load = 1'b1;
        comp_pop = 1'b1;
        rsp_next = rsp_flit(comp_head, RSP_COMP, node_id);
      end else if (!dbid_empty) begin
        rsp_load = 1'b1;
        dbid_pop = 1'b1;
        rsp_next = rsp_flit({dbid_head[RSP_HEADER_W-1:1], 1'b0}, dbid_comp ? RSP_COMPDBIDRESP : RSP_DBIDRESP, node_id);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_held_valid <= 1'b0;
      prefer_comp <= 1'b0;
    end else begin
      if (rsp_free) begin
        rsp_held_valid <= rsp_load;
      end
      if (comp_pop) begin
        prefer_comp <= 1'b0;
      end else if (dbid_pop) begin
        prefer_comp <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_load) begin
      rsp_held_flit <= rsp_next;
    end
  end

  // egress queue: headers in flops, old values in the two register files
  assign egress_push = result_data && !dat_passed && !first_data_direct;

  always_ff @(posedge clk) begin
    if (reset) begin
      egress_write <= '0;
      egress_read <= '0;
      egress_count <= '0;
    end else begin
      if (egress_push) begin
        egress_write <= egress_write + 4'd1;
      end
      if (egress_fetch) begin
        egress_read <= egress_read + 4'd1;
      end
      if (egress_push && !egress_fetch) begin
        egress_count <= egress_count_more;
      end else if (egress_fetch && !egress_push) begin
        egress_count <= egress_count_less;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < EGRESS_DEPTH; index++) begin
      if (egress_push && egress_write == 4'(index)) begin
        egress_header[index] <= data_header;
      end
    end
  end

  regfile_64x64 #(
    .MACRO_ID(4'd8)
  ) u_egress_low (
    .clk(clk),
    .reset(reset),
    .write_enable(egress_push),
    .write_addr({2'b00, egress_write}),
    .wdata(res_old[63:0]),
    .read_enable(egress_fetch),
    .read_addr({2'b00, egress_read}),
    .rdata(fetched_old[63:0]),
    .rdata_used(egress_fetched),
    .mbist(mbist),
    .mbist_fail(mbist_fail[0])
  );

  regfile_64x64 #(
    .MACRO_ID(4'd9)
  ) u_egress_high (
    .clk(clk),
    .reset(reset),
    .write_enable(egress_push),
    .write_addr({2'b00, egress_write}),
    .wdata(res_old[127:64]),
    .read_enable(egress_fetch),
    .read_addr({2'b00, egress_read}),
    .rdata(fetched_old[127:64]),
    .rdata_used(egress_fetched),
    .mbist(mbist),
    .mbist_fail(mbist_fail[1])
  );

  // Fetch into a two-entry stage. The stage count is taken after this
  // cycle's pop so that the fetch keeps up with one flit per cycle.
  assign stage_pop = dat_free && !first_data_direct && stage_count != 2'd0;
  assign stage_fill = stage_count + 2'(egress_fetched);
  assign egress_fetch = egress_count != '0 && (stage_pop ? stage_fill != 2'd3 : stage_fill < 2'd2);
  assign egress_count_more = egress_count + 5'd1;
  assign egress_count_less = egress_count - 5'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      egress_fetched <= 1'b0;
    end else begin
      egress_fetched <= egress_fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (egress_fetch) begin
      fetched_header <= egress_header[egress_read];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_count <= '0;
    end else if (egress_fetched != stage_pop) begin
      stage_count <= stage_count + 2'(egress_fetched) - 2'(stage_pop);
    end
  end

  // stage entry 0 is the oldest
  always_ff @(posedge clk) begin
    if (stage_pop) begin
      stage_header[0] <= egress_fetched && stage_count == 2'd1 ? fetched_header : stage_header[1];
      stage_old[0] <= egress_fetched && stage_count == 2'd1 ? fetched_old : stage_old[1];
    end else if (egress_fetched && stage_count == 2'd0) begin
      stage_header[0] <= fetched_header;
      stage_old[0] <= fetched_old;
    end
    if (egress_fetched && stage_count - 2'(stage_pop) == 2'd1) begin
      stage_header[1] <= fetched_header;
      stage_old[1] <= fetched_old;
    end
  end

  // DAT output register
  assign dat_load = first_data_direct || stage_pop;
  assign direct_payload = dat_payload(data_header, res_old);
  assign stage_payload = dat_payload(stage_header[0], stage_old[0]);
  assign first_dat_flit = dat_flit(data_header, direct_payload, node_id);

  always_ff @(posedge clk) begin
    if (reset) begin
      dat_held_valid <= 1'b0;
    end else if (dat_free) begin
      dat_held_valid <= dat_load;
    end
  end

  always_ff @(posedge clk) begin
    if (dat_load) begin
      dat_held_flit <= first_data_direct ? first_dat_flit : dat_flit(stage_header[0], stage_payload, node_id);
    end
  end

  // Room for results: each operation between issue and result may need one
  // entry of either queue. The rooms are kept as counters of their own, with
  // both steps formed ahead, so that the late push and pop only select.
  always_comb begin
    comp_room_next = comp_room;
    if (comp_push && !comp_pop) begin
      comp_room_next = comp_room_less;
    end else if (comp_pop && !comp_push) begin
      comp_room_next = comp_room_more;
    end
    egress_room_next = egress_room;
    if (egress_push && !egress_fetch) begin
      egress_room_next = egress_room_less;
    end else if (egress_fetch && !egress_push) begin
      egress_room_next = egress_room_more;
    end
  end

  assign comp_room_less = comp_room - 5'd1;
  assign comp_room_more = comp_room + 5'd1;
  assign egress_room_less = egress_room - 5'd1;
  assign egress_room_more = egress_room + 5'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      comp_room <= 5'(COMP_DEPTH);
      egress_room <= 5'(EGRESS_DEPTH);
      result_room <= '0;
    end else begin
      comp_room <= comp_room_next;
      egress_room <= egress_room_next;
      if (comp_room_next < egress_room_next) begin
        result_room <= comp_room_next;
      end else begin
        result_room <= egress_room_next;
      end
    end
  end

  // status
  assign empty = dbid_empty && comp_empty && egress_count == '0 && !egress_fetched && stage_count == '0 && !rsp_held_valid && !dat_held_valid;

  // find a DBIDResp still queued for the operation at I
  always_comb begin
    issue_slot_waiting = 1'b0;
    for (int entry = 0; entry < DBID_DEPTH; entry++) begin
      issue_slot_waiting = issue_slot_waiting | (dbid_occupied[entry] && dbid_entries[entry][DBID_W-16 -: OP_BITS] == issue_slot);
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

  // The result queues never overflow, because issue waits for room. The
  // answer bit is final when it is read, because an operand arrives only
  // after its DBIDResp has left.
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(comp_push && comp_full)) else $error("response_queue: Comp queue overflow");
      assert (!(egress_push && egress_count == 5'(EGRESS_DEPTH))) else $error("response_queue: egress queue overflow");
      assert (!(picked && issue_slot_waiting)) else $error("response_queue: operation slot %0d issued before its DBIDResp left", issue_slot);
    end
  end

endmodule
