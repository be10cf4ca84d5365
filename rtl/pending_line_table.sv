// Pending-line table

module pending_line_table
  import atomic_engine_pkg::*;
(
  input logic clk,
  input logic reset,

  // paired request from ingress
  input logic pair_valid,
  output logic pair_ready,
  input op_desc_t pair_desc,
  input logic [LINE_ADDR_BITS-1:0] pair_line,
  input logic pair_wide,
  input logic [LOCATION_BITS-1:0] pair_location,
  input logic [CORES-1:0] pair_sharers,
  input logic pair_mismatch,

  // resources offered by the other units
  input logic [2:0] pool_count,
  input logic [3:0][OP_BITS-1:0] pool_slot,
  input logic pair_ok,
  input logic [INDEX_BITS-1:0] pair_index,
  input logic record_ok,
  input logic stream_room,
  input logic write_room,
  input logic dbid_room,
  input logic read_room,
  input logic [SLOT_BITS-1:0] slot_pick,
  input logic [SLOTS-1:0] slot_checked,
  input logic [SLOTS-1:0][7:0] slot_bad,
  input logic stream_valid,
  input logic [LINES-1:0] stream_line,
  input logic next_valid,
  input logic [LINES-1:0] next_line,
  input logic stream_waiting,
  input logic stream_chained,
  input logic stream_front,

  // new operation for the operation queue and its DBIDResp
  output logic enq_valid,
  output logic enq_ram,
  output logic enq_stream,
  output logic enq_next,
  output logic enq_front,
  output logic enq_behind,
  output logic enq_opbuf,
  output logic enq_record,
  output logic offer_pair_taken,
  output logic offer_record_taken,
  output op_desc_t enq_desc,
  output logic [OP_BITS-1:0] enq_link,
  output logic [OP_BITS-1:0] enq_second,
  output logic [INDEX_BITS-1:0] enq_index,
  output logic [1:0] enq_slots,
  output logic [LINES-1:0] join_vec,
  output logic enq_late_comp,
  output logic [ENTRY_BITS-1:0] enq_entry,
  output logic [SLOT_BITS-1:0] enq_line_slot,
  output logic [LINES-1:0] line_held,
  output logic [LINES-1:0] line_head,
  output logic [LINES-1:0] line_more,
  output logic [LINES-1:0] line_long,
  output logic stream_queued,
  output logic stream_short,
  output logic [OP_BITS-1:0] join_tail,

  // new line
  output logic alloc_valid,
  output logic [ENTRY_BITS-1:0] alloc_entry,
  output logic [SLOT_BITS-1:0] alloc_slot,
  output logic [LOCATION_BITS-1:0] alloc_location,
  output logic [CORES-1:0] alloc_sharers,

  // snoop round and line data
  input logic snoop_sent_valid,
  input logic [ENTRY_BITS-1:0] snoop_sent_entry,
  input logic round_done_valid,
  input logic snoop_response_valid,
  input logic [ENTRY_BITS-1:0] snoop_response_entry,
  input logic snoop_data_offer,
  input logic snoop_data_valid,
  input logic [ENTRY_BITS-1:0] snoop_data_entry,
  input logic snoop_data_half,
  input logic fill_done_valid,
  input logic [ENTRY_BITS-1:0] fill_done_entry,
  input logic [1:0] fill_done_mask,

  // head refill from the descriptor RAM
  output logic [LINES-1:0] refill_wanted,
  output logic [LINES-1:0][OP_BITS-1:0] head_slot,
  input logic refill_valid,
  input logic [ENTRY_BITS-1:0] refill_entry,
  input op_desc_t refill_desc,
  input logic [OP_BITS-1:0] refill_link,
  input logic refill_opbuf,
  input logic [INDEX_BITS-1:0] refill_index,
  input logic refill_ready,
  input logic [1:0] refill_bank,
  output logic head_busy,

  // operand written
  input logic arrival_valid,
  input logic [OP_BITS-1:0] arrival_slot,
  input logic [1:0] arrival_bank,

  // heads for issue
  output logic [LINES-1:0] first_ready,
  output logic [LINES-1:0] spread_ready,
  output logic first_starved,
  output op_desc_t [LINES-1:0] head_desc,
  output logic [LINES-1:0][OP_BITS-1:0] head_link,
  output logic [LINES-1:0] head_opbuf,
  output logic [LINES-1:0][INDEX_BITS-1:0] head_index,
  output logic [LINES-1:0][1:0] head_bank,
  output logic [LINES-1:0][SLOT_BITS-1:0] entry_slot,
  output logic [LINES-1:0][OP_BITS-1:0] entry_tail,
  output logic [LINES-1:0][LINE_ADDR_BITS-1:0] entry_line,
  input logic issue_valid,
  input logic [LINES-1:0] issue_head_line,
  input logic issue_head,
  input logic [OP_BITS-1:0] issue_link,
  input logic issue_last,

  // eviction, retire and write-back
  input logic evict_valid,
  input logic [SLOT_BITS-1:0] evict_slot,
  input logic [LINES-1:0] inflight,
  output logic retire_valid,
  output logic [ENTRY_BITS-1:0] retire_entry,
  output logic [OP_BITS-1:0] retire_tail,
  input logic writeback_taken,
  input logic [ENTRY_BITS-1:0] writeback_entry,
  output logic [SLOT_BITS-1:0] writeback_slot,
  output logic [LOCATION_BITS-1:0] writeback_location,
  output logic [LINE_ADDR_BITS-1:0] writeback_line,
  output logic [8:0] writeback_count,

  // status
  output logic queued,
  output logic pair_error,
  output logic empty
);

  localparam int PICK_BITS = $clog2(LINES);
  localparam int SHORT_REST = 8;

  // entries
  logic [LINES-1:0][LOCATION_BITS-1:0] entry_location;
  logic [LINES-1:0][8:0] entry_count;
  logic [LINES-1:0] valid;
  logic [LINES-1:0] retiring;
  logic [LINES-1:0] active;
  logic [LINES-1:0] held;
  logic [LINES-1:0][7:0] owed;
  logic [LINES-1:0] round_done;
  logic [LINES-1:0][1:0] halves;
  logic [LINES-1:0] first;
  logic [LINES-1:0] head_valid;
  logic [LINES-1:0] head_ready;
  logic [LINES-1:0] stream_vec;
  logic [LINES-1:0] next_vec;
  logic [LINES-1:0] single_vec;
  logic [LINES-1:0] nextable_vec;
  logic [LINES-1:0] short_vec;

  // stage P3
  logic p3_valid;
  op_desc_t p3_desc;
  logic [LINE_ADDR_BITS-1:0] p3_line;
  logic p3_wide;
  logic [LOCATION_BITS-1:0] p3_location;
  logic [CORES-1:0] p3_sharers;
  logic p3_mismatch;
  logic [LINES-1:0] p3_target;
  logic [SLOT_BITS-1:0] p3_slot;
  logic [LINES-1:0] pair_match;
  logic pair_same;
  logic [LINES-1:0] next_target;
  logic [SLOT_BITS-1:0] next_slot;
  logic p3_go;
  logic pair_enter;

  // per-entry terms of the target choice
  logic [LINES-1:0] empty_vec;
  logic [LINES-1:0] full_vec;
  logic [LINES-1:0] near_full_vec;
  logic match_empty;
  logic match_head;
  logic match_stream;
  logic target_head;
  logic target_stream_line;
  logic next_empty;
  logic next_full;
  logic [LINES-1:0][5:0] queue_count;
  logic [LINES-1:0] limit_vec;
  logic [LINES-1:0] near_limit_vec;
  logic match_limit;
  logic next_limit;
  logic target_limit;
  logic target_issued;

  logic p3_hit;
  logic next_hit;
  logic hit;
  logic [SLOT_BITS-1:0] match_slot;
  logic [SLOT_BITS-1:0] target_slot;
  logic [LINES-1:0] retire_ready;
  logic match_retires;
  logic target_retires;
  logic free_found;
  logic [PICK_BITS-1:0] free_pick;
  logic [LINES-1:0] free_vec;
  logic open_found;
  logic [PICK_BITS-1:0] open_pick;
  logic other_found;
  logic [PICK_BITS-1:0] other_pick;
  logic [PICK_BITS-1:0] taken_pick;
  logic stay_found;
  logic [PICK_BITS-1:0] stay_pick;
  logic moved_found;
  logic [PICK_BITS-1:0] moved_pick;
  logic [SLOT_BITS-1:0] lb_pick;
  logic target_stream;
  logic target_front;
  logic target_next;
  logic target_new_next;
  logic target_empty;
  logic target_full;
  logic target_held;
  logic [OP_BITS-1:0] target_tail;
  logic early_comp;
  logic word_checked;
  logic [7:0] slot_word_bad;
  logic [1:0] need_slots;
  logic use_pair;
  logic use_record;
  logic to_head;
  logic pool_hit_ok;
  logic pool_miss_ok;
  logic stall_common;
  logic stall_hit;
  logic stall_miss;
  logic stall;
  logic [OP_BITS-1:0] op_slot;
  logic [OP_BITS-1:0] second_slot;
  logic [OP_BITS-1:0] new_tail;
  logic [8:0] target_count;
  logic [8:0] count_next;

  logic [LINES-1:0] evict_match;
  logic [LINES-1:0] waiting_vec;
  logic [LINES-1:0] retire_base;
  logic [LINES-1:0] retire_vec;
  logic retire_any;
  logic retire_found;
  logic [ENTRY_BITS-1:0] retire_index;
  logic [OP_BITS-1:0] retire_op_slot;

  logic [LINES-1:0] alloc_vec;
  logic [LINES-1:0] claim_vec;
  logic [LINES-1:0] load_vec;
  logic [LINES-1:0] head_write_vec;
  op_desc_t head_write_desc;
  logic [OP_BITS-1:0] head_write_link;
  logic head_write_opbuf;
  logic [INDEX_BITS-1:0] head_write_index;
  logic [LINES-1:0] issue_vec;
  logic [LINES-1:0] refill_vec;
  logic head_want;
  logic refill_now;
  logic [ENTRY_BITS-1:0] refill_now_entry;
  op_desc_t refill_now_desc;
  logic [OP_BITS-1:0] refill_now_link;
  logic refill_now_opbuf;
  logic [INDEX_BITS-1:0] refill_now_index;
  logic refill_now_ready;
  logic [1:0] refill_now_bank;
  logic hold_valid;
  logic [ENTRY_BITS-1:0] hold_entry;
  op_desc_t hold_desc;
  logic [OP_BITS-1:0] hold_link;
  logic hold_opbuf;
  logic [INDEX_BITS-1:0] hold_index;
  logic hold_ready;
  logic [1:0] hold_bank;
  logic hold_arrival;
  logic [LINES-1:0] arrival_vec;
  logic [LINES-1:0] sent_vec;
  logic [LINES-1:0] response_vec;
  logic data_event;
  logic [ENTRY_BITS-1:0] data_event_entry;
  logic data_event_half;
  logic [LINES-1:0] counted_vec;
  logic [LINES-1:0] data_vec;
  logic [LINES-1:0] fill_vec;
  logic [LINES-1:0] taken_vec;
  logic [LINES-1:0][4:0] owed_small;
  logic [LINES-1:0][2:0] owed_gone;
  logic [LINES-1:0][7:0] owed_step;
  logic [LINES-1:0][7:0] owed_next;
  logic [LINES-1:0][1:0] halves_next;
  logic [LINES-1:0][1:0] halves_take;
  logic [LINES-1:0] held_base;
  logic [LINES-1:0] held_keep;
  logic [LINES-1:0] held_take;
  logic [LINES-1:0] held_next;
  logic [LINES-1:0] first_next;
  logic [LINES-1:0] head_valid_next;
  logic [LINES-1:0] head_ready_next;
  logic [LINES-1:0] first_keep;
  logic [LINES-1:0] ready_keep;

  // state of each entry
  assign active = valid & ~retiring;

  always_comb begin
    for (int entry = 0; entry < LINES; entry++) begin
      head_slot[entry] = head_desc[entry].op_slot;
    end
  end

  always_comb begin
    for (int entry = 0; entry < LINES; entry++) begin
      stream_vec[entry] = stream_valid && stream_line[entry];
      next_vec[entry] = next_valid && next_line[entry];
      single_vec[entry] = head_valid[entry] && queue_count[entry] == 6'd1;
      nextable_vec[entry] = head_valid[entry] && (queue_count[entry] == 6'd1 || !stream_valid || !stream_front);
      line_more[entry] = queue_count[entry] > 6'd1;
      short_vec[entry] = queue_count[entry] < 6'(SHORT_REST);
      line_long[entry] = !short_vec[entry];
      refill_wanted[entry] = active[entry] && !head_valid[entry] && !empty_vec[entry] && !stream_vec[entry] && !next_vec[entry]
                             && !(hold_valid && hold_entry == ENTRY_BITS'(entry));
    end
  end

  // the streaming line has operations left to issue
  assign stream_queued = (stream_vec & active & ~empty_vec) != '0;

  // the streaming line has only a short rest, from a flop
  always_ff @(posedge clk) begin
    if (reset) begin
      stream_short <= 1'b0;
    end else begin
      stream_short <= (stream_vec & short_vec) != '0;
    end
  end

  // a pending line still waits for the operand of its first operation
  assign first_starved = (active & first & head_valid & ~head_ready) != '0;

  // match the waiting pair against the lines pending now
  always_comb begin
    for (int entry = 0; entry < LINES; entry++) begin
      pair_match[entry] = active[entry] && entry_line[entry] == pair_line;
    end
  end

  // The line in P3 may not be in the table yet, so a request for the same
  // line right behind it takes P3's entry. A pair enters only when P3 moves
  // on, so that entry is the one P3 joins or allocates in this cycle.
  assign pair_same = p3_valid && p3_line == pair_line;

  always_comb begin
    match_slot = '0;
    target_slot = '0;
    for (int entry = 0; entry < LINES; entry++) begin
      if (pair_match[entry]) begin
        match_slot = match_slot | entry_slot[entry];
      end
      if (p3_target[entry]) begin
        target_slot = target_slot | entry_slot[entry];
      end
    end
  end

  always_comb begin
    next_target = pair_match;
    next_slot = match_slot;
    if (pair_same) begin
      next_target = hit ? p3_target : free_vec;
      next_slot = hit ? p3_slot : lb_pick;
    end
  end

  // Carry the hit in a flop. A new pair hits a line that is active and does
  // not retire now, or the line that P3 joins or allocates. A waiting pair
  // loses its hit when its line retires. The evicted slot comes late from
  // the pipeline, so it meets only the matched and the target line's slot,
  // which are selected from the one-hot match and target ahead of it.
  assign match_retires = evict_valid && match_slot == evict_slot && (pair_match & retire_ready) != '0;
  assign target_retires = evict_valid && target_slot == evict_slot && (p3_target & retire_ready) != '0;

  always_comb begin
    if (pair_enter) begin
      next_hit = pair_same || (pair_match != '0 && !match_retires);
    end else begin
      next_hit = hit && !target_retires;
    end
  end

  always_ff @(posedge clk) begin
    p3_hit <= next_hit;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      p3_valid <= 1'b0;
    end else if (pair_ready) begin
      p3_valid <= pair_valid;
    end
  end

  // P3's fields load only when a pair enters, so that they and the line
  // compares behind them stay still between requests. The pair's valid comes
  // from the ingress queue's count flops, ahead of the stall.
  assign pair_enter = pair_valid && pair_ready;

  always_ff @(posedge clk) begin
    if (pair_enter) begin
      p3_desc <= pair_desc;
      p3_line <= pair_line;
      p3_wide <= pair_wide;
      p3_location <= pair_location;
      p3_sharers <= pair_sharers;
      p3_mismatch <= pair_mismatch;
      p3_target <= next_target;
      p3_slot <= next_slot;
    end
  end

  // Pick the free entry for a new line a cycle ahead from the valid bits as
  // this cycle's write-back leaves them, so that the stall takes it from a
  // flop. A second encoder leaves out the entry on offer, and the late
  // allocation only chooses between the two. The write-back is accepted late
  // in the cycle, so the encoders see only the entries that are free now,
  // and the entry that the write-back frees replaces their choice when it
  // is lower.
  find_first #(
    .WIDTH(LINES)
  ) u_free_stay (
    .vector(~valid),
    .found(open_found),
    .index(open_pick)
  );

  find_first #(
    .WIDTH(LINES)
  ) u_free_moved (
    .vector(~valid & ~free_vec),
    .found(other_found),
    .index(other_pick)
  );

  assign taken_pick = PICK_BITS'(writeback_entry);
  assign stay_found = open_found || writeback_taken;
  assign stay_pick = writeback_taken && (!open_found || taken_pick < open_pick) ? taken_pick : open_pick;
  assign moved_found = other_found || writeback_taken;
  assign moved_pick = writeback_taken && (!other_found || taken_pick < other_pick) ? taken_pick : other_pick;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_found <= 1'b1;
      free_pick <= '0;
    end else if (alloc_valid) begin
      free_found <= moved_found;
      free_pick <= moved_pick;
    end else begin
      free_found <= stay_found;
      free_pick <= stay_pick;
    end
  end

  assign lb_pick = slot_pick;

  always_comb begin
    for (int entry = 0; entry < LINES; entry++) begin
      free_vec[entry] = free_pick == PICK_BITS'(entry);
      full_vec[entry] = entry_count[entry][8];
      near_full_vec[entry] = entry_count[entry][7:0] == 8'hff;
      limit_vec[entry] = queue_count[entry] >= 6'(QUEUE_LIMIT);
      near_limit_vec[entry] = queue_count[entry] == 6'(QUEUE_LIMIT - 1);
    end
  end

  // Keep the target's empty and full terms in flops. While a pair waits in
  // P3, only an issue can empty its line's queue. A pair that follows P3 on
  // the same line finds P3's operation queued, and a pair for another line
  // takes its entry's terms as this cycle's issue leaves them. The issue
  // and whether it empties its line are known late, so the match and target
  // vectors are reduced against the head line and the streaming line first,
  // and the issue only chooses. A line sits in one entry at most.
  assign match_empty = (pair_match & empty_vec) != '0;
  assign match_head = (pair_match & issue_head_line) != '0;
  assign match_stream = (pair_match & stream_line) != '0;
  assign target_head = (p3_target & issue_head_line) != '0;
  assign target_stream_line = (p3_target & stream_line) != '0;
  assign match_limit = (pair_match & limit_vec) != '0;
  assign target_issued = issue_valid && (issue_head ? target_head : target_stream_line);

  // The queue limit follows the same rules. An issue of the line in the same
  // cycle takes one operation off the count, and P3's own join adds one.
  always_comb begin
    if (pair_enter) begin
      if (pair_same) begin
        next_empty = 1'b0;
        next_full = hit && (p3_target & near_full_vec) != '0;
        next_limit = hit && (p3_target & near_limit_vec) != '0 && !target_issued;
      end else begin
        if (issue_valid && (issue_head ? match_head : match_stream)) begin
          next_empty = issue_last;
          next_limit = 1'b0;
        end else begin
          next_empty = match_empty;
          next_limit = match_limit;
        end
        next_full = (pair_match & full_vec) != '0;
      end
    end else begin
      next_empty = target_empty || (target_issued && issue_last);
      next_full = target_full;
      next_limit = target_limit && !target_issued;
    end
  end

  always_ff @(posedge clk) begin
    target_empty <= next_empty;
    target_full <= next_full;
    target_limit <= next_limit;
  end

  // select the target's terms with the one-hot target
  assign hit = p3_hit;
  // The stream buffer takes the streaming line's operations and, behind
  // them, those of one next line whose head is in the table. That line held
  // only its head when the buffer took its first, or no streaming line had
  // an entry in the buffer, and the rest of its queue then lies in the RAM
  // up to its first buffer entry. A new operation of the streaming line goes to the
  // descriptor RAM once the next line has entries, since it cannot join
  // behind them, and the walker may follow it there. It goes there as well
  // while the line waits for an operand and its queue lies on the walker's
  // chain, so that the stream can move on to a line that can issue. The
  // target's head must not issue in the cycle in which its line becomes the
  // next line, or it would start a stream of its own.
  assign target_front = stream_valid && (p3_target & stream_line) != '0 && !next_valid && !(stream_waiting && stream_chained);
  assign target_next = next_valid && (p3_target & next_line) != '0;
  assign target_new_next = !next_valid && !(stream_valid && target_stream_line) && (p3_target & nextable_vec) != '0
                           && !(issue_valid && issue_head && target_head);
  assign target_stream = target_front || target_next || target_new_next;
  assign target_held = (p3_target & held) != '0;

  always_comb begin
    target_tail = '0;
    target_count = '0;
    for (int entry = 0; entry < LINES; entry++) begin
      if (p3_target[entry]) begin
        target_tail = target_tail | entry_tail[entry];
        target_count = target_count | entry_count[entry];
      end
    end
  end

  // A new line starts its hand-off count at one, and a join adds one to the
  // target's count, so every entry loads the same next count.
  assign count_next = hit ? target_count + 9'd1 : 9'd1;

  // AtomicStore completes at once only on a held line whose word is known
  // good. The slot's state is selected by AND-OR over the decoded slot, which
  // is smaller than an indexed read, and the word last, so that the offset
  // drives one small select rather than every slot's terms.
  always_comb begin
    word_checked = 1'b0;
    slot_word_bad = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (p3_slot == SLOT_BITS'(slot)) begin
        word_checked = word_checked | slot_checked[slot];
        slot_word_bad = slot_word_bad | slot_bad[slot];
      end
    end
  end

  assign early_comp = p3_desc.store && hit && target_held && word_checked && !slot_word_bad[p3_desc.offset[5:3]];

  // Count and select the slots with plain muxes, since the adders map to
  // slow half-adder cells.
  assign need_slots = hit ? (p3_wide ? 2'd2 : 2'd1) : (p3_wide ? 2'd3 : 2'd2);
  assign use_pair = !hit || pair_ok;
  assign use_record = hit && p3_wide && !pair_ok;

  // A line that becomes the next line holds its head, so its queue is never
  // empty, and the late issue terms stay off the head writes.
  assign to_head = !hit || (!target_front && !target_next && target_empty);

  // Work out the stall for a join and for a new line apart, and let the hit
  // choose between them last. A pair for the head of its line waits while a
  // held refill writes a head, since the head registers take one write a
  // cycle.
  assign pool_hit_ok = p3_wide ? pool_count >= 3'd2 : pool_count >= 3'd1;
  assign pool_miss_ok = p3_wide ? pool_count >= 3'd3 : pool_count >= 3'd2;
  // A pair whose request and hand-off name different lines stays in P3
  // until the core reset, because every later pair is off by the same count.
  assign stall_common = !dbid_room || p3_mismatch;
  assign stall_hit = !pool_hit_ok || target_full || target_limit || (p3_wide && !pair_ok && !record_ok)
                   || (target_stream ? !stream_room : (target_empty ? hold_valid : !write_room));
  assign stall_miss = !pool_miss_ok || !free_found || !read_room || hold_valid;
  assign stall = stall_common || (hit ? stall_hit : stall_miss);
  assign p3_go = p3_valid && !stall;
  assign pair_ready = !p3_valid || p3_go;

  // take the slots, reserving the new tail ahead
  assign op_slot = hit ? target_tail : pool_slot[0];
  assign second_slot = hit ? pool_slot[0] : pool_slot[1];
  assign new_tail = hit ? (p3_wide ? pool_slot[1] : pool_slot[0]) : (p3_wide ? pool_slot[2] : pool_slot[1]);

  always_comb begin
    enq_desc = p3_desc;
    enq_desc.op_slot = op_slot;
    enq_desc.early_comp = early_comp;
  end

  assign enq_valid = p3_go;
  assign enq_ram = hit && !target_stream && !target_empty;
  assign enq_stream = p3_valid && hit && target_stream;
  assign enq_next = p3_valid && hit && target_new_next;
  assign enq_front = p3_valid && hit && target_front;
  assign enq_behind = p3_valid && hit && stream_valid && target_stream_line && !target_front;
  assign line_head = head_valid;
  assign enq_opbuf = p3_valid && use_pair;
  assign enq_record = p3_valid && use_record;
  assign offer_pair_taken = p3_valid && hit;
  assign offer_record_taken = p3_valid && hit && p3_wide && !pair_ok;
  assign enq_link = new_tail;
  assign enq_second = second_slot;
  assign enq_index = !hit ? INDEX_BITS'(POOL_PAIRS) + INDEX_BITS'(free_pick) : pair_ok ? pair_index : second_slot;
  assign enq_slots = need_slots;
  assign join_vec = p3_go && hit ? p3_target : '0;

  // A store that joins a line before it is checked may still get
  // CompDBIDResp, decided when its response leaves the queue.
  assign enq_late_comp = p3_desc.store && hit;
  assign enq_line_slot = p3_slot;
  assign line_held = held;

  always_comb begin
    enq_entry = '0;
    for (int entry = 0; entry < LINES; entry++) begin
      enq_entry = enq_entry | (p3_target[entry] ? ENTRY_BITS'(entry) : '0);
    end
  end
  assign join_tail = new_tail;

  assign alloc_valid = p3_go && !hit;
  assign alloc_entry = ENTRY_BITS'(free_pick);
  assign alloc_slot = lb_pick;
  assign alloc_location = p3_location;
  assign alloc_sharers = p3_sharers;

  // A line retires at an eviction that finds its queue empty and none of its
  // operations between issue and result. A request for the line waiting in P3
  // keeps it held, because that request will join it, unless the line has
  // counted 256 hand-offs and must be released first, or the request is
  // mis-paired and will never join. Pending lines hold
  // different slots, so at most one line retires. The eviction's valid
  // arrives late, so the line is found from its slot alone and the valid
  // only gates the result.
  always_comb begin
    for (int entry = 0; entry < LINES; entry++) begin
      waiting_vec[entry] = p3_valid && !p3_mismatch && p3_target[entry] && !full_vec[entry];
      evict_match[entry] = active[entry] && entry_slot[entry] == evict_slot;
      retire_ready[entry] = active[entry] && empty_vec[entry] && !inflight[entry] && !waiting_vec[entry];
      retire_base[entry] = evict_match[entry] && retire_ready[entry];
      retire_vec[entry] = evict_valid && retire_base[entry];
    end
  end

  always_comb begin
    retire_index = '0;
    retire_op_slot = '0;
    for (int entry = 0; entry < LINES; entry++) begin
      if (retire_base[entry]) begin
        retire_index = retire_index | ENTRY_BITS'(entry);
        retire_op_slot = retire_op_slot | entry_tail[entry];
      end
    end
  end

  assign retire_any = retire_base != '0;
  assign retire_found = evict_valid && retire_any;

  // Tell the other units one cycle later. The entry and tail load without
  // the eviction's valid, since retire_valid qualifies them.
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= retire_found;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_any) begin
      retire_entry <= retire_index;
      retire_tail <= retire_op_slot;
    end
  end

  // Events of each entry in this cycle. The line fields and the head
  // descriptor are written in every cycle in which P3 offers them, not only
  // when it moves on, so that the late stall stays off their enables. A
  // found free entry is not valid, and a line that P3 will load at its head
  // has no head descriptor, so the early writes are never read.
  always_comb begin
    for (int entry = 0; entry < LINES; entry++) begin
      alloc_vec[entry] = alloc_valid && free_vec[entry];
      claim_vec[entry] = p3_valid && !hit && free_found && free_vec[entry];
      load_vec[entry] = p3_go && to_head && (hit ? p3_target[entry] : free_vec[entry]);
      head_write_vec[entry] = !hold_valid && (hit ? p3_valid && to_head && p3_target[entry] : claim_vec[entry]);
      issue_vec[entry] = issue_valid && (issue_head ? issue_head_line[entry] : stream_line[entry]);
      refill_vec[entry] = refill_now && refill_now_entry == ENTRY_BITS'(entry);
      arrival_vec[entry] = arrival_valid && head_slot[entry] == arrival_slot;
      sent_vec[entry] = snoop_sent_valid && snoop_sent_entry == ENTRY_BITS'(entry);
      response_vec[entry] = snoop_response_valid && snoop_response_entry == ENTRY_BITS'(entry);
      counted_vec[entry] = data_event && data_event_entry == ENTRY_BITS'(entry);
      data_vec[entry] = snoop_data_valid && snoop_data_entry == ENTRY_BITS'(entry);
      fill_vec[entry] = fill_done_valid && fill_done_entry == ENTRY_BITS'(entry);
      taken_vec[entry] = writeback_taken && writeback_entry == ENTRY_BITS'(entry);
    end
  end

  // Write a head from one source a cycle, so that each entry's head
  // registers need no select of their own. A pair in P3 that loads a head
  // takes the source ahead of a refill that the RAM returns in the same
  // cycle, and the refill is held and written in the next cycle, so that a
  // new line's DBIDResp does not wait for a refill of another line. The
  // operation queue reads no refill that could land beside a held one.
  assign head_want = p3_valid && (hit ? to_head : free_found);
  assign head_busy = p3_valid && (!hit || target_empty);
  assign refill_now = hold_valid || (refill_valid && !head_want);
  assign refill_now_entry = hold_valid ? hold_entry : refill_entry;
  assign refill_now_desc = hold_valid ? hold_desc : refill_desc;
  assign refill_now_link = hold_valid ? hold_link : refill_link;
  assign refill_now_opbuf = hold_valid ? hold_opbuf : refill_opbuf;
  assign refill_now_index = hold_valid ? hold_index : refill_index;
  assign refill_now_ready = hold_valid ? hold_ready : refill_ready;
  assign refill_now_bank = hold_valid ? hold_bank : refill_bank;

  // Keep an operand that arrives while the refill is held, since the head
  // registers take it only once the refill is written.
  assign hold_arrival = arrival_valid && arrival_slot == refill_desc.op_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= refill_valid && head_want && !hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_valid && !hold_valid) begin
      hold_entry <= refill_entry;
      hold_desc <= refill_desc;
      hold_link <= refill_link;
      hold_opbuf <= refill_opbuf;
      hold_index <= refill_index;
      hold_ready <= refill_ready || hold_arrival;
      hold_bank <= hold_arrival ? arrival_bank : refill_bank;
    end
  end

  assign head_write_desc = refill_now ? refill_now_desc : enq_desc;
  assign head_write_link = refill_now ? refill_now_link : new_tail;
  assign head_write_opbuf = refill_now ? refill_now_opbuf : use_pair;
  assign head_write_index = refill_now ? refill_now_index : enq_index;

  // Add a step of the snoop count to its two low bits, and let the sign and
  // carry of that sum choose among the upper bits and their neighbours,
  // which are formed from the register. An 8-bit adder would ripple behind
  // the late events, and a mux select would let synthesis share the two
  // neighbours back into one adder, so the choice is an AND-OR.
  function automatic logic [7:0] owed_after(input logic [7:0] owed_now, input logic sent, input logic response,
                                            input logic data);
    logic [7:0] step;
    logic [3:0] low;
    logic [5:0] up;
    logic [5:0] down;
    logic [7:0] result;
    case ({sent, response, data})
      3'b001: step = -8'sd1;
      3'b010: step = -8'sd2;
      3'b011: step = -8'sd3;
      3'b100: step = 8'd2;
      3'b101: step = 8'd1;
      3'b111: step = -8'sd1;
      default: step = 8'd0;
    endcase
    low = 4'(owed_now[1:0]) + step[3:0];
    up = owed_now[7:2] + 6'd1;
    down = owed_now[7:2] - 6'd1;
    result[1:0] = low[1:0];
    result[7:2] = ({6{low[3]}} & down) | ({6{!low[3] && low[2]}} & up) | ({6{!low[3] && !low[2]}} & owed_now[7:2]);
    return result;
  endfunction

  // The line buffer grants a snoop data write late in the cycle, so the
  // snoop count and the halves take the granted flit a cycle later, from a
  // register. The offer is early and loads it.
  always_ff @(posedge clk) begin
    if (reset) begin
      data_event <= 1'b0;
    end else begin
      data_event <= snoop_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_data_offer) begin
      data_event_entry <= snoop_data_entry;
      data_event_half <= snoop_data_half;
    end
  end

  // Hold a line from the cycle after its last count or half, as the
  // combined state would, but from a flop. The snoop count reaches zero
  // exactly when it stands at the small value that this cycle's events,
  // the counted flit and the granted flit take away, so compare with those
  // values ahead of the events. The grant only chooses between the two
  // compares.
  always_comb begin
    for (int entry = 0; entry < LINES; entry++) begin
      for (int value = 0; value < 5; value++) begin
        owed_small[entry][value] = owed[entry] == 8'(value);
      end
      case ({sent_vec[entry], response_vec[entry], counted_vec[entry]})
        3'b001: owed_step[entry] = -8'sd1;
        3'b010: owed_step[entry] = -8'sd2;
        3'b011: owed_step[entry] = -8'sd3;
        3'b100: owed_step[entry] = 8'd2;
        3'b101: owed_step[entry] = 8'd1;
        3'b111: owed_step[entry] = -8'sd1;
        default: owed_step[entry] = 8'd0;
      endcase

      // count and halves
      owed_next[entry] = owed_after(owed[entry], sent_vec[entry], response_vec[entry], counted_vec[entry]);
      halves_next[entry] = halves[entry] | (counted_vec[entry] ? 2'b01 << data_event_half : 2'b00) | (fill_vec[entry] ? fill_done_mask : 2'b00);
      halves_take[entry] = halves_next[entry] | 2'b01 << snoop_data_half;

      // Held. A new line takes an entry that is not valid, and a write-back
      // frees only a retiring line, so neither event needs a term here.
      owed_gone[entry] = {response_vec[entry] && !sent_vec[entry], 1'b0} + 3'(counted_vec[entry]);
      held_base[entry] = valid[entry] && !retiring[entry] && !retire_vec[entry]
                         && (round_done[entry] || (sent_vec[entry] && round_done_valid));
      if (sent_vec[entry] && !response_vec[entry]) begin
        held_keep[entry] = 1'b0;
        held_take[entry] = 1'b0;
      end else begin
        held_keep[entry] = owed_small[entry][owed_gone[entry]] && halves_next[entry] == 2'b11;
        held_take[entry] = owed_small[entry][owed_gone[entry] + 3'd1] && halves_take[entry] == 2'b11;
      end
      held_next[entry] = held_base[entry] && (data_vec[entry] ? held_take[entry] : held_keep[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
    end else begin
      held <= held_next;
    end
  end

  // next state of the head
  always_comb begin
    for (int entry = 0; entry < LINES; entry++) begin
      if (alloc_vec[entry]) begin
        first_next[entry] = 1'b1;
      end else if (issue_vec[entry]) begin
        first_next[entry] = 1'b0;
      end else begin
        first_next[entry] = first[entry];
      end
      if (load_vec[entry] || refill_vec[entry]) begin
        head_valid_next[entry] = 1'b1;
      end else if (issue_vec[entry] && issue_head) begin
        head_valid_next[entry] = 1'b0;
      end else begin
        head_valid_next[entry] = head_valid[entry];
      end
      if (load_vec[entry] || issue_vec[entry]) begin
        head_ready_next[entry] = 1'b0;
      end else if (arrival_vec[entry]) begin
        head_ready_next[entry] = 1'b1;
      end else if (refill_vec[entry]) begin
        head_ready_next[entry] = refill_now_ready;
      end else begin
        head_ready_next[entry] = head_ready[entry];
      end

      // An issue clears the ready bit of its line, and a new line never
      // issues, so the late issue meets the ready flops in one gate.
      first_keep[entry] = alloc_vec[entry] || first[entry];
      ready_keep[entry] = held_next[entry] && (load_vec[entry] || refill_vec[entry] || head_valid[entry])
                          && !load_vec[entry] && (arrival_vec[entry] || (refill_vec[entry] ? refill_now_ready : head_ready[entry]));
    end
  end

  // Keep the heads ready for issue in flops of their own, so that the
  // scheduler's search starts from a register.
  always_ff @(posedge clk) begin
    if (reset) begin
      first_ready <= '0;
      spread_ready <= '0;
    end else begin
      first_ready <= ready_keep & first_keep & ~issue_vec;
      spread_ready <= ready_keep & ~first_keep & ~issue_vec;
    end
  end

  // entry updates
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < LINES; entry++) begin
      if (reset) begin
        valid[entry] <= 1'b0;
        retiring[entry] <= 1'b0;
        head_valid[entry] <= 1'b0;
      end else begin
        if (alloc_vec[entry]) begin
          valid[entry] <= 1'b1;
        end else if (taken_vec[entry]) begin
          valid[entry] <= 1'b0;
        end
        if (alloc_vec[entry]) begin
          retiring[entry] <= 1'b0;
        end else if (retire_vec[entry]) begin
          retiring[entry] <= 1'b1;
        end
        head_valid[entry] <= head_valid_next[entry];
      end

      // line fields
      if (claim_vec[entry]) begin
        entry_line[entry] <= p3_line;
        entry_location[entry] <= p3_location;
        entry_slot[entry] <= lb_pick;
      end

      // Snoop round and halves present. They load together on any event of
      // the entry and each keeps its value through its next state, so that
      // synthesis gates them on one enable.
      if (alloc_vec[entry] || sent_vec[entry] || response_vec[entry] || counted_vec[entry] || fill_vec[entry]) begin
        owed[entry] <= alloc_vec[entry] ? 8'd0 : owed_next[entry];
        round_done[entry] <= alloc_vec[entry] ? p3_sharers == '0 : round_done[entry] || (sent_vec[entry] && round_done_valid);
        halves[entry] <= alloc_vec[entry] ? 2'b00 : halves_next[entry];
      end

      // Queue pointers and hand-off count. The queue is empty when the head
      // slot has reached the tail, which only an issue of the last operation
      // brings about, so the state is kept in a flop rather than compared.
      first[entry] <= first_next[entry];
      if (alloc_vec[entry]) begin
        queue_count[entry] <= 6'd1;
      end else if (join_vec[entry] && !issue_vec[entry]) begin
        queue_count[entry] <= queue_count[entry] + 6'd1;
      end else if (issue_vec[entry] && !join_vec[entry]) begin
        queue_count[entry] <= queue_count[entry] - 6'd1;
      end
      if (alloc_vec[entry] || join_vec[entry]) begin
        entry_count[entry] <= count_next;
        entry_tail[entry] <= new_tail;
        empty_vec[entry] <= 1'b0;
      end else if (issue_vec[entry]) begin
        empty_vec[entry] <= issue_last;
      end

      // Head descriptor. Its slot is the head slot of the line, which an
      // issue moves to the next operation ahead of the refill.
      if (head_write_vec[entry] || refill_vec[entry]) begin
        head_desc[entry] <= head_write_desc;
        head_link[entry] <= head_write_link;
        head_opbuf[entry] <= head_write_opbuf;
        head_index[entry] <= head_write_index;
      end
      if (issue_vec[entry]) begin
        head_desc[entry].op_slot <= issue_link;
      end

      // The early Comp bit is decided late in P3, so each entry chooses its
      // source itself instead of waiting for the shared select.
      if (head_write_vec[entry]) begin
        head_desc[entry].early_comp <= early_comp;
      end else if (refill_vec[entry]) begin
        head_desc[entry].early_comp <= refill_now_desc.early_comp;
      end

      head_ready[entry] <= head_ready_next[entry];
      if (arrival_vec[entry]) begin
        head_bank[entry] <= arrival_bank;
      end else if (refill_vec[entry]) begin
        head_bank[entry] <= refill_now_bank;
      end
    end
  end

  // Select the fields of the line at the head of the write-back queue by
  // AND-OR over its decoded entry, which is half the size of an indexed read.
  always_comb begin
    writeback_slot = '0;
    writeback_location = '0;
    writeback_line = '0;
    writeback_count = '0;
    for (int entry = 0; entry < LINES; entry++) begin
      if (writeback_entry == ENTRY_BITS'(entry)) begin
        writeback_slot = writeback_slot | entry_slot[entry];
        writeback_location = writeback_location | entry_location[entry];
        writeback_line = writeback_line | entry_line[entry];
        writeback_count = writeback_count | entry_count[entry];
      end
    end
  end

  // lines with operations still to answer
  always_comb begin
    queued = p3_valid;
    for (int entry = 0; entry < LINES; entry++) begin
      if (active[entry] && !empty_vec[entry]) begin
        queued = 1'b1;
      end
    end
  end

  assign empty = valid == '0 && !p3_valid;
  assign pair_error = p3_valid && p3_mismatch;

  // Check only once the core reset has acted, because the flops hold any
  // value from power-up until its first edge.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // the target's registered terms match the entry, a new line takes a free entry, the split count adds up, and the ready, empty and count flops match the state
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < LINES; entry++) begin
      if (reset_seen && !reset) begin
        assert (owed_next[entry] == owed[entry] + owed_step[entry]) else $error("pending_line_table: snoop count of entry %0d adds up wrong", entry);
        assert (first_ready[entry] == (held[entry] && first[entry] && head_valid[entry] && head_ready[entry])) else $error("pending_line_table: first-ready flop of entry %0d is wrong", entry);
        assert (spread_ready[entry] == (held[entry] && !first[entry] && head_valid[entry] && head_ready[entry])) else $error("pending_line_table: spread-ready flop of entry %0d is wrong", entry);
        assert (!active[entry] || empty_vec[entry] == (head_slot[entry] == entry_tail[entry])) else $error("pending_line_table: empty flop of entry %0d is wrong", entry);
        assert (!valid[entry] || entry_count[entry] <= 9'd256) else $error("pending_line_table: hand-off count of entry %0d above 256", entry);
        assert (!active[entry] || queue_count[entry] <= 6'(QUEUE_LIMIT)) else $error("pending_line_table: queue count of entry %0d above the limit", entry);
        assert (!active[entry] || (queue_count[entry] == '0) == empty_vec[entry]) else $error("pending_line_table: queue count of entry %0d disagrees with its empty flop", entry);
      end
    end
    if (reset_seen && !reset) begin
      assert ($onehot0(pair_match)) else $error("pending_line_table: line in more than one entry");
      assert (!(p3_valid && hit && p3_target != '0 && !$onehot(p3_target))) else $error("pending_line_table: target of a hit in more than one entry");
      assert (!(hold_valid && refill_valid)) else $error("pending_line_table: refill returned beside a held refill");
    end
    if (reset_seen && !reset && p3_valid && hit) begin
      assert (target_empty == ((p3_target & empty_vec) != '0)) else $error("pending_line_table: registered empty term of the target is wrong");
      assert (target_full == ((p3_target & full_vec) != '0)) else $error("pending_line_table: registered full term of the target is wrong");
      assert (target_limit == ((p3_target & limit_vec) != '0)) else $error("pending_line_table: registered limit term of the target is wrong");
    end
    if (reset_seen && !reset && alloc_valid) begin
      assert (!valid[free_pick]) else $error("pending_line_table: new line in a valid entry %0d", free_pick);
    end
    if (reset_seen && !reset && writeback_taken) begin
      assert (valid[writeback_entry] && retiring[writeback_entry]) else $error("pending_line_table: write-back of entry %0d, which does not retire", writeback_entry);
    end
  end

endmodule
