// Check-bit, snoop and credit runs

module directed_tests
  import atomic_engine_tb_pkg::*;
  import reference_model_pkg::*;
  import scoreboard_pkg::*;
  import traffic_pkg::*;
(
  input logic clk
);

  localparam int ROW_LINES = 16;
  localparam int LATE_FILL_BELOW = 20;
  localparam int LATE_FILL_RETIRED = 6;
  localparam int LATE_FILL_RETIRED_ABOVE = 7;

  // ECC_UNCORRECTED counts a bad word at each read of its slot, so that it lies between one count per allocation and one
  // per operation on the line
  task automatic expect_counters(input int corrected, input int uncorrected, input int uncorrected_most);
    logic [31:0] value;
    logic error;
    atomic_engine_tb.apb.read(REG_ECC_CORRECTED, value, error);
    if (error || int'(value) != corrected) begin
      fail($sformatf("ECC_CORRECTED reads %0d, expected %0d", value, corrected));
    end
    atomic_engine_tb.apb.read(REG_ECC_UNCORRECTED, value, error);
    if (error || int'(value) < uncorrected || int'(value) > uncorrected_most) begin
      fail($sformatf("ECC_UNCORRECTED reads %0d, expected %0d to %0d", value, uncorrected, uncorrected_most));
    end
  endtask

  // further operations on a line since a request index, each of which may read its slot again
  function automatic int later_operations(input logic [41:0] line, input int since);
    int count;
    count = -1;
    for (int i = since; i < requests.size(); i++) begin
      count += int'(requests[i].line == line);
    end
    return count;
  endfunction

  function automatic void inject(input request_record r, input int word, input bit double_error);
    int first;
    int second;
    first = random_range(0, 71);
    second = (first + random_range(1, 71)) % 72;
    r.error_mask[72 * word + first] = 1'b1;
    if (double_error) begin
      r.error_mask[72 * word + second] = 1'b1;
    end
  endfunction

  // three flipped bits whose syndrome points beyond position 71, with odd parity: uncorrectable
  function automatic void inject_beyond(input request_record r, input int word);
    logic [71:0] mask;
    logic [7:0] check;
    forever begin
      mask = '0;
      while ($countones(mask) < 3) begin
        mask[random_range(0, 71)] = 1'b1;
      end
      check = check_bits(mask[63:0]);
      if ((check[6:0] ^ mask[70:64]) > 7'd71) begin
        r.error_mask[72 * word +: 72] = mask;
        return;
      end
    end
  endfunction

  // one error of a class in the given word: 0 a data bit, 1 a check bit, 2 two bits, 3 three bits beyond position 71
  function automatic void inject_class(input request_record r, input int word, input int error_class);
    case (error_class)
      0: r.error_mask[72 * word + random_range(0, 63)] = 1'b1;
      1: r.error_mask[72 * word + 64 + random_range(0, 7)] = 1'b1;
      2: inject(r, word, 1'b1);
      default: inject_beyond(r, word);
    endcase
  endfunction

  // single and double errors under AtomicStore, AtomicLoad and AtomicCompare (review finding 9)
  task automatic ecc();
    request_record r;
    request_record held;
    request_record first;
    request_record store_good;
    request_record store_bad;
    logic [41:0] line;
    logic [41:0] stream_line;
    int corrected;
    int uncorrected;
    int uncorrected_most;
    int since;
    int kinds [5] = '{KIND_STORE, KIND_LOAD, KIND_COMPARE, KIND_COMPARE, KIND_SWAP};
    int sizes [5] = '{3, 2, 3, 4, 1};
    atomic_engine_tb.watchdog_limit = 60000;
    atomic_engine_tb.start_engine(7'h11, 7'h40);
    atomic_engine_tb.apb.expect_write(REG_COUNTER_CLEAR, 32'h1);
    expect_counters(0, 0, 0);

    // one error in the target word of a fresh line, one operation each: single, double, or odd beyond position 71
    corrected = 0;
    uncorrected = 0;
    for (int pass = 0; pass < 6; pass++) begin
      for (int k = 0; k < 5; k++) begin
        line = traffic::new_line();
        r = traffic::request_now(line, kinds[k], random_range(0, 7), sizes[k], traffic::aligned_offset(kinds[k], sizes[k]), COMPARE_RANDOM);
        model::plan_snoops(r, '0, -1);
        if (pass % 3 == 2) begin
          inject_beyond(r, int'(r.address[5:3]));
        end else begin
          inject(r, int'(r.address[5:3]), pass % 3 == 1);
        end
        r.expect_early = 0;
        model::issue(r);
        atomic_engine_tb.drain(3000);
        if (pass % 3 != 0) begin
          uncorrected++;
        end else begin
          corrected++;
        end
      end
    end
    uncorrected_most = uncorrected;
    expect_counters(corrected, uncorrected, uncorrected_most);
    atomic_engine_tb.apb.expect_read(REG_OPERATIONS, 32'(requests.size()), '1);
    $display("check-bit errors in the target word: %0d corrected, %0d bad", corrected, uncorrected);

    // Put the same error class in all eight words of a fresh line, so that the decoder of each word sees every class.
    // The write-back shows each word corrected or left as read.
    for (int error_class = 0; error_class < 4; error_class++) begin
      for (int pass = 0; pass < 2; pass++) begin
        r = traffic::request_now(traffic::new_line(), kinds[2 * pass + error_class % 2], random_range(0, 7), 3, 8 * random_range(0, 7),
                                 COMPARE_RANDOM);
        model::plan_snoops(r, '0, -1);
        for (int word = 0; word < 8; word++) begin
          inject_class(r, word, error_class);
        end
        r.expect_early = 0;
        model::issue(r);
        atomic_engine_tb.drain(3000);
        if (error_class < 2) begin
          corrected += 8;
        end else begin
          uncorrected += 8;
        end
      end
    end
    uncorrected_most = uncorrected;
    expect_counters(corrected, uncorrected, uncorrected_most);
    $display("every word with a data, check, double and beyond-range error: %0d corrected, %0d bad", corrected, uncorrected);

    // a checked line held open by an operand: CompDBIDResp for a good word, DBIDResp and Comp DERR for a bad one
    since = requests.size();
    line = traffic::new_line();
    first = traffic::request_now(line, KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
    model::plan_snoops(first, '0, -1);
    inject(first, 2, 1'b0);
    inject(first, 5, 1'b1);
    model::issue(first);
    held = traffic::request_now(line, KIND_LOAD, OPERATION_SET, 3, 8, COMPARE_RANDOM);
    held.operand_hold = 1'b1;
    model::issue(held);

    // stores to the bad word while the line is read and checked never get CompDBIDResp
    for (int i = 0; i < 8; i++) begin
      r = traffic::request_now(line, KIND_STORE, OPERATION_ADD, 3, 40, COMPARE_RANDOM);
      r.offer_cycle += longint'(i);
      model::issue(r);
    end
    atomic_engine_tb.wait_request(first.index, 1'b1, 2000);
    atomic_engine_tb.wait_cycles(4);
    store_good = traffic::request_now(line, KIND_STORE, OPERATION_ADD, 3, 16, COMPARE_RANDOM);
    store_good.expect_early = 1;
    model::issue(store_good);
    store_bad = traffic::request_now(line, KIND_STORE, OPERATION_EOR, 3, 40, COMPARE_RANDOM);
    store_bad.expect_early = 0;
    model::issue(store_bad);
    model::issue(traffic::request_now(line, KIND_LOAD, OPERATION_ADD, 3, 40, COMPARE_RANDOM));
    model::issue(traffic::request_now(line, KIND_COMPARE, 0, 5, 32, COMPARE_MATCH));
    model::issue(traffic::request_now(line, KIND_COMPARE, 0, 4, 16, COMPARE_MATCH));
    r = traffic::request_now(line, KIND_STORE, OPERATION_SET, 2, 28, COMPARE_RANDOM);
    r.expect_early = 1;
    model::issue(r);
    atomic_engine_tb.wait_request(r.index, 1'b0, 2000);
    atomic_engine_tb.mesh.release_operands();
    atomic_engine_tb.drain(3000);
    corrected++;
    uncorrected++;
    uncorrected_most += 1 + later_operations(line, since);
    expect_counters(corrected, uncorrected, uncorrected_most);

    // the bad word stays bad in the data array and in the next allocation
    since = requests.size();
    r = traffic::request_now(line, KIND_LOAD, OPERATION_ADD, 3, 40, COMPARE_RANDOM);
    model::issue(r);
    r = traffic::request_now(line, KIND_STORE, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
    model::issue(r);
    atomic_engine_tb.drain(3000);
    uncorrected++;
    uncorrected_most += 1 + later_operations(line, since);
    expect_counters(corrected, uncorrected, uncorrected_most);

    // stores to a bad word offered in every cycle around the line's first pass through R: none gets CompDBIDResp
    for (int pass = 0; pass < 3; pass++) begin
      int word;
      word = random_range(0, 7);
      since = requests.size();
      stream_line = traffic::new_line();
      first = traffic::request_now(stream_line, KIND_LOAD, OPERATION_ADD, 3, 8 * ((word + 3) % 8), COMPARE_RANDOM);
      model::plan_snoops(first, (pass == 1) ? 64'h1 << random_range(0, 63) : '0, -1);
      inject(first, word, 1'b1);
      model::issue(first);
      for (int i = 0; i < 40; i++) begin
        r = traffic::request_now(stream_line, KIND_STORE, random_range(0, 7), random_range(0, 3), 8 * word, COMPARE_RANDOM);
        r.offer_cycle += longint'(i);
        r.handoff_cycle = r.offer_cycle;
        r.expect_early = 0;
        model::issue(r);
      end
      atomic_engine_tb.drain(3000);
      uncorrected++;
      uncorrected_most += 1 + later_operations(stream_line, since);
    end
    expect_counters(corrected, uncorrected, uncorrected_most);
    $display("stores to a bad word around its check done at cycle %0d", cycle);

    // a second operation on a bad word issued 0 to 12 cycles after the line's first one gets DERR and changes nothing
    read_latency_min = 1;
    read_latency_max = 1;
    for (int gap = 0; gap <= 12; gap++) begin
      int word;
      word = random_range(0, 7);
      since = requests.size();
      stream_line = traffic::new_line();
      first = traffic::request_now(stream_line, KIND_LOAD, OPERATION_ADD, 3, 8 * ((gap % 2 == 0) ? word : (word + 1) % 8),
                                   COMPARE_RANDOM);
      model::plan_snoops(first, '0, -1);
      inject(first, word, 1'b1);
      first.operand_delay = 1;
      model::issue(first);
      r = traffic::request_now(stream_line, kinds[gap % 5], random_range(0, 7), (gap % 5 == 2) ? 4 : 3, 8 * word,
                               COMPARE_RANDOM);
      r.offer_cycle++;
      r.handoff_cycle++;
      r.operand_delay = 1 + gap;
      model::issue(r);
      atomic_engine_tb.drain(3000);
      uncorrected++;
      uncorrected_most += 1 + later_operations(stream_line, since);
    end
    atomic_engine_tb.nominal_settings();
    expect_counters(corrected, uncorrected, uncorrected_most);
    $display("operations on a bad word at issue gaps of 0 to 12 done at cycle %0d", cycle);

    // after a run on the good words of a checked line, a store to its bad word still gets DBIDResp and Comp DERR, and a
    // store to a good word gets CompDBIDResp
    for (int pass = 0; pass < 4; pass++) begin
      int word;
      word = random_range(0, 7);
      since = requests.size();
      stream_line = traffic::new_line();
      first = traffic::request_now(stream_line, KIND_LOAD, OPERATION_ADD, 3, 8 * ((word + 1) % 8), COMPARE_RANDOM);
      model::plan_snoops(first, (pass % 2 == 1) ? 64'h1 << random_range(0, 63) : '0, -1);
      inject(first, word, 1'b1);
      model::issue(first);
      for (int i = 0; i < 6 + pass; i++) begin
        r = traffic::request_now(stream_line, (i % 2 == 0) ? KIND_LOAD : KIND_SWAP, OPERATION_ADD, 3,
                                 8 * ((word + 1 + random_range(0, 6)) % 8), COMPARE_RANDOM);
        r.offer_cycle += longint'(i + 1);
        r.handoff_cycle = r.offer_cycle;
        r.operand_delay = 1;
        model::issue(r);
      end
      held = traffic::request_now(stream_line, KIND_LOAD, OPERATION_EOR, 3, 8 * ((word + 2) % 8), COMPARE_RANDOM);
      held.operand_hold = 1'b1;
      held.offer_cycle += longint'(7 + pass);
      held.handoff_cycle = held.offer_cycle;
      model::issue(held);
      atomic_engine_tb.wait_request(held.index - 1, 1'b1, 2000);
      atomic_engine_tb.wait_cycles(4 + 3 * pass);
      store_bad = traffic::request_now(stream_line, KIND_STORE, OPERATION_ADD, 3, 8 * word, COMPARE_RANDOM);
      store_bad.expect_early = 0;
      model::issue(store_bad);
      store_good = traffic::request_now(stream_line, KIND_STORE, OPERATION_SET, 2, 8 * ((word + 4) % 8) + 4, COMPARE_RANDOM);
      store_good.expect_early = 1;
      model::issue(store_good);
      atomic_engine_tb.wait_request(store_good.index, 1'b0, 2000);
      atomic_engine_tb.mesh.release_operands();
      atomic_engine_tb.drain(3000);
      uncorrected++;
      uncorrected_most += 1 + later_operations(stream_line, since);
    end
    expect_counters(corrected, uncorrected, uncorrected_most);
    $display("stores after a run on a checked line done at cycle %0d", cycle);

    // a line that alternates with another reads its slot again for each operation: the corrected word is counted once,
    // the bad word at most once a read
    since = requests.size();
    line = traffic::new_line();
    stream_line = traffic::new_line();
    for (int i = 0; i < 16; i++) begin
      r = traffic::request_now((i % 2 == 0) ? line : stream_line, (i % 4 == 0) ? KIND_LOAD : KIND_SWAP, OPERATION_ADD, 3,
                               8 * random_range(0, 7), COMPARE_RANDOM);
      if (i == 0) begin
        model::plan_snoops(r, '0, -1);
        inject(r, 3, 1'b1);
        inject(r, 6, 1'b0);
      end
      r.offer_cycle += longint'(i);
      r.handoff_cycle = r.offer_cycle;
      r.operand_delay = 2;
      model::issue(r);
    end
    atomic_engine_tb.drain(3000);
    corrected++;
    uncorrected++;
    uncorrected_most += 1 + later_operations(line, since);
    expect_counters(corrected, uncorrected, uncorrected_most);
    $display("bad word read again in a spread done at cycle %0d", cycle);

    // dirty snoop data over a fill whose words are all bad moves neither counter
    dirty_data_over_bad_fill();
    expect_counters(corrected, uncorrected, uncorrected_most);

    atomic_engine_tb.apb.expect_write(REG_COUNTER_CLEAR, 32'h1);
    expect_counters(0, 0, 0);
    atomic_engine_tb.apb.expect_read(REG_OPERATIONS, 32'h0, '1);
    $display("check-bit cases done at cycle %0d", cycle);
  endtask

  // one fresh line whose fill carries an error of one class in every word, and whose dirty sharer sends the whole line
  function automatic request_record dirty_over_bad_fill_line(input int error_class, input bit upper_first);
    request_record r;
    int core;
    core = random_range(0, 63);
    r = traffic::request_now(traffic::new_line(), chance(50) ? KIND_LOAD : KIND_SWAP, random_range(0, 7), 3,
                             8 * random_range(0, 7), COMPARE_RANDOM);
    model::plan_snoops(r, (64'h1 << core) | (chance(50) ? model::random_sharers() : 64'h0), core);
    r.dirty_upper_first = upper_first;
    for (int word = 0; word < 8; word++) begin
      inject_class(r, word, error_class);
    end
    return r;
  endfunction

  // Dirty snoop data takes the place of a fill whose words all carry errors. Dirty data gets new check bits on the
  // snoop path and the fill halves that it replaces are discarded, so no operation gets DERR and neither ECC counter
  // moves (specification, Operation and Responses and errors). The halves arrive in either order, long before and long
  // after the fill, into an idle engine, and then for groups of three lines at once, so that snoop data also meets the
  // other lines' fills and dirty halves at the line-buffer port and waits in a snoop-data register of the receiver.
  task automatic dirty_data_over_bad_fill();
    request_record r;
    longint offer;

    // an idle engine: dirty data before the fill, then after it
    for (int order = 0; order < 4; order++) begin
      if (order < 2) begin
        read_latency_min = 60;
        read_latency_max = 80;
        snoop_delay_min = 1;
        snoop_delay_max = 3;
      end else begin
        read_latency_min = 1;
        read_latency_max = 2;
        snoop_delay_min = 50;
        snoop_delay_max = 70;
      end
      r = dirty_over_bad_fill_line(order % 4, order % 2 == 1);
      model::issue(r);
      for (int i = 1; i < 3; i++) begin
        r = traffic::request_now(r.line, (i == 1) ? KIND_STORE : KIND_LOAD, random_range(0, 7), 3, 8 * random_range(0, 7),
                                 COMPARE_RANDOM);
        r.offer_cycle += longint'(i);
        model::issue(r);
      end
      atomic_engine_tb.drain(4000);
    end
    atomic_engine_tb.nominal_settings();

    // Lines offered in consecutive cycles get their fills and dirty data within a few cycles of each other, so that
    // snoop data waits in a snoop-data register while the line-buffer port writes the other lines' halves. Their
    // operands come 30 cycles after the DBIDResp, when the port is free again.
    read_latency_min = 1;
    read_latency_max = 4;
    snoop_delay_min = 1;
    snoop_delay_max = 4;
    for (int group = 0; group < 6; group++) begin
      offer = cycle + 2;
      for (int i = 0; i < 3; i++) begin
        r = dirty_over_bad_fill_line((group + i) % 4, chance(50));
        r.offer_cycle = offer;
        r.handoff_cycle = offer;
        r.operand_delay = 30;
        model::issue(r);
        offer++;
      end
      atomic_engine_tb.drain(4000);
    end
    atomic_engine_tb.nominal_settings();
    $display("dirty data over bad fills done at cycle %0d", cycle);
  endtask

  // A line held by its withheld head operand, with operations queued behind it; returns the head. Queued AtomicCompare
  // all target one place and match, so that each one's CompData shows the swap value that the one before wrote.
  function automatic request_record held_line_with(input int kind, input int size, input int queued, inout longint offer);
    request_record head;
    request_record r;
    logic [41:0] line;
    int offset;
    line = traffic::new_line();
    offset = random_range(0, 63) & ~((1 << size) / 2 - 1);
    head = model::new_request(line, KIND_LOAD, OPERATION_ADD, 3, 8 * random_range(0, 7), COMPARE_RANDOM);
    head.operand_hold = 1'b1;
    head.operand_delay = 0;
    model::plan_snoops(head, '0, -1);
    head.offer_cycle = offer;
    head.handoff_cycle = offer;
    model::issue(head);
    offer++;
    for (int k = 0; k < queued; k++) begin
      if (kind == KIND_COMPARE) begin
        r = model::new_request(line, kind, 0, size, offset, COMPARE_MATCH);
      end else begin
        r = atomic_engine_tb.traffic.typed_request(line, kind, size);
      end
      r.offer_cycle = offer;
      r.handoff_cycle = offer;
      r.operand_delay = random_range(1, 4);
      model::issue(r);
      offer++;
    end
    return head;
  endfunction

  // 16-byte and 32-byte AtomicCompare whose operands wait in the operand banks issue from their line's head while
  // another line streams. Thirteen held lines with four operations of 8 bytes queued on each take the 49 pool pairs, so
  // the compares queued behind eight further held lines go to the bank words of their slots (specification, Operand
  // path). A run of 120 operations on one more line then takes the stream, and the eight lines' heads get their operands
  // while it runs, so that some of their compares are refilled into the heads from the descriptor RAM and issue from
  // there, a 32-byte one in two cycles at I, while the others stream once the run is done.
  task automatic wide_compares_from_heads();
    request_record r;
    request_record pool_heads[$];
    request_record wide_heads[$];
    request_record run[$];
    logic [41:0] run_line;
    longint offer;
    int waited;
    bit ready;
    offer = cycle + 2;
    for (int i = 0; i < 13; i++) begin
      pool_heads.push_back(held_line_with(i % 3 == 0 ? KIND_STORE : (i % 3 == 1 ? KIND_LOAD : KIND_SWAP), 3, 4, offer));
    end
    for (int i = 0; i < 8; i++) begin
      wide_heads.push_back(held_line_with(KIND_COMPARE, 4 + i % 2, 4, offer));
    end
    waited = 0;
    do begin
      atomic_engine_tb.wait_cycles(1);
      waited++;
      ready = cycle > offer + 60;
      foreach (wide_heads[i]) begin
        ready &= wide_heads[i].handoff_accepted && scoreboard::allocation_held(wide_heads[i]);
      end
    end while (!ready && waited < 2000);
    if (!ready) begin
      fail("wide compares from heads: the lines were not held");
    end

    // the run, and the wide lines' head operands once it streams
    run_line = traffic::new_line();
    offer = cycle + 2;
    for (int i = 0; i < 120; i++) begin
      r = atomic_engine_tb.traffic.typed_request(run_line, i % 2 == 0 ? KIND_LOAD : KIND_STORE, 3);
      r.offer_cycle = offer + longint'(i);
      r.handoff_cycle = r.offer_cycle;
      r.operand_delay = 1;
      model::issue(r);
      run.push_back(r);
    end
    atomic_engine_tb.wait_request(run[2].index, 1'b1, 2000);
    foreach (wide_heads[i]) begin
      atomic_engine_tb.mesh.release_operand(wide_heads[i]);
      atomic_engine_tb.wait_cycles(2);
    end
    atomic_engine_tb.wait_request(run[run.size() - 1].index, 1'b1, 2000);
    atomic_engine_tb.mesh.release_operands();
    atomic_engine_tb.drain(4000);
    atomic_engine_tb.nominal_settings();
    $display("wide compares from heads beside a run done at cycle %0d", cycle);
  endtask

  // 16-byte and 32-byte AtomicCompare whose operands wait in the operand banks. Twenty-four held lines, each with four
  // compares of one size queued behind a head whose operand is withheld, take the 49 pool pairs, so the other operands
  // go to the bank words of their slots (specification, Operand path). Once the heads' operands are sent, the lines
  // issue their heads and stream their queues, whose descriptors are read from the descriptor RAM, so each result and
  // write-back shows whether both halves of every banked operand were read. Then the same from heads beside a run.
  task automatic wide_compares_in_banks();
    int misses;
    misses = atomic_engine_tb.traffic.budget_misses;
    for (int type_index = 4; type_index < 6; type_index++) begin
      atomic_engine_tb.traffic.spread_group(type_index, 0);
      $display("operands of %s in the banks done at cycle %0d", atomic_engine_tb.traffic.type_name(type_index), cycle);
    end
    if (atomic_engine_tb.traffic.budget_misses != misses) begin
      fail("wide compares in the banks: the lines were not held with their queues full");
    end
    wide_compares_from_heads();
    atomic_engine_tb.nominal_settings();
    expect_counters(0, 0, 0);
  endtask

  // one fresh line with a sharer pattern, some operations on it
  task automatic snoop_case(input string name, input logic [63:0] sharers, input int dirty_core, input bit upper_first,
                            input int operations);
    request_record r;
    logic [41:0] line;
    line = traffic::new_line();
    for (int i = 0; i < operations; i++) begin
      r = traffic::request_now(line, KIND_LOAD, random_range(0, 7), 3, 8 * random_range(0, 7), COMPARE_RANDOM);
      if (i == 0) begin
        model::plan_snoops(r, sharers, dirty_core);
        r.dirty_upper_first = upper_first;
        r.latency_limit = 10;
      end
      r.offer_cycle += longint'(i);
      model::issue(r);
    end
    atomic_engine_tb.drain(4000);
    $display("snoop case %s done at cycle %0d", name, cycle);
  endtask

  // A row of lines is allocated while the data array returns none of their fills. Then some get dirty snoop data, and the
  // others are held on their fills alone once the fills return. The operations wait for operands that are sent only
  // after every fill has returned, so every result and write-back shows whether each fill half was taken or discarded
  // for the right line. A line is dirty when its place in the row has an even number of ones, so that every dirty line
  // differs from some clean line in each single bit of the place. The engine allocates no further line while 16 fills
  // are outstanding, so a row holds 16 lines. Lines allocated before the row keep the lower slots busy, either waiting
  // for their operands or retired while the data array takes no write-back, and in that case the row's fills wait
  // behind the write-backs. The engine holds at most 33 lines in the line buffer, so the row above 17 retired lines
  // reaches its highest slot.
  task automatic dirty_before_late_fill(input int below_count, input bit retire_below);
    request_record r;
    request_record below[$];
    request_record rows[$];
    request_record dirty[$];
    logic [41:0] line;
    int waited;
    bit settled;

    // lines below the row, each in its slot with its fill returned
    for (int i = 0; i < below_count; i++) begin
      r = traffic::request_now(traffic::new_line(), KIND_SWAP, 0, 3, 8 * random_range(0, 7), COMPARE_RANDOM);
      r.offer_cycle += longint'(i);
      r.handoff_cycle = r.offer_cycle;
      r.operand_hold = 1'b1;
      r.operand_delay = 1;
      model::issue(r);
      below.push_back(r);
    end
    waited = 0;
    do begin
      atomic_engine_tb.wait_cycles(1);
      waited++;
      settled = 1'b1;
      foreach (below[i]) begin
        settled &= below[i].dbid_seen && below[i].fill_seen;
      end
    end while (!settled && waited < 3000);
    if (!settled) begin
      fail($sformatf("dirty data before a late fill: %0d lines below the row were not allocated", below_count));
    end

    // hold back the row's fills, by their own hold or behind write-backs of the retired lines below
    if (retire_below) begin
      write_ready_percent = 0;
      atomic_engine_tb.mesh.release_operands();
      waited = 0;
      do begin
        atomic_engine_tb.wait_cycles(1);
        waited++;
        settled = 1'b1;
        foreach (below[i]) begin
          settled &= below[i].done;
        end
      end while (!settled && waited < 3000);
      atomic_engine_tb.wait_cycles(20);
    end else begin
      read_hold_until = cycle + 1000000;
    end

    // the row, two operations a line, with operands withheld and snoop answers after every line is allocated
    snoop_delay_min = 50;
    snoop_delay_max = 70;
    for (int i = 0; i < ROW_LINES; i++) begin
      line = traffic::new_line();
      for (int k = 0; k < 2; k++) begin
        case (random_range(0, 2))
          0: r = model::new_request(line, KIND_LOAD, random_range(0, 7), 3, 8 * random_range(0, 7), COMPARE_RANDOM);
          1: r = model::new_request(line, KIND_SWAP, 0, random_range(0, 3), 8 * random_range(0, 7), COMPARE_RANDOM);
          default: r = model::new_request(line, KIND_COMPARE, 0, 4, 16 * random_range(0, 3), COMPARE_RANDOM);
        endcase
        if (k == 0 && $countones(i) % 2 == 0) begin
          model::plan_snoops(r, 64'h1 << (63 - i), 63 - i);
          dirty.push_back(r);
        end else if (k == 0) begin
          model::plan_snoops(r, chance(50) ? 64'h1 << (63 - i) : 64'h0, -1);
        end
        if (k == 0) begin
          rows.push_back(r);
        end
        r.operand_hold = 1'b1;
        r.offer_cycle = cycle + 2 + longint'(2 * i + k);
        r.handoff_cycle = r.offer_cycle;
        model::issue(r);
      end
    end

    // dirty lines held on their snoop data, with no fill returned
    waited = 0;
    do begin
      atomic_engine_tb.wait_cycles(1);
      waited++;
      settled = 1'b1;
      foreach (rows[i]) begin
        settled &= rows[i].answers == scoreboard::ones(rows[i].handoff_sharers);
      end
      foreach (dirty[i]) begin
        settled &= dirty[i].dirty_halves == 2;
      end
    end while (!settled && waited < 3000);
    atomic_engine_tb.wait_cycles(20);
    if (!settled) begin
      fail("dirty data before a late fill: the row did not get its dirty data");
    end
    foreach (rows[i]) begin
      if (rows[i].fill_seen) begin
        fail($sformatf("dirty data before a late fill: line %h took its fill while fills were held back", rows[i].line));
        break;
      end
    end

    // fills, then operands
    read_hold_until = 0;
    write_ready_percent = 100;
    waited = 0;
    do begin
      atomic_engine_tb.wait_cycles(1);
      waited++;
      settled = 1'b1;
      foreach (rows[i]) begin
        settled &= rows[i].fill_seen;
      end
    end while (!settled && waited < 3000);
    if (!settled) begin
      fail("dirty data before a late fill: a line of the row was never read from the data array");
    end
    atomic_engine_tb.wait_cycles(20);
    atomic_engine_tb.mesh.release_operands();
    atomic_engine_tb.drain(4000);
    atomic_engine_tb.nominal_settings();
    $display("dirty data before a late fill, %0d of %0d lines dirty, row above %0d %s lines, done at cycle %0d",
             dirty.size(), ROW_LINES, below_count, retire_below ? "retired" : "pending", cycle);
  endtask

  // Lines get their fills and their dirty snoop data within a few cycles of each other while spread operations on other
  // held lines keep the line-buffer port busy, so that a fill can wait at the port when its line's dirty halves arrive.
  // Every fill half that dirty data has replaced must still be discarded.
  task automatic dirty_beside_fill(input int pass);
    request_record r;
    logic [41:0] held[$];
    longint offer;

    // held lines for the spread operations
    for (int i = 0; i < 8; i++) begin
      held.push_back(traffic::new_line());
      r = traffic::request_now(held[i], KIND_LOAD, OPERATION_ADD, 3, 8 * random_range(0, 7), COMPARE_RANDOM);
      r.offer_cycle += longint'(i);
      r.handoff_cycle = r.offer_cycle;
      model::issue(r);
    end
    atomic_engine_tb.wait_request(r.index, 1'b1, 2000);

    // new lines with dirty data around their fills, between spread operations
    read_latency_min = 4 + pass;
    read_latency_max = 10 + pass;
    snoop_delay_min = 1;
    snoop_delay_max = 6 + pass;
    offer = cycle + 2;
    for (int i = 0; i < 48; i++) begin
      r = model::new_request(traffic::new_line(), chance(50) ? KIND_LOAD : KIND_SWAP, random_range(0, 7), 3,
                             8 * random_range(0, 7), COMPARE_RANDOM);
      model::plan_snoops(r, 64'h1 << i, (i % 4 == 3) ? -1 : i);
      r.offer_cycle = offer;
      r.handoff_cycle = offer;
      r.operand_delay = random_range(1, 3);
      model::issue(r);
      offer++;
      for (int k = 0; k < 2; k++) begin
        r = traffic::random_request(held[(2 * i + k) % held.size()]);
        r.offer_cycle = offer;
        r.handoff_cycle = offer;
        r.operand_delay = random_range(1, 3);
        model::issue(r);
        offer++;
      end
    end
    atomic_engine_tb.drain(6000);
    atomic_engine_tb.nominal_settings();
    $display("dirty data beside fills (case %0d) done at cycle %0d", pass, cycle);
  endtask

  // Lines made whole by dirty snoop data retire while the data array holds back their fills, so their slots stay taken
  // until the late fills return and later lines take slots above those of the other cases. Among them, dirty data
  // reaches one line only after a clean line above it has been allocated, and that clean line must still take both
  // halves of its fill.
  task automatic late_fills_high_slots();
    request_record r;
    request_record waiting[$];
    request_record dirty;
    request_record clean;
    int waited;
    bit settled;

    // lines with their fills returned and their operands withheld
    for (int i = 0; i < LATE_FILL_BELOW; i++) begin
      r = traffic::request_now(traffic::new_line(), KIND_LOAD, OPERATION_ADD, 3, 8 * random_range(0, 7), COMPARE_RANDOM);
      r.offer_cycle += longint'(i);
      r.handoff_cycle = r.offer_cycle;
      r.operand_hold = 1'b1;
      r.operand_delay = 1;
      model::issue(r);
      waiting.push_back(r);
    end
    waited = 0;
    do begin
      atomic_engine_tb.wait_cycles(1);
      waited++;
      settled = 1'b1;
      foreach (waiting[i]) begin
        settled &= waiting[i].dbid_seen && waiting[i].fill_seen;
      end
    end while (!settled && waited < 3000);
    if (!settled) begin
      fail("late fills: the lines below were not allocated");
    end

    // from here on the data array returns no fill
    read_hold_until = cycle + 1000000;
    snoop_delay_min = 1;
    snoop_delay_max = 4;
    for (int i = 0; i < LATE_FILL_RETIRED; i++) begin
      retire_on_dirty_data(i);
    end

    // a line whose dirty data comes late
    snoop_delay_min = 600;
    snoop_delay_max = 620;
    dirty = traffic::request_now(traffic::new_line(), KIND_SWAP, 0, 3, 8 * random_range(0, 7), COMPARE_RANDOM);
    model::plan_snoops(dirty, 64'h1 << 40, 40);
    model::issue(dirty);
    atomic_engine_tb.wait_request(dirty.index, 1'b0, 2000);
    atomic_engine_tb.wait_cycles(4);
    snoop_delay_min = 1;
    snoop_delay_max = 4;
    for (int i = 0; i < LATE_FILL_RETIRED_ABOVE; i++) begin
      retire_on_dirty_data(LATE_FILL_RETIRED + i);
    end

    // a clean line above them, waiting for its fill
    clean = traffic::request_now(traffic::new_line(), KIND_LOAD, OPERATION_EOR, 3, 8 * random_range(0, 7), COMPARE_RANDOM);
    model::plan_snoops(clean, '0, -1);
    model::issue(clean);
    atomic_engine_tb.wait_request(clean.index, 1'b0, 2000);
    if (dirty.dirty_halves != 0) begin
      fail("late fills: dirty data arrived before the clean line above it was allocated");
    end

    // the late dirty data, then the fills
    waited = 0;
    while (dirty.dirty_halves < 2 && waited < 2000) begin
      atomic_engine_tb.wait_cycles(1);
      waited++;
    end
    atomic_engine_tb.wait_cycles(10);
    read_hold_until = 0;
    atomic_engine_tb.wait_request(clean.index, 1'b1, 2000);
    atomic_engine_tb.wait_request(dirty.index, 1'b1, 2000);
    atomic_engine_tb.mesh.release_operands();
    atomic_engine_tb.drain(4000);
    atomic_engine_tb.nominal_settings();
    $display("late fills above %0d lines and %0d retired lines done at cycle %0d", LATE_FILL_BELOW,
             LATE_FILL_RETIRED + LATE_FILL_RETIRED_ABOVE, cycle);
  endtask

  // a line held on dirty data alone, which completes and retires while its fill is still held back
  task automatic retire_on_dirty_data(input int core);
    request_record r;
    r = traffic::request_now(traffic::new_line(), chance(50) ? KIND_LOAD : KIND_SWAP, random_range(0, 7), 3,
                             8 * random_range(0, 7), COMPARE_RANDOM);
    model::plan_snoops(r, 64'h1 << core, core);
    r.operand_delay = 1;
    model::issue(r);
    atomic_engine_tb.wait_request(r.index, 1'b1, 2000);
    if (r.fill_seen) begin
      fail($sformatf("late fills: line %h took its fill while fills were held back", r.line));
    end
    atomic_engine_tb.wait_cycles(12);
  endtask

  // snoop patterns, dirty halves against the fill, and the SNP target node (review findings 2, 13 and 16)
  task automatic snoop();
    logic [63:0] several;
    request_record r;
    logic [41:0] stuck [4];
    atomic_engine_tb.watchdog_limit = 60000;
    atomic_engine_tb.start_engine(7'h3C, 7'h50);
    several = 64'h8000_0400_0021_0002;
    snoop_case("no sharers", '0, -1, 1'b0, 2);
    snoop_case("one clean sharer", 64'h1 << 17, -1, 1'b0, 2);
    snoop_case("one dirty sharer, upper half first", 64'h1 << 63, 63, 1'b1, 3);
    snoop_case("one dirty sharer, lower half first", 64'h1 << 1, 1, 1'b0, 3);
    snoop_case("several clean sharers", several, -1, 1'b0, 2);
    snoop_case("several sharers, one dirty", several, 42, 1'b1, 2);
    snoop_case("all 64 clean", '1, -1, 1'b0, 3);
    snoop_case("all 64, one dirty", '1, 48, 1'b0, 3);

    // dirty halves long before the fill, then long after it
    read_latency_min = 60;
    read_latency_max = 80;
    snoop_delay_min = 1;
    snoop_delay_max = 3;
    snoop_case("dirty data before the fill", several, 1, 1'b1, 2);
    read_latency_min = 1;
    read_latency_max = 2;
    snoop_delay_min = 50;
    snoop_delay_max = 70;
    snoop_case("dirty data after the fill", several, 21, 1'b0, 2);
    snoop_case("clean answers after the fill", several, -1, 1'b0, 2);
    atomic_engine_tb.nominal_settings();
    dirty_before_late_fill(0, 1'b0);
    dirty_before_late_fill(PENDING_LINES - ROW_LINES, 1'b0);
    dirty_before_late_fill(PENDING_LINES - ROW_LINES, 1'b1);
    late_fills_high_slots();
    for (int pass = 0; pass < 6; pass++) begin
      dirty_beside_fill(pass);
    end

    // a fill that waits behind write-backs while dirty data makes the line held
    write_ready_percent = 0;
    for (int i = 0; i < 4; i++) begin
      stuck[i] = traffic::new_line();
      model::issue(traffic::request_now(stuck[i], KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM));
    end
    atomic_engine_tb.wait_cycles(150);
    r = traffic::request_now(traffic::new_line(), KIND_SWAP, 0, 3, 24, COMPARE_RANDOM);
    model::plan_snoops(r, several, 21);
    model::issue(r);
    model::issue(traffic::request_now(r.line, KIND_LOAD, OPERATION_ADD, 3, 24, COMPARE_RANDOM));
    atomic_engine_tb.wait_cycles(300);
    write_ready_percent = 100;
    atomic_engine_tb.drain(4000);
    $display("snoop case fill behind write-backs done at cycle %0d", cycle);

    // rounds of several lines at once use distinct entries
    for (int i = 0; i < 12; i++) begin
      r = traffic::request_now(traffic::new_line(), KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
      model::plan_snoops(r, model::random_sharers() | 64'h1, chance(30) ? 0 : -1);
      r.offer_cycle += longint'(i);
      model::issue(r);
    end
    atomic_engine_tb.drain(6000);
    atomic_engine_tb.ordering.held_during_run();
    $display("snoop cases done at cycle %0d", cycle);
  endtask

  task automatic traffic_burst(input int count);
    traffic::choose_lines(0, 5);
    plan_percent = 40;
    for (int i = 0; i < count; i++) begin
      void'(traffic::random_stream(1, cycle + longint'(i), 1));
    end
  endtask

  task automatic expect_status(input logic [31:0] expected, input logic [31:0] mask);
    atomic_engine_tb.wait_pclk(4);
    atomic_engine_tb.apb.expect_read(REG_STATUS, expected, mask);
  endtask

  // slots that hold an operation, counting two for a 32-byte AtomicCompare
  function automatic int slots_in_use();
    int count;
    count = 0;
    foreach (requests[i]) begin
      if (requests[i].dbid_seen && !requests[i].done) begin
        count += (requests[i].kind == KIND_COMPARE && requests[i].size == 5) ? 2 : 1;
      end
    end
    return count;
  endfunction

  // operation slots filled behind heads that wait for their operands, until every line holds its reserved slot and
  // no slot is left, then the heads freed in random order while new requests take the slots that their lines give back
  task automatic slot_pressure();
    request_record r;
    logic [41:0] line;
    int most;
    int used;
    int still;
    longint start;
    start = cycle;
    traffic::choose_lines(0, PENDING_LINES);
    plan_percent = 0;
    foreach (spread_lines[i]) begin
      r = traffic::request_now(spread_lines[i], KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
      r.offer_cycle += longint'(i);
      r.handoff_cycle = r.offer_cycle;
      r.operand_hold = 1'b1;
      r.operand_delay = random_range(0, 600);
      model::issue(r);
    end
    for (int i = 0; i < 300; i++) begin
      line = spread_lines[i % PENDING_LINES];
      if (chance(80)) begin
        r = model::new_request(line, chance(50) ? KIND_LOAD : KIND_STORE, random_range(0, 7), 3, 8 * random_range(0, 7), COMPARE_RANDOM);
      end else begin
        r = traffic::random_request(line);
      end
      traffic::place(r, cycle + 40 + longint'(i), 0);
    end

    // wait until the slots stop filling
    most = 0;
    still = 0;
    while (still < 200 && cycle < start + 4000) begin
      atomic_engine_tb.wait_cycles(1);
      used = slots_in_use();
      if (used > most) begin
        most = used;
        still = 0;
      end else begin
        still++;
      end
    end
    $display("slot pressure: %0d slots in use, %0d requests sent, at cycle %0d", most, next_request, cycle);
    atomic_engine_tb.mesh.release_operands();
    void'(traffic::random_stream(200, cycle + 2, 2));
    atomic_engine_tb.drain(8000);
    atomic_engine_tb.nominal_settings();
    $display("slot pressure done at cycle %0d", cycle);
  endtask

  // Requests fill the ingress queue and the REQ flit buffer while the tag pipeline sends no hand-off. The hand-offs then
  // come one at a time, far enough apart for the engine to fall idle between them, while flits still wait in the buffer.
  task automatic handoff_trickle();
    int first;
    first = requests.size();
    traffic::choose_lines(0, 6);
    plan_percent = 40;
    handoff_percent = 0;
    void'(traffic::random_stream(90, cycle + 2, 1));
    atomic_engine_tb.wait_cycles(300);
    $display("hand-offs held back: %0d of 90 requests taken at cycle %0d", next_request - first, cycle);
    handoff_percent = 3;
    atomic_engine_tb.drain(8000);
    atomic_engine_tb.nominal_settings();
    $display("hand-offs one at a time done at cycle %0d", cycle);
  endtask

  // STATUS.RX_STOP of the receive link in STOP
  task automatic expect_rx_stop(input bit expected, input string situation);
    logic [31:0] status;
    logic error;
    atomic_engine_tb.apb.read(REG_STATUS, status, error);
    if (error) begin
      fail("APB read of STATUS answered with PSLVERR");
    end else if (status[STATUS_RX_STOP] != expected) begin
      fail($sformatf("STATUS.RX_STOP reads %0b with the receive link in STOP %s", status[STATUS_RX_STOP], situation));
    end
  endtask

  // The receive link goes to STOP while REQ flits wait behind a full ingress queue. RX_STOP must read 0 while they
  // are held, and 1 once every request taken has its DBID, since a request gets its DBID only after it and every
  // flit ahead of it have left the REQ buffer.
  task automatic stop_with_flits_held();
    request_record r;
    int kind;
    int size;
    int first;
    int sent;
    int starved;
    int waited;
    bit answered;
    longint start;
    first = requests.size();
    start = cycle;
    traffic::choose_lines(0, 16);
    plan_percent = 40;
    handoff_percent = 0;

    // Leave out 32-byte AtomicCompare. Each one holds two operand-buffer entries until its operand arrives, which
    // cannot happen in STOP, so a ninth one would hold back the DBIDs of the requests behind it.
    for (int i = 0; i < 90; i++) begin
      kind = traffic::random_kind();
      size = (kind == KIND_COMPARE) ? random_range(1, 4) : random_range(0, 3);
      r = model::new_request(spread_lines[random_range(0, spread_lines.size() - 1)], kind, random_range(0, 7), size,
                             traffic::aligned_offset(kind, size), COMPARE_RANDOM);
      traffic::place(r, start + 2 + longint'(i), 12);
    end

    // Wait until the mesh stop has held no REQ credit for 100 cycles with requests still to send. The engine then
    // holds a flit for each of its credits.
    starved = 0;
    while (starved < 100) begin
      atomic_engine_tb.wait_cycles(1);
      if (atomic_engine_tb.mesh.held_credits(0) == 0 && next_request < requests.size()) begin
        starved++;
      end else begin
        starved = 0;
      end
      if (cycle > start + 2000) begin
        fail($sformatf("bench error: the engine still grants REQ credits with hand-offs held, %0d requests taken",
                       next_request - first));
        break;
      end
    end
    sent = next_request;
    $display("receive link to STOP with %0d requests taken and %0d REQ flits held at cycle %0d", sent - first,
             RECEIVE_BUFFER, cycle);
    atomic_engine_tb.mesh.receive_link(1'b0);

    // read STATUS past the synchronizer lag while the flits are held
    for (int i = 0; i < 3; i++) begin
      atomic_engine_tb.wait_pclk(4);
      expect_rx_stop(1'b0, $sformatf("and %0d REQ flits held", RECEIVE_BUFFER));
    end

    // let the hand-offs go and wait for the DBID of every request that was taken
    handoff_percent = 100;
    waited = 0;
    do begin
      atomic_engine_tb.wait_cycles(1);
      waited++;
      answered = 1'b1;
      for (int i = first; i < sent; i++) begin
        answered &= requests[i].dbid_seen;
      end
    end while (!answered && waited < 4000);
    if (!answered) begin
      fail($sformatf("requests taken before the receive link went to STOP have no DBID after %0d cycles", waited));
    end
    $display("every request taken has its DBID at cycle %0d", cycle);
    atomic_engine_tb.wait_pclk(4);
    expect_rx_stop(1'b1, "and every REQ flit taken");

    atomic_engine_tb.mesh.receive_link(1'b1);
    atomic_engine_tb.drain(8000);
    atomic_engine_tb.nominal_settings();
    $display("receive link stopped with flits held: done at cycle %0d", cycle);
  endtask

  // link activation and deactivation, withheld and single credits (review findings 4 and 8)
  task automatic credits();
    request_record r;
    atomic_engine_tb.watchdog_limit = 60000;
    atomic_engine_tb.start_engine(7'h05, 7'h10);

    // outbound credits one at a time, withheld for a while, then at random
    for (int ch = 0; ch < 3; ch++) begin
      credit_mode[ch] = CREDIT_SINGLE;
    end
    traffic_burst(60);
    atomic_engine_tb.drain(8000);
    $display("credits granted one at a time: done at cycle %0d", cycle);
    for (int ch = 0; ch < 3; ch++) begin
      credit_mode[ch] = CREDIT_WITHHELD;
    end
    atomic_engine_tb.wait_cycles(20);
    traffic_burst(40);
    atomic_engine_tb.wait_cycles(300);
    for (int ch = 0; ch < 3; ch++) begin
      credit_mode[ch] = CREDIT_RANDOM;
    end
    credit_percent = 25;
    atomic_engine_tb.drain(8000);
    atomic_engine_tb.nominal_settings();
    atomic_engine_tb.wait_cycles(40);
    for (int ch = 0; ch < 3; ch++) begin
      if (atomic_engine_tb.mesh.granted_credits(ch) != CREDIT_LIMIT || atomic_engine_tb.mesh.held_credits(ch) == 0) begin
        fail($sformatf("channel %0d: %0d outbound credits granted, %0d inbound held", ch,
                       atomic_engine_tb.mesh.granted_credits(ch), atomic_engine_tb.mesh.held_credits(ch)));
      end
    end

    // receive link down and up again
    atomic_engine_tb.mesh.receive_link(1'b0);
    expect_status(32'h4, 32'hC);
    atomic_engine_tb.mesh.receive_link(1'b1);
    traffic_burst(30);
    atomic_engine_tb.drain(4000);
    $display("receive link cycled at cycle %0d", cycle);

    // receive link down with each channel in turn returning its credits last
    for (int ch = 0; ch < 3; ch++) begin
      atomic_engine_tb.mesh.last_return = ch;
      atomic_engine_tb.mesh.receive_link(1'b0);
      atomic_engine_tb.mesh.receive_link(1'b1);
      traffic_burst(8);
      atomic_engine_tb.drain(4000);
    end
    atomic_engine_tb.mesh.last_return = -1;
    $display("credits returned channel by channel at cycle %0d", cycle);

    slot_pressure();
    handoff_trickle();
    stop_with_flits_held();

    // transmit link down with CTRL.LINK_UP, and up again
    atomic_engine_tb.mesh.receive_link(1'b0);
    atomic_engine_tb.apb.expect_write(REG_CTRL, atomic_engine_tb.ctrl_value(1'b0));
    atomic_engine_tb.mesh.transmit_link(1'b0);
    expect_status(32'hE, 32'hF);
    atomic_engine_tb.apb.expect_read(REG_CTRL, atomic_engine_tb.ctrl_value(1'b0), '1);
    atomic_engine_tb.wait_cycles(60);
    if (atomic_engine_tb.mesh_tx_linkactivereq) begin
      fail("mesh_tx_linkactivereq rose while CTRL.LINK_UP is 0");
    end
    atomic_engine_tb.apb.expect_write(REG_CTRL, atomic_engine_tb.ctrl_value(1'b1));
    atomic_engine_tb.mesh.transmit_link(1'b1);
    atomic_engine_tb.mesh.receive_link(1'b1);
    expect_status(32'h0, 32'hD);
    traffic_burst(30);
    atomic_engine_tb.drain(4000);
    $display("transmit link cycled at cycle %0d", cycle);

    // LINK_UP cleared while CompData is still owed: the link stays up until it is sent; the engine first spends the
    // DAT credits that it holds
    credit_mode[2] = CREDIT_WITHHELD;
    atomic_engine_tb.wait_cycles(30);
    for (int i = 0; i < CREDIT_LIMIT + 9; i++) begin
      r = traffic::request_now(traffic::new_line(), KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
      r.offer_cycle += longint'(i);
      model::issue(r);
    end
    while (!r.operand_sent) begin
      atomic_engine_tb.wait_cycles(1);
    end
    atomic_engine_tb.wait_cycles(60);
    atomic_engine_tb.mesh.receive_link(1'b0);
    atomic_engine_tb.apb.expect_write(REG_CTRL, atomic_engine_tb.ctrl_value(1'b0));
    atomic_engine_tb.wait_cycles(100);
    if (!atomic_engine_tb.mesh_tx_linkactivereq) begin
      fail("mesh_tx_linkactivereq fell while CompData was owed");
    end
    credit_mode[2] = CREDIT_FREE;
    atomic_engine_tb.mesh.transmit_link(1'b0);
    atomic_engine_tb.apb.expect_write(REG_CTRL, atomic_engine_tb.ctrl_value(1'b1));
    atomic_engine_tb.mesh.transmit_link(1'b1);
    atomic_engine_tb.mesh.receive_link(1'b1);
    atomic_engine_tb.drain(4000);
    traffic_burst(20);
    atomic_engine_tb.drain(4000);
    $display("credit cases done at cycle %0d", cycle);
  endtask

endmodule
