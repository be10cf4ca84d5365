// Data-array port: line reads, write-back and release

module data_array_port
  import atomic_engine_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic wake_held,

  // allocation of a new line
  input logic alloc_valid,
  input logic [SLOT_BITS-1:0] alloc_slot,
  input logic [LOCATION_BITS-1:0] alloc_location,
  input logic [ENTRY_BITS-1:0] alloc_entry,
  output logic read_room,
  output logic [SLOT_BITS-1:0] slot_pick,

  // retired lines and the table entry at the head of the write-back queue
  input logic retire_valid,
  input logic [ENTRY_BITS-1:0] retire_entry,
  output logic [ENTRY_BITS-1:0] writeback_entry,
  input logic [SLOT_BITS-1:0] writeback_slot,
  input logic [LOCATION_BITS-1:0] writeback_location,
  input logic [LINE_ADDR_BITS-1:0] writeback_line,
  input logic [8:0] writeback_count,
  output logic writeback_taken,

  // dirty snoop data written to a half
  input logic snoop_data_valid,
  input logic [SLOT_BITS-1:0] snoop_data_slot,
  input logic snoop_data_half,

  // fill written for a table entry
  output logic fill_done_valid,
  output logic [ENTRY_BITS-1:0] fill_done_entry,
  output logic [1:0] fill_done_mask,

  // line buffer, yielded to the first operation of a newly held line
  input logic first_waiting,
  input logic first_coming,
  input logic evict_valid,
  input logic evict_coming,
  output logic fill_waiting,
  output logic fill_valid,
  input logic [1:0] fill_written,
  output logic [SLOT_BITS-1:0] fill_slot,
  output logic [LINE_W-1:0] fill_line,
  output logic [1:0] fill_mask,
  output logic wbr_valid,
  input logic wbr_ready,
  output logic [SLOT_BITS-1:0] wbr_slot,
  output logic [SLOT_BITS-1:0] wbr_slot_next,
  input logic wbr_data_valid,
  input logic [LINE_W-1:0] wbr_data,

  // data array
  output logic [LOCATION_BITS-1:0] da_rd_addr,
  output logic da_rd_valid,
  input logic da_rd_ready,
  input logic [LINE_W-1:0] da_rdata,
  input logic da_rdata_valid,
  output logic da_rdata_ready,
  output logic [LOCATION_BITS-1:0] da_wr_addr,
  output logic [LINE_W-1:0] da_wdata,
  output logic da_wr_valid,
  input logic da_wr_ready,

  // tag pipeline release
  output logic [LINE_ADDR_BITS-1:0] tag_release_addr,
  output logic [8:0] tag_release_count,
  output logic tag_release_valid,
  input logic tag_release_ready,

  // status
  output logic empty
);

  localparam int READ_DEPTH = 16;
  localparam int RETIRE_DEPTH = 1 << $clog2(LINES);
  localparam int LINE_INDEX_BITS = $clog2(LINES);

  typedef enum logic [1:0] {
    WB_IDLE,
    WB_READ,
    WB_DATA,
    WB_WRITE
  } writeback_state_e;

  // slot state
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] read_pending;
  logic [SLOTS-1:0][1:0] wanted_halves;
  logic [SLOTS-1:0] alloc_onehot;
  logic [SLOTS-1:0] written_back_onehot;
  logic [SLOTS-1:0] consume_onehot;
  logic [SLOTS-1:0] filled_onehot;
  logic [SLOTS-1:0] snoop_onehot;
  logic [SLOTS-1:0] slot_busy_next;
  logic [SLOTS-1:0] read_pending_next;
  logic [SLOTS/16-1:0] busy_group_write;
  logic [SLOTS/16-1:0] pending_group_write;
  logic [SLOTS/16-1:0] wanted_group_write;
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] pick_onehot;
  logic [SLOT_BITS:0][SLOTS-1:0] first_found;
  logic [SLOT_BITS:0][SLOTS-1:0][SLOT_BITS-1:0] first_index;
  logic [SLOT_BITS:0][SLOTS-1:0] second_found;
  logic [SLOT_BITS:0][SLOTS-1:0][SLOT_BITS-1:0] second_index;
  logic second_available;
  logic [SLOT_BITS-1:0] second_pick;
  logic [SLOT_BITS-1:0] base_pick;
  logic writeback_frees;
  logic writeback_lower;
  logic writeback_chosen;
  logic consume_frees;
  logic consume_lower;
  logic [SLOT_BITS-1:0] next_pick;

  // read ring: waiting, issued and returned entries in request order
  logic [4:0] ring_write;
  logic [4:0] ring_issue;
  logic [4:0] ring_return;
  logic [LOCATION_BITS-1:0] ring_location [READ_DEPTH];
  logic [SLOT_BITS-1:0] ring_slot [READ_DEPTH];
  logic [ENTRY_BITS-1:0] ring_entry [READ_DEPTH];
  logic [7:0] ring_sequence [READ_DEPTH];
  logic [7:0] retired_count;
  logic [7:0] accepted_count;
  logic [7:0] writebacks_ahead;
  logic issue_ready;
  logic [4:0] ring_used;
  logic ring_full_next;
  logic issue_load;
  logic read_accept;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [LINES-1:0] read_waiting;
  logic head_read_waiting;

  // read data
  logic capture;
  logic captured;
  logic captured_next;
  logic [SLOT_BITS-1:0] captured_slot;
  logic [ENTRY_BITS-1:0] captured_entry;
  logic [1:0] captured_mask;
  logic [SLOT_BITS-1:0] returned_slot;
  logic [1:0] returned_halves;
  logic [1:0] snoop_half_mask;
  logic consume;
  logic fill_yield;
  logic fill_sure;

  // write-back
  writeback_state_e writeback_state;
  logic writeback_yield;
  logic [ENTRY_BITS-1:0] retire_head;
  logic retire_empty;
  logic retire_full;
  logic writeback_start;
  logic writeback_accept;
  logic [LINE_ADDR_BITS-1:0] writeback_line_q;
  logic [8:0] writeback_count_q;
  logic [1:0] release_valid;
  logic [LINE_ADDR_BITS-1:0] release_line [2];
  logic [8:0] release_count [2];
  logic release_pop;
  logic [1:0] release_next;
  logic release_head_load;
  logic [LINE_ADDR_BITS-1:0] release_head_line;
  logic [8:0] release_head_count;
  logic outputs_clear;

  // Clear the data of the outbound ports and the slot state at a core reset.
  // The reset reaches their gate enables through this flop, because the reset
  // net is kept off gate enables.
  always_ff @(posedge clk) begin
    outputs_clear <= reset;
  end

  // queue a read for each new line
  // Register the read room from the next state, since the table stalls on
  // it late in its cycle.
  assign ring_used = ring_write - ring_return;
  assign ring_full_next = (ring_used == 5'(READ_DEPTH) && alloc_valid == capture)
                        || (ring_used == 5'(READ_DEPTH - 1) && alloc_valid && !capture);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_room <= 1'b1;
    end else begin
      read_room <= !ring_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      ring_location[ring_write[3:0]] <= alloc_location;
      ring_slot[ring_write[3:0]] <= alloc_slot;
      ring_entry[ring_write[3:0]] <= alloc_entry;
      ring_sequence[ring_write[3:0]] <= retired_count + 8'(retire_valid);
    end
  end

  // A read waits for every write-back retired before its line was
  // allocated, so that a line read again gets the data written back.
  assign writebacks_ahead = ring_sequence[ring_issue[3:0]] - accepted_count;
  assign issue_ready = ring_issue != ring_write && (writebacks_ahead == 8'd0 || writebacks_ahead[7]);
  assign issue_load = issue_ready && (!da_rd_valid || da_rd_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_write <= '0;
      ring_issue <= '0;
      ring_return <= '0;
      da_rd_valid <= 1'b0;
      retired_count <= '0;
      accepted_count <= '0;
    end else begin
      if (alloc_valid) begin
        ring_write <= ring_write + 5'd1;
      end
      if (issue_load) begin
        ring_issue <= ring_issue + 5'd1;
      end
      if (capture) begin
        ring_return <= ring_return + 5'd1;
      end
      if (issue_load) begin
        da_rd_valid <= 1'b1;
      end else if (da_rd_ready) begin
        da_rd_valid <= 1'b0;
      end
      if (retire_valid) begin
        retired_count <= retired_count + 8'd1;
      end
      if (writeback_accept) begin
        accepted_count <= accepted_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load || outputs_clear) begin
      da_rd_addr <= outputs_clear ? '0 : ring_location[ring_issue[3:0]];
    end
  end

  // track the reads that the data array has not taken, by table entry
  assign read_accept = da_rd_valid && da_rd_ready;

  always_ff @(posedge clk) begin
    if (issue_load) begin
      read_entry <= ring_entry[ring_issue[3:0]];
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < LINES; entry++) begin
      if (reset) begin
        read_waiting[entry] <= 1'b0;
      end else if (alloc_valid && alloc_entry == ENTRY_BITS'(entry)) begin
        read_waiting[entry] <= 1'b1;
      end else if (read_accept && read_entry == ENTRY_BITS'(entry)) begin
        read_waiting[entry] <= 1'b0;
      end
    end
  end

  assign head_read_waiting = read_waiting[retire_head[LINE_INDEX_BITS-1:0]];

  // Capture read data. da_rdata_ready is registered and is high only in
  // cycles that the core clock will close. It takes the wake terms held in
  // flops, which cover every cycle with a read outstanding, because the
  // direct terms come late from the link ports.
  assign capture = da_rdata_valid && da_rdata_ready;

  // Take the next line in the cycle in which the captured one is written.
  // Only an eviction, a waiting first operation or an issue read while a
  // line was ready keeps a fill off the port, and each is known a cycle
  // ahead, the last two from the first-ready flops and the held issue
  // register as a superset.
  assign fill_sure = !evict_coming && !first_coming;
  assign captured_next = capture || (captured && !consume);

  always_ff @(posedge clk) begin
    if (reset) begin
      captured <= 1'b0;
      da_rdata_ready <= 1'b0;
    end else begin
      captured <= captured_next;
      da_rdata_ready <= wake_held && (!captured_next || fill_sure);
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      fill_line <= da_rdata;
      captured_slot <= returned_slot;
      captured_entry <= ring_entry[ring_return[3:0]];
    end
  end

  // Keep the wanted halves of the captured slot in a register beside the
  // data, so that the fill request does not wait for a 64-way select.
  assign returned_slot = ring_slot[ring_return[3:0]];
  assign returned_halves = wanted_halves[returned_slot];
  assign snoop_half_mask = 2'b01 << snoop_data_half;

  always_ff @(posedge clk) begin
    if (capture) begin
      captured_mask <= returned_halves & ~(snoop_data_valid && snoop_data_slot == returned_slot ? snoop_half_mask : 2'b00);
    end else begin
      captured_mask <= captured_mask & ~fill_written & ~(snoop_data_valid && snoop_data_slot == captured_slot ? snoop_half_mask : 2'b00);
    end
  end

  // Fill only the halves still wanted. Data for a slot whose line has
  // already been made whole by snoop data is dropped. A fill waits while the
  // first operation of a newly held line waits for the port, except beside
  // an eviction, which that operation cannot pass. The line buffer may
  // write one half and keep the other for a later cycle.
  assign fill_yield = first_waiting && !evict_valid;
  assign fill_waiting = captured && captured_mask != 2'b00;
  assign fill_valid = fill_waiting && !fill_yield;
  assign fill_slot = captured_slot;
  assign fill_mask = captured_mask;
  assign consume = captured && (captured_mask & ~fill_written) == 2'b00;

  assign fill_done_valid = fill_written != 2'b00;
  assign fill_done_entry = captured_entry;
  assign fill_done_mask = fill_written;

  // Decode the slot events by compares. Synthesis shares shifters between
  // units behind a multiplexer on exclusive valids, which put the late
  // allocation in front of the operation queue's refill decode.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      pick_onehot[slot] = slot_pick == SLOT_BITS'(slot);
      alloc_onehot[slot] = alloc_valid && pick_onehot[slot];
      written_back_onehot[slot] = writeback_accept && wbr_slot == SLOT_BITS'(slot);
      consume_onehot[slot] = consume && captured_slot == SLOT_BITS'(slot);
      filled_onehot[slot] = fill_done_valid && captured_slot == SLOT_BITS'(slot);
      snoop_onehot[slot] = snoop_data_valid && snoop_data_slot == SLOT_BITS'(slot);
    end
  end

  // Open a group of 16 slots when one of its slots has an event, and every
  // group at a core reset through the delayed reset flop. Each slot keeps
  // its value through its next state rather than a select, so that
  // synthesis gates the group on one enable.
  always_comb begin
    for (int group = 0; group < SLOTS / 16; group++) begin
      busy_group_write[group] = outputs_clear
                              || (alloc_valid && slot_pick[SLOT_BITS-1:4] == (SLOT_BITS-4)'(group))
                              || (writeback_accept && wbr_slot[SLOT_BITS-1:4] == (SLOT_BITS-4)'(group));
      pending_group_write[group] = outputs_clear
                                 || (alloc_valid && slot_pick[SLOT_BITS-1:4] == (SLOT_BITS-4)'(group))
                                 || (consume && captured_slot[SLOT_BITS-1:4] == (SLOT_BITS-4)'(group));
      wanted_group_write[group] = outputs_clear
                                || (alloc_valid && slot_pick[SLOT_BITS-1:4] == (SLOT_BITS-4)'(group))
                                || (fill_done_valid && captured_slot[SLOT_BITS-1:4] == (SLOT_BITS-4)'(group))
                                || (snoop_data_valid && snoop_data_slot[SLOT_BITS-1:4] == (SLOT_BITS-4)'(group));
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (busy_group_write[slot / 16]) begin
        slot_busy[slot] <= !reset && slot_busy_next[slot];
      end
      if (pending_group_write[slot / 16]) begin
        read_pending[slot] <= !reset && read_pending_next[slot];
      end
      if (wanted_group_write[slot / 16]) begin
        wanted_halves[slot] <= {2{!reset}} & ({2{alloc_onehot[slot]}}
                               | (wanted_halves[slot] & ~{2{filled_onehot[slot]}} & ~(snoop_onehot[slot] ? snoop_half_mask : 2'b00)));
      end
    end
  end

  assign slot_busy_next = (slot_busy & ~written_back_onehot) | alloc_onehot;
  assign read_pending_next = (read_pending & ~consume_onehot) | alloc_onehot;

  // Pick the free slot for the next new line a cycle ahead, so that the
  // table and the slot decode start from flops. The registered pick is the
  // lowest free slot of the state now. The allocation, the write-back accept
  // and the consume arrive late, so the candidates and their order are worked
  // out from flops, and those events only choose among them. An allocation
  // takes the registered pick, so the second free slot stands in. A
  // write-back or a consume can only add its own slot. A free slot needs no
  // flag: the table's lines, one write-back and the reads of the read ring
  // hold at most LINES + READ_DEPTH + 1 of the 64 slots.
  assign slot_free = ~slot_busy & ~read_pending;

  // Find the next free slot from the state itself, with a tree that carries
  // the lowest two free slots of each group, since a decode of the
  // registered pick in front of a search drives some fifty loads.
  always_comb begin
    first_found = '0;
    first_index = '0;
    second_found = '0;
    second_index = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      first_found[0][slot] = slot_free[slot];
      first_index[0][slot] = SLOT_BITS'(slot);
    end
    for (int level = 1; level <= SLOT_BITS; level++) begin
      for (int node = 0; node < (SLOTS >> level); node++) begin
        first_found[level][node] = first_found[level-1][2*node] || first_found[level-1][2*node+1];
        if (first_found[level-1][2*node]) begin
          first_index[level][node] = first_index[level-1][2*node];
          second_found[level][node] = second_found[level-1][2*node] || first_found[level-1][2*node+1];
          second_index[level][node] = second_found[level-1][2*node] ? second_index[level-1][2*node] : first_index[level-1][2*node+1];
        end else begin
          first_index[level][node] = first_index[level-1][2*node+1];
          second_found[level][node] = second_found[level-1][2*node+1];
          second_index[level][node] = second_index[level-1][2*node+1];
        end
      end
    end
  end

  assign second_available = second_found[SLOT_BITS][0];
  assign second_pick = second_index[SLOT_BITS][0];

  assign base_pick = alloc_valid ? second_pick : slot_pick;

  // slots freed by this cycle's write-back and consume
  assign writeback_frees = writeback_accept && (!read_pending[wbr_slot] || (consume && captured_slot == wbr_slot));
  assign consume_frees = consume && (!slot_busy[captured_slot] || (writeback_accept && wbr_slot == captured_slot));

  // compare the freed slots with each candidate ahead of the events
  always_comb begin
    if (alloc_valid) begin
      writeback_lower = wbr_slot < second_pick;
    end else begin
      writeback_lower = wbr_slot < slot_pick;
    end
    writeback_chosen = writeback_frees && writeback_lower;
    if (writeback_chosen) begin
      consume_lower = captured_slot < wbr_slot;
    end else if (alloc_valid) begin
      consume_lower = captured_slot < second_pick;
    end else begin
      consume_lower = captured_slot < slot_pick;
    end
  end

  always_comb begin
    if (consume_frees && consume_lower) begin
      next_pick = captured_slot;
    end else if (writeback_chosen) begin
      next_pick = wbr_slot;
    end else begin
      next_pick = base_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_pick <= '0;
    end else begin
      slot_pick <= next_pick;
    end
  end

  // write-back queue of retired entries
  register_queue #(
    .WIDTH(ENTRY_BITS),
    .DEPTH(RETIRE_DEPTH)
  ) u_retired (
    .clk(clk),
    .reset(reset),
    .push(retire_valid),
    .push_data(retire_entry),
    .pop(writeback_taken),
    .head(retire_head),
    .count(),
    .empty(retire_empty),
    .full(retire_full)
  );

  assign writeback_entry = retire_head;

  // Start a write-back only when its release will find room, because the
  // release can't be refused once the data array has taken the write. Hold
  // it also until the data array has taken the line's own read. A line made
  // whole by snoop data can retire while that read still waits behind older
  // write-backs, and the read would then reach a released location.
  assign writeback_start = writeback_state == WB_IDLE && !retire_empty && !release_valid[1] && !head_read_waiting;
  assign writeback_taken = wbr_valid && wbr_ready;
  assign writeback_accept = da_wr_valid && da_wr_ready;

  // the write-back read waits for a first operation, as a fill does
  assign writeback_yield = first_waiting;
  assign wbr_valid = writeback_state == WB_READ && !writeback_yield;

  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_state <= WB_IDLE;
      da_wr_valid <= 1'b0;
    end else begin
      case (writeback_state)
        WB_IDLE: begin
          if (writeback_start) begin
            writeback_state <= WB_READ;
          end
        end
        WB_READ: begin
          if (writeback_taken) begin
            writeback_state <= WB_DATA;
          end
        end
        WB_DATA: begin
          if (wbr_data_valid) begin
            writeback_state <= WB_WRITE;
            da_wr_valid <= 1'b1;
          end
        end
        default: begin
          if (da_wr_ready) begin
            writeback_state <= WB_IDLE;
            da_wr_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // the slot of the write-back read in the next cycle, for the pipeline's block check
  assign wbr_slot_next = writeback_start ? writeback_slot : wbr_slot;

  // take the retired entry's fields while it still holds them
  always_ff @(posedge clk) begin
    if (writeback_start) begin
      wbr_slot <= writeback_slot;
      writeback_line_q <= writeback_line;
      writeback_count_q <= writeback_count;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_start || outputs_clear) begin
      da_wr_addr <= outputs_clear ? '0 : writeback_location;
    end
  end

  always_ff @(posedge clk) begin
    if ((writeback_state == WB_DATA && wbr_data_valid) || outputs_clear) begin
      da_wdata <= outputs_clear ? '0 : wbr_data;
    end
  end

  // release queue; entry 0 drives the port
  assign release_pop = tag_release_valid && tag_release_ready;

  assign release_next = 2'(release_valid[0]) + 2'(release_valid[1]) - 2'(release_pop) + 2'(writeback_accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 2'b00;
    end else begin
      release_valid <= {release_next == 2'd2, release_next != 2'd0};
    end
  end

  assign release_head_load = release_pop || (writeback_accept && !release_valid[0]);
  assign release_head_line = release_pop && release_valid[1] ? release_line[1] : writeback_line_q;
  assign release_head_count = release_pop && release_valid[1] ? release_count[1] : writeback_count_q;

  always_ff @(posedge clk) begin
    if (release_head_load || outputs_clear) begin
      release_line[0] <= outputs_clear ? '0 : release_head_line;
      release_count[0] <= outputs_clear ? '0 : release_head_count;
    end
    if (release_pop || (writeback_accept && release_valid[0])) begin
      release_line[1] <= writeback_line_q;
      release_count[1] <= writeback_count_q;
    end
  end

  assign tag_release_valid = release_valid[0];
  assign tag_release_addr = release_line[0];
  assign tag_release_count = release_count[0];

  // status
  assign empty = ring_write == ring_return && !da_rd_valid && !captured && writeback_state == WB_IDLE && retire_empty && release_valid == 2'b00;

  // Check only once the core reset has acted, because the flops hold any
  // value from power-up until its first edge.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // the data array never returns more reads than were issued, and the pick is the lowest free slot
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(capture && ring_return == ring_issue)) else $error("data_array_port: read data without a read");
      assert (!(capture && captured && !consume)) else $error("data_array_port: read data taken over a line not yet written");
      assert (!(retire_valid && retire_full)) else $error("data_array_port: write-back queue overflow");
      assert (LINES + READ_DEPTH + 1 <= SLOTS) else $error("data_array_port: %0d lines and %0d reads can take more than %0d slots", LINES, READ_DEPTH, SLOTS);
      assert (!alloc_valid || second_available) else $error("data_array_port: a new line takes the last free slot");
      assert (slot_free[slot_pick] && (slot_free & (pick_onehot - SLOTS'(1))) == '0) else $error("data_array_port: slot %0d is not the lowest free slot", slot_pick);
      assert (!(writeback_accept && !slot_busy[wbr_slot])) else $error("data_array_port: write-back of a free slot %0d", wbr_slot);
      assert (!(consume && !read_pending[captured_slot])) else $error("data_array_port: read data for slot %0d without a pending read", captured_slot);
      assert (!(ring_issue != ring_return && !wake_held)) else $error("data_array_port: read outstanding without the held wake");
      assert (!(alloc_valid && read_waiting[alloc_entry[LINE_INDEX_BITS-1:0]])) else $error("data_array_port: entry %0d allocated while its read waits", alloc_entry);
      assert (!(read_accept && !read_waiting[read_entry[LINE_INDEX_BITS-1:0]])) else $error("data_array_port: read of entry %0d taken twice", read_entry);
      assert (!(writeback_taken && head_read_waiting)) else $error("data_array_port: write-back of entry %0d before its read", retire_head);
    end
  end

endmodule
