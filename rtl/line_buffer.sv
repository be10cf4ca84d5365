// Line buffer: two line macros, check-bit store and port arbiter

module line_buffer
  import atomic_engine_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic test_enable,

  // eviction write from W, of the halves that changed
  input logic evict_valid,
  input logic [1:0] evict_halves,
  input logic [7:0] evict_select,
  input logic [SLOT_BITS-1:0] evict_slot,
  input logic [511:0] evict_data,
  input logic [7:0] evict_bad,
  input logic [63:0] evict_check,

  // fill from the data array
  input logic fill_valid,
  output logic [1:0] fill_written,
  input logic [SLOT_BITS-1:0] fill_slot,
  input logic [LINE_W-1:0] fill_line,
  input logic [1:0] fill_mask,

  // dirty snoop data
  input logic sdat_valid,
  output logic sdat_ready,
  input logic [SLOT_BITS-1:0] sdat_slot,
  input logic sdat_half,
  input logic [255:0] sdat_data,

  // write-back read
  input logic wbr_valid,
  input logic wbr_blocked,
  input logic wbr_behind,
  output logic wbr_ready,
  input logic [SLOT_BITS-1:0] wbr_slot,
  output logic wbr_data_valid,
  output logic [LINE_W-1:0] wbr_data,

  // issue read, data in the next cycle
  input logic read_valid,
  input logic read_held,
  output logic read_ready,
  input logic [SLOT_BITS-1:0] read_slot,
  input logic read_used,
  output logic [511:0] read_data,
  output logic [63:0] read_check,

  // new data written by a fill or snoop data
  output logic line_write_valid,
  output logic [SLOT_BITS-1:0] line_write_slot,

  // slot state found at R
  input logic checked_valid,
  input logic [SLOT_BITS-1:0] checked_slot,
  input logic [7:0] checked_bad,
  output logic [SLOTS-1:0] slot_checked,
  output logic [SLOTS-1:0][7:0] slot_bad,

  // memory BIST
  input mbist_req_t mbist,
  output logic [1:0] mbist_fail
);

  logic fill_write;
  logic [1:0] fill_grant;
  logic [1:0] evict_busy;
  logic sdat_free;
  logic sdat_write;
  logic wbr_read;
  logic wbr_take;
  logic behind_held;
  logic read_first;
  logic issue_read;
  logic port_read;
  logic [1:0] half_write;
  logic [SLOT_BITS-1:0] other_slot;
  logic [1:0][SLOT_BITS-1:0] half_slot;
  logic [1:0][255:0] fill_data;
  logic [1:0][31:0] fill_check;
  logic [7:0][63:0] encoder_data;
  logic [7:0][7:0] encoded;
  logic [7:0] store_encoded;
  logic [7:0][7:0] store_other;
  logic [1:0][31:0] store_data;
  logic [1:0][255:0] macro_wdata;
  logic [1:0] macro_enable;
  logic [1:0][255:0] macro_rdata;
  logic macro_rdata_used;
  logic [SLOTS-1:0][63:0] check_store;
  logic [SLOT_BITS-1:0] store_read_slot;
  logic [SLOTS-1:0] store_select;
  logic [63:0] store_read;
  logic [1:0] store_pending;
  logic [1:0][SLOT_BITS-1:0] store_pending_slot;
  logic [1:0][31:0] store_pending_data;
  logic [1:0] store_bypass;
  logic [1:0][31:0] check_read;
  logic clear_valid;
  logic [SLOT_BITS-1:0] clear_slot;
  logic [1:0] clear_halves;
  logic [1:0] write_halves;
  logic [SLOTS-1:0] clear_hit;
  logic [SLOTS-1:0] checked_hit;
  logic [SLOTS-1:0] checked_flag;
  logic [SLOTS-1:0][7:0] bad_flags;
  logic flags_reset;
  logic [SLOTS/16-1:0] flag_group_write;

  // Arbitrate the port of each half: eviction, fill, snoop data, write-back
  // read, issue read. Reads take both halves. An eviction writes only the
  // halves that its line changed, and a fill or snoop-data flit may take the
  // other half, which no read can use then. A fill writes whichever of its
  // halves are free and keeps the rest. Snoop data waits while a fill is
  // offered, so that at most one line write reaches the slot flags in a
  // cycle. The issue read goes ahead of the write-back read while a newly
  // held line waits behind it. It also goes ahead of a fill and of snoop
  // data while such a line waited in the cycle before and the issue stage
  // holds an operation, so that the fill's turn is known a cycle ahead,
  // which the data-array port needs. Both terms are flops to keep the issue
  // read's valid off the slot write, and an operation that takes no port
  // cycle then costs the fill one cycle.
  always_ff @(posedge clk) begin
    behind_held <= wbr_behind;
  end

  assign read_first = read_held && behind_held;
  assign evict_busy = evict_valid ? evict_halves : 2'b00;
  assign fill_grant = evict_valid ? fill_mask & ~evict_halves : read_first ? 2'b00 : fill_mask;
  assign sdat_free = evict_valid ? !evict_halves[sdat_half] : !read_first;
  assign fill_written = fill_valid ? fill_grant : 2'b00;
  assign sdat_ready = !fill_valid && sdat_free;
  assign wbr_take = wbr_valid && !wbr_blocked && !(wbr_behind && read_valid) && !read_first;
  assign wbr_ready = !evict_valid && !fill_valid && !sdat_valid && !wbr_blocked && !(wbr_behind && read_valid) && !read_first;
  assign read_ready = !evict_valid && (read_first || (!fill_valid && !sdat_valid && !wbr_take));

  assign fill_write = fill_valid && fill_grant != 2'b00;
  assign sdat_write = sdat_valid && sdat_ready;
  assign wbr_read = wbr_valid && wbr_ready;
  assign issue_read = read_valid && read_ready;
  assign port_read = wbr_read || issue_read;

  // Select the late snoop-data slot last, so that it passes one multiplexer
  // on its way to each macro address.
  always_comb begin
    if (fill_write) begin
      other_slot = fill_slot;
    end else if (wbr_take) begin
      other_slot = wbr_slot;
    end else begin
      other_slot = read_slot;
    end
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      if (sdat_write && sdat_half == half[0]) begin
        half_slot[half] = sdat_slot;
      end else if (evict_busy[half]) begin
        half_slot[half] = evict_slot;
      end else begin
        half_slot[half] = other_slot;
      end
    end
  end

  // write only the halves that change
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_write[half] = evict_busy[half] || (fill_valid && fill_grant[half]) || (sdat_write && sdat_half == half[0]);
    end
  end

  assign line_write_valid = fill_write || sdat_write;
  assign line_write_slot = fill_valid ? fill_slot : sdat_slot;
  assign write_halves = fill_valid ? fill_grant : {sdat_half, !sdat_half};

  // split the fill codewords into data and check bits
  always_comb begin
    for (int word = 0; word < 8; word++) begin
      fill_data[word / 4][64*(word % 4) +: 64] = fill_line[72*word +: 64];
      fill_check[word / 4][8*(word % 4) +: 8] = fill_line[72*word + 64 +: 8];
    end
  end

  // Share the encoders between eviction and snoop data, which never meet on
  // one half. Snoop data feeds both halves and only its own half is written.
  always_comb begin
    for (int word = 0; word < 8; word++) begin
      encoder_data[word] = evict_select[word] ? evict_data[64*word +: 64] : sdat_data[64*(word % 4) +: 64];
    end
  end

  for (genvar word = 0; word < 8; word++) begin : g_encoder
    secded_encoder u_encoder (
      .data(encoder_data[word]),
      .check(encoded[word])
    );
  end

  // Keep a bad word's stored check bits on eviction, so that it stays bad.
  // The encoders end late on the snoop data from the receiver, so their
  // result meets a choice made ahead from the other sources in one gate.
  always_comb begin
    for (int word = 0; word < 8; word++) begin
      store_encoded[word] = evict_select[word] ? !evict_bad[word] : !fill_valid;
      store_other[word] = evict_select[word] ? evict_check[8*word +: 8] : fill_check[word / 4][8*(word % 4) +: 8];
      store_data[word / 4][8*(word % 4) +: 8] = store_encoded[word] ? encoded[word] : store_other[word];
    end
  end

  // select the macro inputs, one eviction flag copy per word
  always_comb begin
    for (int word = 0; word < 8; word++) begin
      if (evict_select[word]) begin
        macro_wdata[word / 4][64*(word % 4) +: 64] = evict_data[64*word +: 64];
      end else if (fill_valid) begin
        macro_wdata[word / 4][64*(word % 4) +: 64] = fill_data[word / 4][64*(word % 4) +: 64];
      end else begin
        macro_wdata[word / 4][64*(word % 4) +: 64] = sdat_data[64*(word % 4) +: 64];
      end
    end
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      macro_enable[half] = half_write[half] || port_read;
    end
  end

  assign macro_rdata_used = read_used || wbr_data_valid;

  sram_64x256 #(
    .MACRO_ID(4'd0)
  ) u_low_half (
    .clk(clk),
    .reset(reset),
    .enable(macro_enable[0]),
    .write(half_write[0]),
    .addr(half_slot[0]),
    .wdata(macro_wdata[0]),
    .rdata(macro_rdata[0]),
    .rdata_used(macro_rdata_used),
    .mbist(mbist),
    .mbist_fail(mbist_fail[0])
  );

  sram_64x256 #(
    .MACRO_ID(4'd1)
  ) u_high_half (
    .clk(clk),
    .reset(reset),
    .enable(macro_enable[1]),
    .write(half_write[1]),
    .addr(half_slot[1]),
    .wdata(macro_wdata[1]),
    .rdata(macro_rdata[1]),
    .rdata_used(macro_rdata_used),
    .mbist(mbist),
    .mbist_fail(mbist_fail[1])
  );

  // Write the check bits into the store one cycle after the macro write, so
  // that the encoders on the late snoop data end at a few flops instead of
  // all 64 slots.
  always_ff @(posedge clk) begin
    if (reset) begin
      store_pending <= 2'b00;
    end else begin
      store_pending <= half_write;
    end
  end

  always_ff @(posedge clk) begin
    store_pending_slot <= half_slot;
    store_pending_data <= store_data;
  end

  // store the check bits, one gate per half slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_store
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic store_enable;
      logic store_clk;
      logic [31:0] stored;

      assign store_enable = store_pending[half] && store_pending_slot[half] == SLOT_BITS'(slot);

      clock_gate u_gate (
        .clk(clk),
        .enable(store_enable),
        .test_enable(test_enable),
        .gated_clk(store_clk)
      );

      always_ff @(posedge store_clk) begin
        stored <= store_pending_data[half];
      end

      assign check_store[slot][32*half +: 32] = stored;
    end
  end

  // Read the check bits in the cycle of the macro read and register them, so
  // that at R they arrive from flops and only the macro data is late.
  assign store_read_slot = wbr_take ? wbr_slot : read_slot;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      store_select[slot] = store_read_slot == SLOT_BITS'(slot);
    end
  end

  // Select the slot as an AND-OR over a decoded address. A plain index
  // becomes a tree of 4,032 two-input muxes, about twice the cells.
  always_comb begin
    store_read = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      store_read = store_read | ({64{store_select[slot]}} & check_store[slot]);
    end
  end

  // A read in the cycle after a write of its slot takes the pending check bits.
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      store_bypass[half] = store_pending[half] && store_pending_slot[half] == store_read_slot;
      check_read[half] = store_bypass[half] ? store_pending_data[half] : store_read[32*half +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (port_read) begin
      read_check <= check_read;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wbr_data_valid <= 1'b0;
    end else begin
      wbr_data_valid <= wbr_read;
    end
  end

  assign read_data = {macro_rdata[1], macro_rdata[0]};

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      wbr_data[72*word +: 72] = {read_check[8*word +: 8], read_data[64*word +: 64]};
    end
  end

  // Register a fill or snoop write and clear the written halves of its slot
  // in the next cycle, so that the late snoop data ends at a few flops
  // instead of 64 slots. The slot's outputs are masked in the cycle between.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= line_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    clear_slot <= line_write_slot;
    clear_halves <= write_halves;
  end

  // A read's flags that reach X while a clear is pending come after its
  // write, so they take precedence over the clear.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      clear_hit[slot] = clear_valid && clear_slot == SLOT_BITS'(slot);
      checked_hit[slot] = checked_valid && checked_slot == SLOT_BITS'(slot);
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_checked[slot] = checked_flag[slot] && !clear_hit[slot];
      slot_bad[slot] = bad_flags[slot] & ~({8{clear_hit[slot]}} & {{4{clear_halves[1]}}, {4{clear_halves[0]}}});
    end
  end

  // The flag groups open in the cycle after a core reset is seen, since the
  // reset net is kept off gate enables. They clear in the second cycle of the
  // reset.
  always_ff @(posedge clk) begin
    flags_reset <= reset;
  end

  // open a group of 16 slots when one of them is checked or cleared
  always_comb begin
    for (int group = 0; group < SLOTS / 16; group++) begin
      flag_group_write[group] = flags_reset
                              || (checked_valid && checked_slot[SLOT_BITS-1:4] == (SLOT_BITS-4)'(group))
                              || (clear_valid && clear_slot[SLOT_BITS-1:4] == (SLOT_BITS-4)'(group));
    end
  end

  // Load each group whole from its next state. A slot's hold is an AND term
  // rather than a select, so that synthesis gates the group on one enable.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (flag_group_write[slot / 16]) begin
        if (reset) begin
          checked_flag[slot] <= 1'b0;
          bad_flags[slot] <= 8'd0;
        end else begin
          checked_flag[slot] <= checked_hit[slot] || slot_checked[slot];
          bad_flags[slot] <= checked_hit[slot] ? checked_bad : slot_bad[slot];
        end
      end
    end
  end

endmodule
