// Operation queue: slots, descriptors, operands and the stream buffer

module operation_queue
  import atomic_engine_pkg::*;
(
  input logic clk,
  input logic reset,

  // free slots, operand pairs and bank records offered to the table
  output logic [2:0] pool_count,
  output logic [3:0][OP_BITS-1:0] pool_slot,
  output logic pair_ok,
  output logic [INDEX_BITS-1:0] pair_index,
  output logic record_ok,
  output logic stream_room,
  output logic write_room,

  // new operation from the table
  input logic enq_valid,
  input logic enq_ram,
  input logic enq_stream,
  input logic enq_next,
  input logic enq_front,
  input logic enq_behind,
  input logic next_valid,
  input logic next_blocked,
  output logic front_empty,
  input logic enq_opbuf,
  input logic enq_record,
  input logic offer_pair_taken,
  input logic offer_record_taken,
  input op_desc_t enq_desc,
  input logic [OP_BITS-1:0] enq_link,
  input logic [OP_BITS-1:0] enq_second,
  input logic [INDEX_BITS-1:0] enq_index,
  input logic [1:0] enq_slots,

  // slots given back
  input logic retire_free_valid,
  input logic [OP_BITS-1:0] retire_free_slot,
  input logic issue_free_valid,
  input logic [OP_BITS-1:0] issue_free_slot,
  input logic second_release,
  input logic second_release_pair,

  // head refill for the table
  input logic [LINES-1:0] refill_wanted,
  input logic [LINES-1:0][OP_BITS-1:0] head_slot,
  output logic refill_valid,
  output logic [ENTRY_BITS-1:0] refill_entry,
  output op_desc_t refill_desc,
  output logic [OP_BITS-1:0] refill_link,
  output logic refill_opbuf,
  output logic [INDEX_BITS-1:0] refill_index,
  output logic refill_ready,
  output logic [1:0] refill_bank,
  input logic head_busy,

  // streaming line
  input logic stream_start,
  input logic stream_switch,
  input logic [OP_BITS-1:0] next_link,
  input logic [OP_BITS-1:0] stream_start_link,
  input logic [OP_BITS-1:0] stream_start_tail,
  input logic stream_start_joined,
  input logic [OP_BITS-1:0] stream_start_join_tail,
  output logic stream_idle,
  output logic stream_loose,
  output logic stream_front,
  output logic stream_chained,
  input logic stream_flush,
  output logic cand_valid,
  output logic cand_ready,
  output op_desc_t cand_desc,
  output logic [OP_BITS-1:0] cand_link,
  output logic cand_opbuf,
  output logic [INDEX_BITS-1:0] cand_index,
  output logic [1:0] cand_bank,
  input logic take_stream,

  // operands from DAT in
  input logic write_data_valid,
  output logic write_data_ready,
  input logic [DAT_W-1:0] dat_in_flit,
  output logic arrival_valid,
  output logic [OP_BITS-1:0] arrival_slot,
  output logic [1:0] arrival_bank,

  // operand reads at issue
  input logic [1:0] bank_read,
  input logic [OP_BITS-1:0] bank_read_slot,
  output logic [1:0] bank_fetch,
  output logic [63:0] bank_rdata0,
  output logic [63:0] bank_rdata1,
  output logic bank_starved,
  input logic [INDEX_BITS-1:0] opbuf_read_index,
  input logic opbuf_release,
  output logic [127:0] opbuf_low,
  output logic [127:0] opbuf_high,

  // status
  output logic empty,

  // memory BIST
  input mbist_req_t mbist,
  output logic [2:0] mbist_fail
);

  localparam int STREAM_DEPTH = QUEUE_LIMIT;
  localparam int YIELD_AFTER = 10;
  localparam int PREFETCH_DEPTH = 3;
  localparam int POOL_DEPTH = 6;
  localparam int DESC_W = $bits(op_desc_t);
  localparam int QUEUED_W = DESC_W + OP_BITS + 1 + INDEX_BITS;
  localparam int RECORD_BITS = $clog2(RECORDS);

  // A queued operation: descriptor, queue link and operand place. The index
  // is the pair of an operand in a pair, and the second slot of a 32-byte
  // operand in the banks.
  typedef struct packed {
    op_desc_t desc;
    logic [OP_BITS-1:0] link;
    logic opbuf;
    logic [INDEX_BITS-1:0] index;
  } queued_t;

  // per-slot state
  logic [OPS-1:0] slot_free;
  logic [OPS-1:0] present;
  logic [OPS-1:0] bank_of;
  logic slot_reset;
  logic [OPS/16-1:0] free_group_write;
  logic [OPS/16-1:0] present_group_write;
  logic [OPS/16-1:0] bank_group_write;

  // slot pool
  logic [POOL_DEPTH-1:0][OP_BITS-1:0] pool_entry;
  logic low_found;
  logic high_found;
  logic [OP_BITS-1:0] low_slot;
  logic [OP_BITS-1:0] high_slot;
  logic add_low;
  logic add_high;
  logic high_room;
  logic [8:0] free_count;
  logic [POOL_DEPTH+2:0][OP_BITS-1:0] pool_extended;
  logic [2:0] pool_total;
  logic [OPS-1:0] take_onehot;

  // slots given back, applied a cycle late
  logic issue_freed;
  logic [OP_BITS-1:0] issue_freed_slot;
  logic retire_freed;
  logic [OP_BITS-1:0] retire_freed_slot;
  logic [OP_BITS-1:0] second_free;
  logic second_free_valid;
  logic [OP_BITS-1:0] release_second;
  logic [PAIRS-1:0] pair_freed;
  logic [OPS-1:0] issue_onehot;
  logic [OPS-1:0] give_onehot;
  logic [OPS-1:0] arrival_onehot;
  logic arrival_narrow;

  // descriptor RAM
  logic ram_enable;
  logic local_enable;
  logic [OP_BITS-1:0] local_addr;
  logic [OP_BITS-1:0] ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;
  queued_t read_word;
  logic table_write;
  queued_t table_word;
  logic write_drain;
  logic [1:0] write_valid;
  logic write_head;
  logic write_tail;
  queued_t [1:0] write_word;
  logic [1:0] forward_match;
  logic [1:0] forward;

  // walker over the streaming line's queue in the RAM
  logic walk_read;
  logic walk_port;
  logic walk_inflight;
  logic [OP_BITS-1:0] walk_next;
  logic [OP_BITS-1:0] walk_end;
  logic walk_has;
  logic [OP_BITS-1:0] continue_addr;
  logic continue_has;
  logic continue_read;
  logic start_has;
  logic start_read;
  logic walk_start;
  logic switch_has;
  logic switch_read;
  logic [OP_BITS-1:0] source_addr;
  logic walk_follow;
  logic walk_drop;
  logic [3:0] write_wait;
  logic walk_yield;
  logic walk_live;
  logic follow_ok;
  logic follow_offer;
  logic follow_join;
  logic follow_pending;
  logic [OP_BITS-1:0] follow_tail;
  logic [OP_BITS-1:0] read_slot;
  logic read_present;
  logic read_upper;
  logic [1:0] read_bank;

  // prefetched operations of the streaming line
  queued_t [PREFETCH_DEPTH-1:0] prefetch;
  logic [PREFETCH_DEPTH-1:0] prefetch_ready;
  logic [PREFETCH_DEPTH-1:0][1:0] prefetch_bank;
  logic [1:0] prefetch_count;
  logic [PREFETCH_DEPTH-1:0] prefetch_valid;
  logic [PREFETCH_DEPTH-1:0] prefetch_head;
  logic [PREFETCH_DEPTH-1:0] prefetch_tail;
  queued_t prefetch_first;
  logic [PREFETCH_DEPTH-1:0] prefetch_each_usable;
  logic [PREFETCH_DEPTH-1:0][1:0] prefetch_each_bank;
  logic [1:0] prefetch_first_bank;
  logic prefetch_push;
  logic prefetch_pop;
  logic push_ready;
  logic [1:0] push_bank;

  // stream buffer, with a wrap bit above each index
  queued_t stream [STREAM_DEPTH];
  logic [6:0] stream_write;
  logic [6:0] stream_read;
  logic [6:0] stream_next_read;
  queued_t stream_next;
  queued_t stream_word;
  logic stream_push;
  logic stream_pop;
  logic [6:0] next_start;
  logic [OP_BITS-1:0] next_first_slot;
  logic at_next;
  logic front_has;
  logic [OP_BITS-1:0] behind_slot;
  queued_t stream_head;
  logic stream_head_ready;
  logic [1:0] stream_head_bank;
  logic next_present;
  logic next_upper;
  logic next_arrived;

  // candidate choice
  logic from_prefetch;
  logic from_bypass;
  logic from_stream;
  queued_t cand;
  logic prefetch_usable;
  logic bypass_usable;
  logic stream_usable;

  // refill
  logic [LINES-1:0] refill_mask;
  logic refill_found;
  logic [$clog2(LINES)-1:0] refill_pick;
  logic [OP_BITS-1:0] pick_slot;
  logic refill_read;
  logic refill_picked;
  logic [$clog2(LINES)-1:0] refill_choice;
  logic [OP_BITS-1:0] choice_slot;
  logic [1:0] choice_queued;
  logic refill_go;
  logic refill_inflight;

  // operand pairs: the pool, then one head pair per table entry
  logic [PAIRS-1:0] pair_reserved;
  logic [PAIRS-1:0] pair_tagged;
  logic [PAIRS-1:0] pair_valid;
  logic [(PAIRS+15)/16-1:0] pair_group_write;
  logic [PAIRS-1:0][OP_BITS-1:0] pair_tag;
  logic [PAIRS-1:0][OP_BITS-1:0] pair_second;
  logic [127:0] pair_low [PAIRS];
  logic [127:0] pair_high [PAIRS];
  logic [PAIRS-1:0] pair_enq;
  logic [PAIRS-1:0] pair_write;
  logic [POOL_PAIRS-1:0] pool_taken;
  logic [POOL_PAIRS-1:0] pool_free;
  logic pool_found;
  logic [$clog2(POOL_PAIRS)-1:0] pool_pick;
  logic release_pool;
  logic release_first;
  logic [PAIRS-1:0] read_onehot;

  // bank records: the second slot of a 32-byte operand bound for the banks
  logic [RECORDS-1:0] record_reserved;
  logic [RECORDS-1:0] record_tagged;
  logic [(RECORDS+15)/16-1:0] record_group_write;
  logic [RECORDS-1:0][OP_BITS-1:0] record_tag;
  logic [RECORDS-1:0][OP_BITS-1:0] record_second;
  logic [RECORD_BITS-1:0] record_index;
  logic [RECORDS-1:0] record_taken;
  logic [RECORDS-1:0] record_free;
  logic [RECORDS-1:0] record_freed;
  logic record_found;
  logic [RECORD_BITS-1:0] record_pick;

  // tags of the reservations, written a cycle after P3
  logic tag_pair_write;
  logic tag_record_write;
  logic [INDEX_BITS-1:0] tag_pair;
  logic [RECORD_BITS-1:0] tag_record;
  logic [OP_BITS-1:0] tag_slot;
  logic [OP_BITS-1:0] tag_second;

  // operand intake
  logic [31:0] byte_enable;
  logic [255:0] beat;
  logic start_found;
  logic [4:0] start;
  logic [15:0] half_enable;
  logic [15:0] block_enable;
  logic intake_push;
  logic intake_target;
  logic [1:0] intake_valid;
  logic second_older;
  logic [1:0][OP_BITS-1:0] intake_slot;
  logic [127:0] half_data;
  logic [255:0] push_block;
  logic [1:0][255:0] intake_block;
  logic [1:0] intake_wide;
  logic [PAIRS-1:0] push_pair_match;
  logic [RECORDS-1:0] push_record_match;
  logic push_pair_hit;
  logic [INDEX_BITS-1:0] push_pair_index;
  logic push_record_hit;
  logic [RECORD_BITS-1:0] push_record_index;
  logic [OP_BITS-1:0] push_second;
  logic [1:0] intake_pair_hit;
  logic [1:0][INDEX_BITS-1:0] intake_pair_index;
  logic [1:0] intake_record_hit;
  logic [1:0][RECORD_BITS-1:0] intake_record_index;
  logic [1:0][OP_BITS-1:0] intake_second;
  logic [1:0] intake_double;
  logic operand_entry;
  logic [OP_BITS-1:0] operand_slot;
  logic [255:0] operand_block;
  logic operand_wide;
  logic operand_double;
  logic operand_pending;
  logic to_opbuf;
  logic pair_arrival;
  logic [INDEX_BITS-1:0] operand_pair;
  logic bank_go;
  logic claim_bank0;
  logic claim_bank1;
  logic spill_bank0;
  logic spill_bank1;
  logic write_bank0;
  logic write_bank1;
  logic operand_written;
  logic [OP_BITS-1:0] fetch_slot;
  logic [1:0] bank_used;
  logic [1:0][3:0] entry_written;
  logic [3:0] half_written;
  logic prefer_bank1;
  logic [1:0] entry_second0;
  logic [1:0] entry_second1;
  logic [1:0][OP_BITS-1:0] entry_addr0;
  logic [1:0][OP_BITS-1:0] entry_addr1;
  logic [1:0][63:0] entry_data0;
  logic [1:0][63:0] entry_data1;
  logic [OP_BITS-1:0] write_addr0;
  logic [OP_BITS-1:0] write_addr1;
  logic [63:0] write_data0;
  logic [63:0] write_data1;
  logic [1:0] bank_wait;

  function automatic logic wide16(input op_desc_t desc);
    return desc.kind == OP_COMPARE && desc.size == 3'd3;
  endfunction

  function automatic logic wide32(input op_desc_t desc);
    return desc.kind == OP_COMPARE && desc.size == 3'd4;
  endfunction

  // Keep up to six free slots in the pool and offer the first four. Two
  // encoders find the lowest and the highest free slot, so two slots can
  // refill the pool in one cycle. The refill is decided from the pool size
  // before this cycle's take, so that the late enq_valid and enq_slots only
  // select among shifted copies of the pool and among precomputed counts.
  find_first #(
    .WIDTH(OPS)
  ) u_low_free (
    .vector(slot_free),
    .found(low_found),
    .index(low_slot)
  );

  find_first #(
    .WIDTH(OPS),
    .HIGHEST(1'b1)
  ) u_high_free (
    .vector(slot_free),
    .found(high_found),
    .index(high_slot)
  );

  assign add_low = low_found && pool_count < 3'(POOL_DEPTH);
  assign high_room = high_found && pool_count < 3'(POOL_DEPTH - 1);
  assign add_high = high_room && free_count > 9'd1;

  // Count the free slots in a register, so that the pool size does not wait
  // for a compare of the two encoders' results.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= 9'(OPS);
    end else begin
      free_count <= free_count - 9'(add_low) - 9'(add_high) + 9'(issue_freed) + 9'(retire_freed) + 9'(second_free_valid);
    end
  end

  assign pool_total = pool_count + 3'(add_low) + 3'(add_high);

  // pool entries, then the new slots behind them
  always_comb begin
    for (int position = 0; position < POOL_DEPTH + 3; position++) begin
      if (32'(position) == 32'(pool_count)) begin
        pool_extended[position] = low_slot;
      end else begin
        pool_extended[position] = high_slot;
      end
    end
    for (int position = 0; position < POOL_DEPTH; position++) begin
      if (32'(position) < 32'(pool_count)) begin
        pool_extended[position] = pool_entry[position];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pool_count <= '0;
    end else if (enq_valid) begin
      case (enq_slots)
        2'd1: pool_count <= pool_total - 3'd1;
        2'd2: pool_count <= pool_total - 3'd2;
        default: pool_count <= pool_total - 3'd3;
      endcase
    end else begin
      pool_count <= pool_total;
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < POOL_DEPTH; position++) begin
      if (enq_valid) begin
        case (enq_slots)
          2'd1: pool_entry[position] <= pool_extended[position + 1];
          2'd2: pool_entry[position] <= pool_extended[position + 2];
          default: pool_entry[position] <= pool_extended[position + 3];
        endcase
      end else if (add_low) begin
        pool_entry[position] <= pool_extended[position];
      end
    end
  end

  assign pool_slot = pool_entry[3:0];

  // Register the slots given back by issue and retire, and free them a cycle
  // later. The slot state they clear is not read for them in between.
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_freed <= 1'b0;
      retire_freed <= 1'b0;
      second_free_valid <= 1'b0;
    end else begin
      issue_freed <= issue_free_valid;
      retire_freed <= retire_free_valid;
      second_free_valid <= second_release;
    end
  end

  always_ff @(posedge clk) begin
    issue_freed_slot <= issue_free_slot;
    retire_freed_slot <= retire_free_slot;
    second_free <= release_second;
  end

  // The second slot of a 32-byte compare is freed as the compare leaves I.
  // A pair keeps that slot from its reservation, and an operand in the banks
  // carries it as its index.
  always_comb begin
    release_second = second_release_pair ? '0 : opbuf_read_index;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (second_release_pair && read_onehot[pair]) begin
        release_second = release_second | pair_second[pair];
      end
    end
  end

  // One-hot slot events. A single free slot is both the lowest and the
  // highest, so the take clears it once without waiting for the compare.
  assign take_onehot = (add_low ? OPS'(1) << low_slot : '0) | (high_room ? OPS'(1) << high_slot : '0);
  assign issue_onehot = issue_freed ? OPS'(1) << issue_freed_slot : '0;
  assign give_onehot = issue_onehot | (retire_freed ? OPS'(1) << retire_freed_slot : '0) | (second_free_valid ? OPS'(1) << second_free : '0);

  // The slot state groups open in the cycle after a core reset is seen,
  // since the reset net is kept off gate enables. They clear in the second
  // cycle of the reset.
  always_ff @(posedge clk) begin
    slot_reset <= reset;
  end

  // open a group of 16 slots when one of them is taken or given back
  always_comb begin
    for (int group = 0; group < OPS / 16; group++) begin
      free_group_write[group] = slot_reset
                              || (add_low && low_slot[OP_BITS-1:4] == (OP_BITS-4)'(group))
                              || (high_room && high_slot[OP_BITS-1:4] == (OP_BITS-4)'(group))
                              || (issue_freed && issue_freed_slot[OP_BITS-1:4] == (OP_BITS-4)'(group))
                              || (retire_freed && retire_freed_slot[OP_BITS-1:4] == (OP_BITS-4)'(group))
                              || (second_free_valid && second_free[OP_BITS-1:4] == (OP_BITS-4)'(group));
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < OPS; slot++) begin
      if (free_group_write[slot / 16]) begin
        if (reset) begin
          slot_free[slot] <= 1'b1;
        end else begin
          slot_free[slot] <= (slot_free[slot] && !take_onehot[slot]) || give_onehot[slot];
        end
      end
    end
  end

  // Descriptor RAM. The streaming line's walker reads first, then head
  // refills of other lines while the write queue has room, then queued
  // writes from the table. The walker leaves the port to a full write queue,
  // or a long walk would hold every request in P3 behind a join to the RAM.
  // Table writes always pass through a two-entry
  // queue, so that they never wait on issue in their own cycle, and a read of
  // a queued slot takes the queued word. The queue is a ring, so that an
  // entry keeps its word until it drains.
  assign table_write = enq_valid && enq_ram;
  assign table_word = {enq_desc, enq_link, enq_opbuf, enq_index};
  assign write_drain = write_valid != 2'b00 && !walk_port && !refill_go;
  assign write_room = write_valid != 2'b11;

  // The late stream start meets the address at its last select. A start
  // takes the port even when its line has nothing more to walk, so that the
  // compare of its link and tail stays off the address and write enable. The
  // refill or drain that it keeps off the port waits one cycle.
  assign walk_start = stream_start || switch_read;
  assign walk_port = walk_start || continue_read;
  assign local_enable = continue_read || refill_go || write_valid != 2'b00;
  assign ram_enable = stream_start ? start_has : switch_read || local_enable;
  assign local_addr = continue_read ? continue_addr : refill_go ? choice_slot : write_word[write_head].desc.op_slot;
  assign ram_addr = walk_start ? stream_start_link : local_addr;
  assign ram_wdata = 64'(write_word[write_head]);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (reset) begin
        write_valid[entry] <= 1'b0;
      end else if (table_write && write_tail == entry[0]) begin
        write_valid[entry] <= 1'b1;
      end else if (write_drain && write_head == entry[0]) begin
        write_valid[entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_head <= 1'b0;
      write_tail <= 1'b0;
    end else begin
      if (write_drain) begin
        write_head <= !write_head;
      end
      if (table_write) begin
        write_tail <= !write_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (table_write && write_tail == entry[0]) begin
        write_word[entry] <= table_word;
      end
    end
  end

  // Forward a word that is still queued, or written by the table in the same
  // cycle, to the walker. The walker's read keeps the entry from draining,
  // so the entry itself is read in the next cycle. A refill reads a head
  // that was written long before, so it never needs this.
  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      forward_match[entry] = (write_valid[entry] && write_word[entry].desc.op_slot == source_addr)
                             || (table_write && write_tail == entry[0] && enq_desc.op_slot == source_addr);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      forward <= 2'b00;
    end else begin
      forward <= walk_read ? forward_match : 2'b00;
    end
  end

  sram_256x64 #(
    .MACRO_ID(4'd4)
  ) u_descriptors (
    .clk(clk),
    .reset(reset),
    .enable(ram_enable),
    .write(write_drain),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata),
    .rdata_used(walk_inflight || refill_inflight),
    .mbist(mbist),
    .mbist_fail(mbist_fail[2])
  );

  always_comb begin
    if (forward[0]) begin
      read_word = write_word[0];
    end else if (forward[1]) begin
      read_word = write_word[1];
    end else begin
      read_word = queued_t'(ram_rdata[QUEUED_W-1:0]);
    end
  end

  // Walk the streaming line's queue from the RAM, one link a cycle. The next
  // address comes straight from the word just read. At the start the walk
  // ends at the line's tail as it stands. An operation that joins the line in
  // the same cycle extends the end by the next cycle. A start finds the
  // walker idle or on a stream that is dropped in that cycle, so the late
  // stream_start only selects the start address.
  assign continue_addr = walk_inflight ? read_word.link : walk_next;
  assign continue_has = walk_inflight ? read_word.link != walk_end : walk_has;
  assign continue_read = continue_has && !walk_drop && !walk_yield && 32'(prefetch_count) + 32'(walk_inflight) < PREFETCH_DEPTH;

  // count the cycles with the write ring full
  always_ff @(posedge clk) begin
    if (reset) begin
      write_wait <= '0;
    end else if (write_room || walk_yield) begin
      write_wait <= '0;
    end else begin
      write_wait <= write_wait + 4'd1;
    end
  end
  assign walk_yield = write_wait == 4'(YIELD_AFTER);

  assign start_has = stream_start_link != stream_start_tail;
  assign source_addr = walk_start ? stream_start_link : continue_addr;
  assign start_read = stream_start && start_has;
  assign switch_has = next_link != next_first_slot;
  assign switch_read = stream_switch && switch_has;
  assign walk_read = start_read || switch_read || continue_read;

  // A dropped stream leaves its walk. The walker's read in that cycle is
  // not taken back, since the drop comes too late for the RAM enable, so its
  // word is thrown away in the next cycle. A start in the same cycle takes
  // the port, and the word is then the new line's.
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_inflight <= 1'b0;
      walk_has <= 1'b0;
      walk_drop <= 1'b0;
    end else begin
      walk_inflight <= stream_start ? start_read : switch_read || continue_read;
      walk_has <= ((continue_has && !continue_read) || follow_pending) && !stream_flush && !walk_drop
                  || (stream_start && stream_start_joined && !start_has);
      walk_drop <= stream_flush && !walk_start;
    end
  end

  // Load the walker's registers under enables formed from flops, since the
  // late stream start would otherwise reach the clock gates. The end loads
  // in every idle cycle and the next address in every cycle but a pause,
  // because each is used only in the state that follows its own load.
  always_ff @(posedge clk) begin
    if (follow_pending && !stream_flush) begin
      walk_end <= follow_tail;
    end else if ((!walk_live && !walk_has) || stream_flush) begin
      walk_end <= stream_switch ? next_first_slot : stream_start_joined ? stream_start_join_tail : stream_start_tail;
    end
    if (walk_inflight || !walk_has || stream_flush) begin
      walk_next <= source_addr;
    end
  end

  // Follow the streaming line's joins in the RAM while its whole queue lies
  // on the walker's chain, so that a next line that cannot issue does not
  // stop the run. The chain holds from a start until a join of the line goes
  // to the stream buffer or to its head, the stream is dropped or the next
  // line can issue. An idle walker has stopped at the line's tail, where the
  // join is written. The join's stall is late, so the end moves in the next
  // cycle, and the front counts as busy until then.
  assign follow_ok = walk_follow && (next_blocked || !next_valid);
  assign follow_offer = enq_behind && enq_ram && follow_ok;
  assign follow_join = enq_valid && follow_offer && !stream_flush;
  assign stream_chained = walk_follow;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_follow <= 1'b0;
      follow_pending <= 1'b0;
    end else begin
      if (stream_start) begin
        walk_follow <= 1'b1;
      end else if (stream_flush || (enq_valid && (enq_front || (enq_behind && !enq_ram))) || (next_valid && !next_blocked)) begin
        walk_follow <= 1'b0;
      end
      follow_pending <= follow_join;
    end
  end

  always_ff @(posedge clk) begin
    if (enq_behind) begin
      follow_tail <= enq_link;
    end
  end

  // Look up the operand of the word read last cycle from the RAM address,
  // kept in a flop. The port reads for the walker or for a refill, so one
  // lookup serves both. Both bits are selected by AND-OR over one decoded
  // address, which costs far less than two 256-way mux trees.
  always_ff @(posedge clk) begin
    read_slot <= ram_addr;
  end

  always_comb begin
    read_present = 1'b0;
    read_upper = 1'b0;
    for (int slot = 0; slot < OPS; slot++) begin
      read_present = read_present | (read_slot == OP_BITS'(slot) && present[slot]);
      read_upper = read_upper | (read_slot == OP_BITS'(slot) && bank_of[slot]);
    end
  end

  assign read_bank = wide16(read_word.desc) || wide32(read_word.desc) ? 2'b11 : read_upper ? 2'b10 : 2'b01;

  // candidate of the streaming line: prefetched, just read, then the stream buffer
  assign from_prefetch = prefetch_count != 2'd0;
  assign walk_live = walk_inflight && !walk_drop;
  assign from_bypass = !from_prefetch && walk_live;
  assign from_stream = !from_prefetch && !walk_live && !walk_has && front_has;

  always_comb begin
    if (from_prefetch) begin
      cand = prefetch_first;
    end else if (from_bypass) begin
      cand = read_word;
    end else begin
      cand = stream_head;
    end
  end

  assign cand_valid = from_prefetch || from_bypass || from_stream;
  assign cand_desc = cand.desc;
  assign cand_link = cand.link;
  assign cand_opbuf = cand.opbuf;
  assign cand_index = cand.index;

  // Judge each source before the choice, so that the RAM word meets one
  // select. A word just read is judged by the present bit of its slot, which
  // an operand in a pair sets as well, so no pair lookup follows the RAM.
  assign bypass_usable = read_present;
  assign stream_usable = stream_head_ready;

  always_comb begin
    if (from_prefetch) begin
      cand_ready = prefetch_usable;
      cand_bank = prefetch_first_bank;
    end else if (from_bypass) begin
      cand_ready = bypass_usable;
      cand_bank = read_word.opbuf ? 2'b00 : read_bank;
    end else begin
      cand_ready = stream_usable;
      cand_bank = stream_head.opbuf ? 2'b00 : stream_head_bank;
    end
  end

  // A pair waiting in P3 for the streaming line may push into the stream
  // buffer or extend the walk in this cycle, so the stream does not move to
  // another line then. The check leaves out the table's late stall. The
  // streaming line is loose while none of its entries is in the buffer, so
  // that what the walker and prefetch queue hold of it may be dropped.
  assign stream_loose = !front_has && !enq_front;
  assign stream_front = front_has;
  assign stream_idle = front_empty && !enq_front && !follow_offer;

  // Prefetch ring. The word in flight is always written to the free entry at
  // the tail, and the late take_stream only moves the pointers and valid bits.
  assign prefetch_pop = take_stream && from_prefetch;
  assign prefetch_push = walk_inflight && !(take_stream && from_bypass) && !stream_flush && !walk_drop;
  assign push_ready = read_present || (arrival_valid && arrival_slot == read_slot) || (pair_arrival && operand_slot == read_slot);
  assign push_bank = arrival_valid && arrival_slot == read_slot ? arrival_bank : read_bank;

  always_ff @(posedge clk) begin
    for (int position = 0; position < PREFETCH_DEPTH; position++) begin
      if (reset || stream_flush) begin
        prefetch_valid[position] <= 1'b0;
      end else if (prefetch_push && prefetch_tail[position]) begin
        prefetch_valid[position] <= 1'b1;
      end else if (prefetch_pop && prefetch_head[position]) begin
        prefetch_valid[position] <= 1'b0;
      end
    end
  end

  assign prefetch_count = 2'(prefetch_valid[0]) + 2'(prefetch_valid[1]) + 2'(prefetch_valid[2]);

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_head <= PREFETCH_DEPTH'(1);
      prefetch_tail <= PREFETCH_DEPTH'(1);
    end else begin
      if (stream_flush) begin
        prefetch_head <= prefetch_tail;
      end else if (prefetch_pop) begin
        prefetch_head <= {prefetch_head[PREFETCH_DEPTH-2:0], prefetch_head[PREFETCH_DEPTH-1]};
      end
      if (prefetch_push) begin
        prefetch_tail <= {prefetch_tail[PREFETCH_DEPTH-2:0], prefetch_tail[PREFETCH_DEPTH-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < PREFETCH_DEPTH; position++) begin
      if (walk_inflight && prefetch_tail[position]) begin
        prefetch[position] <= read_word;
        prefetch_ready[position] <= push_ready;
        prefetch_bank[position] <= push_bank;
      end else if (pair_arrival && operand_slot == prefetch[position].desc.op_slot) begin
        prefetch_ready[position] <= 1'b1;
      end else if (arrival_valid && arrival_slot == prefetch[position].desc.op_slot) begin
        prefetch_ready[position] <= 1'b1;
        prefetch_bank[position] <= arrival_bank;
      end
    end
  end

  // Oldest prefetched operation. Each entry is judged before the head
  // select, so that the ready and bank for the scheduler do not wait for the
  // selected word's operand-buffer lookup.
  always_comb begin
    for (int position = 0; position < PREFETCH_DEPTH; position++) begin
      prefetch_each_usable[position] = prefetch_ready[position];
      prefetch_each_bank[position] = prefetch[position].opbuf ? 2'b00 : prefetch_bank[position];
    end
  end

  always_comb begin
    prefetch_first = '0;
    prefetch_usable = 1'b0;
    prefetch_first_bank = 2'b00;
    for (int position = 0; position < PREFETCH_DEPTH; position++) begin
      prefetch_first = prefetch_first | (prefetch_head[position] ? prefetch[position] : '0);
      prefetch_usable = prefetch_usable | (prefetch_head[position] && prefetch_each_usable[position]);
      prefetch_first_bank = prefetch_first_bank | (prefetch_head[position] ? prefetch_each_bank[position] : 2'b00);
    end
  end

  // Stream buffer: new operations of the streaming line, in arrival order,
  // then those of the next line. The pointers carry a wrap bit, so that the
  // late push and pop only enable a pointer.
  assign stream_push = enq_valid && enq_stream;
  assign stream_pop = take_stream && from_stream;
  assign stream_room = {!stream_write[6], stream_write[5:0]} != stream_read;

  // Mark where the next line's entries begin. The streaming line's entries
  // end there, and the walker and prefetch queue hold only its operations.
  always_ff @(posedge clk) begin
    if (enq_valid && enq_next) begin
      next_start <= stream_write;
      next_first_slot <= enq_desc.op_slot;
    end
  end

  assign front_has = next_valid ? stream_read != next_start : stream_write != stream_read;
  assign front_empty = prefetch_count == 2'd0 && !walk_live && !walk_has && !front_has && !follow_pending;

  function automatic logic [6:0] stream_step(input logic [6:0] pointer);
    if (pointer[5:0] == 6'(STREAM_DEPTH - 1)) begin
      return {!pointer[6], 6'd0};
    end
    return {pointer[6], pointer[5:0] + 6'd1};
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_write <= '0;
      stream_read <= '0;
    end else begin
      if (stream_push) begin
        stream_write <= stream_step(stream_write);
      end
      if (stream_pop) begin
        stream_read <= stream_step(stream_read);
      end
    end
  end

  // Keep the head of the buffer in its own register, loaded from the entry
  // behind it or from the table's word, so that the candidate and its ready
  // check do not wait for a 32-way select.
  assign stream_next_read = stream_step(stream_read);

  // Select the entry behind the head as an AND-OR over a decoded pointer.
  // Each operation of the line was queued at the link of the one before,
  // so the entry's slot is the head's link and is not kept in the buffer.
  // The first entry of the next line is the exception, and its slot is kept
  // in a register.
  assign at_next = next_valid && stream_next_read == next_start;
  assign behind_slot = at_next ? next_first_slot : stream_head.link;

  always_comb begin
    stream_next = '0;
    for (int position = 0; position < STREAM_DEPTH; position++) begin
      stream_next = stream_next | (stream_next_read[5:0] == 6'(position) ? stream[position] : '0);
    end
    stream_next.desc.op_slot = behind_slot;
  end
  assign stream_word = {enq_desc, enq_link, enq_opbuf, enq_index};

  always_ff @(posedge clk) begin
    if (stream_pop) begin
      stream_head <= stream_write == stream_next_read ? stream_word : stream_next;
    end else if (stream_write == stream_read) begin
      stream_head <= stream_word;
    end
  end

  // Follow the operand of the head in a flop, so that its ready term reaches
  // issue from a register. An operand in a pair sets the present bit like
  // one in the banks. The entry behind the head has the head's link as its
  // slot, so its present and bank bits are looked up from registers before
  // it moves up, and an operation just queued by the table has no operand yet.
  always_comb begin
    next_present = 1'b0;
    next_upper = 1'b0;
    for (int slot = 0; slot < OPS; slot++) begin
      next_present = next_present | (behind_slot == OP_BITS'(slot) && present[slot]);
      next_upper = next_upper | (behind_slot == OP_BITS'(slot) && bank_of[slot]);
    end
  end

  assign next_arrived = (arrival_valid && arrival_slot == behind_slot) || (pair_arrival && operand_slot == behind_slot);

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_head_ready <= 1'b0;
    end else if (stream_pop) begin
      stream_head_ready <= stream_write != stream_next_read && (next_present || next_arrived);
    end else if (stream_write == stream_read) begin
      stream_head_ready <= 1'b0;
    end else if ((arrival_valid && arrival_slot == stream_head.desc.op_slot) || (pair_arrival && operand_slot == stream_head.desc.op_slot)) begin
      stream_head_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_pop) begin
      if (next_arrived) begin
        stream_head_bank <= arrival_bank;
      end else begin
        stream_head_bank <= wide16(stream_next.desc) || wide32(stream_next.desc) ? 2'b11 : next_upper ? 2'b10 : 2'b01;
      end
    end else if (arrival_valid && arrival_slot == stream_head.desc.op_slot) begin
      stream_head_bank <= arrival_bank;
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < STREAM_DEPTH; position++) begin
      if (stream_push && stream_write[5:0] == 6'(position)) begin
        stream[position] <= stream_word;
      end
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

  // the slot of each entry behind the head is the link of the one before, and a dropped stream leaves nothing in the buffer
  always_ff @(posedge clk) begin
    if (reset_seen && !reset && stream_pop && stream_write != stream_next_read) begin
      assert (at_next || stream[stream_next_read[5:0]].desc.op_slot == stream_head.link) else $error("operation_queue: stream entry off its line's chain");
    end
    if (reset_seen && !reset) begin
      assert (!(stream_flush && (front_has || (enq_valid && enq_front)))) else $error("operation_queue: stream dropped with entries in the buffer");
    end
  end

  // Refill the head of one other line at a time. The line is picked a cycle
  // ahead, so that the read waits only for a free port in its own cycle. The
  // pick also moves on when the walker takes the port from a refill, which
  // keeps the walker's late read off the pick's enables. The line left
  // behind is picked again later.
  // Decode by compares, since a shifter here was shared with the data-array
  // port's slot decode, behind a multiplexer on the table's late allocation.
  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      refill_mask[line] = refill_wanted[line] && !(refill_inflight && refill_entry == ENTRY_BITS'(line))
                          && !(refill_picked && refill_choice == $clog2(LINES)'(line));
    end
  end

  find_first #(
    .WIDTH(LINES)
  ) u_refill_pick (
    .vector(refill_mask),
    .found(refill_found),
    .index(refill_pick)
  );

  // select the picked line's head slot by AND-OR over the decoded pick
  always_comb begin
    pick_slot = '0;
    for (int line = 0; line < LINES; line++) begin
      pick_slot = pick_slot | (refill_pick == $clog2(LINES)'(line) ? head_slot[line] : '0);
    end
  end

  // A refill reads past queued writes unless one of them holds its head.
  // It does not follow a refill that P3 may hold back in the table, so that
  // the two never need the head registers in one cycle.
  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      choice_queued[entry] = write_valid[entry] && write_word[entry].desc.op_slot == choice_slot;
    end
  end

  assign refill_go = refill_picked && refill_wanted[refill_choice] && choice_queued == 2'b00 && write_room
                     && !(refill_inflight && head_busy);
  assign refill_read = refill_go && !walk_port;

  always_ff @(posedge clk) begin
    if (reset) begin
      refill_inflight <= 1'b0;
      refill_picked <= 1'b0;
    end else begin
      refill_inflight <= refill_read;
      if (refill_go || !refill_picked || !refill_wanted[refill_choice]) begin
        refill_picked <= refill_found;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((refill_go || !refill_picked || !refill_wanted[refill_choice]) && refill_found) begin
      refill_choice <= refill_pick;
      choice_slot <= pick_slot;
    end
    refill_entry <= ENTRY_BITS'(refill_choice);
  end

  assign refill_valid = refill_inflight;
  assign refill_desc = read_word.desc;
  assign refill_link = read_word.link;
  assign refill_opbuf = read_word.opbuf;
  assign refill_index = read_word.index;
  assign refill_ready = read_present;
  assign refill_bank = read_bank;

  // Operand pairs. A pair is given back as its operation leaves the issue
  // stage, which reads it from the registered index until then.
  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      read_onehot[pair] = opbuf_read_index == INDEX_BITS'(pair);
      pair_freed[pair] = opbuf_release && read_onehot[pair];
      pair_enq[pair] = enq_valid && enq_opbuf && enq_index == INDEX_BITS'(pair);
    end
  end

  // Offer the next cycle's pool pair from a flop, so that the table's stall
  // does not wait for the encoder. The pair on offer to P3 is left out,
  // whether or not P3 moves on, and the pair freed in this cycle is counted
  // in, so that a pair is never offered twice and every offer is free. The
  // freed pair is known early from the registered read index, and only the
  // late release chooses between it and the encoder's pick.
  always_comb begin
    for (int pair = 0; pair < POOL_PAIRS; pair++) begin
      pool_taken[pair] = offer_pair_taken && pair_index == INDEX_BITS'(pair);
      pool_free[pair] = !pair_reserved[pair] && !pool_taken[pair];
    end
  end

  find_first #(
    .WIDTH(POOL_PAIRS)
  ) u_pool_pick (
    .vector(pool_free),
    .found(pool_found),
    .index(pool_pick)
  );

  assign release_pool = opbuf_read_index < INDEX_BITS'(POOL_PAIRS) && !(offer_pair_taken && pair_index == opbuf_read_index);
  assign release_first = release_pool && (!pool_found || opbuf_read_index < INDEX_BITS'(pool_pick));

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_ok <= 1'b1;
      pair_index <= '0;
    end else begin
      pair_ok <= pool_found || (opbuf_release && release_pool);
      pair_index <= opbuf_release && release_first ? opbuf_read_index : INDEX_BITS'(pool_pick);
    end
  end

  // Open a group of 16 pairs on a reservation that P3 offers, a tag, an
  // operand or a release. The offer counts whether or not P3 moves on, so
  // that the late stall stays off the enables.
  always_comb begin
    for (int group = 0; group < (PAIRS + 15) / 16; group++) begin
      pair_group_write[group] = slot_reset
                              || (enq_opbuf && enq_index[INDEX_BITS-1:4] == (INDEX_BITS-4)'(group))
                              || (tag_pair_write && tag_pair[INDEX_BITS-1:4] == (INDEX_BITS-4)'(group))
                              || (pair_arrival && operand_pair[INDEX_BITS-1:4] == (INDEX_BITS-4)'(group))
                              || (opbuf_release && opbuf_read_index[INDEX_BITS-1:4] == (INDEX_BITS-4)'(group));
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (pair_group_write[pair / 16]) begin
        if (reset) begin
          pair_reserved[pair] <= 1'b0;
          pair_valid[pair] <= 1'b0;
        end else begin
          pair_reserved[pair] <= pair_enq[pair] || (pair_reserved[pair] && !pair_freed[pair]);
          pair_valid[pair] <= pair_write[pair] || (pair_valid[pair] && !pair_freed[pair]);
        end
      end
    end
  end

  // Write the tags of a reservation one cycle after P3, from registers,
  // because the slots that P3 selects late would otherwise load every tag.
  // Its operand cannot arrive before its DBIDResp, so only the tagged bit
  // has to keep a stale tag from matching in that cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_pair_write <= 1'b0;
      tag_record_write <= 1'b0;
    end else begin
      tag_pair_write <= enq_valid && enq_opbuf;
      tag_record_write <= enq_valid && enq_record;
    end
  end

  always_ff @(posedge clk) begin
    tag_pair <= enq_index;
    tag_record <= record_index;
    tag_slot <= enq_desc.op_slot;
    tag_second <= enq_second;
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (pair_group_write[pair / 16]) begin
        pair_tagged[pair] <= !reset && !pair_enq[pair] && ((tag_pair_write && tag_pair == INDEX_BITS'(pair)) || pair_tagged[pair]);
      end
    end
    for (int record = 0; record < RECORDS; record++) begin
      if (record_group_write[record / 16]) begin
        record_tagged[record] <= !reset && !(enq_valid && enq_record && record_index == RECORD_BITS'(record))
                                 && ((tag_record_write && tag_record == RECORD_BITS'(record)) || record_tagged[record]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (tag_pair_write && tag_pair == INDEX_BITS'(pair)) begin
        pair_tag[pair] <= tag_slot;
        pair_second[pair] <= tag_second;
      end
      if (pair_write[pair]) begin
        pair_low[pair] <= operand_block[127:0];
      end
      if (pair_write[pair] && operand_wide) begin
        pair_high[pair] <= operand_block[255:128];
      end
    end
  end

  // Read the pair as an AND-OR select over the decoded index. An indexed
  // read of the array becomes a shifter over all pairs.
  always_comb begin
    opbuf_low = '0;
    opbuf_high = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      opbuf_low = opbuf_low | (read_onehot[pair] ? pair_low[pair] : '0);
      opbuf_high = opbuf_high | (read_onehot[pair] ? pair_high[pair] : '0);
    end
  end

  // Bank records, offered like the pool pairs. A record is taken in P3 by a
  // 32-byte operand that finds no pair and is given back once both of its
  // slots are written, so only the intake reads it.
  always_comb begin
    for (int record = 0; record < RECORDS; record++) begin
      record_taken[record] = offer_record_taken && record_index == RECORD_BITS'(record);
      record_free[record] = !(record_reserved[record] && !record_freed[record]) && !record_taken[record];
    end
  end

  find_first #(
    .WIDTH(RECORDS)
  ) u_record_pick (
    .vector(record_free),
    .found(record_found),
    .index(record_pick)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      record_ok <= 1'b1;
      record_index <= '0;
    end else begin
      record_ok <= record_found;
      record_index <= record_pick;
    end
  end

  // open a group of 16 records as for the pairs
  always_comb begin
    for (int group = 0; group < (RECORDS + 15) / 16; group++) begin
      record_group_write[group] = slot_reset
                                || (enq_record && record_index[RECORD_BITS-1:4] == (RECORD_BITS-4)'(group))
                                || (tag_record_write && tag_record[RECORD_BITS-1:4] == (RECORD_BITS-4)'(group))
                                || (operand_pending && operand_double
                                    && intake_record_index[operand_entry][RECORD_BITS-1:4] == (RECORD_BITS-4)'(group));
    end
  end

  always_ff @(posedge clk) begin
    for (int record = 0; record < RECORDS; record++) begin
      if (record_group_write[record / 16]) begin
        if (reset) begin
          record_reserved[record] <= 1'b0;
        end else begin
          record_reserved[record] <= (enq_valid && enq_record && record_index == RECORD_BITS'(record))
                                     || (record_reserved[record] && !record_freed[record]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int record = 0; record < RECORDS; record++) begin
      if (tag_record_write && tag_record == RECORD_BITS'(record)) begin
        record_tag[record] <= tag_slot;
        record_second[record] <= tag_second;
      end
    end
  end

  // The operand block starts at the lowest enabled byte of the beat. Blocks
  // up to 16 bytes lie in one half, and a 32-byte block fills the beat.
  assign byte_enable = dat_in_flit[88:57];
  assign beat = dat_in_flit[344:89];

  find_first #(
    .WIDTH(32)
  ) u_start (
    .vector(byte_enable),
    .found(start_found),
    .index(start)
  );

  assign half_enable = start[4] ? byte_enable[31:16] : byte_enable[15:0];
  assign block_enable = half_enable >> start[3:0];

  // shift the block down to byte 0 as it enters
  assign half_data = start[4] ? beat[255:128] : beat[127:0];
  assign push_block = {beat[255:128], half_data >> {start[3:0], 3'b000}};

  // Two-entry intake. Either entry may be written first, so that an operand
  // for a pair never waits behind one that waits for a bank.
  assign write_data_ready = !(intake_valid[0] && intake_valid[1]);
  assign intake_push = write_data_valid && write_data_ready;
  assign intake_target = intake_valid[0] ? 1'b1 : 1'b0;

  // Match the operand against the reserved pairs and records as it enters.
  // A pair or record is reserved before DBIDResp goes out and stays so until
  // this operand is written, so the match holds while the operand waits.
  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      push_pair_match[pair] = pair_reserved[pair] && pair_tagged[pair] && !pair_valid[pair] && pair_tag[pair] == dat_in_flit[25:18];
    end
    for (int record = 0; record < RECORDS; record++) begin
      push_record_match[record] = record_reserved[record] && record_tagged[record] && record_tag[record] == dat_in_flit[25:18];
    end
  end

  always_comb begin
    push_pair_index = '0;
    push_record_index = '0;
    push_second = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (push_pair_match[pair]) begin
        push_pair_index = push_pair_index | INDEX_BITS'(pair);
      end
    end
    for (int record = 0; record < RECORDS; record++) begin
      if (push_record_match[record]) begin
        push_record_index = push_record_index | RECORD_BITS'(record);
        push_second = push_second | record_second[record];
      end
    end
  end

  assign push_pair_hit = push_pair_match != '0;
  assign push_record_hit = push_record_match != '0;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (intake_push && intake_target == entry[0]) begin
        intake_slot[entry] <= dat_in_flit[25:18];
        intake_block[entry] <= push_block;
        intake_wide[entry] <= block_enable[8];
        intake_double[entry] <= byte_enable == '1;
        intake_pair_hit[entry] <= push_pair_hit;
        intake_pair_index[entry] <= push_pair_index;
        intake_record_hit[entry] <= push_record_hit;
        intake_record_index[entry] <= push_record_index;
        intake_second[entry] <= push_second;
      end
    end
  end

  // choose the entry to write: one bound for a pair, else the older
  assign operand_entry = !(intake_valid[0] && intake_pair_hit[0])
                         && ((intake_valid[1] && intake_pair_hit[1]) || (intake_valid[1] && second_older) || !intake_valid[0]);
  assign operand_pending = intake_valid[operand_entry];
  assign operand_slot = intake_slot[operand_entry];
  assign operand_block = intake_block[operand_entry];
  assign operand_wide = intake_wide[operand_entry];
  assign operand_double = intake_double[operand_entry] && intake_record_hit[operand_entry];
  assign operand_pair = intake_pair_index[operand_entry];
  assign to_opbuf = intake_pair_hit[operand_entry];

  // An operand for a pair is written in its intake cycle, from flops alone,
  // so the streaming line's candidates see it a cycle ahead of the arrival.
  assign pair_arrival = operand_pending && to_opbuf;

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_write[pair] = operand_pending && to_opbuf && operand_pair == INDEX_BITS'(pair);
    end
    for (int record = 0; record < RECORDS; record++) begin
      record_freed[record] = operand_written && operand_double && intake_record_index[operand_entry] == RECORD_BITS'(record);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (reset) begin
        intake_valid[entry] <= 1'b0;
      end else if (intake_push && intake_target == entry[0]) begin
        intake_valid[entry] <= 1'b1;
      end else if (operand_written && operand_entry == entry[0]) begin
        intake_valid[entry] <= 1'b0;
      end
    end
    if (intake_push) begin
      second_older <= !intake_target;
    end
  end

  // Read the banks in the cycle after the pick, from the registered request,
  // so that each macro's address, enable and write enable start from flops.
  // The data reaches the pipeline at R, and the pipeline keeps a copy when
  // the operation waits at I.
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_fetch <= 2'b00;
    end else begin
      bank_fetch <= bank_read;
    end
  end

  // the slot loads in every cycle, which keeps the late pick off a clock gate
  always_ff @(posedge clk) begin
    fetch_slot <= bank_read_slot;
  end

  // Prepare each bank's claim from the intake. A narrow operand spills to the
  // other bank when issue reads its preferred one. A 32-byte operand writes
  // each bank at its first slot and then at its second. The macro address
  // takes the read as its select, since a read and a write never meet on one
  // bank. The written bits are, from the bottom, bank 0 and bank 1 at the
  // first slot, then bank 0 and bank 1 at the second.
  assign bank_go = operand_pending && !to_opbuf;
  assign claim_bank0 = bank_go && (operand_wide ? !(half_written[0] && (!operand_double || half_written[2])) : !prefer_bank1);
  assign claim_bank1 = bank_go && (operand_wide ? !(half_written[1] && (!operand_double || half_written[3])) : prefer_bank1);
  assign spill_bank0 = bank_go && !operand_wide && prefer_bank1;
  assign spill_bank1 = bank_go && !operand_wide && !prefer_bank1;
  assign write_bank0 = !bank_fetch[0] && (claim_bank0 || (spill_bank0 && bank_fetch[1]));
  assign write_bank1 = !bank_fetch[1] && (claim_bank1 || (spill_bank1 && bank_fetch[0]));

  // Form each intake entry's bank words from its own flops first, so that
  // the late choice of the entry is the last select before the macros.
  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      entry_second0[entry] = intake_double[entry] && intake_record_hit[entry] && entry_written[entry][0];
      entry_second1[entry] = intake_double[entry] && intake_record_hit[entry] && entry_written[entry][1];
      entry_addr0[entry] = entry_second0[entry] ? intake_second[entry] : intake_slot[entry];
      entry_addr1[entry] = entry_second1[entry] ? intake_second[entry] : intake_slot[entry];
      entry_data0[entry] = entry_second0[entry] ? intake_block[entry][191:128] : intake_block[entry][63:0];
      if (entry_second1[entry]) begin
        entry_data1[entry] = intake_block[entry][255:192];
      end else if (intake_wide[entry]) begin
        entry_data1[entry] = intake_block[entry][127:64];
      end else begin
        entry_data1[entry] = intake_block[entry][63:0];
      end
    end
  end

  assign write_addr0 = entry_addr0[operand_entry];
  assign write_addr1 = entry_addr1[operand_entry];
  assign write_data0 = entry_data0[operand_entry];
  assign write_data1 = entry_data1[operand_entry];

  always_comb begin
    if (!operand_pending) begin
      operand_written = 1'b0;
    end else if (to_opbuf) begin
      operand_written = 1'b1;
    end else if (operand_double) begin
      operand_written = half_written[0] && half_written[1] && (half_written[2] || write_bank0) && (half_written[3] || write_bank1);
    end else if (operand_wide) begin
      operand_written = (half_written[0] || write_bank0) && (half_written[1] || write_bank1);
    end else begin
      operand_written = write_bank0 || write_bank1;
    end
  end

  assign half_written = entry_written[operand_entry];

  // alternate the banks of narrow operands, so that issue reads both banks evenly
  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_bank1 <= 1'b0;
    end else if (operand_written && !to_opbuf && !operand_wide) begin
      prefer_bank1 <= !write_bank1;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (reset || (intake_push && intake_target == entry[0])) begin
        entry_written[entry] <= 4'b0000;
      end else if (operand_entry == entry[0]) begin
        entry_written[entry] <= entry_written[entry]
                                | {write_bank1 && half_written[1], write_bank0 && half_written[0], write_bank1, write_bank0};
      end
    end
  end

  // Count the cycles that an operand for the banks has waited, so that issue
  // can leave the banks to it once it has waited two.
  always_ff @(posedge clk) begin
    if (reset || !bank_go || operand_written) begin
      bank_wait <= 2'd0;
    end else if (bank_wait != 2'd3) begin
      bank_wait <= bank_wait + 2'd1;
    end
  end

  assign bank_starved = bank_wait[1];

  sram_256x64 #(
    .MACRO_ID(4'd2)
  ) u_bank0 (
    .clk(clk),
    .reset(reset),
    .enable(bank_fetch[0] || write_bank0),
    .write(write_bank0),
    .addr(bank_fetch[0] ? fetch_slot : write_addr0),
    .wdata(write_data0),
    .rdata(bank_rdata0),
    .rdata_used(bank_used[0]),
    .mbist(mbist),
    .mbist_fail(mbist_fail[0])
  );

  sram_256x64 #(
    .MACRO_ID(4'd3)
  ) u_bank1 (
    .clk(clk),
    .reset(reset),
    .enable(bank_fetch[1] || write_bank1),
    .write(write_bank1),
    .addr(bank_fetch[1] ? fetch_slot : write_addr1),
    .wdata(write_data1),
    .rdata(bank_rdata1),
    .rdata_used(bank_used[1]),
    .mbist(mbist),
    .mbist_fail(mbist_fail[1])
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_used <= 2'b00;
    end else begin
      bank_used <= bank_fetch;
    end
  end

  // Tell the table and the prefetch queue a cycle later, which cuts the path
  // from issue through the bank choice.
  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= operand_written;
    end
  end

  always_ff @(posedge clk) begin
    arrival_slot <= operand_slot;
    arrival_bank <= to_opbuf ? 2'b00 : operand_wide ? 2'b11 : {write_bank1, write_bank0};
  end

  // Operand state of each slot, set from the registered arrival. Every
  // reader in the arrival cycle also checks arrival_slot, except the bypass
  // candidate, which then waits one cycle in the prefetch queue.
  assign arrival_onehot = arrival_valid ? OPS'(1) << arrival_slot : '0;
  assign arrival_narrow = arrival_bank == 2'b01 || arrival_bank == 2'b10;

  // Open a group of 16 slots from the registered arrival and issue. A
  // slot's hold is an AND term rather than a select, so that synthesis gates
  // the group on one enable instead of each slot on its own.
  always_comb begin
    for (int group = 0; group < OPS / 16; group++) begin
      present_group_write[group] = slot_reset
                                 || (issue_freed && issue_freed_slot[OP_BITS-1:4] == (OP_BITS-4)'(group))
                                 || (arrival_valid && arrival_slot[OP_BITS-1:4] == (OP_BITS-4)'(group));
      bank_group_write[group] = arrival_valid && arrival_narrow && arrival_slot[OP_BITS-1:4] == (OP_BITS-4)'(group);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < OPS; slot++) begin
      if (present_group_write[slot / 16]) begin
        if (reset) begin
          present[slot] <= 1'b0;
        end else begin
          present[slot] <= (present[slot] && !issue_onehot[slot]) || arrival_onehot[slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < OPS; slot++) begin
      if (bank_group_write[slot / 16]) begin
        bank_of[slot] <= (arrival_onehot[slot] && arrival_bank[1]) || (!arrival_onehot[slot] && bank_of[slot]);
      end
    end
  end

  // status
  assign empty = intake_valid == 2'b00 && prefetch_count == 2'd0 && !walk_inflight && !walk_has && !follow_pending
                 && stream_write == stream_read && !refill_inflight;

  // a slot is never written twice before it issues, write data always has byte enables, a refill never meets a queued write, an offered entry is free and the free count matches the free slots
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(refill_read && table_write && enq_desc.op_slot == ram_addr)) else $error("operation_queue: refill of a slot being written");
      assert (!(refill_read && choice_slot != head_slot[refill_choice])) else $error("operation_queue: refill of a moved head");
      assert (!(operand_written && present[operand_slot])) else $error("operation_queue: second operand for slot %0d", operand_slot);
      assert (!(intake_push && !start_found)) else $error("operation_queue: write data without byte enables");
      assert ((pair_enq & pair_reserved) == '0) else $error("operation_queue: operand pair %0d reserved twice", enq_index);
      assert (!(enq_valid && enq_opbuf && enq_index >= INDEX_BITS'(PAIRS))) else $error("operation_queue: operand pair %0d out of range", enq_index);
      assert (!(enq_valid && enq_record && record_reserved[record_index])) else $error("operation_queue: bank record %0d reserved twice", record_index);
      assert (!(intake_push && push_pair_hit && push_record_hit)) else $error("operation_queue: operand for slot %0d matches a pair and a record", dat_in_flit[25:18]);
      assert (free_count == 9'($countones(slot_free))) else $error("operation_queue: free count %0d is off", free_count);
    end
  end

endmodule
