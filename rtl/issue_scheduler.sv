// Issue scheduler

module issue_scheduler
  import atomic_engine_pkg::*;
(
  input logic clk,
  input logic reset,

  // heads of the pending lines
  input logic [LINES-1:0] first_ready,
  input logic [LINES-1:0] spread_ready,
  input logic first_starved,
  input logic snoop_waiting,
  input logic snoop_taken,
  input logic fill_waiting,
  input logic fill_taken,
  input op_desc_t [LINES-1:0] head_desc,
  input logic [LINES-1:0][OP_BITS-1:0] head_link,
  input logic [LINES-1:0] head_opbuf,
  input logic [LINES-1:0][INDEX_BITS-1:0] head_index,
  input logic [LINES-1:0][1:0] head_bank,
  input logic [LINES-1:0][SLOT_BITS-1:0] entry_slot,
  input logic [LINES-1:0][OP_BITS-1:0] entry_tail,
  input logic [LINES-1:0] join_vec,
  input logic [OP_BITS-1:0] join_tail,
  input logic retire_valid,
  input logic [ENTRY_BITS-1:0] retire_entry,
  output logic issue_valid,
  output logic [LINES-1:0] issue_head_line,
  output logic issue_head,
  output logic [OP_BITS-1:0] issue_link,
  output logic issue_last,

  // streaming line
  output logic stream_valid,
  output logic [ENTRY_BITS-1:0] stream_entry,
  output logic [LINES-1:0] stream_line,
  output logic stream_start,
  output logic stream_switch,
  output logic [OP_BITS-1:0] next_link,
  output logic [OP_BITS-1:0] stream_start_link,
  output logic [OP_BITS-1:0] stream_start_tail,
  output logic stream_start_joined,
  input logic stream_idle,
  output logic next_valid,
  output logic [LINES-1:0] next_line,
  input logic enq_next,
  input logic enq_valid,
  input logic [ENTRY_BITS-1:0] enq_entry,
  input logic [LINES-1:0] line_head,
  input logic front_empty,
  input logic stream_loose,
  input logic stream_queued,
  input logic stream_short,
  input logic [LINES-1:0] line_more,
  input logic [LINES-1:0] line_long,
  output logic stream_drop,
  output logic next_blocked,
  output logic stream_waiting,
  input logic cand_valid,
  input logic cand_ready,
  input op_desc_t cand_desc,
  input logic [OP_BITS-1:0] cand_link,
  input logic cand_opbuf,
  input logic [INDEX_BITS-1:0] cand_index,
  input logic [1:0] cand_bank,
  output logic take_stream,

  // operands and slots
  input logic operand_blocked,
  input logic bank_starved,
  output logic [1:0] bank_read,
  output logic [OP_BITS-1:0] bank_read_slot,
  output logic bank_fetch_low,
  output logic [INDEX_BITS-1:0] opbuf_read_index,
  output logic opbuf_release,
  output logic second_release,
  output logic second_release_pair,
  input logic [127:0] opbuf_low,
  input logic [127:0] opbuf_high,
  output logic issue_free_valid,
  output logic [OP_BITS-1:0] issue_free_slot,

  // execution pipeline
  output logic iss_valid,
  output logic iss_held,
  input logic iss_ready,
  output op_desc_t iss_desc,
  output logic [SLOT_BITS-1:0] iss_slot,
  output logic [255:0] iss_operand,
  output logic iss_bank_pair,
  output logic iss_last,
  output logic iss_first,
  output logic iss_first_held,
  input logic res_valid,

  // response room and operations in flight
  input logic [4:0] result_room,
  output logic [LINES-1:0] inflight,

  // status
  output logic empty
);

  localparam int PICK_BITS = $clog2(LINES);
  localparam int FLIGHT_DEPTH = 8;
  localparam int STALL_CYCLES = 7;

  // pick
  logic first_found;
  logic first_any;
  logic [LINES-1:0] ready_before;
  logic [LINES-1:0] ready_new;
  logic write_stuck;
  logic write_held;
  logic write_late;
  logic write_passed;
  logic write_block;
  logic [LINES-1:0] write_behind;
  logic [LINES-1:0] first_pool;
  logic [LINES-1:0][LINES-1:0] ready_order;
  logic [LINES-1:0][LINES-1:0] order_next;
  logic [LINES-1:0][LINES-1:0] first_older;
  logic [LINES-1:0] first_vec;
  logic [LINES-1:0] stream_mask;
  logic [LINES-1:0] spread_open;
  logic [LINES-1:0] spread_vec;
  logic [LINES-1:0] spread_kept;
  logic [LINES-1:0] spread_after;
  logic spread_taken;
  logic [LINES-1:0] spread_above;
  logic [LINES-1:0] upper_open;
  logic [LINES-1:0] upper_below;
  logic [LINES-1:0] other_open;
  logic [LINES-1:0] other_below;
  logic [LINES-1:0] spread_next;
  logic spread_hit;
  logic stream_ok;
  logic stage_free;
  logic room_ok;
  logic pick;
  logic choose_first;
  logic choose_stream;
  logic choose_spread;
  logic from_head;
  logic bank_hold;
  logic [1:0] spread_hold;
  logic spread_go;

  // select
  logic [LINES-1:0] head_vec;
  logic [ENTRY_BITS-1:0] head_entry;
  op_desc_t head_desc_pick;
  logic [OP_BITS-1:0] head_link_pick;
  logic head_opbuf_pick;
  logic [INDEX_BITS-1:0] head_index_pick;
  logic [1:0] head_bank_pick;
  logic [SLOT_BITS-1:0] head_slot_pick;
  logic [OP_BITS-1:0] head_tail_pick;
  logic head_last;
  logic [SLOT_BITS-1:0] stream_slot;
  logic [ENTRY_BITS-1:0] next_entry;
  logic [OP_BITS-1:0] next_tail;
  logic [SLOT_BITS-1:0] next_slot;
  logic next_switch;
  logic next_headless;
  logic [LINES-1:0] passed_new;
  logic [LINES-1:0] passed_line;
  logic start_ahead;
  logic stream_wanted;
  logic [2:0] stall_count;
  logic stream_stalled;
  logic [OP_BITS-1:0] stream_tail;
  logic cand_last;
  logic [ENTRY_BITS-1:0] entry;
  logic [OP_BITS-1:0] op_slot;
  logic [OP_BITS-1:0] link;
  logic opbuf;
  logic [INDEX_BITS-1:0] index;
  logic [1:0] bank;
  logic [SLOT_BITS-1:0] slot;

  // issue stage
  logic head_offered;
  logic stream_offered;
  logic head_load;
  logic stream_load;
  logic issue_load;
  logic iss_stream;
  op_desc_t iss_head_desc;
  op_desc_t iss_cand_desc;
  logic iss_head_wide;
  logic iss_cand_wide;
  logic iss_head_last;
  logic iss_cand_last;
  logic iss_opbuf;
  logic [INDEX_BITS-1:0] buffer_index;
  logic iss_two;
  logic second_read;
  logic second_done;
  logic issue_wide;

  // operations between pick and result
  logic [ENTRY_BITS-1:0] flight [FLIGHT_DEPTH];
  logic [2:0] flight_write;
  logic [2:0] flight_read;
  logic [3:0] flight_count;
  logic [3:0] flight_more;
  logic [3:0] flight_less;
  logic [FLIGHT_DEPTH-1:0] flight_valid;
  logic [LINES-1:0] inflight_all;
  logic [LINES-1:0] inflight_after;

  // Mark the bits below each set bit in log depth, so that a lowest-first
  // search stays one-hot and shallow.
  function automatic logic [2*LINES-1:0] set_below(input logic [2*LINES-1:0] vector);
    logic [2*LINES-1:0] below;
    below = vector << 1;
    for (int distance = 1; distance < 2 * LINES; distance = distance * 2) begin
      below = below | (below << distance);
    end
    return below;
  endfunction

  // First operations of newly held lines go oldest first, by the cycle in
  // which each line became ready, and lines that became ready in the same
  // cycle lowest entry first. Each pair of lines keeps one order bit, which
  // the later of the two rewrites as it becomes ready. Its next value is
  // formed from flops and serves the search in the cycle of the change as
  // well, so the search needs no registered copy of a newer line.
  assign ready_new = first_ready & ~ready_before;

  always_comb begin
    order_next = '0;
    first_older = '0;
    for (int low = 0; low < LINES; low++) begin
      for (int high = low + 1; high < LINES; high++) begin
        order_next[low][high] = ready_new[high] || (!ready_new[low] && ready_order[low][high]);
        first_older[high][low] = order_next[low][high];
        first_older[low][high] = !order_next[low][high];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_before <= '0;
    end else begin
      ready_before <= first_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_new != '0) begin
      for (int low = 0; low < LINES; low++) begin
        for (int high = low + 1; high < LINES; high++) begin
          ready_order[low][high] <= order_next[low][high];
        end
      end
    end
  end

  // A fill, or a snoop-data flit that no fill holds back, that has waited
  // for the line-buffer port for two cycles is older than the lines that
  // become ready from then on, because a line turns ready three cycles after
  // its last input and a write reaches the port one cycle after its own.
  // Those lines wait until a cycle after the write has gone, so that a write
  // queued behind it goes first as well. Every other line may pass the
  // write. The terms are all flops, to keep them off the late pick.
  assign write_stuck = (fill_waiting && !fill_taken) || (snoop_waiting && !snoop_taken && !fill_taken);
  assign write_block = write_late || write_passed;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_held <= 1'b0;
      write_late <= 1'b0;
      write_passed <= 1'b0;
      write_behind <= '0;
    end else begin
      write_held <= write_stuck;
      write_late <= write_held && write_stuck;
      write_passed <= fill_taken || snoop_taken;
      write_behind <= write_block ? (write_behind | (write_late ? ready_new : '0)) & first_ready : '0;
    end
  end

  assign first_pool = first_ready & ~(write_block ? write_behind | (write_late ? ready_new : '0) : '0);

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      first_vec[line] = first_pool[line] && (first_pool & first_older[line]) == '0;
    end
  end

  assign first_found = first_pool != '0;
  assign first_any = first_ready != '0;

  // The other held lines are taken in turn from a candidate that was chosen
  // in the previous cycle, so that their select starts from a flop. A
  // candidate whose head has left or whose line now streams is passed over.
  assign stream_mask = stream_valid ? stream_line : '0;
  assign spread_open = spread_ready & ~stream_mask;
  assign spread_vec = spread_taken ? spread_after : spread_kept;
  assign spread_hit = (spread_vec & spread_open) != '0;

  // First operation, then the streaming line, then any other held line.
  // Nothing issues while the ready lines all wait behind a fill or snoop
  // data, because an operation at I then passes the write on the port.
  // Issue leaves one cycle to the operand intake after a cycle in which it
  // read a bank while the intake was full and a newly held line waited for
  // its first operand, or a run draining the banks would keep that operand out.
  assign stream_ok = stream_valid && cand_valid && cand_ready;
  assign stage_free = !iss_held || (iss_ready && !second_read);
  assign room_ok = 5'(flight_count) < result_room;
  assign spread_go = spread_hit && spread_hold == 2'b00;
  assign pick = stage_free && room_ok && !bank_hold && (first_found || (!first_any && (stream_ok || spread_go)));
  assign choose_first = first_found;
  assign choose_stream = !first_any && stream_ok;
  assign choose_spread = pick && !first_any && !stream_ok;
  assign from_head = !choose_stream;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_hold <= 1'b0;
    end else begin
      bank_hold <= (operand_blocked && first_starved) || bank_starved;
    end
  end

  // Hold spread issues for two cycles after a snoop-data flit or a fill
  // waits. Each spread issue evicts a line two cycles later, and an eviction
  // keeps the data of a line that is about to be held off the line-buffer
  // port.
  always_ff @(posedge clk) begin
    if (reset) begin
      spread_hold <= 2'b00;
    end else begin
      spread_hold <= {spread_hold[0], snoop_waiting || fill_waiting};
    end
  end

  // search the open lines above the candidate first, then the others
  assign spread_above = LINES'(set_below((2*LINES)'(spread_vec)));
  assign upper_open = spread_open & spread_above;
  assign other_open = spread_open & ~spread_vec;
  assign upper_below = LINES'(set_below((2*LINES)'(upper_open)));
  assign other_below = LINES'(set_below((2*LINES)'(other_open)));
  assign spread_next = upper_open != '0 ? upper_open & ~upper_below : other_open & ~other_below;

  // Keep the candidate until it issues or closes. Whether it issues is
  // known late, so both the kept candidate and the next one are registered
  // and a single registered bit chooses between them in the next cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      spread_kept <= '0;
      spread_after <= '0;
      spread_taken <= 1'b0;
    end else begin
      spread_kept <= spread_hit ? spread_vec : spread_next;
      spread_after <= spread_next;
      spread_taken <= choose_spread;
    end
  end

  // Select the head fields with one-hot AND-OR rather than an index mux.
  assign head_vec = first_found ? first_vec : spread_vec;

  always_comb begin
    head_entry = '0;
    head_desc_pick = '0;
    head_link_pick = '0;
    head_opbuf_pick = 1'b0;
    head_index_pick = '0;
    head_bank_pick = '0;
    head_slot_pick = '0;
    head_tail_pick = '0;
    for (int line = 0; line < LINES; line++) begin
      if (head_vec[line]) begin
        head_entry = head_entry | ENTRY_BITS'(line);
        head_desc_pick = head_desc_pick | head_desc[line];
        head_link_pick = head_link_pick | head_link[line];
        head_opbuf_pick = head_opbuf_pick | head_opbuf[line];
        head_index_pick = head_index_pick | head_index[line];
        head_bank_pick = head_bank_pick | head_bank[line];
        head_slot_pick = head_slot_pick | entry_slot[line];
        head_tail_pick = head_tail_pick | entry_tail[line];
      end
    end
  end

  // Form each field for both sources, so that the late stream choice only
  // steers narrow fields. The descriptor and the last flag go to the issue
  // register from both.
  assign head_last = head_link_pick == head_tail_pick;
  assign cand_last = cand_link == stream_tail;

  assign entry = from_head ? head_entry : stream_entry;
  assign op_slot = from_head ? head_desc_pick.op_slot : cand_desc.op_slot;
  assign link = from_head ? head_link_pick : cand_link;
  assign opbuf = from_head ? head_opbuf_pick : cand_opbuf;
  assign index = from_head ? head_index_pick : cand_index;
  assign bank = from_head ? head_bank_pick : cand_bank;
  assign slot = from_head ? head_slot_pick : stream_slot;

  // Tell the table and the queue. The table takes the head line one-hot,
  // which saves an encoder and a decoder on the way to its head registers.
  assign issue_valid = pick;
  assign issue_head_line = head_vec;
  assign issue_head = from_head;
  assign issue_link = link;
  assign issue_last = from_head ? head_last : cand_last;
  assign take_stream = pick && choose_stream;

  // Give the slot back as the operation leaves I, not at the pick. The
  // response queue keeps a store's early answer by slot until its result,
  // and a slot given back at the pick could be taken and answered again by
  // a new request while the operation still waits at I.
  assign issue_free_valid = iss_valid && iss_ready;
  assign issue_free_slot = iss_desc.op_slot;

  // Give the stream up when the streaming line has no entry in the buffer
  // and cannot issue: the rest of its queue lies in the descriptor RAM while
  // the walker is idle, or its candidate waits for an operand while another
  // line could stream. Its walker and prefetch queue hold only copies of
  // the RAM, so they are dropped, and the line goes on from its head. The
  // terms come from flops, so the drop meets the late pick only where it
  // lets a head issue take the stream.
  //
  // The next line takes the stream only from a line with fewer than eight
  // operations left. The rest of a dropped line issues only from its head
  // while other lines stream, so at full load a longer rest is still queued
  // when the line's next run joins it, and the engine stays a run behind.
  assign stream_wanted = ((first_ready | spread_ready) & line_more & ~stream_line) != '0
                         || (next_valid && (next_line & line_head) == '0 && stream_short);
  assign stream_drop = stream_valid && stream_loose && (front_empty ? stream_queued : stream_stalled && stream_wanted);

  // The walker follows the streaming line's joins in the RAM only while the
  // next line's head waits for its operand or its snoops.
  assign next_blocked = next_valid && (next_line & line_head & ~(first_ready | spread_ready)) != '0;

  // Count the cycles in which the streaming line waits for an operand. P3
  // learns of the wait a cycle later, so that the line's joins go to the
  // RAM behind the walker and the line stays loose, and the stream is given
  // up only after a wait longer than the short operand delays. A shorter
  // count gives the stream up in nearly every run at full load, and the
  // line that takes it is often one that has just become the next line.
  always_ff @(posedge clk) begin
    if (reset) begin
      stall_count <= '0;
    end else if (!(stream_valid && cand_valid && !cand_ready) || stream_drop) begin
      stall_count <= '0;
    end else if (!stream_stalled) begin
      stall_count <= stall_count + 3'd1;
    end
  end

  assign stream_waiting = stall_count != '0;
  assign stream_stalled = stall_count == 3'(STALL_CYCLES);

  // A line issued from its head while no run is streaming becomes the
  // streaming line, and the walker starts on the rest of its queue. A next
  // line whose head has issued or issues now takes the stream instead,
  // unless a passed line is waiting.
  assign next_headless = (next_line & line_head) == '0 || (pick && from_head && head_vec == next_line);
  assign stream_start = pick && from_head && (stream_idle || stream_drop)
                        && !(next_valid && next_headless && !(start_ahead && (head_vec & passed_line & ~next_line) != '0));

  // The next line takes over the stream once the entries ahead of its own
  // have gone or are dropped and its head issues or has issued. Its entries
  // are all in the buffer, so the walker stays idle.
  assign next_switch = next_valid && (front_empty || stream_drop) && next_headless && !start_ahead;

  // A line is passed when a new line takes the next-line place while it
  // holds a long queue, or when it loses the stream with a long rest. A
  // passed line whose head is ready starts a stream ahead of a next line
  // whose head has gone, because its rest would otherwise issue only from
  // its head and still be queued when its next run joins.
  assign passed_new = (enq_valid && enq_next && (join_vec & line_more) == '0 ? line_long & line_head & ~stream_mask & ~join_vec : '0)
                      | (stream_drop && !stream_short ? stream_line : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      passed_line <= '0;
    end else begin
      passed_line <= (passed_line | passed_new) & line_long & ~(stream_start ? head_vec : '0);
    end
  end

  // a passed line waits with its head ready
  always_ff @(posedge clk) begin
    if (reset) begin
      start_ahead <= 1'b0;
    end else begin
      start_ahead <= ((first_ready | spread_ready) & passed_line & ~stream_mask & ~(next_valid ? next_line : '0)) != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else if (enq_valid && enq_next) begin
      next_valid <= 1'b1;
    end else if (next_switch) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (enq_valid && enq_next) begin
      next_entry <= enq_entry;
      next_line <= join_vec;
    end
  end

  always_ff @(posedge clk) begin
    if ((join_vec & next_line) != '0 || (enq_valid && enq_next)) begin
      next_tail <= join_tail;
    end
  end

  // The next line's head keeps its link after it issues, since the table
  // refills no head of the next line, so the link marks the start of the
  // line's queue in the RAM for the switch.
  always_comb begin
    next_slot = '0;
    next_link = '0;
    for (int line = 0; line < LINES; line++) begin
      next_slot = next_slot | (next_line[line] ? entry_slot[line] : '0);
      next_link = next_link | (next_line[line] ? head_link[line] : '0);
    end
  end

  // A start finds the next line's head waiting, so the picked head is its
  // own or the next line's. Once the next line's head has gone, only the
  // switch and the start of a passed line start a walk.
  assign stream_switch = next_switch;
  assign stream_start_link = next_valid && (next_line & line_head) == '0 && !start_ahead ? next_link : head_link_pick;
  assign stream_start_tail = head_tail_pick;
  assign stream_start_joined = (join_vec & head_vec) != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_valid <= 1'b0;
    end else if (stream_start || next_switch) begin
      stream_valid <= 1'b1;
    end else if (stream_drop || (retire_valid && retire_entry == stream_entry)) begin
      stream_valid <= 1'b0;
    end
  end

  // The streaming line keeps its line-buffer slot while it is valid, so
  // the slot is taken once at the start. Its tail is followed from the start
  // through each join, which saves a select of every line's tail.
  always_ff @(posedge clk) begin
    if (stream_start) begin
      stream_entry <= head_entry;
      stream_line <= head_vec;
      stream_slot <= head_slot_pick;
    end else if (next_switch) begin
      stream_entry <= next_entry;
      stream_line <= next_line;
      stream_slot <= next_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_start) begin
      stream_tail <= stream_start_joined ? join_tail : head_tail_pick;
    end else if (next_switch) begin
      stream_tail <= (join_vec & next_line) != '0 ? join_tail : next_tail;
    end else if ((join_vec & stream_line) != '0) begin
      stream_tail <= join_tail;
    end
  end

  // Read the operand from the banks, with data in the issue cycle. A
  // 32-byte operand in the banks reads its second slot in its first cycle at
  // I, and the operation is shown to the pipeline only in its second cycle,
  // so that it reads the line buffer then like any other operation.
  assign bank_read = pick && !opbuf ? bank : second_read ? 2'b11 : 2'b00;
  assign bank_read_slot = second_read ? buffer_index : op_slot;

  // issue register
  always_ff @(posedge clk) begin
    if (reset) begin
      iss_held <= 1'b0;
      second_done <= 1'b0;
    end else begin
      if (stage_free) begin
        iss_held <= pick;
      end
      second_done <= !stage_free && (second_done || second_read);
    end
  end

  assign iss_two = iss_held && !iss_opbuf && issue_wide;
  assign second_read = iss_two && !second_done;
  assign iss_valid = iss_held && !second_read;
  assign iss_bank_pair = iss_two;
  assign bank_fetch_low = second_read;

  // Load the fields only while a candidate is on offer, so that they keep
  // still between operations. A pick always has one. The terms come from
  // flops in this unit and the queue, which keeps the late pick off the
  // enables, and each source's fields follow only their own candidate.
  assign head_offered = first_found || spread_hit;
  assign stream_offered = stream_valid && cand_valid;
  assign head_load = stage_free && head_offered;
  assign stream_load = stage_free && stream_offered;
  assign issue_load = stage_free && (head_offered || stream_offered);

  // The operand buffer is read in the issue cycle as well, from a registered
  // index, like the banks. Its entry is freed one cycle after the pick, so
  // the data stays until the stage either moves on or keeps a copy.
  always_ff @(posedge clk) begin
    if (head_load) begin
      iss_head_desc <= head_desc_pick;
      iss_head_wide <= head_desc_pick.kind == OP_COMPARE && head_desc_pick.size == 3'd4;
      iss_head_last <= head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_load) begin
      iss_cand_desc <= cand_desc;
      iss_cand_wide <= cand_desc.kind == OP_COMPARE && cand_desc.size == 3'd4;
      iss_cand_last <= cand_last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      iss_stream <= !from_head;
      iss_slot <= slot;
      iss_first <= choose_first;
      iss_opbuf <= opbuf;
      buffer_index <= index;
    end
  end

  assign iss_desc = iss_stream ? iss_cand_desc : iss_head_desc;

  // Decode a 32-byte compare as each descriptor loads, so that the second
  // cycle's terms leave the issue register through one multiplexer.
  assign issue_wide = iss_stream ? iss_cand_wide : iss_head_wide;

  assign iss_first_held = iss_held && iss_first;
  assign iss_last = iss_stream ? iss_cand_last : iss_head_last;
  assign opbuf_read_index = buffer_index;

  // Take the operand block from the operand buffer, whose entry is given
  // back only when the operation leaves I. The pipeline places it at R, as
  // it does a bank operand, so that only the pair select lies in this cycle.
  assign iss_operand = {opbuf_high, opbuf_low};
  assign opbuf_release = iss_valid && iss_ready && iss_opbuf;
  assign second_release = iss_valid && iss_ready && issue_wide;
  assign second_release_pair = iss_opbuf;

  // operations between pick and result, in order
  assign flight_more = flight_count + 4'd1;
  assign flight_less = flight_count - 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      flight_write <= '0;
      flight_read <= '0;
      flight_count <= '0;
    end else begin
      if (pick) begin
        flight_write <= flight_write + 3'd1;
      end
      if (res_valid) begin
        flight_read <= flight_read + 3'd1;
      end
      if (pick && !res_valid) begin
        flight_count <= flight_more;
      end else if (res_valid && !pick) begin
        flight_count <= flight_less;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      flight[flight_write] <= entry;
    end
  end

  // Mark each position that holds an operation, so that the lines in flight
  // need no rotation to the oldest position.
  always_ff @(posedge clk) begin
    for (int position = 0; position < FLIGHT_DEPTH; position++) begin
      if (reset) begin
        flight_valid[position] <= 1'b0;
      end else if (pick && flight_write == 3'(position)) begin
        flight_valid[position] <= 1'b1;
      end else if (res_valid && flight_read == 3'(position)) begin
        flight_valid[position] <= 1'b0;
      end
    end
  end

  // Lines with an operation in flight after this cycle's result. Both
  // choices are formed from registers, and the result picks one.
  always_comb begin
    inflight_all = '0;
    inflight_after = '0;
    for (int position = 0; position < FLIGHT_DEPTH; position++) begin
      if (flight_valid[position]) begin
        inflight_all[PICK_BITS'(flight[position])] = 1'b1;
        if (flight_read != 3'(position)) begin
          inflight_after[PICK_BITS'(flight[position])] = 1'b1;
        end
      end
    end
  end

  assign inflight = res_valid ? inflight_after : inflight_all;

  assign empty = !iss_held && flight_count == '0;

  // Check only once the core reset has acted, because the flops hold any
  // value from power-up until its first edge.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // results come only for issued operations
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(res_valid && flight_count == '0)) else $error("issue_scheduler: result without an issue");
      assert (!(pick && flight_count == 4'(FLIGHT_DEPTH))) else $error("issue_scheduler: too many operations in flight");
    end
  end

endmodule
