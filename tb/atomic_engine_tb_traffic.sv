// Request generators

package traffic_pkg;
  import atomic_engine_tb_pkg::*;
  import reference_model_pkg::*;

  logic [41:0] hot_lines[$];
  logic [41:0] spread_lines[$];
  int plan_percent = 30;
  int dirty_percent = 35;
  int error_percent = 0;

  // static methods, since Verilator compiles class methods out of line
  class traffic;

    // a request offered now, with no plan
    static function request_record request_now(input logic [41:0] line, input int kind, input int operation, input int size,
                                                  input int offset, input int choice);
      request_record r;
      r = model::new_request(line, kind, operation, size, offset, choice);
      r.offer_cycle = cycle + 1;
      r.handoff_cycle = cycle + 1;
      return r;
    endfunction

    // operand value at the target bytes
    static function void set_operand(input request_record r, input logic [63:0] value);
      int lane;
      lane = int'(r.address[4:0]);
      for (int k = 0; k < (1 << r.size) && k < 8; k++) begin
        r.beat[8 * (lane + k) +: 8] = value[8 * k +: 8];
      end
    endfunction

    static function logic [41:0] new_line();
      logic [41:0] line;
      forever begin
        line = {10'($urandom()), $urandom()};
        if (!lines.exists(line)) begin
          return line;
        end
      end
    endfunction

    static function void choose_lines(input int hot, input int spread);
      hot_lines.delete();
      spread_lines.delete();
      repeat (hot) begin
        hot_lines.push_back(new_line());
      end
      repeat (spread) begin
        spread_lines.push_back(new_line());
      end
    endfunction

    // offset aligned as the interface requires
    static function int aligned_offset(input int kind, input int size);
      int align;
      align = (kind == KIND_COMPARE) ? (1 << size) / 2 : 1 << size;
      return random_range(0, 63) & ~(align - 1);
    endfunction

    static function int random_size(input int kind);
      return (kind == KIND_COMPARE) ? random_range(1, 5) : random_range(0, 3);
    endfunction

    static function int random_kind();
      int pick;
      pick = random_range(0, 99);
      if (pick < 25) begin
        return KIND_STORE;
      end
      if (pick < 55) begin
        return KIND_LOAD;
      end
      if (pick < 70) begin
        return KIND_SWAP;
      end
      return KIND_COMPARE;
    endfunction

    static function request_record random_request(input logic [41:0] line);
      int kind;
      int size;
      kind = random_kind();
      size = random_size(kind);
      return model::new_request(line, kind, random_range(0, 7), size, aligned_offset(kind, size), COMPARE_RANDOM);
    endfunction

    // a snoop round, dirty data or a check-bit error for a line that the slice owns again
    static function void maybe_plan(input request_record r);
      logic [63:0] sharers;
      int word;
      int bit_a;
      int bit_b;
      if (!model::line_idle(r.line) || !chance(plan_percent)) begin
        return;
      end
      sharers = model::random_sharers();
      model::plan_snoops(r, sharers, (sharers != 0 && chance(dirty_percent)) ? model::pick_core(sharers) : -1);
      if (r.dirty_core < 0 && chance(error_percent)) begin
        word = random_range(0, 7);
        bit_a = random_range(0, 71);
        bit_b = (bit_a + random_range(1, 70)) % 72;
        r.error_mask[72 * word + bit_a] = 1'b1;
        if (chance(40)) begin
          r.error_mask[72 * word + bit_b] = 1'b1;
        end
      end
    endfunction

    static function void place(input request_record r, input longint offer, input int handoff_spread);
      r.offer_cycle = offer;
      r.handoff_cycle = offer + longint'(random_range(-handoff_spread, handoff_spread));
      if (!r.has_plan) begin
        maybe_plan(r);
      end
      model::issue(r);
    endfunction

    // a run on one hot line: counters, or compare-and-swap with the current value
    static function longint hot_run(input logic [41:0] line, input int length, input bit swap_run, input longint offer,
                                       input int spacing, input int group);
      request_record r;
      int offset;
      int size;
      size = swap_run ? random_range(4, 5) : 3;
      offset = swap_run ? random_range(0, 1) * ((1 << size) / 2) : 8 * random_range(0, 7);
      repeat (length) begin
        if (swap_run && chance(75)) begin
          r = model::new_request(line, KIND_COMPARE, 0, size, offset, chance(80) ? COMPARE_MATCH : COMPARE_MISMATCH);
        end else if (chance(50)) begin
          r = model::new_request(line, KIND_LOAD, OPERATION_ADD, 3, offset & ~7, COMPARE_RANDOM);
        end else if (!swap_run && chance(60)) begin
          r = model::new_request(line, KIND_STORE, OPERATION_ADD, 3, offset & ~7, COMPARE_RANDOM);
        end else begin
          r = random_request(line);
        end
        r.group = group;
        place(r, offer, 4);
        offer += longint'(spacing);
      end
      return offer;
    endfunction

    // operations spread over several lines in turn
    static function longint spread_run(input int length, input longint offer, input int spacing);
      request_record r;
      int start;
      start = random_range(0, spread_lines.size() - 1);
      for (int i = 0; i < length; i++) begin
        r = random_request(spread_lines[(start + i) % spread_lines.size()]);
        place(r, offer, 6);
        offer += longint'(spacing);
      end
      return offer;
    endfunction

    // one segment of the full-load mix: mostly runs on hot lines, some spread operations
    static function longint mixed_segment(input longint offer, input int spacing, output int length);
      if (chance(75)) begin
        length = random_range(16, 48);
        return hot_run(hot_lines[random_range(0, hot_lines.size() - 1)], length, chance(40), offer, spacing, 0);
      end
      length = random_range(8, 24);
      return spread_run(length, offer, spacing);
    endfunction

    // random traffic over a small set of lines
    static function longint random_stream(input int count, input longint offer, input int gap_max);
      request_record r;
      logic [41:0] line;
      for (int i = 0; i < count; i++) begin
        line = spread_lines[random_range(0, spread_lines.size() - 1)];
        r = random_request(line);
        place(r, offer, 12);
        offer += longint'(random_range(1, gap_max));
      end
      return offer;
    endfunction

  endclass

endpackage
