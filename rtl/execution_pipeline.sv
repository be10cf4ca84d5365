// Execution pipeline: issue, read and correct, execute, write

module execution_pipeline
  import atomic_engine_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic test_enable,

  // issue
  input logic iss_valid,
  input logic iss_held,
  output logic iss_ready,
  input op_desc_t iss_desc,
  input logic [SLOT_BITS-1:0] iss_slot,
  input logic [255:0] iss_operand,
  input logic iss_last,
  input logic iss_first,

  // operand banks, read in the first cycle at I
  input logic [1:0] bank_fetch,
  input logic bank_fetch_low,
  input logic iss_bank_pair,
  input logic [63:0] bank_rdata0,
  input logic [63:0] bank_rdata1,

  // results
  output logic res_valid,
  output op_desc_t res_desc,
  output logic [127:0] res_old,
  output logic res_error,
  output logic res_first,

  // eviction done
  output logic evict_valid,
  output logic [SLOT_BITS-1:0] evict_slot,
  output logic evict_coming,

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
  output logic wbr_ready,
  input logic [SLOT_BITS-1:0] wbr_slot,
  input logic [SLOT_BITS-1:0] wbr_slot_next,
  input logic wbr_behind,
  output logic wbr_data_valid,
  output logic [LINE_W-1:0] wbr_data,

  // line state
  output logic [SLOTS-1:0] slot_checked,
  output logic [SLOTS-1:0][7:0] slot_bad,
  output logic check_valid,
  output logic [SLOT_BITS-1:0] check_slot,
  output logic [7:0] check_bad,

  // counters and clock wake
  output logic [3:0] ecc_corrected,
  output logic [3:0] ecc_uncorrected,
  output logic op_executed,
  output logic busy,

  // memory BIST
  input mbist_req_t mbist,
  output logic [1:0] mbist_fail
);

  // stage R
  logic r_valid;
  logic r_read;
  logic r_forward;
  logic [SLOT_BITS-1:0] r_slot;
  op_desc_t r_desc;
  logic [255:0] r_operand;
  logic r_last;
  logic r_first;
  logic r_bank_live;
  logic r_bank_kept;
  logic r_bank_pair;
  logic [1:0] r_bank_code;
  logic r_clk;

  // stage X
  logic x_valid;
  logic x_forward;
  logic [SLOT_BITS-1:0] x_slot;
  op_desc_t x_desc;
  logic [127:0] x_operand;
  logic [127:0] x_swap;
  logic x_last;
  logic x_first;
  logic x_read;
  logic [511:0] x_line;
  logic [63:0] x_check;
  logic [7:0] x_bad;
  logic [7:0] x_corrected;
  logic [15:0] x_segment_working;
  logic [15:0] x_segment_read;
  logic [15:0] x_pair_lanes;
  logic [7:0] x_word_lanes;
  logic [7:0] x_sign_lanes;
  logic [7:0] x_touched_working;
  logic [7:0] x_touched_read;
  logic x_op_add;
  logic x_op_clear;
  logic x_op_eor;
  logic x_op_set;
  logic x_op_swap;
  logic x_op_order;
  logic x_op_max;
  logic x_op_compare;
  logic x_clk;
  logic x_line_clk;

  // working line
  logic wl_valid;
  logic line_written;
  logic [SLOT_BITS-1:0] line_written_slot;
  logic wl_rewritten;
  logic wl_dirty;
  logic wl_last;
  logic [SLOT_BITS-1:0] wl_slot;
  logic [511:0] wl_data;
  logic [63:0] wl_check;
  logic [7:0] wl_bad;
  logic [1:0] wl_halves;
  logic wl_clk;

  // stage W
  logic w_valid;
  logic w_clk;

  // issue
  logic predict_forward;
  logic issue_hazard;
  logic wbr_blocked;
  logic read_valid;
  logic read_ready;
  logic issue_accept;

  // bank operand of the operation at I
  logic bank_waiting;
  logic bank_capture;
  logic [1:0] bank_code;
  logic [127:0] bank_kept;
  logic low_capture;
  logic [127:0] bank_low;

  // read and correct
  logic [511:0] read_data;
  logic [63:0] read_check;
  logic [127:0] bank_data;
  logic [255:0] bank_raw;
  logic r_wide;
  logic [255:0] operand_raw;
  logic [127:0] operand_shifted;
  logic [255:0] operand;
  logic [511:0] corrected_line;
  logic [7:0] word_corrected;
  logic [7:0] word_bad;
  logic [3:0][1:0] corrected_pairs;
  logic [3:0][1:0] bad_pairs;
  logic [3:0] corrected_count;
  logic [3:0] bad_count;
  logic [15:0] byte_mask;
  logic [127:0] bit_mask;
  logic [127:0] operand_masked;
  logic [127:0] swap_masked;
  logic [127:0] operand_placed;
  logic [127:0] swap_placed;
  logic [3:0] pair_onehot;
  logic [15:0] segment_select;
  logic [15:0] pair_lanes;
  logic [7:0] word_lanes;
  logic [7:0] sign_lanes;
  logic [7:0] touched_words;
  logic is_signed;

  // execute
  logic [63:0] check_in;
  logic [7:0] bad_in;
  logic [511:0] new_line;
  logic [127:0] old_value;
  logic op_error;

  // eviction and line writes
  logic evict;
  logic evict_next;
  logic [7:0] evict_select;
  logic [7:0] x_changed;
  logic [1:0] x_halves;
  logic [1:0] wl_halves_next;
  logic wl_dirty_next;
  logic [SLOT_BITS-1:0] wl_slot_next;
  logic wl_last_next;
  logic line_write_valid;
  logic [SLOT_BITS-1:0] line_write_slot;

  // Predict whether the working line will hold this slot when the operation
  // reaches X: the newest operation ahead in R or X decides, else the
  // working line as it stands.
  always_comb begin
    if (r_valid) begin
      predict_forward = r_slot == iss_slot;
    end else if (x_valid) begin
      predict_forward = x_slot == iss_slot;
    end else begin
      predict_forward = wl_valid && !wl_rewritten && wl_slot == iss_slot;
    end
  end

  // A slot read waits while a newer copy of the line is in R, X or a working
  // line that still has to be evicted, because the macro data would be stale.
  // A write-back read comes only after the line's last operation, whose
  // eviction holds the port as it leaves X, so R and X are enough there.
  // The write-back block is registered from the next state of R and X and
  // the next write-back slot, so that the port select starts from a flop.
  assign issue_hazard = (r_valid && r_slot == iss_slot) || (x_valid && x_slot == iss_slot) || (wl_dirty && wl_slot == iss_slot);

  always_ff @(posedge clk) begin
    if (reset) begin
      wbr_blocked <= 1'b0;
    end else begin
      wbr_blocked <= (issue_accept && iss_slot == wbr_slot_next) || (r_valid && r_slot == wbr_slot_next);
    end
  end

  assign read_valid = iss_valid && !predict_forward && !issue_hazard;
  assign iss_ready = predict_forward || (!issue_hazard && read_ready);
  assign issue_accept = iss_valid && iss_ready;

  // Evict when another slot takes X, or when the line's queue has emptied and
  // no operation of the slot is in R or X. An operation accepted in the same
  // cycle is not in this write and will cause its own eviction. The decision
  // is made a cycle ahead from the next state of R, X and the working line and
  // registered, because it steers the port, the encoders and the check-bit
  // store.
  assign wl_dirty_next = x_valid || (wl_dirty && !evict);
  assign wl_slot_next = x_valid ? x_slot : wl_slot;
  assign wl_last_next = x_valid ? x_last : wl_last;
  assign evict_next = wl_dirty_next && (r_valid ? r_slot != wl_slot_next : wl_last_next && !(issue_accept && iss_slot == wl_slot_next));

  always_ff @(posedge clk) begin
    if (reset) begin
      evict <= 1'b0;
    end else begin
      evict <= evict_next;
    end
  end

  // Track the halves of the working line that differ from its slot: those
  // that its operations touched and those in which the read corrected a
  // word. An eviction writes only these, so that the other half of the
  // line buffer stays free for a fill or snoop data.
  assign x_changed = x_touched_working | x_touched_read | (x_read ? x_corrected : 8'd0);
  assign x_halves = {|x_changed[7:4], |x_changed[3:0]};
  assign wl_halves_next = x_valid ? x_halves | (x_forward && wl_dirty && !evict ? wl_halves : 2'b00) : wl_halves;

  always_ff @(posedge clk) begin
    if (reset) begin
      wl_halves <= 2'b00;
    end else begin
      wl_halves <= wl_halves_next;
    end
  end

  // Register a copy of the eviction flag for each 64-bit word of the line
  // buffer's data and encoder selects, which load it about 1,100 times. The
  // copies are kept, because synthesis would otherwise merge them into one.
  for (genvar word = 0; word < 8; word++) begin : g_evict_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        evict_select[word] <= 1'b0;
      end else begin
        evict_select[word] <= evict_next && wl_halves_next[word / 4];
      end
    end
  end

  assign evict_valid = evict;
  assign evict_coming = evict_next;
  assign evict_slot = wl_slot;

  // the check of a line read, one cycle ahead of its flags
  assign check_valid = x_read;
  assign check_slot = x_slot;
  assign check_bad = x_bad;

  line_buffer u_line_buffer (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .evict_valid(evict),
    .evict_halves(wl_halves),
    .evict_select(evict_select),
    .evict_slot(wl_slot),
    .evict_data(wl_data),
    .evict_bad(wl_bad),
    .evict_check(wl_check),
    .fill_valid(fill_valid),
    .fill_written(fill_written),
    .fill_slot(fill_slot),
    .fill_line(fill_line),
    .fill_mask(fill_mask),
    .sdat_valid(sdat_valid),
    .sdat_ready(sdat_ready),
    .sdat_slot(sdat_slot),
    .sdat_half(sdat_half),
    .sdat_data(sdat_data),
    .wbr_valid(wbr_valid),
    .wbr_blocked(wbr_blocked),
    .wbr_behind(wbr_behind),
    .wbr_ready(wbr_ready),
    .wbr_slot(wbr_slot),
    .wbr_data_valid(wbr_data_valid),
    .wbr_data(wbr_data),
    .read_valid(read_valid),
    .read_held(iss_held),
    .read_ready(read_ready),
    .read_slot(iss_slot),
    .read_used(r_read),
    .read_data(read_data),
    .read_check(read_check),
    .line_write_valid(line_write_valid),
    .line_write_slot(line_write_slot),
    .checked_valid(x_read),
    .checked_slot(x_slot),
    .checked_bad(x_bad),
    .slot_checked(slot_checked),
    .slot_bad(slot_bad),
    .mbist(mbist),
    .mbist_fail(mbist_fail)
  );

  // register the accepted operation
  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
      r_read <= 1'b0;
    end else begin
      r_valid <= issue_accept;
      r_read <= issue_accept && !predict_forward;
    end
  end

  // Load R whenever I holds an operation, so that the gate's enable is a
  // flop. R moves on every cycle, and its fields are read only with r_valid
  // or into X, whose gate opens on r_valid.
  clock_gate u_r_gate (
    .clk(clk),
    .enable(iss_held),
    .test_enable(test_enable),
    .gated_clk(r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_forward <= predict_forward;
    r_slot <= iss_slot;
    r_desc <= iss_desc;
    r_operand <= iss_operand;
    r_last <= iss_last;
    r_first <= iss_first;
    r_bank_live <= bank_fetch != 2'b00;
    r_bank_kept <= bank_waiting;
    r_bank_pair <= iss_bank_pair;
    r_bank_code <= bank_fetch != 2'b00 ? bank_fetch : bank_code;
  end

  // An operation that read the banks and still waits at I takes a copy of
  // the data in the next cycle, when it leaves the macros. The macros may be
  // read again before the operation reaches R.
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_waiting <= 1'b0;
      bank_capture <= 1'b0;
      low_capture <= 1'b0;
    end else begin
      bank_capture <= bank_fetch != 2'b00 && !bank_fetch_low && !issue_accept;
      low_capture <= bank_fetch_low;
      if (issue_accept) begin
        bank_waiting <= 1'b0;
      end else if (bank_fetch != 2'b00 && !bank_fetch_low) begin
        bank_waiting <= 1'b1;
      end
    end
  end

  // The first slot of a 32-byte operand in the banks is read one cycle ahead
  // of the second, and its half is kept here until the operation reaches R.
  always_ff @(posedge clk) begin
    if (low_capture) begin
      bank_low <= {bank_rdata1, bank_rdata0};
    end
  end

  always_ff @(posedge clk) begin
    if (bank_fetch != 2'b00) begin
      bank_code <= bank_fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_capture) begin
      bank_kept <= {bank_rdata1, bank_rdata0};
    end
  end

  // operand block from the banks or the pair
  assign bank_data = r_bank_kept ? bank_kept : {bank_rdata1, bank_rdata0};

  always_comb begin
    case (r_bank_code)
      2'b11: bank_raw = r_bank_pair ? {bank_data, bank_low} : {128'd0, bank_data};
      2'b10: bank_raw = {192'd0, bank_data[127:64]};
      default: bank_raw = {192'd0, bank_data[63:0]};
    endcase
  end

  assign r_wide = r_desc.kind == OP_COMPARE && r_desc.size == 3'd4;
  assign operand_raw = r_bank_live || r_bank_kept ? bank_raw : {r_wide ? r_operand[255:128] : 128'd0, r_operand[127:0]};

  // Split a compare block into compare and swap values. The compare value is
  // the half at the address.
  always_comb begin
    case (r_desc.size)
      3'd0: operand_shifted = operand_raw[135:8];
      3'd1: operand_shifted = operand_raw[143:16];
      3'd2: operand_shifted = operand_raw[159:32];
      3'd3: operand_shifted = operand_raw[191:64];
      default: operand_shifted = operand_raw[255:128];
    endcase
  end

  always_comb begin
    if (r_desc.kind != OP_COMPARE) begin
      operand = {128'd0, operand_raw[127:0]};
    end else if (r_desc.offset[r_desc.size]) begin
      operand = {operand_raw[127:0], operand_shifted};
    end else begin
      operand = {operand_shifted, operand_raw[127:0]};
    end
  end

  // correct each word of the line read from the slot
  for (genvar word = 0; word < 8; word++) begin : g_decoder
    secded_decoder u_decoder (
      .data(read_data[64*word +: 64]),
      .check(read_check[8*word +: 8]),
      .corrected_data(corrected_line[64*word +: 64]),
      .corrected(word_corrected[word]),
      .uncorrectable(word_bad[word])
    );
  end

  // place the operand and swap value at the target's byte lanes
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      byte_mask[lane] = lane < (1 << r_desc.size);
      bit_mask[8*lane +: 8] = {8{byte_mask[lane]}};
    end
  end

  assign operand_masked = operand[127:0] & bit_mask;
  assign swap_masked = operand[255:128] & bit_mask;

  // Shift left in stages. The target is aligned to its size, so each
  // offset bit only has to move the lanes that can still hold operand bytes.
  always_comb begin
    operand_placed = operand_masked;
    swap_placed = swap_masked;
    if (r_desc.offset[0]) begin
      operand_placed[15:0] = {operand_placed[7:0], 8'd0};
      swap_placed[15:0] = {swap_placed[7:0], 8'd0};
    end
    if (r_desc.offset[1]) begin
      operand_placed[31:0] = {operand_placed[15:0], 16'd0};
      swap_placed[31:0] = {swap_placed[15:0], 16'd0};
    end
    if (r_desc.offset[2]) begin
      operand_placed[63:0] = {operand_placed[31:0], 32'd0};
      swap_placed[63:0] = {swap_placed[31:0], 32'd0};
    end
    if (r_desc.offset[3]) begin
      operand_placed = {operand_placed[63:0], 64'd0};
      swap_placed = {swap_placed[63:0], 64'd0};
    end
  end

  // Decode the operation for X, so that the loop through the working line
  // starts from one-hot selects in flops rather than from the descriptor.
  assign is_signed = r_desc.kind == OP_SMAX || r_desc.kind == OP_SMIN;
  assign pair_onehot = 4'b1 << r_desc.offset[5:4];

  assign pair_lanes = byte_mask << r_desc.offset[3:0];
  assign word_lanes = r_desc.offset[3] ? pair_lanes[15:8] : pair_lanes[7:0];
  assign sign_lanes = is_signed ? word_lanes & ~(word_lanes >> 1) : 8'd0;
  assign touched_words = r_desc.size == 3'd4 ? 8'b11 << {r_desc.offset[5:4], 1'b0} : 8'b1 << r_desc.offset[5:3];

  // Select only the 32-bit segments of the line that hold target bytes, so
  // that the rest of the pair is zero and the ALU word is the OR of its two
  // words. Each select then drives 32 bits.
  always_comb begin
    for (int segment = 0; segment < 16; segment++) begin
      segment_select[segment] = pair_onehot[segment / 4] && |pair_lanes[4*(segment % 4) +: 4];
    end
  end

  // register stage R
  always_ff @(posedge clk) begin
    if (reset) begin
      x_valid <= 1'b0;
      x_read <= 1'b0;
    end else begin
      x_valid <= r_valid;
      x_read <= r_read;
    end
  end

  clock_gate u_x_gate (
    .clk(clk),
    .enable(r_valid),
    .test_enable(test_enable),
    .gated_clk(x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_forward <= r_forward;
    x_slot <= r_slot;
    x_desc <= r_desc;
    x_operand <= operand_placed;
    x_swap <= swap_placed;
    x_last <= r_last;
    x_first <= r_first;
    x_segment_working <= r_forward ? segment_select : 16'd0;
    x_segment_read <= r_forward ? 16'd0 : segment_select;
    x_pair_lanes <= pair_lanes;
    x_word_lanes <= word_lanes;
    x_sign_lanes <= sign_lanes;
    x_touched_working <= r_forward ? touched_words : 8'd0;
    x_touched_read <= r_forward ? 8'd0 : touched_words;
    x_op_add <= r_desc.kind == OP_ADD;
    x_op_clear <= r_desc.kind == OP_CLR;
    x_op_eor <= r_desc.kind == OP_EOR;
    x_op_set <= r_desc.kind == OP_SET;
    x_op_swap <= r_desc.kind == OP_SWAP;
    x_op_order <= !(r_desc.kind inside {OP_ADD, OP_CLR, OP_EOR, OP_SET, OP_SWAP});
    x_op_max <= r_desc.kind == OP_SMAX || r_desc.kind == OP_UMAX;
    x_op_compare <= r_desc.kind == OP_COMPARE;
  end

  clock_gate u_x_line_gate (
    .clk(clk),
    .enable(r_read),
    .test_enable(test_enable),
    .gated_clk(x_line_clk)
  );

  always_ff @(posedge x_line_clk) begin
    x_line <= corrected_line;
    x_check <= read_check;
    x_bad <= word_bad;
    x_corrected <= word_corrected;
  end

  // Count the words corrected and found bad from the flags registered at the
  // end of R, one stage after the read, to keep the counting off the decode path.
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      corrected_pairs[pair] = 2'(x_corrected[2*pair]) + 2'(x_corrected[2*pair + 1]);
      bad_pairs[pair] = 2'(x_bad[2*pair]) + 2'(x_bad[2*pair + 1]);
    end
  end

  assign corrected_count = (4'(corrected_pairs[0]) + 4'(corrected_pairs[1])) + (4'(corrected_pairs[2]) + 4'(corrected_pairs[3]));
  assign bad_count = (4'(bad_pairs[0]) + 4'(bad_pairs[1])) + (4'(bad_pairs[2]) + 4'(bad_pairs[3]));

  always_ff @(posedge clk) begin
    if (reset) begin
      ecc_corrected <= 4'd0;
      ecc_uncorrected <= 4'd0;
    end else if (x_read) begin
      ecc_corrected <= corrected_count;
      ecc_uncorrected <= bad_count;
    end else begin
      ecc_corrected <= 4'd0;
      ecc_uncorrected <= 4'd0;
    end
  end

  // take the working line or the line read at R
  assign check_in = x_forward ? wl_check : x_check;
  assign bad_in = x_forward ? wl_bad : x_bad;

  atomic_alu u_atomic_alu (
    .working_line(wl_data),
    .read_line(x_line),
    .forward(x_forward),
    .working_bad(wl_bad),
    .read_bad(x_bad),
    .segment_working(x_segment_working),
    .segment_read(x_segment_read),
    .pair_lanes(x_pair_lanes),
    .word_lanes(x_word_lanes),
    .sign_lanes(x_sign_lanes),
    .touched_working(x_touched_working),
    .touched_read(x_touched_read),
    .op_add(x_op_add),
    .op_clear(x_op_clear),
    .op_eor(x_op_eor),
    .op_set(x_op_set),
    .op_swap(x_op_swap),
    .op_order(x_op_order),
    .op_max(x_op_max),
    .op_compare(x_op_compare),
    .size(x_desc.size),
    .offset(x_desc.offset[3:0]),
    .operand(x_operand),
    .swap_value(x_swap),
    .new_line(new_line),
    .old_value(old_value),
    .error(op_error)
  );

  // Register a fill or snoop write and drop a clean working line of its slot
  // in the next cycle, so that the late snoop-data slot ends at a few flops.
  // The prediction leaves the line out in the cycle between.
  always_ff @(posedge clk) begin
    if (reset) begin
      line_written <= 1'b0;
    end else begin
      line_written <= line_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    line_written_slot <= line_write_slot;
  end

  assign wl_rewritten = line_written && line_written_slot == wl_slot;

  // update the working line
  always_ff @(posedge clk) begin
    if (reset) begin
      wl_valid <= 1'b0;
      wl_dirty <= 1'b0;
    end else if (x_valid) begin
      wl_valid <= 1'b1;
      wl_dirty <= 1'b1;
    end else begin
      if (wl_rewritten) begin
        wl_valid <= 1'b0;
      end
      if (evict) begin
        wl_dirty <= 1'b0;
      end
    end
  end

  clock_gate u_wl_gate (
    .clk(clk),
    .enable(x_valid),
    .test_enable(test_enable),
    .gated_clk(wl_clk)
  );

  always_ff @(posedge wl_clk) begin
    wl_slot <= x_slot;
    wl_last <= x_last;
    wl_data <= new_line;
    wl_check <= check_in;
    wl_bad <= bad_in;
  end

  // register the results
  always_ff @(posedge clk) begin
    if (reset) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= x_valid;
    end
  end

  clock_gate u_w_gate (
    .clk(clk),
    .enable(x_valid),
    .test_enable(test_enable),
    .gated_clk(w_clk)
  );

  always_ff @(posedge w_clk) begin
    res_desc <= x_desc;
    res_old <= old_value;
    res_error <= op_error;
    res_first <= x_first;
  end

  assign res_valid = w_valid;
  assign op_executed = w_valid;

  // The top registers busy before the block gate, so busy in one cycle
  // enables the edge at the end of the next. R and X therefore cover the
  // edges that W and an eviction after the last operation need.
  assign busy = r_valid || x_valid;

  // Check only once the core reset has acted, because the flops hold any
  // value from power-up until its first edge.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // check that no fill or snoop write meets a copy of its slot in the pipeline
  always_ff @(posedge clk) begin
    if (reset_seen && !reset && line_write_valid) begin
      assert (!(wl_dirty && wl_slot == line_write_slot) && !(r_valid && r_slot == line_write_slot) && !(x_valid && x_slot == line_write_slot))
        else $error("execution_pipeline: slot %0d written while its line is in the pipeline", line_write_slot);
    end
  end

endmodule
