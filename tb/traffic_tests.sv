// Workload, idle, quarter-load and random runs

module traffic_tests
  import atomic_engine_tb_pkg::*;
  import reference_model_pkg::*;
  import scoreboard_pkg::*;
  import traffic_pkg::*;
(
  input logic clk
);

  function automatic logic [6:0] random_node();
    return 7'(random_range(1, 127));
  endfunction

  // offer traffic as the agents drain it, so that snoop plans see the current line state
  task automatic stream(input int count, input int spacing, input bit random_mix, input int gap_max);
    longint offer;
    int issued;
    int length;
    offer = cycle + 2;
    issued = 0;
    while (issued < count) begin
      if (requests.size() - next_request < 8) begin
        if (offer < cycle) begin
          offer = cycle;
        end
        if (random_mix) begin
          offer = traffic::random_stream(1, offer, gap_max);
          length = 1;
        end else begin
          offer = traffic::mixed_segment(offer, spacing, length);
        end
        issued += length;
      end
      @(negedge clk);
    end
  endtask

  // OPERATIONS counts each request once, or twice for a 32-byte AtomicCompare
  task automatic check_operations();
    logic [31:0] value;
    logic error;
    int low;
    int high;
    low = requests.size();
    high = low;
    foreach (requests[i]) begin
      if (requests[i].kind == KIND_COMPARE && requests[i].size == 5) begin
        high++;
      end
    end
    atomic_engine_tb.apb.read(REG_OPERATIONS, value, error);
    if (error || int'(value) < low || int'(value) > high) begin
      fail($sformatf("OPERATIONS reads %0d (error %b) after %0d to %0d operations", value, error, low, high));
    end
  endtask

  // requests taken and operations completed in each cycle, for the steady windows
  longint taken_at[$];
  longint done_at[$];
  realtime time_at[$];

  always @(negedge clk) begin
    while (taken_at.size() <= cycle) begin
      taken_at.push_back(operations_taken);
      done_at.push_back(operations_done);
      time_at.push_back($realtime);
    end
  end

  // A window is the steady part of its traffic. It runs between two cycles with the same number of operations queued
  // (taken and not completed), so that what it takes and what it completes are both steady rates, and it covers at least
  // half of the cycles from first to last. It starts at the earliest cycle that allows this, because a queue that still
  // fills toward the engine's back-pressure, or drains a backlog that the traffic began with, is not yet steady. Its
  // bounds are printed in cycles and, for the power tools, in ns.
  task automatic steady_window(input string name, input longint first, input longint last, input real rate_min);
    longint start;
    longint finish;
    longint queued;
    longint span;
    real taken;
    real completed;
    if (first < 0 || first >= taken_at.size() || last >= taken_at.size() || last <= first) begin
      fail($sformatf("window %s from cycle %0d to %0d has no samples", name, first, last));
      return;
    end

    // find the earliest steady stretch
    span = (last - first + 1) / 2;
    start = first;
    finish = -1;
    for (longint s = first; s + span <= last && finish < 0; s++) begin
      for (longint c = last; c >= s + span; c--) begin
        if (taken_at[c] - done_at[c] == taken_at[s] - done_at[s]) begin
          start = s;
          finish = c;
          break;
        end
      end
    end
    if (finish < 0) begin
      finish = last;
    end
    queued = taken_at[start] - done_at[start];

    taken = real'(taken_at[finish] - taken_at[start]) / real'(finish - start);
    completed = real'(done_at[finish] - done_at[start]) / real'(finish - start);
    $display("window %s from cycle %0d to %0d: %.3f requests taken and %.3f operations completed a cycle, %0d queued at its start and %0d at its end",
             name, start, finish, taken, completed, queued, taken_at[finish] - done_at[finish]);
    $display("FIGURE %s_start_ns %0d", name, longint'($ceil(time_at[start])));
    $display("FIGURE %s_end_ns %0d", name, longint'($floor(time_at[finish])));
    if (taken_at[finish] - done_at[finish] != queued) begin
      budget_miss($sformatf("window %s has no steady part: no start from cycle %0d to %0d has the same queue %0d or more cycles later",
                            name, first, last - span, span));
    end
    if (taken < rate_min || completed < rate_min) begin
      budget_miss($sformatf("window %s takes %.3f and completes %.3f operations a cycle, at least %.2f needed", name, taken,
                            completed, rate_min));
    end
  endtask

  int budget_misses = 0;

  // a throughput or latency budget missed; the run fails at its end, so that every miss is printed
  function automatic void budget_miss(input string message);
    $display("budget missed: %s", message);
    budget_misses++;
  endfunction

  // one request of a type and size at a random aligned offset
  function automatic request_record typed_request(input logic [41:0] line, input int kind, input int size);
    int offset;
    offset = (kind == KIND_COMPARE) ? random_range(0, 63) & ~((1 << size) / 2 - 1) : random_range(0, 63) & ~((1 << size) - 1);
    return model::new_request(line, kind, random_range(0, 7), size, offset,
                              (kind == KIND_COMPARE) ? (chance(75) ? COMPARE_MATCH : COMPARE_MISMATCH) : COMPARE_RANDOM);
  endfunction

  // Groups and runs of each operation type and size that the specification measures
  localparam int TYPES = 6;

  function automatic int type_kind(input int index);
    case (index)
      0: return KIND_STORE;
      1: return KIND_LOAD;
      2: return KIND_SWAP;
      default: return KIND_COMPARE;
    endcase
  endfunction

  function automatic int type_size(input int index);
    return (index < 4) ? 3 : index;
  endfunction

  function automatic string type_name(input int index);
    return $sformatf("%s of %0d bytes", kind_name(type_kind(index)), 1 << type_size(index));
  endfunction

  // operand delays over the whole range of the interface specification, near and far requesters mixed
  task automatic operand_range();
    operand_delay_min = OPERAND_DELAY_MIN;
    operand_delay_max = OPERAND_DELAY_MAX;
    far_percent = 25;
  endtask

  // Runs on one hot line at a time, each of one type and size in turn, so that every type is covered. A request whose
  // line is idle may bring a snoop round.
  function automatic longint hot_runs(input longint offer, input int spacing, input int length, input int rounds);
    request_record r;
    logic [41:0] line;
    for (int k = 0; k < rounds * TYPES; k++) begin
      line = hot_lines[k % hot_lines.size()];
      for (int i = 0; i < length; i++) begin
        r = typed_request(line, type_kind(k % TYPES), type_size(k % TYPES));
        traffic::place(r, offer, 4);
        offer += longint'(spacing);
      end
    end
    return offer;
  endfunction

  // offer the requests as the mesh stop drains them, so that snoop plans see the current line state
  task automatic offer_when_due(input longint last);
    while (cycle <= last + 1) begin
      atomic_engine_tb.wait_cycles(1);
    end
  endtask

  // full load: runs on one hot line at a time at one request a cycle (review finding 14)
  task automatic full_load_window(input string name, input int rounds);
    longint offer;
    longint first;
    atomic_engine_tb.nominal_settings();
    operand_range();
    traffic::choose_lines(4, 0);
    plan_percent = 40;
    dirty_percent = 35;
    first = cycle + 2;
    $display("full load from cycle %0d: runs on one hot line at a time, one request a cycle", first);
    offer = hot_runs(first, 1, 40, rounds);
    offer_when_due(offer);
    steady_window(name, first + 120, offer, 0.95);
    atomic_engine_tb.drain(20000);
  endtask

  // Hot lines interleaved request by request, a window of its own for IR (review finding 15). The engine completes
  // fewer than one of these requests a cycle, so its queue grows until the per-line limit and the ingress queue hold
  // the mesh stop back, and the traffic lasts long enough for the window to start after that.
  task automatic interleaved_window();
    request_record r;
    longint offer;
    longint first;
    atomic_engine_tb.nominal_settings();
    operand_range();
    traffic::choose_lines(3, 0);
    first = cycle + 2;
    offer = first;
    for (int i = 0; i < 1440; i++) begin
      r = typed_request(hot_lines[i % 3], type_kind((i / 3) % TYPES), type_size((i / 3) % TYPES));
      traffic::place(r, offer, 2);
      offer++;
    end
    $display("interleaved hot lines from cycle %0d", first);
    offer_when_due(offer);
    steady_window("interleaved", first + 120, offer, 0.0);
    atomic_engine_tb.drain(20000);
  endtask

  // Held lines, each a head whose operand is withheld and some operations of one type queued behind it, whose operands
  // are sent. Returns the heads.
  task automatic hold_lines(input int type_index, input int queued, input int group, output request_record heads[$],
                            output request_record members[$]);
    request_record r;
    logic [41:0] group_lines[$];
    longint offer;
    int waited;
    bit ready;
    offer = cycle + 2;
    for (int i = 0; i < PENDING_LINES; i++) begin
      group_lines.push_back(traffic::new_line());
      r = model::new_request(group_lines[i], KIND_LOAD, OPERATION_ADD, 3, 8 * random_range(0, 7), COMPARE_RANDOM);
      r.operand_hold = 1'b1;
      r.operand_delay = 0;
      model::plan_snoops(r, chance(50) ? 64'd0 : 64'd1 << random_range(0, 63), -1);
      traffic::place(r, offer, 0);
      heads.push_back(r);
      offer++;
    end
    for (int k = 0; k < queued; k++) begin
      for (int i = 0; i < PENDING_LINES; i++) begin
        r = typed_request(group_lines[i], type_kind(type_index), type_size(type_index));
        r.group = group;
        r.offer_cycle = offer;
        r.handoff_cycle = offer;
        model::issue(r);
        members.push_back(r);
        offer++;
      end
    end

    // wait until every line is held with its queue full
    waited = 0;
    do begin
      atomic_engine_tb.wait_cycles(1);
      waited++;
      ready = 1'b1;
      foreach (heads[i]) begin
        ready &= heads[i].handoff_accepted && scoreboard::allocation_held(heads[i]);
      end
      foreach (members[i]) begin
        ready &= members[i].operand_sent;
      end
    end while (!ready && waited < 2000);
    if (!ready) begin
      budget_miss($sformatf("lines not held with %0d operations of %s queued on each after %0d cycles", queued,
                            type_name(type_index), waited));
    end
    atomic_engine_tb.wait_cycles(16);
  endtask

  // 96 operations of one type over 24 held lines, four queued on each, whose operands arrived before the group starts
  // (review findings 6, 15 and 16)
  task automatic spread_group(input int type_index, input int group);
    request_record heads[$];
    request_record members[$];
    atomic_engine_tb.nominal_settings();
    operand_range();
    hold_lines(type_index, 4, group, heads, members);
    atomic_engine_tb.mesh.release_operands();
    atomic_engine_tb.drain(8000);
  endtask

  // Spread load for IR: lines held with a queue of four, then one request every two cycles over them
  task automatic spread_window();
    request_record heads[$];
    request_record members[$];
    request_record r;
    longint offer;
    longint first;
    atomic_engine_tb.nominal_settings();
    operand_range();
    hold_lines(random_range(0, TYPES - 1), 4, 0, heads, members);
    atomic_engine_tb.mesh.release_operands();
    first = cycle + 2;
    offer = first;
    for (int i = 0; i < 320; i++) begin
      r = typed_request(heads[i % PENDING_LINES].line, type_kind((i / PENDING_LINES) % 4), type_size((i / PENDING_LINES) % 4));
      traffic::place(r, offer, 2);
      offer += 2;
    end
    $display("spread load from cycle %0d", first);
    offer_when_due(offer);
    steady_window("spread", first + 100, offer, 0.0);
    atomic_engine_tb.drain(8000);
  endtask

  // 64 operations of one type on one line after a snoop round; the operand of the first is sent at the largest delay
  // (review findings 4, 5, 15 and 16)
  task automatic run_group(input int type_index, input int group, input bit credit_gap);
    request_record r;
    logic [41:0] line;
    logic [63:0] sharers;
    longint offer;
    int waited;
    atomic_engine_tb.nominal_settings();
    operand_range();
    line = traffic::new_line();
    sharers = '0;
    repeat (4) begin
      sharers[random_range(0, 63)] = 1'b1;
    end
    snoop_delay_min = 20;
    snoop_delay_max = 40;
    offer = cycle + 2;
    for (int i = 0; i < 64; i++) begin
      r = typed_request(line, type_kind(type_index), type_size(type_index));
      if (i == 0) begin
        model::plan_snoops(r, sharers, chance(50) ? model::pick_core(sharers) : -1);
        r.operand_delay = OPERAND_DELAY_MAX;
      end
      r.group = group;
      traffic::place(r, offer, 0);
      offer++;
    end

    // withhold DAT-out credits for a few cycles in the middle of the run
    if (credit_gap) begin
      waited = 0;
      while ((!group_count.exists(group) || group_count[group] < 24) && waited < 4000) begin
        atomic_engine_tb.wait_cycles(1);
        waited++;
      end
      credit_mode[2] = CREDIT_WITHHELD;
      atomic_engine_tb.wait_cycles(8);
      credit_mode[2] = CREDIT_FREE;
    end
    atomic_engine_tb.drain(4000);
    atomic_engine_tb.nominal_settings();
  endtask

  // each group against its budget, and the largest of each kind
  task automatic measured_groups(input int base, output int spread, output int run);
    int figure;
    spread = 0;
    run = 0;
    for (int t = 0; t < TYPES; t++) begin
      run_group(t, base + 2 * t, t == 4);
      spread_group(t, base + 2 * t + 1);
    end
    for (int t = 0; t < TYPES; t++) begin
      figure = scoreboard::group_figure(base + 2 * t);
      $display("run group, %s: %0d cycles per 100 operations", type_name(t), figure);
      if (figure < 0 || group_count[base + 2 * t] != 64 || figure > 100) begin
        budget_miss($sformatf("run group of %s at %0d cycles per 100 operations, budget 100", type_name(t), figure));
      end
      run = (figure > run) ? figure : run;
      figure = scoreboard::group_figure(base + 2 * t + 1);
      $display("spread group, %s: %0d cycles per 100 operations", type_name(t), figure);
      if (figure < 0 || group_count[base + 2 * t + 1] != 4 * PENDING_LINES || figure > 200) begin
        budget_miss($sformatf("spread group of %s at %0d cycles per 100 operations, budget 200", type_name(t), figure));
      end
      spread = (figure > spread) ? figure : spread;
    end
  endtask

  task automatic check_budgets();
    if (budget_misses > 0) begin
      fail($sformatf("%0d budgets missed", budget_misses));
    end
  endtask

  // sustained run: full load, the IR windows, then the measured groups of each type
  task automatic sustained_pass(input int base, output int spread, output int run);
    atomic_engine_tb.nominal_settings();
    full_load_window($sformatf("full_load_seed%0d", atomic_engine_tb.seed), 2);
    measured_groups(base, spread, run);
  endtask

  // The FIGURE lines come from the first seed alone. Further seeds repeat full load and the groups under the same
  // budgets, because a fault can show under one seed's traffic and not under another's.
  task automatic workload();
    int spread;
    int run;
    int seeds;
    atomic_engine_tb.watchdog_limit = 60000;
    atomic_engine_tb.start_engine(random_node(), random_node());
    full_load_window("full_load", 2);
    spread_window();
    interleaved_window();
    measured_groups(1, spread, run);
    check_operations();
    $display("stores answered early %0d, late %0d", early_count, late_count);
    $display("FIGURE spread_cycles_per_100_ops %0d", spread);
    $display("FIGURE run_cycles_per_100_ops %0d", run);
    $display("FIGURE snoop_to_response_cycles %0d", snoop_latency_max);
    $display("FIGURE snoop_to_response_raw_cycles %0d", snoop_latency_raw_max);

    // further seeds
    seeds = atomic_engine_tb.seeds_of_run(2);
    atomic_engine_tb.watchdog_limit += 30000 * (seeds - 1);
    for (int pass = 1; pass < seeds; pass++) begin
      atomic_engine_tb.next_seed(atomic_engine_tb.seed + 1);
      sustained_pass(1 + 2 * TYPES * pass, spread, run);
      $display("seed %0d: spread %0d and run %0d cycles per 100 operations", atomic_engine_tb.seed, spread, run);
    end
    check_operations();
    check_budgets();
  endtask

  // Full load of the Back-pressure section, drawn again from each seed after a core reset
  localparam int DRAW_REQUESTS = 9000;
  localparam int DRAW_WINDOW_FIRST = 3000;
  localparam int DRAW_WINDOW_LAST = 9000;
  localparam int DRAW_RUN = 40;
  localparam int DRAW_AHEAD = 4;
  localparam real DRAW_RATE_MIN = 0.838;

  task automatic draw_settings();
    atomic_engine_tb.nominal_settings();
    operand_delay_min = OPERAND_DELAY_MIN;
    operand_delay_max = OPERAND_DELAY_MAX;
    far_percent = 0;
    snoop_delay_min = 2;
    snoop_delay_max = 24;
    read_latency_min = 2;
    read_latency_max = 12;
    handoff_plan_percent = 22;
    handoff_dirty_percent = 35;
  endtask

  // clear the engine and the model, then bring the links up with the IDs of the next seed
  task automatic restart_draw(input int value);
    atomic_engine_tb.check_credits_returned();
    atomic_engine_tb.core_reset_pulse(RESET_NS);
    atomic_engine_tb.wait_pclk(4);
    atomic_engine_tb.seed = value;
    void'($urandom(value));
    node_id = random_node();
    core_base = random_node();
    atomic_engine_tb.apb.expect_write(REG_CTRL, atomic_engine_tb.ctrl_value(1'b1));
    atomic_engine_tb.mesh.transmit_link(1'b1);
    atomic_engine_tb.mesh.receive_link(1'b1);
    $display("core reset, seed %0d from cycle %0d, node %h, core base %h", value, cycle, node_id, core_base);
  endtask

  // One request a cycle in runs of 40, run k on hot line k mod 4 with type and size k mod 6. Returns the rates over
  // the window.
  task automatic full_load_draw(output real taken, output real completed);
    request_record r;
    longint first;
    int made;
    int run;
    int lead;
    int fresh;
    int shared;
    int dirty;
    draw_settings();
    traffic::choose_lines(4, 0);
    first = cycle + 2;
    made = 0;

    // issue each request a few ahead of the mesh stop and the tag pipeline
    while (made < DRAW_REQUESTS) begin
      lead = (next_request > next_handoff) ? next_request : next_handoff;
      while (made < DRAW_REQUESTS && requests.size() < lead + DRAW_AHEAD && first + longint'(made) <= cycle + 2) begin
        run = made / DRAW_RUN;
        r = typed_request(hot_lines[run % hot_lines.size()], type_kind(run % TYPES), type_size(run % TYPES));
        r.offer_cycle = first + longint'(made);
        r.handoff_cycle = r.offer_cycle;
        model::issue(r);
        made++;
      end
      atomic_engine_tb.wait_cycles(1);
    end
    while (cycle <= first + DRAW_WINDOW_LAST) begin
      atomic_engine_tb.wait_cycles(1);
    end

    // rates over the window, from the cycle of the first request
    taken = real'(taken_at[first + DRAW_WINDOW_LAST] - taken_at[first + DRAW_WINDOW_FIRST]) /
            real'(DRAW_WINDOW_LAST - DRAW_WINDOW_FIRST);
    completed = real'(done_at[first + DRAW_WINDOW_LAST] - done_at[first + DRAW_WINDOW_FIRST]) /
                real'(DRAW_WINDOW_LAST - DRAW_WINDOW_FIRST);
    atomic_engine_tb.drain(8000);
    check_operations();

    // count the new lines and their snoop rounds
    fresh = 0;
    shared = 0;
    dirty = 0;
    foreach (requests[i]) begin
      if (requests[i].fresh) begin
        fresh++;
        shared += int'(requests[i].handoff_sharers != 0);
        dirty += int'(requests[i].handoff_sharers != 0 && requests[i].dirty_core >= 0);
      end
    end
    $display("  %0d new lines, %0d with sharers, %0d of those with a dirty answer, drained at cycle %0d", fresh, shared, dirty,
             cycle);
  endtask

  // Full load over several seeds; any draw below the rate fails the run. After other traffic in the same run, the
  // first draw starts from a core reset with seed 1, so that the draws are those of a run of their own.
  task automatic full_load(input bit after_other = 1'b0);
    int draws;
    real taken;
    real completed;
    real lowest;
    draws = atomic_engine_tb.seeds_of_run(8);
    atomic_engine_tb.watchdog_limit = cycle + 16000 * draws + 4000;
    if (after_other) begin
      restart_draw(1);
    end else begin
      atomic_engine_tb.start_engine(random_node(), random_node());
    end
    lowest = 1.0;
    for (int draw = 0; draw < draws; draw++) begin
      if (draw > 0) begin
        restart_draw(atomic_engine_tb.seed + 1);
      end
      full_load_draw(taken, completed);
      $display("full load draw %0d of %0d, seed %0d: %.4f requests taken and %.4f operations completed a cycle over cycles %0d to %0d",
               draw + 1, draws, atomic_engine_tb.seed, taken, completed, DRAW_WINDOW_FIRST, DRAW_WINDOW_LAST);
      if (completed < DRAW_RATE_MIN) begin
        budget_miss($sformatf("full load draw %0d (seed %0d) completes %.4f operations a cycle, at least %.3f needed", draw + 1,
                              atomic_engine_tb.seed, completed, DRAW_RATE_MIN));
      end
      lowest = (completed < lowest) ? completed : lowest;
    end
    $display("full load: lowest %.4f operations completed a cycle in %0d draws", lowest, draws);
    handoff_plan_percent = 0;
    check_budgets();
  endtask

  // activity for the partial-load power bound: the full-load pattern at one request every four cycles (review finding 7)
  task automatic quarter();
    longint offer;
    longint first;
    atomic_engine_tb.watchdog_limit = 40000;
    atomic_engine_tb.start_engine(random_node(), random_node());
    operand_range();
    traffic::choose_lines(4, 0);
    plan_percent = 40;
    first = cycle + 2;
    $display("runs on one hot line at a time, one request every four cycles, from cycle %0d", first);
    offer = hot_runs(first, 4, 24, 4);
    offer_when_due(offer);
    steady_window("quarter", first + 120, offer, 0.0);
    atomic_engine_tb.drain(20000);
    check_operations();
    $display("quarter load drained at cycle %0d after %0d requests", cycle, requests.size());
    check_budgets();
  endtask

  // Leave some responses owed on RSP or DAT by withholding that channel's credits once the engine has spent the ones
  // it holds. On RSP the loads take every credit but one, which the DBIDResp of a store then takes, so that its late
  // Comp is the one response left.
  task automatic responses_owed(input int channel, input int owed);
    request_record r;
    request_record loads[$];
    int count;
    int waited;
    credit_mode[channel] = CREDIT_WITHHELD;
    atomic_engine_tb.wait_cycles(4);
    count = atomic_engine_tb.mesh.granted_credits(channel) + ((channel == 2) ? owed : -1);
    for (int i = 0; i < count; i++) begin
      r = traffic::request_now(traffic::new_line(), KIND_LOAD, OPERATION_ADD, 3, 8 * random_range(0, 7), COMPARE_RANDOM);
      r.offer_cycle += longint'(i);
      r.handoff_cycle = r.offer_cycle;
      model::issue(r);
      loads.push_back(r);
    end
    if (channel == 1) begin
      foreach (loads[i]) begin
        atomic_engine_tb.wait_request(loads[i].index, 1'b0, 2000);
      end
      r = traffic::request_now(traffic::new_line(), KIND_STORE, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
      r.expect_early = 0;
      model::issue(r);
    end

    // wait until the owed response is the only work left
    waited = 0;
    while (!(r.operand_sent && operations_done == requests.size() - owed) && waited < 3000) begin
      atomic_engine_tb.wait_cycles(1);
      waited++;
    end
    atomic_engine_tb.wait_cycles(100);
    if (operations_done != requests.size() - owed) begin
      fail($sformatf("%0d responses owed on channel %0d with its credits withheld, expected %0d",
                     requests.size() - operations_done, channel, owed));
    end
    atomic_engine_tb.wait_pclk(4);
    atomic_engine_tb.apb.expect_read(REG_STATUS, 32'h0, 32'h2);
    credit_mode[channel] = CREDIT_FREE;
    atomic_engine_tb.drain(2000);
    $display("STATUS.IDLE low with %0d responses owed on channel %0d at cycle %0d", owed, channel, cycle);
  endtask

  // activity for idle power (review finding 7)
  task automatic idle();
    request_record pending;
    int flits;
    int accesses;
    atomic_engine_tb.watchdog_limit = 30000;
    atomic_engine_tb.start_engine(random_node(), random_node());
    traffic::choose_lines(0, 4);

    // STATUS.IDLE is 0 while a line waits for an operand
    pending = traffic::request_now(spread_lines[0], KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
    pending.operand_hold = 1'b1;
    model::issue(pending);
    atomic_engine_tb.wait_request(pending.index, 1'b0, 2000);
    atomic_engine_tb.wait_pclk(4);
    atomic_engine_tb.apb.expect_read(REG_STATUS, 32'h0, 32'h2);
    atomic_engine_tb.mesh.release_operands();
    atomic_engine_tb.drain(2000);

    // and while a request waits in the ingress queue for its hand-off
    pending = traffic::request_now(spread_lines[1], KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
    pending.handoff_cycle = cycle + 200;
    model::issue(pending);
    atomic_engine_tb.wait_cycles(60);
    atomic_engine_tb.apb.expect_read(REG_STATUS, 32'h0, 32'h2);
    atomic_engine_tb.drain(2000);

    // and while a Comp or a CompData waits for its credit
    responses_owed(1, 1);
    for (int owed = 1; owed <= 3; owed++) begin
      responses_owed(2, owed);
    end
    stream(12, 1, 1'b1, 3);
    atomic_engine_tb.drain(4000);
    atomic_engine_tb.wait_pclk(4);
    check_operations();
    atomic_engine_tb.apb.expect_read(REG_STATUS, 32'h2, 32'h70F);
    flits = atomic_engine_tb.mesh.flits_out;
    accesses = atomic_engine_tb.data_array.read_count + atomic_engine_tb.data_array.write_count;
    $display("idle from cycle %0d", cycle);
    $display("FIGURE idle_start_ns %0d", longint'($ceil($realtime)));
    atomic_engine_tb.wait_cycles(8000);
    $display("FIGURE idle_end_ns %0d", longint'($floor($realtime)));
    if (atomic_engine_tb.mesh.flits_out != flits ||
        atomic_engine_tb.data_array.read_count + atomic_engine_tb.data_array.write_count != accesses) begin
      fail("the engine moved data while idle");
    end
    atomic_engine_tb.apb.expect_read(REG_STATUS, 32'h2, 32'h70F);
    $display("idle until cycle %0d", cycle);
  endtask

  // four phases of random traffic over more and more lines
  task automatic random_phases();
    plan_percent = 45;
    dirty_percent = 40;
    error_percent = 20;
    for (int phase = 0; phase < 4; phase++) begin
      for (int ch = 0; ch < 3; ch++) begin
        credit_mode[ch] = random_range(CREDIT_FREE, CREDIT_RANDOM);
        if (chance(20)) begin
          credit_mode[ch] = CREDIT_SINGLE;
        end
      end
      credit_percent = random_range(20, 100);
      inbound_send_percent = random_range(40, 100);
      handoff_percent = random_range(30, 100);
      release_ready_percent = random_range(30, 100);
      read_ready_percent = random_range(30, 100);
      write_ready_percent = random_range(30, 100);
      rdata_percent = random_range(30, 100);
      read_latency_min = random_range(1, 5);
      read_latency_max = read_latency_min + random_range(0, 40);
      operand_delay_min = random_range(0, 3);
      operand_delay_max = operand_delay_min + random_range(0, 30);
      snoop_delay_min = random_range(0, 5);
      snoop_delay_max = snoop_delay_min + random_range(0, 40);
      traffic::choose_lines(0, (phase == 3) ? 40 : 6 << phase);
      $display("random phase %0d at cycle %0d over %0d lines", phase, cycle, spread_lines.size());
      stream(300, 1, 1'b1, random_range(1, 6));
      atomic_engine_tb.drain(40000);
    end
    atomic_engine_tb.nominal_settings();
  endtask

  // random shapes, delays and back-pressure on every ready and credit, over several seeds (review findings 1, 3 and 16)
  task automatic random_traffic();
    int seeds;
    seeds = atomic_engine_tb.seeds_of_run(8);
    atomic_engine_tb.watchdog_limit = 150000 * seeds;
    atomic_engine_tb.start_engine(random_node(), random_node());
    for (int pass = 0; pass < seeds; pass++) begin
      if (pass > 0) begin
        atomic_engine_tb.next_seed(atomic_engine_tb.seed + 1);
      end
      random_phases();
      $display("seed %0d: %0d requests in all, %0d stores answered early", atomic_engine_tb.seed, requests.size(), early_count);
    end
    check_operations();
  endtask

endmodule
