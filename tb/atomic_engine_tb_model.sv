// Far atomic engine reference model

package reference_model_pkg;
  import atomic_engine_tb_pkg::*;

  localparam int REQUESTERS = 8;
  localparam logic [6:0] REQUESTER_BASE = 7'h20;

  // run state; outputs are judged only while the core is active
  longint cycle = 0;
  int failures = 0;
  int failure_limit = 4;
  bit core_active = 1'b0;
  longint active_cycle = 0;

  // bench settings, changed by the tests while they run
  logic [6:0] node_id = '0;
  logic [6:0] core_base = '0;
  int credit_mode [3] = '{0, 0, 0};
  int credit_percent = 100;
  int inbound_send_percent = 100;
  int handoff_percent = 100;
  int release_ready_percent = 100;
  int read_ready_percent = 100;
  int write_ready_percent = 100;
  int rdata_percent = 100;
  int read_latency_min = 2;
  int read_latency_max = 6;
  longint read_hold_until = 0;
  int operand_delay_min = 1;
  int operand_delay_max = 4;
  int snoop_delay_min = 2;
  int snoop_delay_max = 12;
  int far_percent = 0;
  int handoff_plan_percent = 0;
  int handoff_dirty_percent = 0;

  // A BIST may be running from the START write until STATUS shows it done, so the receive link may wait in ACTIVATE
  bit bist_window = 1'b0;
  longint bist_window_end = 0;

  // outbound credit modes
  localparam int CREDIT_FREE = 0;
  localparam int CREDIT_RANDOM = 1;
  localparam int CREDIT_WITHHELD = 2;
  localparam int CREDIT_SINGLE = 3;

  function automatic void fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    failures++;
    if (failures >= failure_limit) begin
      $display("BENCH FAIL after %0d errors", failures);
      $finish;
    end
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(high - low, 0));
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  function automatic logic [511:0] random_line_data();
    logic [511:0] data;
    for (int i = 0; i < 16; i++) begin
      data[32 * i +: 32] = $urandom();
    end
    return data;
  endfunction

  class request_record;
    int index;
    int position;
    logic [6:0] source;
    logic [7:0] txn_id;
    logic [5:0] opcode;
    int kind;
    int operation;
    logic [2:0] size;
    logic [47:0] address;
    logic [41:0] line;
    logic [255:0] beat;
    logic [31:0] enable;
    int compare_choice;
    longint offer_cycle;
    longint handoff_cycle;
    int operand_delay;
    bit operand_hold;
    int group;
    int latency_limit;
    bit mispaired;
    int expect_early;

    // plan for a hand-off of an idle line
    bit has_plan;
    logic [63:0] sharers;
    int dirty_core;
    logic [511:0] dirty_data;
    bit dirty_upper_first;
    bit slice_write;
    logic [511:0] slice_data;
    logic [575:0] error_mask;

    // answer delays of a fresh hand-off's snoops and read, when not negative
    int snoop_delay;
    int fill_delay;

    // prediction
    logic [127:0] expected_old;
    bit expected_error;
    logic [575:0] line_after;
    logic [575:0] line_before;

    // progress
    bit request_sent;
    bit handoff_presented;
    bit handoff_accepted;
    bit fresh;
    logic [63:0] handoff_sharers;
    bit dbid_seen;
    logic [7:0] dbid;
    bit early;
    bit operand_sent;
    bit done;
    bit released;
    longint operand_cycle;
    longint sent_cycle;
    longint dbid_cycle;
    longint done_cycle;
    longint released_cycle;

    // snoop round and data arrival of a fresh hand-off
    logic [63:0] snooped;
    int last_snooped_core;
    int answers;
    longint last_answer_cycle;
    logic [7:0] snoop_entry;
    int dirty_halves;
    longint dirty_cycle;
    bit read_tagged;
    bit fill_seen;
    longint fill_cycle;
    bit latency_measured;

    // start of the first-response interval
    longint handoff_offer_cycle;
    longint trigger_cycle;
    bit trigger_seen;
    longint dbid_deadline;
    bit read_offered;
    longint read_offer_cycle;
    bit fill_offered;
    longint fill_offer_cycle;
    longint operand_wait_cycle;
    longint dirty_start;
    longint previous_read_accept;
    longint interval_start;
    longint shifted_start;
    longint complete_cycle;
    longint data_start;
    longint operand_start;
    int first_response;
    int first_response_raw;

    // every field set here, since gate-level runs start the bench from random values
    function new();
      index = 0;
      position = 0;
      compare_choice = COMPARE_RANDOM;
      operand_delay = 0;
      operand_hold = 1'b0;
      group = 0;
      latency_limit = 0;
      mispaired = 1'b0;
      expect_early = -1;
      snoop_delay = -1;
      fill_delay = -1;
      has_plan = 1'b0;
      sharers = '0;
      dirty_core = -1;
      dirty_data = '0;
      dirty_upper_first = 1'b0;
      slice_write = 1'b0;
      slice_data = '0;
      error_mask = '0;
      line_before = '0;
      expected_old = '0;
      expected_error = 1'b0;
      request_sent = 1'b0;
      handoff_presented = 1'b0;
      handoff_accepted = 1'b0;
      fresh = 1'b0;
      handoff_sharers = '0;
      dbid_seen = 1'b0;
      dbid = '0;
      early = 1'b0;
      operand_sent = 1'b0;
      done = 1'b0;
      released = 1'b0;
      operand_cycle = 0;
      sent_cycle = 0;
      dbid_cycle = 0;
      done_cycle = 0;
      released_cycle = 0;
      snooped = '0;
      last_snooped_core = -1;
      answers = 0;
      last_answer_cycle = 0;
      snoop_entry = '0;
      dirty_halves = 0;
      dirty_cycle = 0;
      read_tagged = 1'b0;
      fill_seen = 1'b0;
      fill_cycle = 0;
      latency_measured = 1'b0;
      handoff_offer_cycle = 0;
      trigger_cycle = 0;
      trigger_seen = 1'b0;
      dbid_deadline = 0;
      read_offered = 1'b0;
      read_offer_cycle = 0;
      fill_offered = 1'b0;
      fill_offer_cycle = 0;
      operand_wait_cycle = -1;
      dirty_start = 0;
      previous_read_accept = -1;
      interval_start = 0;
      shifted_start = 0;
      complete_cycle = 0;
      data_start = 0;
      operand_start = 0;
      first_response = -1;
      first_response_raw = -1;
    endfunction
  endclass

  class line_record;
    logic [41:0] line;
    logic [15:0] location;
    logic [575:0] stored;
    request_record requests[$];
    int accepted;
    int released;
    int open;
    request_record current_fresh;
    int retiring;

    function new();
      accepted = 0;
      released = 0;
      open = 0;
      retiring = 0;
      current_fresh = null;
    endfunction
  endclass

  // model state
  request_record requests[$];
  int next_request = 0;
  int next_handoff = 0;
  line_record lines[logic [41:0]];
  logic [41:0] line_at_location[int];
  logic [575:0] memory[int];
  request_record by_transaction[logic [14:0]];
  request_record awaiting_operand[int];
  int next_location = 'h0100;
  int writes_pending = 0;
  logic [15:0] write_location[$];
  logic [575:0] write_data[$];
  longint group_first[int];
  longint group_last[int];
  int group_count[int];
  int snoop_latency_max = 0;
  int snoop_latency_raw_max = 0;
  int snoop_latency_shifted_max = 0;
  int latency_checked = 0;
  int latency_exempt = 0;
  int latency_misses = 0;
  int operations_done = 0;
  int operations_taken = 0;

  // engine state as seen from the ports, kept for the first-response start
  int active_lines = 0;
  int retiring_lines = 0;
  int reads_in_flight = 0;
  longint last_read_accept = -1;
  int slots_in_use = 0;
  int next_dbid = 0;
  longint held_total = 0;
  longint refusal_total = 0;
  longint held_history[$];
  longint refusal_history[$];
  longint dat_in_total = 0;
  longint dat_in_history[$];
  longint zero_credit_cycle [3] = '{-1, -1, -1};
  request_record first_done[$];
  request_record first_waiting[$];
  longint write_accept_cycle[$];
  longint write_retire_min[$];
  longint dbid_slack_min = 1000000;
  int late_dbid_misses = 0;
  int late_read_misses = 0;
  int slow_misses = 0;
  int largest_miss = 0;
  int misses_shown = 3;
  int early_count = 0;
  int late_count = 0;
  int id_misses [3] = '{0, 0, 0};

  // static methods, since Verilator compiles class methods out of line
  class model;

    // line records, each at its own data-array location
    static function line_record line_for(input logic [41:0] line);
      line_record record;
      if (lines.exists(line)) begin
        return lines[line];
      end
      record = new();
      record.line = line;
      record.location = 16'(next_location);
      next_location = (next_location + 37) & 'hFFFF;
      if (!memory.exists(int'(record.location))) begin
        memory[int'(record.location)] = encode_line(random_line_data());
      end
      record.stored = memory[int'(record.location)];
      line_at_location[int'(record.location)] = line;
      lines[line] = record;
      return record;
    endfunction

    static function bit line_idle(input logic [41:0] line);
      line_record record;
      record = line_for(line);
      return record.released == record.requests.size();
    endfunction

    // a free TxnID of one requester
    static function void choose_transaction(input request_record r);
      logic [14:0] key;
      forever begin
        r.source = REQUESTER_BASE + 7'($urandom_range(REQUESTERS - 1, 0));
        r.txn_id = 8'($urandom());
        key = {r.source, r.txn_id};
        if (!by_transaction.exists(key)) begin
          by_transaction[key] = r;
          return;
        end
      end
    endfunction

    // a request with a random operand; the caller may change delays and plan before issue
    static function request_record new_request(input logic [41:0] line, input int kind, input int operation, input int size,
                                                  input int offset, input int compare_choice);
      request_record r;
      int outbound;
      int base;
      r = new();
      r.kind = kind;
      r.operation = operation;
      r.opcode = opcode_of(kind, operation);
      r.size = 3'(size);
      r.line = line;
      r.address = {line, 6'(offset)};
      r.compare_choice = compare_choice;
      choose_transaction(r);
      r.offer_cycle = cycle;
      r.handoff_cycle = cycle;
      r.operand_delay = chance(far_percent) ? operand_delay_max : random_range(operand_delay_min, operand_delay_max);
      outbound = 1 << size;
      base = (kind == KIND_COMPARE) ? (offset & ~(outbound - 1)) & 31 : offset & 31;
      r.beat = '0;
      r.enable = '0;
      for (int k = 0; k < outbound; k++) begin
        r.beat[8 * (base + k) +: 8] = 8'($urandom());
        r.enable[base + k] = 1'b1;
      end
      return r;
    endfunction

    // a snoop plan, allowed only while the line is idle so that its hand-off is surely fresh
    static function void plan_snoops(input request_record r, input logic [63:0] sharers, input int dirty_core);
      if (dirty_core >= 0 && !sharers[dirty_core]) begin
        fail($sformatf("bench error: dirty core %0d is not a sharer", dirty_core));
      end
      r.has_plan = 1'b1;
      r.sharers = sharers;
      r.dirty_core = dirty_core;
      r.dirty_data = random_line_data();
      r.dirty_upper_first = 1'($urandom());
    endfunction

    static function logic [63:0] random_sharers();
      int pattern;
      logic [63:0] sharers;
      pattern = random_range(0, 99);
      sharers = '0;
      if (pattern < 45) begin
        return '0;
      end
      if (pattern < 75) begin
        sharers[random_range(0, 63)] = 1'b1;
        return sharers;
      end
      if (pattern < 97) begin
        repeat (random_range(2, 6)) begin
          sharers[random_range(0, 63)] = 1'b1;
        end
        return sharers;
      end
      return '1;
    endfunction

    static function int pick_core(input logic [63:0] sharers);
      int cores[$];
      for (int i = 0; i < 64; i++) begin
        if (sharers[i]) begin
          cores.push_back(i);
        end
      end
      return cores[random_range(0, cores.size() - 1)];
    endfunction

    // target bytes of a request
    static function int target_bytes(input request_record r);
      return inbound_bytes(r.opcode, r.size);
    endfunction

    // view of the stored line as the engine reads it
    static function void read_line(input logic [575:0] stored, output logic [511:0] data, output logic [7:0] bad);
      logic [63:0] corrected;
      for (int w = 0; w < 8; w++) begin
        bad[w] = decode_word(stored[72 * w +: 72], corrected) == 2;
        data[64 * w +: 64] = bad[w] ? stored[72 * w +: 64] : corrected;
      end
    endfunction

    // apply one request to its line, in REQ order
    static function void evaluate(input request_record r, input line_record l);
      logic [511:0] data;
      logic [7:0] bad;
      logic [127:0] old;
      logic [127:0] operand;
      logic [127:0] swap;
      logic [127:0] result;
      logic [127:0] mask;
      int offset;
      int count;
      int first_word;
      int last_word;
      int lane;
      int other;

      // apply the plan of a fresh hand-off
      r.line_before = l.stored;
      if (r.has_plan) begin
        l.stored = normalize_line(l.stored);
        if (r.slice_write) begin
          l.stored = encode_line(r.slice_data);
        end
        l.stored = l.stored ^ r.error_mask;
        if (r.dirty_core >= 0) begin
          l.stored = encode_line(r.dirty_data);
        end
      end

      read_line(l.stored, data, bad);
      offset = int'(r.address[5:0]);
      count = target_bytes(r);
      first_word = offset / 8;
      last_word = (offset + count - 1) / 8;
      mask = byte_mask(count);
      old = 128'(data >> (8 * offset)) & mask;
      lane = offset & 31;
      operand = 128'(r.beat >> (8 * lane)) & mask;

      // compare operand: compare value at Addr, swap value in the other half
      if (r.kind == KIND_COMPARE) begin
        other = ((lane & count) != 0) ? lane - count : lane + count;
        if (r.compare_choice == COMPARE_MATCH || (r.compare_choice == COMPARE_RANDOM && chance(60))) begin
          operand = old;
        end else if (operand == old) begin
          operand[0] = !operand[0];
        end
        for (int k = 0; k < count; k++) begin
          r.beat[8 * (lane + k) +: 8] = operand[8 * k +: 8];
        end
        swap = 128'(r.beat >> (8 * other)) & mask;
      end

      r.expected_old = old;
      r.expected_error = 1'b0;
      for (int w = first_word; w <= last_word; w++) begin
        if (bad[w]) begin
          r.expected_error = 1'b1;
        end
      end

      // new value
      if (!r.expected_error) begin
        case (r.kind)
          KIND_SWAP: result = operand;
          KIND_COMPARE: result = (old == operand) ? swap : old;
          default: result = 128'(apply_operation(r.operation, count, old[63:0], operand[63:0]));
        endcase
        for (int k = 0; k < count; k++) begin
          data[8 * (offset + k) +: 8] = result[8 * k +: 8];
        end
        for (int w = first_word; w <= last_word; w++) begin
          l.stored[72 * w +: 72] = encode_word(data[64 * w +: 64]);
        end
      end
      r.line_after = normalize_line(l.stored);
    endfunction

    // Give a fresh hand-off one to four sharers as it is presented, so that the chance applies to new lines alone.
    // The request and the later ones of its line are evaluated again, which is safe since none has been handed off.
    static function void plan_fresh(input request_record r);
      line_record l;
      logic [63:0] sharers;
      int count;
      l = lines[r.line];
      sharers = '0;
      count = random_range(1, 4);
      while ($countones(sharers) < count) begin
        sharers[random_range(0, 63)] = 1'b1;
      end
      plan_snoops(r, sharers, chance(handoff_dirty_percent) ? pick_core(sharers) : -1);
      l.stored = r.line_before;
      for (int p = r.position; p < l.requests.size(); p++) begin
        evaluate(l.requests[p], l);
      end
    endfunction

    // hand a request to the mesh and tag agents
    static function void issue(input request_record r);
      line_record l;
      l = line_for(r.line);
      if (r.has_plan && l.released != l.requests.size()) begin
        fail($sformatf("bench error: snoop plan on busy line %h", r.line));
      end
      r.index = requests.size();
      r.position = l.requests.size();
      evaluate(r, l);
      l.requests.push_back(r);
      requests.push_back(r);
    endfunction

    // every issued request answered, executed and released
    static function bit drained();
      if (next_request != requests.size() || next_handoff != requests.size() || writes_pending != 0) begin
        return 1'b0;
      end
      foreach (lines[line]) begin
        if (lines[line].released != lines[line].requests.size()) begin
          return 1'b0;
        end
      end
      return operations_done == requests.size();
    endfunction

    static function int outstanding();
      return requests.size() - operations_done;
    endfunction

    // forget every request after a core reset; the data array keeps its contents
    static function void reset_model();
      foreach (requests[i]) begin
        requests[i].done = 1'b1;
      end
      requests.delete();
      lines.delete();
      line_at_location.delete();
      by_transaction.delete();
      awaiting_operand.delete();
      write_location.delete();
      write_data.delete();
      writes_pending = 0;
      next_request = 0;
      next_handoff = 0;
      operations_done = 0;
      operations_taken = 0;
      active_lines = 0;
      retiring_lines = 0;
      reads_in_flight = 0;
      last_read_accept = -1;
      slots_in_use = 0;
      next_dbid = 0;
      first_done.delete();
      first_waiting.delete();
      write_accept_cycle.delete();
      write_retire_min.delete();
    endfunction

  endclass

endpackage
