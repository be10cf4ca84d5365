// Ordering runs

module ordering_tests
  import atomic_engine_tb_pkg::*;
  import reference_model_pkg::*;
  import scoreboard_pkg::*;
  import traffic_pkg::*;
(
  input logic clk
);

  localparam int STREAM_GROUP = 3;
  localparam int QUEUE_LIMIT = 48;
  localparam int ROUND_LINES = 8;
  localparam int JOIN_LINES = 16;
  localparam int JOIN_STEPS = 24;
  localparam int JOIN_SPREAD = 6;
  localparam int JOIN_RANDOM = 200;
  localparam int JOIN_RANDOM_GAP = 6;
  localparam int OPERATION_SLOTS = 256;
  localparam int REUSE_QUEUE_LINES = 6;
  localparam int REUSE_DIRTY_LINES = 14;

  function automatic void offer_at(input request_record r, input longint offer, input int operand_delay);
    r.offer_cycle = offer;
    r.handoff_cycle = offer;
    r.operand_delay = operand_delay;
    model::issue(r);
  endfunction

  // a line turns held while another line's run executes; its first response within 10 cycles (review finding 6)
  task automatic held_during_run();
    request_record r;
    request_record late;
    logic [41:0] run_line;
    longint offer;
    run_line = traffic::new_line();
    offer = cycle + 2;
    snoop_delay_min = 12;
    snoop_delay_max = 20;
    for (int i = 0; i < 64; i++) begin
      r = model::new_request(run_line, KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
      offer_at(r, offer + longint'(i), 3);
      if (i == 16) begin
        late = model::new_request(traffic::new_line(), KIND_LOAD, OPERATION_ADD, 3, 8, COMPARE_RANDOM);
        model::plan_snoops(late, (64'h1 << 9) | (64'h1 << 40), -1);
        late.latency_limit = 10;
        offer_at(late, offer + longint'(i), 1);
      end
    end
    atomic_engine_tb.drain(4000);
    atomic_engine_tb.nominal_settings();
    if (!late.latency_measured) begin
      fail("the line held during a run was not measured");
    end
    $display("line held during a run answered within the limit at cycle %0d", cycle);
  endtask

  // a line turns held while CompData of a run waits for DAT credits; its first response passes the queued ones
  task automatic held_behind_backlog();
    request_record r;
    request_record late;
    logic [41:0] run_line;
    longint offer;
    int owed;
    run_line = traffic::new_line();
    credit_mode[2] = CREDIT_WITHHELD;
    snoop_delay_min = 90;
    snoop_delay_max = 90;
    atomic_engine_tb.wait_cycles(4);
    offer = cycle + 2;
    for (int i = 0; i < CREDIT_LIMIT + 40; i++) begin
      r = model::new_request(run_line, KIND_LOAD, OPERATION_ADD, 3, 16, COMPARE_RANDOM);
      offer_at(r, offer + longint'(i), 1);
      if (i == 8) begin
        late = model::new_request(traffic::new_line(), KIND_LOAD, OPERATION_SET, 3, 40, COMPARE_RANDOM);
        model::plan_snoops(late, 64'h1 << 33, -1);
        late.latency_limit = 10;
        offer_at(late, offer + longint'(i), 1);
      end
    end

    // DAT credits return a few cycles before the snoop answer makes the line held
    while (late.snooped == 0 && cycle < offer + 2000) begin
      atomic_engine_tb.wait_cycles(1);
    end
    atomic_engine_tb.wait_cycles(snoop_delay_min - 6);
    owed = 0;
    foreach (lines[run_line].requests[i]) begin
      owed += int'(lines[run_line].requests[i].operand_sent && !lines[run_line].requests[i].done);
    end
    credit_mode[2] = CREDIT_FREE;
    atomic_engine_tb.drain(4000);
    atomic_engine_tb.nominal_settings();
    if (!late.latency_measured) begin
      fail("the line held behind queued CompData was not measured");
    end
    $display("line held behind %0d owed CompData answered within the limit at cycle %0d", owed, cycle);
  endtask

  // the last of a line's data (the fill, or dirty snoop data) arrives while another line's run executes; the first
  // response follows within 10 cycles
  task automatic data_during_run(input int pass);
    request_record r;
    request_record late;
    logic [41:0] run_line;
    longint offer;
    run_line = traffic::new_line();
    offer = cycle + 2;
    for (int i = 0; i < 64; i++) begin
      case (pass % 3)
        0: r = model::new_request(run_line, KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
        1: r = model::new_request(run_line, KIND_STORE, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
        default: r = model::new_request(run_line, KIND_COMPARE, 0, 4, 0, COMPARE_MATCH);
      endcase
      offer_at(r, offer + longint'(i), 3);
      if (i == 20) begin
        read_latency_min = 10 + 4 * pass;
        read_latency_max = read_latency_min;
        snoop_delay_min = 4 + 3 * pass;
        snoop_delay_max = snoop_delay_min;
        late = model::new_request(traffic::new_line(), KIND_LOAD, OPERATION_ADD, 3, 8, COMPARE_RANDOM);
        if (pass >= 2) begin
          model::plan_snoops(late, 64'h1 << (9 + pass), (pass >= 4) ? 9 + pass : -1);
        end
        late.latency_limit = 10;
        offer_at(late, offer + longint'(i), 1);
      end
    end
    atomic_engine_tb.drain(4000);
    atomic_engine_tb.nominal_settings();
    if (!late.latency_measured) begin
      fail("the line whose data arrived during a run was not measured");
    end
    $display("line data during a run (case %0d) answered within the limit at cycle %0d", pass, cycle);
  endtask

  // Eight held lines take rounds of spread operations, one operation a line in each round, with the operands of a round
  // sent one a cycle in the order of the lines' table entries (their SNP TxnID). No line has its next operand during a
  // round, so none streams. The scheduler takes the held lines in turn from its candidate, which moves to the next open
  // line above only when it issues, when its head leaves or when its line starts streaming. Each round therefore
  // answers in rising entry order, taken cyclically from its first line, since CompData leave in issue order. A new
  // line turns held on its last snoop response during the first round. Its first operation goes ahead of the spread
  // issues and leaves the turn where it was. Its response must leave within the 10 cycles that the interface
  // specification gives from the last snoop response (Snoops), because only further lines turning held can stretch
  // that budget (Throughput and latency). In the odd cases, and in every case with +dirty_first, the new line's last
  // half arrives as dirty snoop data.
  task automatic first_within_round(input int pass);
    request_record r;
    request_record late;
    request_record heads[$];
    request_record queued[$];
    int order[$];
    int entries[$];
    longint offer;
    longint ready;
    longint earliest;
    longint soonest;
    int lead;
    int latency;
    int ahead;
    int chosen;
    int start;
    bit settled;
    bit in_order;

    // held lines, each with three operations queued behind its executed head and their operands withheld
    snoop_delay_min = 40;
    snoop_delay_max = 40;
    offer = cycle + 2;
    for (int i = 0; i < ROUND_LINES; i++) begin
      r = model::new_request(traffic::new_line(), KIND_LOAD, OPERATION_ADD, 3, 8 * random_range(0, 7), COMPARE_RANDOM);
      model::plan_snoops(r, 64'h1 << (20 + i), -1);
      offer_at(r, offer + longint'(i), 1);
      heads.push_back(r);
    end
    for (int k = 0; k < 3; k++) begin
      foreach (heads[i]) begin
        r = stored_request(heads[i].line, random_range(0, 1));
        r.operand_hold = 1'b1;
        offer_at(r, offer + longint'(ROUND_LINES * (k + 1) + i), 0);
        queued.push_back(r);
      end
    end
    do begin
      atomic_engine_tb.wait_cycles(1);
      settled = 1'b1;
      foreach (heads[i]) begin
        settled &= heads[i].done;
      end
      foreach (queued[i]) begin
        settled &= queued[i].dbid_seen;
      end
    end while (!settled && cycle < offer + 2000);
    if (!settled) begin
      fail("spread rounds: the held lines did not execute their heads");
      return;
    end

    // sort the lines by table entry
    foreach (heads[i]) begin
      chosen = 0;
      while (chosen < order.size() && heads[order[chosen]].snoop_entry < heads[i].snoop_entry) begin
        chosen++;
      end
      order.insert(chosen, i);
    end

    // the new line, whose operand arrives long before its snoop answer
    late = traffic::request_now(traffic::new_line(), (pass % 2 == 0) ? KIND_LOAD : KIND_STORE, random_range(0, 7), 3,
                                8 * random_range(0, 7), COMPARE_RANDOM);
    model::plan_snoops(late, 64'h1 << (40 + pass), (pass % 2 == 1 || $test$plusargs("dirty_first")) ? 40 + pass : -1);
    late.latency_limit = 10;
    late.operand_delay = 1;
    model::issue(late);
    while (late.snooped == 0 && cycle < offer + 4000) begin
      atomic_engine_tb.wait_cycles(1);
    end

    // rounds 40 cycles apart, the first starting a few cycles before the snoop answer
    lead = 4 + 3 * pass;
    atomic_engine_tb.wait_cycles(snoop_delay_min - lead);
    for (int k = 0; k < 3; k++) begin
      foreach (order[rank]) begin
        queued[ROUND_LINES * k + order[rank]].operand_delay = 40 * k + rank;
      end
    end
    atomic_engine_tb.mesh.release_operands();
    atomic_engine_tb.drain(3000);
    atomic_engine_tb.nominal_settings();

    // each round in rising entry order from its first line
    for (int k = 0; k < 3; k++) begin
      entries.delete();
      earliest = 0;
      for (int n = 0; n < ROUND_LINES; n++) begin
        chosen = -1;
        soonest = 0;
        for (int i = 0; i < ROUND_LINES; i++) begin
          r = queued[ROUND_LINES * k + i];
          if (r.done_cycle > earliest && (chosen < 0 || r.done_cycle < soonest)) begin
            chosen = i;
            soonest = r.done_cycle;
          end
        end
        if (chosen < 0) begin
          break;
        end
        earliest = soonest;
        entries.push_back(int'(heads[chosen].snoop_entry));
      end
      start = 0;
      while (entries.size() > 0 && start < ROUND_LINES && entries[0] != int'(heads[order[start]].snoop_entry)) begin
        start++;
      end
      in_order = entries.size() == ROUND_LINES && start < ROUND_LINES;
      foreach (entries[n]) begin
        in_order &= entries[n] == int'(heads[order[(start + n) % ROUND_LINES]].snoop_entry);
      end
      if (!in_order) begin
        fail($sformatf("spread round %0d (case %0d) answered its lines in entry order %p", k, pass, entries));
      end
    end

    // where the first response fell among the first round's
    ready = (late.dirty_halves == 2) ? late.dirty_cycle : late.fill_cycle;
    if (late.last_answer_cycle > ready) begin
      ready = late.last_answer_cycle;
    end
    latency = int'(late.done_cycle - ready);
    ahead = 0;
    for (int i = 0; i < ROUND_LINES; i++) begin
      ahead += int'(queued[i].done_cycle > late.done_cycle);
    end
    if (!late.latency_measured || late.operand_cycle >= ready) begin
      fail($sformatf("first within spread rounds (case %0d) not measured: operand at %0d, held at %0d", pass,
                     late.operand_cycle, ready));
    end
    $display("first response within a spread round (case %0d) after %0d cycles, ahead of %0d of its %0d, at cycle %0d",
             pass, latency, ahead, ROUND_LINES, cycle);
  endtask

  // CompData of lines that have retired wait for DAT credits. A load on a held line then executes, and credits come
  // back a given number of cycles after its operand. The load's CompData must not pass the waiting ones.
  task automatic result_behind_waiting(input int owed, input int delay);
    request_record r;
    request_record store;
    request_record load;
    request_record waiting[$];
    logic [41:0] held_line;
    int count;
    bit settled;
    held_line = traffic::new_line();
    store = traffic::request_now(held_line, KIND_STORE, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
    model::issue(store);
    load = traffic::request_now(held_line, KIND_LOAD, OPERATION_ADD, 3, 8, COMPARE_RANDOM);
    load.operand_hold = 1'b1;
    load.operand_delay = 0;
    model::issue(load);
    atomic_engine_tb.wait_request(store.index, 1'b1, 2000);
    atomic_engine_tb.wait_request(load.index, 1'b0, 2000);

    // spend the DAT credits that the engine holds, then leave some CompData waiting
    credit_mode[2] = CREDIT_WITHHELD;
    atomic_engine_tb.wait_cycles(4);
    count = atomic_engine_tb.mesh.granted_credits(2);
    for (int i = 0; i < count + owed; i++) begin
      r = traffic::request_now(traffic::new_line(), KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
      r.offer_cycle += longint'(i);
      r.handoff_cycle = r.offer_cycle;
      model::issue(r);
      waiting.push_back(r);
    end
    do begin
      atomic_engine_tb.wait_cycles(1);
      settled = operations_done == requests.size() - owed - 1;
      foreach (waiting[i]) begin
        settled &= waiting[i].released;
      end
    end while (!settled && cycle < r.offer_cycle + 2000);
    atomic_engine_tb.wait_cycles(10);

    // operand of the held load, then credits one at a time or at random
    atomic_engine_tb.mesh.release_operands();
    atomic_engine_tb.wait_cycles(delay);
    credit_mode[1] = (delay % 2 == 0) ? CREDIT_SINGLE : CREDIT_FREE;
    credit_mode[2] = (delay % 4 < 2) ? CREDIT_SINGLE : CREDIT_RANDOM;
    credit_percent = 35;
    atomic_engine_tb.wait_cycles(30);
    atomic_engine_tb.nominal_settings();
    atomic_engine_tb.drain(2000);
  endtask

  // A run on a line that is already streaming, offered one request per cycle with each operand sent three cycles after
  // its DBIDResp, completes one operation per cycle
  task automatic streaming_run();
    request_record r;
    logic [41:0] line;
    longint offer;
    int figure;
    line = traffic::new_line();
    offer = cycle + 2;
    for (int i = 0; i < 80; i++) begin
      if (chance(40)) begin
        r = model::new_request(line, KIND_COMPARE, 0, 4, 16 * random_range(0, 3), chance(70) ? COMPARE_MATCH : COMPARE_MISMATCH);
      end else begin
        r = model::new_request(line, KIND_LOAD, random_range(0, 7), 3, 8 * random_range(0, 7), COMPARE_RANDOM);
      end
      r.group = (i < 16) ? 0 : STREAM_GROUP;
      offer_at(r, offer + longint'(i), 3);
    end
    atomic_engine_tb.drain(3000);
    figure = scoreboard::group_figure(STREAM_GROUP);
    $display("run on a streaming line: %0d cycles per 100 operations", figure);
    if (figure < 0 || figure > 100) begin
      fail($sformatf("run on a streaming line took %0d cycles per 100 operations", figure));
    end
  endtask

  // Stop a streaming line at the queue limit: with its operands withheld, exactly QUEUE_LIMIT of its operations get a
  // DBID, whatever their type and size, and the requests behind them wait without one
  task automatic queue_limit(input int kind, input int size);
    request_record r;
    request_record held[$];
    logic [41:0] line;
    longint offer;
    int given;
    int offset;
    line = traffic::new_line();
    offer = cycle + 2;
    for (int i = 0; i < 24; i++) begin
      r = model::new_request(line, KIND_LOAD, OPERATION_ADD, 3, 8 * random_range(0, 7), COMPARE_RANDOM);
      offer_at(r, offer + longint'(i), 2);
    end
    for (int i = 0; i < QUEUE_LIMIT + 16; i++) begin
      if (kind == KIND_COMPARE) begin
        offset = random_range(0, 63) & ~((1 << size) / 2 - 1);
        r = model::new_request(line, kind, 0, size, offset, chance(70) ? COMPARE_MATCH : COMPARE_MISMATCH);
      end else begin
        offset = random_range(0, 63) & ~((1 << size) - 1);
        r = model::new_request(line, kind, random_range(0, 7), size, offset, COMPARE_RANDOM);
      end
      r.operand_hold = 1'b1;
      offer_at(r, offer + longint'(24 + i), 0);
      held.push_back(r);
    end

    // count the DBIDs once the operations ahead have executed
    atomic_engine_tb.wait_cycles(200);
    given = 0;
    foreach (held[i]) begin
      given += int'(held[i].dbid_seen);
      held[i].operand_hold = 1'b0;
    end
    if (given != QUEUE_LIMIT) begin
      fail($sformatf("streaming line with its %s operands of %0d bytes withheld got %0d DBIDs, expected %0d",
                     kind_name(kind), 1 << size, given, QUEUE_LIMIT));
    end
    atomic_engine_tb.mesh.release_operands();
    atomic_engine_tb.drain(3000);
    $display("streaming line stopped at %0d queued %s of %0d bytes, done at cycle %0d", given, kind_name(kind), 1 << size,
             cycle);
  endtask

  // an operation whose operand takes one bank (0), both banks (1) or an operand-buffer pair (2)
  function automatic request_record stored_request(input logic [41:0] line, input int storage);
    case (storage)
      0: return model::new_request(line, chance(50) ? KIND_LOAD : KIND_SWAP, random_range(0, 7), random_range(0, 3), 8 * random_range(0, 7), COMPARE_RANDOM);
      1: return model::new_request(line, KIND_COMPARE, 0, 4, 8 * random_range(0, 7), chance(70) ? COMPARE_MATCH : COMPARE_MISMATCH);
      default: return model::new_request(line, KIND_COMPARE, 0, 5, 16 * random_range(0, 3), chance(70) ? COMPARE_MATCH : COMPARE_MISMATCH);
    endcase
  endfunction

  // Operations queue on a line that waits for its snoop answer, with their operands in the banks and in the operand
  // buffer. Later passes hold the operands until the line is held and send them one a cycle, and odd passes go on
  // offering operations once the line streams.
  task automatic mixed_storage(input int pass);
    request_record r;
    request_record first;
    request_record queued[$];
    logic [41:0] line;
    longint offer;
    line = traffic::new_line();
    snoop_delay_min = 40;
    snoop_delay_max = 40;
    offer = cycle + 2;
    for (int i = 0; i < 24; i++) begin
      r = stored_request(line, (pass % 2 == 0) ? i % 3 : random_range(0, 2));
      if (i == 0) begin
        model::plan_snoops(r, 64'h1 << (3 + pass), -1);
        first = r;
      end
      r.operand_hold = pass >= 2;
      offer_at(r, offer + longint'(i), 1 + i % 3);
      queued.push_back(r);
    end

    // operands one a cycle once the line is held
    while (first.answers == 0 && cycle < offer + 2000) begin
      atomic_engine_tb.wait_cycles(1);
    end
    atomic_engine_tb.wait_cycles(4);
    if (pass >= 2) begin
      foreach (queued[i]) begin
        queued[i].operand_delay = i;
        queued[i].operand_hold = 1'b0;
      end
      atomic_engine_tb.mesh.release_operands();
    end

    // more operations on the streaming line
    offer = cycle + 2;
    for (int i = 0; i < 24 * (pass % 2); i++) begin
      offer_at(stored_request(line, random_range(0, 2)), offer + longint'(i), 3);
    end
    atomic_engine_tb.drain(3000);
    atomic_engine_tb.nominal_settings();
    $display("mixed operand storage (case %0d) done at cycle %0d", pass, cycle);
  endtask

  // Every fourth operation queued before the line is held waits for its operand, which arrives alone while the run
  // waits. The operation then answers within 9 cycles of its operand, as the first operation of a line does. A
  // 32-byte AtomicCompare answers within 8, since its descriptor waits in the prefetch queue, which sees the arrival
  // itself, and its operand is read at I from the operand buffer rather than from a bank in the cycle after the pick.
  task automatic late_operands(input int storage);
    request_record r;
    request_record first;
    request_record late[$];
    logic [41:0] line;
    longint offer;
    int limit;
    int latency;
    line = traffic::new_line();
    snoop_delay_min = 30;
    snoop_delay_max = 30;
    offer = cycle + 2;
    for (int i = 0; i < 16; i++) begin
      r = stored_request(line, (i % 4 == 1) ? storage : random_range(0, 1));
      if (i == 0) begin
        model::plan_snoops(r, 64'h1 << (7 + storage), -1);
        first = r;
      end
      if (i % 4 == 1) begin
        r.operand_hold = 1'b1;
        late.push_back(r);
      end
      offer_at(r, offer + longint'(i), 1);
    end

    // late operands 30 cycles apart
    while (first.answers == 0 && cycle < offer + 2000) begin
      atomic_engine_tb.wait_cycles(1);
    end
    atomic_engine_tb.wait_cycles(30);
    foreach (late[i]) begin
      late[i].operand_delay = 30 * i + storage;
      late[i].operand_hold = 1'b0;
    end
    atomic_engine_tb.mesh.release_operands();
    atomic_engine_tb.drain(3000);
    atomic_engine_tb.nominal_settings();

    // operand to response
    limit = (storage == 2) ? 8 : 9;
    foreach (late[i]) begin
      latency = int'(late[i].done_cycle - late[i].operand_cycle);
      if (!late[i].done || latency > limit) begin
        fail($sformatf("%s of a streaming line answered %0d cycles after its late operand, limit %0d",
                       kind_name(late[i].kind), latency, limit));
      end
    end
    $display("late operands (storage %0d) checked against %0d cycles at cycle %0d", storage, limit, cycle);
  endtask

  // A line's run drains operands that were queued in the banks before it was held, while the operand of another
  // held line's first operation arrives. A narrow operand is written to the bank that the run does not read, so the
  // first response still follows within 10 cycles.
  task automatic first_operand_during_drain(input int offset);
    request_record r;
    request_record first;
    request_record waiting;
    logic [41:0] line;
    longint offer;
    line = traffic::new_line();
    snoop_delay_min = 30;
    snoop_delay_max = 30;
    offer = cycle + 2;
    waiting = model::new_request(traffic::new_line(), chance(50) ? KIND_LOAD : KIND_STORE, random_range(0, 7), random_range(0, 3), 8 * random_range(0, 7), COMPARE_RANDOM);
    waiting.operand_hold = 1'b1;
    waiting.latency_limit = 10;
    offer_at(waiting, offer, 0);
    for (int i = 0; i < 20; i++) begin
      r = stored_request(line, 0);
      if (i == 0) begin
        model::plan_snoops(r, 64'h1 << (12 + offset), -1);
        first = r;
      end
      offer_at(r, offer + longint'(1 + i), 1);
    end

    // operand while the run drains the banks
    while (first.answers == 0 && cycle < offer + 2000) begin
      atomic_engine_tb.wait_cycles(1);
    end
    atomic_engine_tb.wait_cycles(4 + offset);
    waiting.operand_hold = 1'b0;
    atomic_engine_tb.mesh.release_operands();
    atomic_engine_tb.drain(3000);
    atomic_engine_tb.nominal_settings();
    if (!waiting.latency_measured) begin
      fail("the first operation waiting beside a draining run was not measured");
    end
    $display("first operand during a draining run (offset %0d) done at cycle %0d", offset, cycle);
  endtask

  // Lines turn held one after another on dirty snoop data, each with one AtomicSwap whose 8-byte operand goes to a
  // bank while the operations of the lines before it read the banks
  task automatic narrow_across_lines(input int spacing);
    request_record r;
    longint offer;
    offer = cycle + 2;
    for (int i = 0; i < 24; i++) begin
      r = model::new_request(traffic::new_line(), KIND_SWAP, 0, 3, 8 * random_range(0, 7), COMPARE_RANDOM);
      model::plan_snoops(r, 64'h1 << (i + spacing), i + spacing);
      offer_at(r, offer + longint'(spacing * i), 1 + spacing % 2);
    end
    atomic_engine_tb.drain(3000);
    $display("narrow operands across lines %0d cycles apart done at cycle %0d", spacing, cycle);
  endtask

  // Each line of a row takes one operation at a time. The next request is sent a few cycles after the DBIDResp of the
  // one before, the gap stepping through 0 to 15 cycles, so that many requests reach their line just after its queue has
  // drained and become its head while the line is still held. Lines held with their operands withheld take the lower
  // table entries, so that the row sits in the upper ones.
  task automatic join_drained_queue(input int blocked);
    request_record r;
    request_record last[$];
    request_record chain[$];
    logic [41:0] row[$];
    int sent[$];
    int gap;
    int joined;
    int busy;
    longint started;

    // held lines in the lower table entries
    for (int i = 0; i < blocked; i++) begin
      r = traffic::request_now(traffic::new_line(), KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
      r.offer_cycle += longint'(i);
      r.handoff_cycle = r.offer_cycle;
      r.operand_hold = 1'b1;
      r.operand_delay = 0;
      model::issue(r);
      if (i == blocked - 1) begin
        atomic_engine_tb.wait_request(r.index, 1'b0, 2000);
      end
    end

    // first operation of each line in the row
    for (int i = 0; i < JOIN_LINES; i++) begin
      row.push_back(traffic::new_line());
      r = traffic::request_now(row[i], KIND_LOAD, random_range(0, 7), 3, 8 * random_range(0, 7), COMPARE_RANDOM);
      r.offer_cycle += longint'(i);
      r.handoff_cycle = r.offer_cycle;
      r.operand_delay = 2;
      model::issue(r);
      last.push_back(r);
      sent.push_back(1);
      chain.push_back(r);
    end

    // next request of each line once its gap after the last DBIDResp has passed
    started = cycle;
    do begin
      atomic_engine_tb.wait_cycles(1);
      busy = 0;
      foreach (row[i]) begin
        if (sent[i] >= JOIN_STEPS) begin
          continue;
        end
        busy++;
        gap = (sent[i] + 3 * i) % 16;
        if (!last[i].dbid_seen || cycle < last[i].dbid_cycle + longint'(gap)) begin
          continue;
        end
        r = traffic::random_request(row[i]);
        r.offer_cycle = cycle + 1;
        r.handoff_cycle = r.offer_cycle;
        r.operand_delay = 2;
        model::issue(r);
        last[i] = r;
        sent[i]++;
        chain.push_back(r);
      end
    end while (busy > 0 && cycle < started + 20000);
    if (busy > 0) begin
      fail("drained-queue joins: the row did not take all its requests");
    end
    atomic_engine_tb.mesh.release_operands();
    atomic_engine_tb.drain(4000);

    // a request released together with the one before it on its line joined the line before it retired
    joined = 0;
    foreach (chain[n]) begin
      r = chain[n];
      if (r.position > 0 && lines[r.line].requests[r.position - 1].released_cycle == r.released_cycle) begin
        joined++;
      end
    end
    $display("drained-queue joins above %0d held lines: %0d of %0d requests joined a held line, done at cycle %0d", blocked,
             joined, chain.size(), cycle);
  endtask

  // Lines held with their operands withheld take the lower table entries, and random requests then run over a few lines
  // in the entries above them, so that requests often reach a line just after its queue has drained.
  task automatic joins_above_held(input int blocked, input int spread);
    request_record r;
    int first;
    int plan;
    bit settled;
    longint started;

    // held lines in the lower table entries
    for (int i = 0; i < blocked; i++) begin
      r = traffic::request_now(traffic::new_line(), KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
      r.offer_cycle += longint'(i);
      r.handoff_cycle = r.offer_cycle;
      r.operand_hold = 1'b1;
      r.operand_delay = 0;
      model::issue(r);
    end
    atomic_engine_tb.wait_request(r.index, 1'b0, 2000);

    // random requests over a few lines above them
    first = requests.size();
    traffic::choose_lines(0, spread);
    plan = plan_percent;
    plan_percent = 0;
    void'(traffic::random_stream(JOIN_RANDOM, cycle + 2, JOIN_RANDOM_GAP));
    plan_percent = plan;
    started = cycle;
    do begin
      atomic_engine_tb.wait_cycles(1);
      settled = 1'b1;
      for (int i = first; i < requests.size(); i++) begin
        settled &= requests[i].done;
      end
    end while (!settled && cycle < started + 20000);
    if (!settled) begin
      fail($sformatf("random requests above %0d held lines did not complete", blocked));
    end
    atomic_engine_tb.mesh.release_operands();
    atomic_engine_tb.drain(4000);
    $display("random requests over %0d lines above %0d held lines done at cycle %0d", spread, blocked, cycle);
  endtask

  // A full table of lines retires while the data array takes no write-back, so that their slots stay taken. Further
  // lines, held on dirty snoop data since their fills wait behind the write-backs, then take slots until the engine
  // allocates no more, which must be at most the 64 slots of the line buffer. Requests for the retired lines must wait
  // for their write-backs. Once the write-backs go on, every waiting request completes with the data that the
  // write-backs left, and no write-back or release is lost. The engine takes only one further line here, so it never
  // fills the line buffer. With +all_slots the case also requires that further lines take every free slot, which is a
  // listed miss.
  task automatic slots_exhausted();
    request_record r;
    request_record retired[$];
    request_record further[$];
    request_record again[$];
    logic [41:0] line;
    longint offer;
    int taken;
    int most;
    int still;
    bit settled;

    // a full table, each line with its fill returned and its operand withheld
    for (int i = 0; i < PENDING_LINES; i++) begin
      r = traffic::request_now(traffic::new_line(), chance(50) ? KIND_LOAD : KIND_SWAP, random_range(0, 7), 3,
                               8 * random_range(0, 7), COMPARE_RANDOM);
      r.offer_cycle += longint'(i);
      r.handoff_cycle = r.offer_cycle;
      r.operand_hold = 1'b1;
      r.operand_delay = random_range(0, 8);
      model::issue(r);
      retired.push_back(r);
    end
    do begin
      atomic_engine_tb.wait_cycles(1);
      settled = 1'b1;
      foreach (retired[i]) begin
        settled &= retired[i].dbid_seen && retired[i].fill_seen;
      end
    end while (!settled && cycle < r.offer_cycle + 3000);

    // every line retires with its write-back held
    write_ready_percent = 0;
    atomic_engine_tb.mesh.release_operands();
    do begin
      atomic_engine_tb.wait_cycles(1);
      settled = 1'b1;
      foreach (retired[i]) begin
        settled &= retired[i].done;
      end
    end while (!settled && cycle < r.offer_cycle + 6000);
    atomic_engine_tb.wait_cycles(20);

    // further lines, two operations each, then requests for the retired lines
    snoop_delay_min = 2;
    snoop_delay_max = 8;
    offer = cycle + 2;
    for (int i = 0; i < LINE_SLOTS - PENDING_LINES + 8; i++) begin
      line = traffic::new_line();
      r = model::new_request(line, chance(50) ? KIND_LOAD : KIND_SWAP, random_range(0, 7), 3, 8 * random_range(0, 7),
                             COMPARE_RANDOM);
      model::plan_snoops(r, 64'h1 << i, i);
      offer_at(r, offer + longint'(2 * i), 1);
      further.push_back(r);
      offer_at(traffic::random_request(line), offer + longint'(2 * i + 1), 2);
    end
    offer += longint'(2 * further.size());
    for (int i = 0; i < 8; i++) begin
      r = traffic::random_request(retired[3 * i].line);
      offer_at(r, offer + longint'(i), 2);
      again.push_back(r);
    end

    // lines taken until the count stops rising
    most = 0;
    still = 0;
    while (still < 300 && cycle < offer + 8000) begin
      atomic_engine_tb.wait_cycles(1);
      taken = 0;
      foreach (further[i]) begin
        taken += int'(further[i].dbid_seen);
      end
      if (taken > most) begin
        most = taken;
        still = 0;
      end else begin
        still++;
      end
    end
    if (PENDING_LINES + most > LINE_SLOTS) begin
      fail($sformatf("%0d lines hold slots while no write-back is accepted, against %0d line-buffer slots",
                     PENDING_LINES + most, LINE_SLOTS));
    end
    if ($test$plusargs("all_slots") && PENDING_LINES + most < LINE_SLOTS) begin
      fail($sformatf("listed miss: %0d lines hold slots while no write-back is accepted, and further lines wait with %0d of %0d %s",
                     PENDING_LINES + most, LINE_SLOTS - PENDING_LINES - most, LINE_SLOTS, "line-buffer slots free"));
    end
    foreach (again[i]) begin
      if (again[i].dbid_seen) begin
        fail($sformatf("request %0d for retired line %h answered before the line's write-back was accepted", again[i].index,
                       again[i].line));
        break;
      end
    end
    write_ready_percent = 100;
    atomic_engine_tb.drain(6000);
    atomic_engine_tb.nominal_settings();
    $display("line-buffer slots: %0d lines held slots with write-backs held, %0d further lines waited, done at cycle %0d",
             PENDING_LINES + most, further.size() - most, cycle);
  endtask

  // A line's fill is offered while twelve other lines issue their first operations one after another, one operand a
  // cycle (review finding 12)
  task automatic fill_during_first_burst();
    request_record r;
    request_record burst[$];
    request_record late;
    bit settled;
    for (int i = 0; i < 12; i++) begin
      r = traffic::request_now(traffic::new_line(), KIND_LOAD, random_range(0, 7), 3, 8 * random_range(0, 7), COMPARE_RANDOM);
      r.offer_cycle += longint'(i);
      r.handoff_cycle = r.offer_cycle;
      r.operand_hold = 1'b1;
      r.operand_delay = i;
      model::issue(r);
      burst.push_back(r);
    end
    do begin
      atomic_engine_tb.wait_cycles(1);
      settled = 1'b1;
      foreach (burst[i]) begin
        settled &= burst[i].fill_seen && burst[i].dbid_seen;
      end
    end while (!settled && cycle < burst[0].offer_cycle + 2000);
    read_hold_until = cycle + 30;
    late = traffic::request_now(traffic::new_line(), KIND_SWAP, 0, 3, 8 * random_range(0, 7), COMPARE_RANDOM);
    late.operand_delay = 1;
    model::issue(late);
    atomic_engine_tb.wait_cycles(24);
    atomic_engine_tb.mesh.release_operands();
    atomic_engine_tb.drain(3000);
    $display("fill offered during a burst of first operations: %0d cycles (raw %0d), burst lines up to %0d, done at cycle %0d",
             late.first_response, late.first_response_raw, burst[11].first_response, cycle);
  endtask

  // A line is allocated while the data array holds back the write-backs of 20 retired lines, so that its read waits
  // behind them (review finding 12)
  task automatic read_behind_write_backs();
    request_record r;
    request_record retiring[$];
    request_record late;
    bit settled;
    for (int i = 0; i < 20; i++) begin
      r = traffic::request_now(traffic::new_line(), KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
      r.offer_cycle += longint'(i);
      r.handoff_cycle = r.offer_cycle;
      r.operand_hold = 1'b1;
      r.operand_delay = 0;
      model::issue(r);
      retiring.push_back(r);
    end
    do begin
      atomic_engine_tb.wait_cycles(1);
      settled = 1'b1;
      foreach (retiring[i]) begin
        settled &= retiring[i].fill_seen && retiring[i].dbid_seen;
      end
    end while (!settled && cycle < r.offer_cycle + 2000);

    // the lines retire together while the data array holds their write-backs
    write_ready_percent = 0;
    atomic_engine_tb.mesh.release_operands();
    atomic_engine_tb.wait_request(r.index, 1'b1, 2000);
    late = traffic::request_now(traffic::new_line(), KIND_STORE, OPERATION_ADD, 3, 8, COMPARE_RANDOM);
    model::issue(late);
    atomic_engine_tb.wait_cycles(40);
    write_ready_percent = 100;
    atomic_engine_tb.drain(3000);
    $display("read behind 20 write-backs: %0d cycles (raw %0d), done at cycle %0d", late.first_response,
             late.first_response_raw, cycle);
  endtask

  // A hot line that has completed takes a new AtomicStore while another line runs; its DBIDResp does not end the
  // interval, its Comp does (review finding 13)
  task automatic hot_line_again();
    request_record r;
    request_record again;
    logic [41:0] hot;
    logic [41:0] run_line;
    longint offer;
    hot = traffic::new_line();
    r = traffic::request_now(hot, KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
    model::issue(r);
    atomic_engine_tb.drain(2000);
    run_line = traffic::new_line();
    offer = cycle + 2;
    for (int i = 0; i < 48; i++) begin
      offer_at(model::new_request(run_line, KIND_LOAD, OPERATION_ADD, 3, 16, COMPARE_RANDOM), offer + longint'(i), 6 + i % 8);
      if (i == 24) begin
        again = model::new_request(hot, KIND_STORE, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
        offer_at(again, offer + longint'(i), 6);
      end
    end
    atomic_engine_tb.drain(3000);
    if (!again.latency_measured || again.early) begin
      fail("the hot line taken again during a run was not measured from its Comp");
    end
    $display("hot line taken again during a run: %0d cycles (raw %0d), done at cycle %0d", again.first_response,
             again.first_response_raw, cycle);
  endtask

  // Three lines become complete in one cycle: one by its snoop response, one by its fill and one by its operand
  // (review finding 13)
  task automatic three_complete_together();
    request_record by_operand;
    request_record by_snoop;
    request_record by_fill;
    longint due;
    by_operand = traffic::request_now(traffic::new_line(), KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
    by_operand.operand_hold = 1'b1;
    model::issue(by_operand);
    snoop_delay_min = 80;
    snoop_delay_max = 80;
    by_snoop = traffic::request_now(traffic::new_line(), KIND_SWAP, 0, 3, 8, COMPARE_RANDOM);
    model::plan_snoops(by_snoop, 64'h1 << 17, -1);
    by_snoop.offer_cycle++;
    by_snoop.handoff_cycle++;
    model::issue(by_snoop);
    while (!(by_operand.fill_seen && by_snoop.fill_seen && by_snoop.snooped != 0) && cycle < by_operand.offer_cycle + 500) begin
      atomic_engine_tb.wait_cycles(1);
    end
    due = atomic_engine_tb.mesh.snoop_due(by_snoop);
    read_hold_until = due;
    by_fill = traffic::request_now(traffic::new_line(), KIND_STORE, OPERATION_ADD, 3, 16, COMPARE_RANDOM);
    model::issue(by_fill);
    while (cycle < due - 1) begin
      atomic_engine_tb.wait_cycles(1);
    end
    by_operand.operand_delay = 1;
    atomic_engine_tb.mesh.release_operands();
    atomic_engine_tb.drain(3000);
    atomic_engine_tb.nominal_settings();
    if (by_operand.operand_cycle != due || by_snoop.last_answer_cycle != due || by_fill.fill_offer_cycle != due) begin
      fail($sformatf("three lines were to become complete at cycle %0d: operand at %0d, snoop response at %0d, fill at %0d",
                     due, by_operand.operand_cycle, by_snoop.last_answer_cycle, by_fill.fill_offer_cycle));
    end
    $display("three lines complete in one cycle: %0d, %0d and %0d cycles, done at cycle %0d", by_operand.first_response,
             by_snoop.first_response, by_fill.first_response, cycle);
  endtask

  function automatic string answer_name(input request_record r);
    string name;
    name = "DBIDResp";
    if (r.early) begin
      name = "CompDBIDResp";
    end
    return name;
  endfunction

  // An AtomicStore is picked while every operation slot is taken, and waits at I while the dirty snoop data of new
  // lines takes the line-buffer port. A load on a line of its own issues just before it, so that the store reads the
  // port rather than the working line, and that line retires while the store waits. The slot freed by the retirement
  // lets a waiting store allocate with the older store's slot before the older store's result. Each store must get
  // exactly one completion. The dirty data is released the given number of cycles after the store's operand.
  //
  // Without early_store the older store gets DBIDResp and the waiting stores, on a held, checked line, get
  // CompDBIDResp. On 0867321 gaps 3 and 4 lose the older store's Comp. With early_store the older store joins its line
  // before the line is checked, and its DBIDResp waits in the queue for an RSP credit until the line's head has
  // executed, so that it leaves as CompDBIDResp, decided as the flit leaves. The waiting stores join a line whose head
  // is withheld and get DBIDResp, and the answer bit that it writes for the reused slot must not send the older store
  // a Comp as well. On 0867321 gaps 2 and 3 send that Comp.
  task automatic answer_after_slot_reuse(input int gap, input bit early_store);
    request_record r;
    request_record keeper;
    request_record head;
    request_record store;
    request_record single;
    request_record reused;
    request_record heads[$];
    request_record dirty[$];
    request_record queued[$];
    request_record reusing[$];
    logic [41:0] held_line;
    logic [41:0] store_line;
    longint offer;
    string name;
    int taken;
    int credits;
    int count;
    bit settled;
    bit exhausted;
    name = $sformatf("answer after slot reuse (gap %0d)", gap);
    if (early_store) begin
      name = {"early ", name};
    end
    atomic_engine_tb.mesh.unwatch_completions();

    // lines that take the operation slots, each with its head withheld; the first join makes the first of them the
    // next line of the stream buffer, so that the store below is refilled to its line's head like any spread operation
    offer = cycle + 2;
    for (int i = 0; i < REUSE_QUEUE_LINES; i++) begin
      r = model::new_request(traffic::new_line(), KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
      r.operand_hold = 1'b1;
      offer_at(r, offer + longint'(i), 0);
      heads.push_back(r);
    end
    r = model::new_request(heads[0].line, KIND_LOAD, OPERATION_ADD, 3, 8, COMPARE_RANDOM);
    r.operand_hold = 1'b1;
    offer_at(r, offer + longint'(REUSE_QUEUE_LINES), 0);
    queued.push_back(r);
    do begin
      atomic_engine_tb.wait_cycles(1);
      settled = 1'b1;
      foreach (heads[i]) begin
        settled &= heads[i].fill_seen && heads[i].dbid_seen;
      end
    end while (!settled && cycle < offer + 2000);

    // a held line not yet checked, whose store joins behind a withheld head
    store_line = traffic::new_line();
    head = traffic::request_now(store_line, KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
    head.operand_hold = 1'b1;
    head.operand_delay = 0;
    model::issue(head);
    if (!early_store) begin
      store = traffic::request_now(store_line, KIND_STORE, OPERATION_ADD, 3, 16, COMPARE_RANDOM);
      store.offer_cycle++;
      store.handoff_cycle++;
      store.operand_hold = 1'b1;
      store.operand_delay = 0;
      model::issue(store);
      do begin
        atomic_engine_tb.wait_cycles(1);
      end while (!(head.fill_seen && store.dbid_seen) && cycle < store.offer_cycle + 2000);
      atomic_engine_tb.mesh.watch_completions(store);
    end else begin
      do begin
        atomic_engine_tb.wait_cycles(1);
      end while (!(head.fill_seen && head.dbid_seen) && cycle < head.offer_cycle + 2000);

      // Spend every RSP credit on the DBIDResps of further queued loads. One more load's DBIDResp then holds the
      // output register, so that the store's DBIDResp waits in the queue while the head executes.
      credit_mode[1] = CREDIT_WITHHELD;
      atomic_engine_tb.wait_cycles(4);
      credits = atomic_engine_tb.mesh.granted_credits(1);
      offer = cycle + 2;
      for (int i = 0; i <= credits; i++) begin
        r = model::new_request(heads[i % REUSE_QUEUE_LINES].line, KIND_LOAD, OPERATION_ADD, 3, 8 * random_range(0, 7),
                               COMPARE_RANDOM);
        r.operand_hold = 1'b1;
        offer_at(r, offer + longint'(i), 0);
        queued.push_back(r);
      end

      // the store joins while its line is not yet checked
      store = model::new_request(store_line, KIND_STORE, OPERATION_ADD, 3, 16, COMPARE_RANDOM);
      store.operand_hold = 1'b1;
      store.expect_early = 1;
      offer_at(store, offer + longint'(credits + 1), 0);
      atomic_engine_tb.mesh.watch_completions(store);
      atomic_engine_tb.wait_cycles(credits + 40);
      if (!store.request_sent || store.dbid_seen || r.dbid_seen || (credits > 0 && !queued[queued.size() - 2].dbid_seen)) begin
        fail($sformatf("bench error: the RSP credits (%0d held) did not hold the store's DBIDResp back", credits));
      end
      atomic_engine_tb.mesh.release_operand(head);
      atomic_engine_tb.wait_request(head.index, 1'b1, 2000);
      atomic_engine_tb.wait_cycles(2);
      credit_mode[1] = CREDIT_FREE;
      atomic_engine_tb.wait_request(store.index, 1'b0, 2000);
      if (!store.early) begin
        fail("bench error: the store that joined before its line was checked got DBIDResp, so no second completion is tested");
      end
    end

    // a held line, checked by an executed load and kept by a load whose operand is withheld
    if (!early_store) begin
      held_line = traffic::new_line();
      r = traffic::request_now(held_line, KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
      r.operand_delay = 20;
      model::issue(r);
      keeper = traffic::request_now(held_line, KIND_LOAD, OPERATION_ADD, 3, 8, COMPARE_RANDOM);
      keeper.offer_cycle++;
      keeper.handoff_cycle++;
      keeper.operand_hold = 1'b1;
      keeper.operand_delay = 0;
      model::issue(keeper);
      atomic_engine_tb.wait_request(r.index, 1'b1, 2000);
      atomic_engine_tb.wait_request(keeper.index, 1'b0, 2000);
      if (store.early) begin
        fail("bench error: the store on a line not yet checked got CompDBIDResp, so its Comp is not tested");
      end
    end

    // new lines, each with one dirty sharer whose data the mesh stop holds back, and with its head withheld
    atomic_engine_tb.mesh.hold_snoop_answers();
    snoop_delay_min = 1;
    snoop_delay_max = 1;
    offer = cycle + 2;
    for (int i = 0; i < REUSE_DIRTY_LINES; i++) begin
      r = model::new_request(traffic::new_line(), KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
      model::plan_snoops(r, 64'h1 << (10 + i), 10 + i);
      r.operand_hold = 1'b1;
      offer_at(r, offer + longint'(i), 0);
      dirty.push_back(r);
    end
    do begin
      atomic_engine_tb.wait_cycles(1);
      settled = 1'b1;
      foreach (dirty[i]) begin
        settled &= dirty[i].dbid_seen && dirty[i].snooped != 0;
      end
    end while (!settled && cycle < offer + 2000);

    // a line with a single load, withheld, which retires while the store waits at I and so frees a slot
    single = traffic::request_now(traffic::new_line(), KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
    single.operand_hold = 1'b1;
    single.operand_delay = 0;
    model::issue(single);
    atomic_engine_tb.wait_request(single.index, 1'b0, 2000);
    while (!single.fill_seen && cycle < single.offer_cycle + 2000) begin
      atomic_engine_tb.wait_cycles(1);
    end

    // queued operations with withheld operands, then one at a time until a request finds no free slot
    taken = (early_store ? 3 : 5) + REUSE_QUEUE_LINES + REUSE_DIRTY_LINES + queued.size() - 1;
    offer = cycle + 2;
    for (int i = 0; taken < OPERATION_SLOTS - 48; i++) begin
      r = model::new_request(heads[i % REUSE_QUEUE_LINES].line, KIND_LOAD, OPERATION_ADD, 3, 8 * random_range(0, 7),
                             COMPARE_RANDOM);
      r.operand_hold = 1'b1;
      offer_at(r, offer + longint'(i), 0);
      queued.push_back(r);
      taken++;
    end
    atomic_engine_tb.wait_request(r.index, 1'b0, 2000);
    exhausted = 1'b0;
    for (int i = 0; i < 64 && !exhausted; i++) begin
      r = traffic::request_now(heads[(taken + i) % REUSE_QUEUE_LINES].line, KIND_LOAD, OPERATION_ADD, 3, 0,
                               COMPARE_RANDOM);
      r.operand_hold = 1'b1;
      r.operand_delay = 0;
      model::issue(r);
      queued.push_back(r);
      atomic_engine_tb.wait_cycles(40);
      exhausted = !r.dbid_seen;
    end
    if (!exhausted) begin
      fail("bench error: every request got a slot, so the slots were not exhausted");
    end
    $display("%s: %0d requests hold DBIDs, one waits for a slot", name,
             (early_store ? 2 : 4) + REUSE_QUEUE_LINES + REUSE_DIRTY_LINES + queued.size() - 1);

    // Stores on one line wait for the slots that the store line frees, on the held, checked line or on a line not yet
    // checked. A join takes its line's reserved tail slot and reserves a freed one, so the second store on the line
    // can take the older store's slot.
    offer = cycle + 2;
    for (int i = 0; i < 4; i++) begin
      r = model::new_request(early_store ? heads[1].line : held_line, KIND_STORE, OPERATION_ADD, 3, 8 * (1 + i % 7),
                             COMPARE_RANDOM);
      offer_at(r, offer + longint'(i), 1);
      atomic_engine_tb.mesh.watch_completions(r);
      reusing.push_back(r);
    end
    atomic_engine_tb.wait_cycles(30);

    // The head of the store line, then the head of another line, which takes the working line, so that the store
    // reads its line from the port. Then the store, and the dirty data that holds it at I. With early_store the head
    // has executed already.
    if (!early_store) begin
      atomic_engine_tb.mesh.release_operand(head);
      atomic_engine_tb.wait_cycles(4);
    end
    atomic_engine_tb.mesh.release_operand(single);
    atomic_engine_tb.wait_cycles(4);
    atomic_engine_tb.mesh.release_operand(store);
    atomic_engine_tb.wait_cycles(gap);
    atomic_engine_tb.mesh.release_snoop_answers();
    atomic_engine_tb.wait_cycles(200);
    reused = null;
    foreach (reusing[i]) begin
      if (reusing[i].dbid_seen && reusing[i].dbid == store.dbid && reusing[i].dbid_cycle > store.operand_cycle) begin
        reused = reusing[i];
      end
    end
    if (reused != null && early_store) begin
      $display("%s: DBID %h of the store given to request %0d with %s at cycle %0d, the store's operand sent at cycle %0d",
               name, store.dbid, reused.index, answer_name(reused), reused.dbid_cycle, store.operand_cycle);
    end else if (reused != null) begin
      $display("%s: DBID %h of the store given to request %0d with %s at cycle %0d, %s", name, store.dbid, reused.index,
               answer_name(reused), reused.dbid_cycle,
               store.done ? $sformatf("store completed at cycle %0d", store.done_cycle) : "store not completed");
    end else begin
      $display("%s: DBID %h of the store not given again within 200 cycles", name, store.dbid);
    end
    if (!store.done) begin
      fail($sformatf("no Comp for %s within 200 cycles of its operand%s", scoreboard::describe(store),
                     (reused != null) ? $sformatf(", its DBID %h given to request %0d", store.dbid, reused.index) : ""));
    end
    foreach (requests[i]) begin
      requests[i].operand_hold = 1'b0;
    end
    atomic_engine_tb.mesh.release_operands();
    atomic_engine_tb.drain(4000);
    atomic_engine_tb.wait_cycles(20);

    // exactly one completion for each store: Comp after DBIDResp, or CompDBIDResp alone
    reusing.push_front(store);
    foreach (reusing[i]) begin
      count = atomic_engine_tb.mesh.completions_of(reusing[i]);
      if (count != 1) begin
        fail($sformatf("%0d completions for %s, answered with %s%s", count, scoreboard::describe(reusing[i]),
                       answer_name(reusing[i]),
                       (reused != null && i == 0) ? $sformatf(", its DBID %h given to request %0d", store.dbid, reused.index) : ""));
      end
    end
    atomic_engine_tb.mesh.unwatch_completions();
    atomic_engine_tb.nominal_settings();
    $display("%s done at cycle %0d", name, cycle);
  endtask

  task automatic ordering();
    request_record r;
    request_record first;
    request_record heads[$];
    logic [41:0] line;
    logic [41:0] other;
    logic [41:0] pattern[$];
    longint offer;
    atomic_engine_tb.watchdog_limit = 60000;
    atomic_engine_tb.start_engine(7'h2A, 7'h7E);

    // counter with issue gaps of 1, 2 and 3 cycles (review finding 1)
    line = traffic::new_line();
    offer = cycle + 2;
    for (int i = 0; i < 36; i++) begin
      r = model::new_request(line, (i % 4 == 3) ? KIND_STORE : KIND_LOAD, OPERATION_ADD, 3, 16, COMPARE_RANDOM);
      traffic::set_operand(r, 64'd1);
      offer_at(r, offer, 2);
      offer += longint'(1 + i % 3);
    end
    atomic_engine_tb.drain(3000);
    $display("counter with issue gaps done at cycle %0d", cycle);

    // lines A, B, A (review finding 1)
    line = traffic::new_line();
    other = traffic::new_line();
    offer = cycle + 2;
    for (int i = 0; i < 24; i++) begin
      pattern.push_back((i % 2 == 0) ? line : other);
    end
    pattern.push_back(line);
    pattern.push_back(line);
    pattern.push_back(other);
    pattern.push_back(line);
    pattern.push_back(other);
    pattern.push_back(other);
    pattern.push_back(line);
    foreach (pattern[i]) begin
      r = model::new_request(pattern[i], chance(70) ? KIND_LOAD : KIND_SWAP, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
      offer_at(r, offer, 2);
      offer += (i < 24) ? 1 : 2;
    end
    atomic_engine_tb.drain(3000);
    $display("lines A, B, A done at cycle %0d", cycle);

    // AtomicCompare at 2 to 32 bytes, at both halves, matching and not (review finding 3)
    offer = cycle + 2;
    for (int size = 1; size <= 5; size++) begin
      line = traffic::new_line();
      for (int upper = 0; upper < 2; upper++) begin
        for (int match = 0; match < 2; match++) begin
          int offset;
          offset = (random_range(0, 63) & ~((1 << size) - 1)) + upper * ((1 << size) / 2);
          r = model::new_request(line, KIND_COMPARE, 0, size, offset, match == 1 ? COMPARE_MATCH : COMPARE_MISMATCH);
          offer_at(r, offer, 2);
          offer += 2;
        end
      end
    end
    atomic_engine_tb.drain(3000);
    $display("AtomicCompare sizes done at cycle %0d", cycle);

    // operands returned out of order by more than eight (review finding 5)
    line = traffic::new_line();
    offer = cycle + 2;
    for (int i = 0; i < 16; i++) begin
      r = model::new_request(line, (i % 2 == 0) ? KIND_LOAD : KIND_COMPARE, OPERATION_ADD, (i % 2 == 0) ? 3 : 4, 0, COMPARE_MATCH);
      offer_at(r, offer + longint'(i), 6 + 3 * (15 - i));
    end
    atomic_engine_tb.drain(3000);
    $display("operands out of order done at cycle %0d", cycle);
    streaming_run();
    queue_limit(KIND_STORE, 3);
    queue_limit(KIND_LOAD, 3);
    queue_limit(KIND_SWAP, 3);
    queue_limit(KIND_COMPARE, 3);
    queue_limit(KIND_COMPARE, 4);
    queue_limit(KIND_COMPARE, 5);
    for (int pass = 0; pass < 4; pass++) begin
      mixed_storage(pass);
    end
    for (int storage = 0; storage < 3; storage++) begin
      late_operands(storage);
    end
    for (int offset = 0; offset < 12; offset++) begin
      first_operand_during_drain(offset);
    end
    for (int spacing = 1; spacing <= 8; spacing++) begin
      narrow_across_lines(spacing);
    end

    // one to three lines interleaved while DAT credits come one at a time or at random: results of each line leave in
    // the order of execution
    for (int pass = 0; pass < 6; pass++) begin
      traffic::choose_lines(0, 1 + pass % 3);
      offer = cycle + 2;
      credit_mode[1] = (pass % 2 == 0) ? CREDIT_FREE : CREDIT_RANDOM;
      credit_mode[2] = (pass % 2 == 0) ? CREDIT_SINGLE : CREDIT_RANDOM;
      credit_percent = 25 + 5 * pass;
      for (int i = 0; i < 60; i++) begin
        r = traffic::random_request(spread_lines[random_range(0, spread_lines.size() - 1)]);
        offer_at(r, offer, random_range(1, 6));
        offer += longint'(random_range(1, 6));
      end
      atomic_engine_tb.drain(3000);
      atomic_engine_tb.nominal_settings();
    end
    $display("lines interleaved under scarce DAT credits done at cycle %0d", cycle);
    for (int owed = 1; owed <= 2; owed++) begin
      for (int delay = 0; delay < 8; delay++) begin
        result_behind_waiting(owed, delay);
      end
    end
    $display("results behind a waiting CompData done at cycle %0d", cycle);

    held_during_run();
    fill_during_first_burst();
    read_behind_write_backs();
    hot_line_again();
    three_complete_together();
    for (int pass = 0; pass < 6; pass++) begin
      data_during_run(pass);
    end
    held_behind_backlog();
    for (int pass = 0; pass < 4; pass++) begin
      first_within_round(pass);
    end

    // a request for a line whose write-back has not been accepted yet
    write_ready_percent = 0;
    line = traffic::new_line();
    first = traffic::request_now(line, KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
    model::issue(first);
    atomic_engine_tb.wait_request(first.index, 1'b1, 2000);
    atomic_engine_tb.wait_cycles(40);
    r = traffic::request_now(line, KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
    model::issue(r);
    atomic_engine_tb.wait_cycles(80);
    write_ready_percent = 100;
    atomic_engine_tb.drain(3000);
    $display("request during write-back done at cycle %0d", cycle);
    slots_exhausted();
    join_drained_queue(0);
    join_drained_queue(PENDING_LINES - JOIN_LINES);
    joins_above_held(PENDING_LINES - JOIN_SPREAD - 2, JOIN_SPREAD);

    // every table entry taken by its own line, then each line allocated again alone, in random order, while its old
    // entry is free
    pattern.delete();
    for (int i = 0; i < PENDING_LINES; i++) begin
      pattern.push_back(traffic::new_line());
      r = traffic::request_now(pattern[i], KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
      r.operand_hold = 1'b1;
      r.operand_delay = random_range(0, 20);
      model::issue(r);
    end
    atomic_engine_tb.wait_request(r.index, 1'b0, 2000);
    atomic_engine_tb.mesh.release_operands();
    atomic_engine_tb.drain(3000);
    for (int round = 0; round < 2; round++) begin
      pattern.shuffle();
      foreach (pattern[i]) begin
        model::issue(traffic::request_now(pattern[i], chance(50) ? KIND_LOAD : KIND_STORE, OPERATION_ADD, 3, 8, COMPARE_RANDOM));
        atomic_engine_tb.drain(1000);
      end
    end
    $display("lines allocated again after retiring done at cycle %0d", cycle);

    // hand-off well before its request, then well after it
    line = traffic::new_line();
    other = traffic::new_line();
    offer = cycle + 60;
    for (int i = 0; i < 16; i++) begin
      r = model::new_request((i % 3 == 0) ? other : line, KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
      r.offer_cycle = offer + longint'(i);
      r.handoff_cycle = (i < 8) ? cycle + longint'(i) : r.offer_cycle + 50;
      model::issue(r);
    end
    atomic_engine_tb.drain(3000);
    $display("hand-off before and after request done at cycle %0d", cycle);

    // a second hand-off waits behind a request that needs a free table entry while its line retires (review finding 12)
    for (int i = 0; i < PENDING_LINES - 1; i++) begin
      r = traffic::request_now(traffic::new_line(), KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
      r.operand_hold = 1'b1;
      r.operand_delay = 0;
      model::issue(r);
    end
    line = traffic::new_line();
    first = traffic::request_now(line, KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
    first.operand_delay = 80;
    model::issue(first);
    model::issue(traffic::request_now(traffic::new_line(), KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM));
    r = traffic::request_now(line, KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
    traffic::set_operand(r, 64'd5);
    model::issue(r);
    atomic_engine_tb.wait_request(first.index, 1'b1, 3000);
    atomic_engine_tb.wait_cycles(80);
    $display("line retired with %0d of %0d hand-offs released, second hand-off %s", lines[line].released,
             lines[line].accepted, r.handoff_accepted ? "accepted" : "not accepted");
    atomic_engine_tb.mesh.release_operands();
    atomic_engine_tb.drain(4000);
    $display("release counts done at cycle %0d", cycle);

    // a fill delayed until its line has retired and its slot could be reused (review finding 13)
    read_hold_until = cycle + 600;
    offer = cycle + 2;
    line = traffic::new_line();
    r = model::new_request(line, KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
    model::plan_snoops(r, 64'h1 << 5, 5);
    offer_at(r, offer, 1);
    offer_at(model::new_request(line, KIND_STORE, OPERATION_ADD, 3, 8, COMPARE_RANDOM), offer + 1, 1);
    for (int i = 0; i < 30; i++) begin
      r = model::new_request(traffic::new_line(), KIND_SWAP, 0, 3, 8 * random_range(0, 7), COMPARE_RANDOM);
      model::plan_snoops(r, 64'h1 << i, i);
      offer_at(r, offer + 40 + 3 * longint'(i), 1);
      heads.push_back(r);
    end
    offer_at(model::new_request(traffic::new_line(), KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM), offer + 200, 1);
    atomic_engine_tb.drain(4000);
    $display("late fill against slot reuse done at cycle %0d", cycle);
    for (int gap = 2; gap <= 5; gap++) begin
      answer_after_slot_reuse(gap, 1'b1);
    end
    for (int gap = 2; gap <= 5; gap++) begin
      answer_after_slot_reuse(gap, 1'b0);
    end
  endtask

endmodule
