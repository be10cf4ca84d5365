// Stream and first-response runs

module held_line_tests
  import atomic_engine_tb_pkg::*;
  import reference_model_pkg::*;
  import scoreboard_pkg::*;
  import traffic_pkg::*;
(
  input logic clk
);

  localparam int SLOW_ANSWER = 1000;
  localparam int HELD_RUN = 30;
  localparam int HELD_RUN_GAP = 150;
  localparam int SLOT_RUN = 64;
  localparam int SLOT_RUN_START = 20;
  localparam int OTHER_OPERATION_CYCLES = 5;
  localparam int OPERAND_TO_RESPONSE = 9;
  localparam int TOGETHER_LINES = 39;
  localparam int RANDOM_LINES = 90;
  localparam int RANDOM_REQUESTS = 800;
  localparam int STREAM_GROUP = 900;

  // traffic of the held-line and burst cases
  localparam int HELD_ROUNDS = 4;
  localparam int BURST_CASE_REQUESTS = 80000;
  localparam int BURST_CASE_LINES = 90;
  localparam int OFFER_PERCENT = 85;
  localparam int BURST_PERCENT = 10;
  localparam int BURST_MIN = 8;
  localparam int BURST_MAX = 80;
  localparam int WIDE_COMPARE_PERCENT = 30;
  localparam int SHARED_PERCENT = 60;
  localparam int DIRTY_PERCENT = 40;
  localparam int READ_ERROR_PERCENT = 15;
  localparam int SNOOP_ANSWER_MIN = 2;
  localparam int SNOOP_ANSWER_MAX = 24;
  localparam int READ_ANSWER_MIN = 2;
  localparam int READ_ANSWER_MAX = 12;

  // Shapes of these cases come from a generator of their own, so that they do not move with the agents' draws
  longint unsigned stimulus = 64'd1;

  function automatic void seed_stimulus(input int value);
    stimulus = 64'h9E37_79B9_7F4A_7C15 ^ (64'(value) * 64'hBF58_476D_1CE4_E5B9);
  endfunction

  function automatic int draw(input int low, input int high);
    stimulus ^= stimulus << 13;
    stimulus ^= stimulus >> 7;
    stimulus ^= stimulus << 17;
    if (high <= low) begin
      return low;
    end
    return low + int'(stimulus % 64'(high - low + 1));
  endfunction

  function automatic void offer_at(input request_record r, input longint offer, input int operand_delay);
    r.offer_cycle = offer;
    r.handoff_cycle = offer;
    r.operand_delay = operand_delay;
    model::issue(r);
  endfunction

  // an 8-byte request of a random type at an aligned offset
  function automatic request_record narrow_request(input logic [41:0] line);
    int kind;
    kind = draw(KIND_STORE, KIND_COMPARE);
    if (kind == KIND_COMPARE) begin
      return model::new_request(line, kind, 0, 3, 4 * draw(0, 15), (draw(0, 3) > 0) ? COMPARE_MATCH : COMPARE_MISMATCH);
    end
    return model::new_request(line, kind, draw(0, 7), 3, 8 * draw(0, 7), COMPARE_RANDOM);
  endfunction

  // the response that completes an operation: CompDBIDResp for an early store, else Comp or CompData
  function automatic longint answered_at(input request_record r);
    return r.early ? r.dbid_cycle : r.done_cycle;
  endfunction

  // Line H takes two loads and waits for a slow core's SnpResp, or for a fill that the data array answers late, so it
  // is the next line of the stream buffer. Line R then takes 30 requests of 8 bytes, one a cycle, and streams. Its first
  // operand comes at the shortest delay, so that its last requests join after its first operation has issued. By the
  // Throughput section a run of up to 8 bytes keeps one operation a cycle while other lines have operations
  // outstanding, and a late operand pauses it only by its lateness. So once R's first response has left and every
  // operand has arrived, with 9 cycles from an operand to its response, the responses still owed leave one a cycle.
  // A late fill of H holds every later read back, so R takes both halves as dirty snoop data.
  task automatic stream_past_waiting_line(input bit slow_fill);
    request_record head;
    request_record r;
    request_record run[$];
    logic [41:0] waiting_line;
    logic [41:0] run_line;
    longint offer;
    longint first;
    longint ready;
    longint last;
    int core;
    int after;
    int answered;
    string cause;
    waiting_line = traffic::new_line();
    run_line = traffic::new_line();
    offer = cycle + 2;
    core = draw(0, 63);
    head = model::new_request(waiting_line, KIND_LOAD, OPERATION_ADD, 3, 8 * draw(0, 7), COMPARE_RANDOM);
    if (slow_fill) begin
      model::plan_snoops(head, '0, -1);
      head.fill_delay = SLOW_ANSWER;
    end else begin
      model::plan_snoops(head, 64'h1 << core, -1);
      head.snoop_delay = SLOW_ANSWER;
    end
    offer_at(head, offer, draw(OPERAND_DELAY_MIN, OPERAND_DELAY_MAX));
    offer_at(model::new_request(waiting_line, KIND_LOAD, OPERATION_ADD, 3, 8 * draw(0, 7), COMPARE_RANDOM), offer + 1,
             draw(OPERAND_DELAY_MIN, OPERAND_DELAY_MAX));

    // the run on R
    offer += HELD_RUN_GAP;
    for (int i = 0; i < HELD_RUN; i++) begin
      r = narrow_request(run_line);
      if (i == 0) begin
        core = (core + draw(1, 63)) % 64;
        model::plan_snoops(r, slow_fill ? 64'h1 << core : '0, slow_fill ? core : -1);
        r.snoop_delay = draw(3, 16);
      end
      offer_at(r, offer + longint'(i), (i == 0) ? OPERAND_DELAY_MIN : draw(OPERAND_DELAY_MIN, OPERAND_DELAY_MAX));
      run.push_back(r);
    end
    cause = slow_fill ? "its fill, which the data array answers" : "the SnpResp of a core, which answers";
    $display("stream case: line H %h waits for %s %0d cycles late, line R %h takes %0d requests from cycle %0d",
             waiting_line, cause, SLOW_ANSWER, run_line, HELD_RUN, offer);

    // wait for R alone, then for the rest
    while (cycle < offer + HELD_RUN + SLOW_ANSWER + 500) begin
      answered = 0;
      foreach (run[i]) begin
        answered += int'(run[i].done || run[i].early);
      end
      if (answered == HELD_RUN) begin
        break;
      end
      atomic_engine_tb.wait_cycles(1);
    end

    // R's owed responses against one a cycle from the cycle in which its first has left and its operands are in
    first = answered_at(run[0]);
    ready = first;
    foreach (run[i]) begin
      if (run[i].operand_sent && run[i].operand_cycle + OPERAND_TO_RESPONSE > ready) begin
        ready = run[i].operand_cycle + OPERAND_TO_RESPONSE;
      end
    end
    last = first;
    after = 0;
    answered = 0;
    foreach (run[i]) begin
      if (run[i].done || run[i].early) begin
        answered++;
        last = (answered_at(run[i]) > last) ? answered_at(run[i]) : last;
        after += int'(answered_at(run[i]) > ready);
      end
    end
    $display("stream case: R answered %0d of %0d, first at cycle %0d, ready from cycle %0d, last at cycle %0d, %0d owed then",
             answered, HELD_RUN, first, ready, last, after);
    if (answered < HELD_RUN || last > ready + longint'(after)) begin
      fail($sformatf("line R stopped streaming while line H, the next line, waited for %s late: R's first response had left and every operand had arrived by cycle %0d, and its %0d responses still owed then left by cycle %0d, not one a cycle by cycle %0d (%0d of %0d answered)",
                     cause, ready, after + HELD_RUN - answered, last, ready + longint'(after), answered, HELD_RUN));
    end
    atomic_engine_tb.drain(SLOW_ANSWER + 3000);
    $display("stream case with a %s done at cycle %0d", slow_fill ? "slow fill" : "slow core", cycle);
  endtask

  // Lines o1 and o2 each take a head and a second load with the largest operand delay. Twenty cycles later line R takes
  // 64 request slots, one a cycle, every eighth of them a load for o2. R's first operand comes at the largest delay, so
  // no later operand holds the run back, and by the Throughput section its run of up to 8 bytes keeps one operation a
  // cycle while other lines have operations outstanding. An operation of o1 or o2 that issues inside the run also
  // takes its DAT-in cycle and the eviction and new read of R's line, for which the bound allows five cycles.
  task automatic run_beside_other_lines(input int kind, input int group, output string miss);
    request_record r;
    request_record others[$];
    request_record run[$];
    logic [41:0] first_other;
    logic [41:0] second_other;
    logic [41:0] run_line;
    longint offer;
    longint first;
    longint last;
    longint allowed;
    int interleaved;
    first_other = traffic::new_line();
    second_other = traffic::new_line();
    run_line = traffic::new_line();
    offer = cycle + 2;
    for (int i = 0; i < 4; i++) begin
      r = model::new_request((i < 2) ? first_other : second_other, KIND_LOAD, draw(0, 7), 3, 8 * draw(0, 7), COMPARE_RANDOM);
      offer_at(r, offer + longint'(i), OPERAND_DELAY_MAX);
      others.push_back(r);
    end
    offer += SLOT_RUN_START;
    for (int i = 0; i < SLOT_RUN; i++) begin
      if (i % 8 == 7) begin
        r = model::new_request(second_other, KIND_LOAD, draw(0, 7), 3, 8 * draw(0, 7), COMPARE_RANDOM);
        offer_at(r, offer + longint'(i), draw(OPERAND_DELAY_MIN, OPERAND_DELAY_MAX));
        others.push_back(r);
      end else begin
        if (kind == KIND_COMPARE) begin
          r = model::new_request(run_line, kind, 0, 3, 4 * draw(0, 15), (draw(0, 3) > 0) ? COMPARE_MATCH : COMPARE_MISMATCH);
        end else begin
          r = model::new_request(run_line, kind, draw(0, 7), 3, 8 * draw(0, 7), COMPARE_RANDOM);
        end
        r.group = group;
        offer_at(r, offer + longint'(i), (run.size() == 0) ? OPERAND_DELAY_MAX : draw(OPERAND_DELAY_MIN, OPERAND_DELAY_MAX));
        run.push_back(r);
      end
    end
    atomic_engine_tb.drain(3000);

    // operations of o1 and o2 answered between R's first and last response
    first = group_first.exists(group) ? group_first[group] : 0;
    last = group_last.exists(group) ? group_last[group] : 0;
    interleaved = 0;
    foreach (others[i]) begin
      interleaved += int'(others[i].done && others[i].done_cycle > first && others[i].done_cycle < last);
    end
    allowed = longint'(run.size() - 1 + OTHER_OPERATION_CYCLES * interleaved);
    $display("slot run of %s: %0d operations in %0d cycles, %0d cycles per 100, %0d operations of o1 and o2 between, bound %0d cycles",
             kind_name(kind), run.size(), last - first, scoreboard::group_figure(group), interleaved, allowed);
    miss = "";
    if (!group_count.exists(group) || group_count[group] != run.size() || last - first > allowed) begin
      miss = $sformatf("%s %0d cycles against %0d", kind_name(kind), last - first, allowed);
    end
  endtask

  // a held line that can issue beside a streaming or next line that cannot
  task automatic stream();
    int kinds [3];
    string miss;
    string misses;
    seed_stimulus(atomic_engine_tb.seed);
    if (atomic_engine_tb.watchdog_limit < cycle + 20000) begin
      atomic_engine_tb.watchdog_limit = cycle + 20000;
    end
    atomic_engine_tb.nominal_settings();
    stream_past_waiting_line(1'b0);
    stream_past_waiting_line(1'b1);
    kinds = '{KIND_LOAD, KIND_SWAP, KIND_COMPARE};
    misses = "";
    foreach (kinds[k]) begin
      run_beside_other_lines(kinds[k], STREAM_GROUP + k, miss);
      if (miss != "") begin
        misses = (misses == "") ? miss : {misses, ", ", miss};
      end
    end
    if (misses != "") begin
      fail($sformatf("runs of 56 operations of 8 bytes on line R waited while line o2 held the stream without its next operand: %s",
                     misses));
    end
    $display("stream cases done at cycle %0d", cycle);
  endtask

  // first responses of the lines issued from a request index on, against the bound of the interface specification
  function automatic void judge_first_responses(input string name, input int since, input int slow, input int late_dbid,
                                              input int late_read);
    int judged;
    int late;
    int largest;
    judged = 0;
    late = 0;
    largest = 0;
    for (int i = since; i < requests.size(); i++) begin
      if (requests[i].latency_measured) begin
        judged++;
        late += int'(requests[i].first_response > FIRST_RESPONSE_LIMIT);
        largest = (requests[i].first_response > largest) ? requests[i].first_response : largest;
      end
    end
    $display("first responses of %s: %0d lines judged, %0d later than %0d cycles, largest %0d", name, judged, late,
             FIRST_RESPONSE_LIMIT, largest);
    $display("  late from the last input %0d, after a late DBIDResp %0d, after a late read %0d, after a credit wait %0d",
             slow_misses - slow, late_dbid_misses - late_dbid, late_read_misses - late_read,
             late - (slow_misses - slow) - (late_dbid_misses - late_dbid) - (late_read_misses - late_read));
    if (late > 0) begin
      fail($sformatf("%s: %0d of %0d new lines answered later than %0d cycles after the later of their last snoop response, fill and first operand, allowance included, largest %0d",
                     name, late, judged, FIRST_RESPONSE_LIMIT, largest));
    end
  endfunction

  // New lines, each with one sharer, a third of them dirty, and one 8-byte request. Their snoop answers are held until
  // the table is full and then released within 4 to 60 cycles.
  task automatic hold_round(input int count);
    request_record r;
    request_record round[$];
    int core;
    int snooped;
    int still;
    atomic_engine_tb.mesh.park_snoop_answers(1'b1);
    for (int i = 0; i < count; i++) begin
      r = narrow_request(traffic::new_line());
      core = draw(0, 63);
      model::plan_snoops(r, 64'h1 << core, (i % 3 == 0) ? core : -1);
      r.snoop_delay = draw(4, 60);
      offer_at(r, cycle + 2 + longint'(i), draw(OPERAND_DELAY_MIN, OPERAND_DELAY_MAX));
      round.push_back(r);
    end

    // release once the snoops stop
    snooped = 0;
    still = 0;
    while (still < 40 && cycle < round[0].offer_cycle + 2000) begin
      atomic_engine_tb.wait_cycles(1);
      still = (snooped == count_snooped(round)) ? still + 1 : 0;
      snooped = count_snooped(round);
    end
    atomic_engine_tb.mesh.park_snoop_answers(1'b0);
    foreach (round[i]) begin
      if (round[i].snooped != 0) begin
        atomic_engine_tb.mesh.release_parked(round[i], cycle + longint'(draw(4, 60)));
      end
    end
    $display("first-response case: snoop answers of %0d of %0d lines released from cycle %0d", snooped, count, cycle);
    atomic_engine_tb.drain(4000);
  endtask

  // one round of 39 lines
  task automatic lines_held_together();
    int since;
    int slow;
    int late_dbid;
    int late_read;
    since = requests.size();
    slow = slow_misses;
    late_dbid = late_dbid_misses;
    late_read = late_read_misses;
    hold_round(TOGETHER_LINES);
    judge_first_responses("lines held together", since, slow, late_dbid, late_read);
  endtask

  function automatic int count_snooped(ref request_record round[$]);
    int count;
    count = 0;
    foreach (round[i]) begin
      count += int'(round[i].snooped != 0);
    end
    return count;
  endfunction

  // Random requests at 0.85 a cycle over 90 lines, 30% of them 32-byte AtomicCompare, with 60% of new lines snooped and
  // 40% of those dirty, and no port stalled
  task automatic random_at_high_rate();
    request_record r;
    logic [41:0] pool[$];
    logic [63:0] sharers;
    int since;
    int kind;
    int size;
    int align;
    int core;
    int slow;
    int late_dbid;
    int late_read;
    since = requests.size();
    slow = slow_misses;
    late_dbid = late_dbid_misses;
    late_read = late_read_misses;
    for (int i = 0; i < RANDOM_LINES; i++) begin
      pool.push_back(traffic::new_line());
    end
    $display("first-response case: %0d requests over %0d lines from cycle %0d", RANDOM_REQUESTS, RANDOM_LINES, cycle);
    for (int i = 0; i < RANDOM_REQUESTS; ) begin
      if (requests.size() - next_request < 8 && draw(0, 99) < 85) begin
        if (draw(0, 99) < 30) begin
          kind = KIND_COMPARE;
          size = 5;
        end else begin
          kind = draw(KIND_STORE, KIND_COMPARE);
          size = (kind == KIND_COMPARE) ? draw(1, 4) : draw(0, 3);
        end
        align = (kind == KIND_COMPARE) ? (1 << size) / 2 : 1 << size;
        r = model::new_request(pool[draw(0, RANDOM_LINES - 1)], kind, draw(0, 7), size, draw(0, 63) & ~(align - 1),
                               COMPARE_RANDOM);
        if (model::line_idle(r.line) && draw(0, 99) < 60) begin
          sharers = '0;
          core = -1;
          repeat (draw(1, 4)) begin
            core = draw(0, 63);
            sharers[core] = 1'b1;
          end
          model::plan_snoops(r, sharers, (draw(0, 99) < 40) ? core : -1);
          r.snoop_delay = draw(3, 16);
        end
        offer_at(r, cycle + 1, draw(OPERAND_DELAY_MIN, OPERAND_DELAY_MAX));
        i++;
      end
      atomic_engine_tb.wait_cycles(1);
    end
    atomic_engine_tb.drain(8000);
    judge_first_responses("random traffic at 0.85 a cycle", since, slow, late_dbid, late_read);
  endtask

  // first responses of many lines that turn held close together
  task automatic first_response();
    seed_stimulus(atomic_engine_tb.seed + 100);
    if (atomic_engine_tb.watchdog_limit < cycle + 30000) begin
      atomic_engine_tb.watchdog_limit = cycle + 30000;
    end
    atomic_engine_tb.nominal_settings();
    lines_held_together();
    random_at_high_rate();
    atomic_engine_tb.nominal_settings();
    $display("first-response cases done at cycle %0d", cycle);
  endtask

  // Case A: rounds of N - 1 new lines held together, each with one sharer and one request
  task automatic first_response_held();
    int since;
    int slow;
    int late_dbid;
    int late_read;
    seed_stimulus(atomic_engine_tb.seed + 200);
    if (atomic_engine_tb.watchdog_limit < cycle + 30000) begin
      atomic_engine_tb.watchdog_limit = cycle + 30000;
    end
    atomic_engine_tb.nominal_settings();
    since = requests.size();
    slow = slow_misses;
    late_dbid = late_dbid_misses;
    late_read = late_read_misses;
    for (int round = 0; round < HELD_ROUNDS; round++) begin
      hold_round(PENDING_LINES - 1);
    end
    judge_first_responses($sformatf("case A, %0d rounds of %0d lines held together", HELD_ROUNDS, PENDING_LINES - 1), since,
                          slow, late_dbid, late_read);
    $display("first-response case A done at cycle %0d", cycle);
  endtask

  // Case B: random traffic at 0.85 a cycle over 90 lines, with bursts of 8 to 80 requests to one line, wide compares,
  // sharers, dirty copies and check-bit errors on new lines, and no port stalled
  task automatic first_response_bursts();
    request_record r;
    logic [41:0] pool[$];
    logic [41:0] line;
    logic [41:0] burst_line;
    logic [63:0] sharers;
    int burst_left;
    int bursts;
    int since;
    int kind;
    int size;
    int align;
    int core;
    int word;
    int slow;
    int late_dbid;
    int late_read;
    seed_stimulus(atomic_engine_tb.seed + 300);
    if (atomic_engine_tb.watchdog_limit < cycle + 4 * BURST_CASE_REQUESTS) begin
      atomic_engine_tb.watchdog_limit = cycle + 4 * BURST_CASE_REQUESTS;
    end
    atomic_engine_tb.nominal_settings();
    snoop_delay_min = SNOOP_ANSWER_MIN;
    snoop_delay_max = SNOOP_ANSWER_MAX;
    read_latency_min = READ_ANSWER_MIN;
    read_latency_max = READ_ANSWER_MAX;
    since = requests.size();
    slow = slow_misses;
    late_dbid = late_dbid_misses;
    late_read = late_read_misses;
    for (int i = 0; i < BURST_CASE_LINES; i++) begin
      pool.push_back(traffic::new_line());
    end
    $display("first-response case B: %0d requests over %0d lines from cycle %0d", BURST_CASE_REQUESTS, BURST_CASE_LINES,
             cycle);

    // offer while fewer than 8 requests wait at the mesh stop
    burst_left = 0;
    bursts = 0;
    for (int i = 0; i < BURST_CASE_REQUESTS; ) begin
      if (requests.size() - next_request < 8 && draw(0, 99) < OFFER_PERCENT) begin
        if (burst_left == 0 && draw(0, 99) < BURST_PERCENT) begin
          burst_line = pool[draw(0, BURST_CASE_LINES - 1)];
          burst_left = draw(BURST_MIN, BURST_MAX);
          bursts++;
        end
        if (burst_left > 0) begin
          line = burst_line;
          burst_left--;
        end else begin
          line = pool[draw(0, BURST_CASE_LINES - 1)];
        end
        if (draw(0, 99) < WIDE_COMPARE_PERCENT) begin
          kind = KIND_COMPARE;
          size = 5;
        end else begin
          kind = draw(KIND_STORE, KIND_COMPARE);
          size = (kind == KIND_COMPARE) ? draw(1, 5) : draw(0, 3);
        end
        align = (kind == KIND_COMPARE) ? (1 << size) / 2 : 1 << size;
        r = model::new_request(line, kind, draw(0, 7), size, draw(0, 63) & ~(align - 1), COMPARE_RANDOM);

        // plan a new line: sharers, a dirty copy, or a bit error in the data-array read
        if (model::line_idle(line)) begin
          sharers = '0;
          core = -1;
          if (draw(0, 99) < SHARED_PERCENT) begin
            repeat (draw(1, 4)) begin
              core = draw(0, 63);
              sharers[core] = 1'b1;
            end
            core = (draw(0, 99) < DIRTY_PERCENT) ? core : -1;
          end
          if (core < 0 && draw(0, 99) < READ_ERROR_PERCENT) begin
            model::plan_snoops(r, sharers, -1);
            word = draw(0, 7);
            r.error_mask[72 * word + draw(0, 71)] = 1'b1;
          end else if (sharers != 0) begin
            model::plan_snoops(r, sharers, core);
          end
        end
        offer_at(r, cycle + 1, draw(OPERAND_DELAY_MIN, OPERAND_DELAY_MAX));
        i++;
      end
      atomic_engine_tb.wait_cycles(1);
    end
    $display("first-response case B: %0d requests offered by cycle %0d, %0d bursts", BURST_CASE_REQUESTS, cycle, bursts);
    atomic_engine_tb.drain(8000);
    atomic_engine_tb.nominal_settings();
    judge_first_responses("case B, bursts at 0.85 a cycle", since, slow, late_dbid, late_read);
    $display("first-response case B done at cycle %0d", cycle);
  endtask

endmodule
