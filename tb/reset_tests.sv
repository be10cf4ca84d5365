// BIST and reset runs

module reset_tests
  import atomic_engine_tb_pkg::*;
  import reference_model_pkg::*;
  import scoreboard_pkg::*;
  import traffic_pkg::*;
(
  input logic clk,
  input logic pclk
);

  localparam logic [31:0] STATUS_BITS = 32'h70F;

  function automatic logic [6:0] random_node();
    return 7'(random_range(1, 127));
  endfunction

  // new lines with one to three sharers, one of them dirty in every third line, offered one a cycle from now on
  function automatic void snooped_lines(input int count);
    request_record r;
    logic [63:0] sharers;
    for (int i = 0; i < count; i++) begin
      r = traffic::request_now(traffic::new_line(), KIND_LOAD, OPERATION_ADD, 3, 8 * random_range(0, 7), COMPARE_RANDOM);
      sharers = '0;
      repeat (random_range(1, 3)) begin
        sharers[random_range(0, 63)] = 1'b1;
      end
      model::plan_snoops(r, sharers, (i % 3 == 0) ? model::pick_core(sharers) : -1);
      r.offer_cycle += longint'(i);
      r.handoff_cycle = r.offer_cycle;
      model::issue(r);
    end
  endfunction

  // requests on a few lines, offered from now on
  function automatic void burst(input int count, input int gap_max);
    void'(traffic::random_stream(count, cycle + 2, gap_max));
  endfunction

  task automatic expect_status(input logic [31:0] expected, input logic [31:0] mask);
    atomic_engine_tb.wait_pclk(4);
    atomic_engine_tb.apb.expect_read(REG_STATUS, expected, mask);
  endtask

  // poll STATUS until the core has taken or refused a BIST start, at most 12 pclk cycles
  task automatic expect_bist_refused();
    logic [31:0] status;
    logic error;
    int polls;
    polls = 0;
    do begin
      atomic_engine_tb.apb.read(REG_STATUS, status, error);
      polls++;
    end while (status[STATUS_BIST_BUSY] && polls < 6);
    if (status[10:8] != 3'b100) begin
      fail($sformatf("BIST start not refused: STATUS %h after %0d polls", status, polls));
    end
  endtask

  // take both links down, keeping the IDs that CTRL reads while the transmit link is still in RUN
  task automatic links_down();
    logic [31:0] value;
    logic error;
    atomic_engine_tb.mesh.receive_link(1'b0);
    atomic_engine_tb.apb.read(REG_CTRL, value, error);
    atomic_engine_tb.apb.expect_write(REG_CTRL, value & ~32'h1);
    atomic_engine_tb.mesh.transmit_link(1'b0);
  endtask

  task automatic links_up();
    atomic_engine_tb.apb.expect_write(REG_CTRL, atomic_engine_tb.ctrl_value(1'b1));
    atomic_engine_tb.mesh.transmit_link(1'b1);
    atomic_engine_tb.mesh.receive_link(1'b1);
  endtask

  // BIST refused while the links are up, then run with both links in STOP (review finding 8)
  task automatic bist();
    request_record waiting;
    logic [31:0] status;
    logic error;
    longint started;
    atomic_engine_tb.watchdog_limit = 90000;
    atomic_engine_tb.start_engine(random_node(), random_node());
    traffic::choose_lines(2, 6);
    burst(40, 2);
    atomic_engine_tb.wait_cycles(30);
    atomic_engine_tb.apb.expect_write(REG_BIST_CTRL, 32'h1);
    expect_bist_refused();
    atomic_engine_tb.drain(6000);
    $display("BIST start refused while traffic runs");

    // with both links in STOP, a hand-off that waits for its request still keeps the BIST from starting
    links_down();
    waiting = traffic::request_now(traffic::new_line(), KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
    model::issue(waiting);
    atomic_engine_tb.wait_cycles(100);
    if (waiting.handoff_accepted) begin
      expect_status(32'h40C, STATUS_BITS);
      atomic_engine_tb.apb.expect_write(REG_BIST_CTRL, 32'h1);
      expect_bist_refused();
    end else begin
      $display("hand-off not taken while the receive link is in STOP");
    end
    links_up();
    atomic_engine_tb.drain(3000);
    links_down();
    expect_status(32'h40E, STATUS_BITS);

    // a core reset stops a running BIST with BIST_DONE low
    atomic_engine_tb.apb.expect_write(REG_BIST_CTRL, 32'h1);
    atomic_engine_tb.apb.expect_read(REG_BIST_FAIL, 32'h0, '1);
    atomic_engine_tb.apb.expect_read(REG_STATUS, 32'h100, 32'h700);
    atomic_engine_tb.wait_cycles(random_range(1500, 3000));
    atomic_engine_tb.apb.expect_read(REG_STATUS, 32'h100, 32'h700);
    atomic_engine_tb.core_reset_pulse(RESET_NS);
    atomic_engine_tb.wait_pclk(4);
    expect_status(32'h00E, 32'h30F);
    $display("BIST stopped by a core reset at cycle %0d", cycle);

    // a full run, with a second start refused and an APB reset while it runs
    atomic_engine_tb.apb.expect_write(REG_BIST_CTRL, 32'h1);
    started = cycle;
    atomic_engine_tb.wait_pclk(2);
    atomic_engine_tb.apb.expect_read(REG_STATUS, 32'h100, 32'h700);
    atomic_engine_tb.wait_cycles(random_range(500, 2000));
    atomic_engine_tb.apb.expect_write(REG_BIST_CTRL, 32'h1);
    atomic_engine_tb.wait_pclk(12);
    atomic_engine_tb.apb.expect_read(REG_STATUS, 32'h500, 32'h700);
    atomic_engine_tb.wait_cycles(random_range(500, 2000));
    atomic_engine_tb.apb_reset_pulse(RESET_NS);
    atomic_engine_tb.wait_pclk(4);
    atomic_engine_tb.apb.expect_read(REG_STATUS, 32'h100, 32'h300);
    do begin
      atomic_engine_tb.wait_pclk(50);
      atomic_engine_tb.apb.read(REG_STATUS, status, error);
    end while (!status[STATUS_BIST_DONE] && cycle - started < 45000);
    $display("BIST done after %0d cycles", cycle - started);
    if (!status[STATUS_BIST_DONE] || status[STATUS_BIST_BUSY] || cycle - started > 40500) begin
      fail($sformatf("BIST did not finish in 40,000 cycles, STATUS %h", status));
    end
    atomic_engine_tb.apb.expect_read(REG_BIST_FAIL, 32'h0, 32'h3FF);

    // the engine starts empty and works, with the IDs of the run written again after the APB reset
    atomic_engine_tb.program_ctrl();
    traffic::choose_lines(3, 8);
    burst(120, 2);
    atomic_engine_tb.drain(8000);
    expect_status(32'h202, 32'h30F);
    $display("traffic after BIST done at cycle %0d", cycle);
  endtask

  // Requests while a BIST runs. One hand-off comes with the receive link in STOP. The mesh stop then raises
  // mesh_rx_linkactivereq, as the BIST start rule does not forbid, and offers four hand-offs and their requests for new
  // lines, and a request whose hand-off follows the BIST. The engine may hold the receive link in ACTIVATE or grant no
  // REQ credit until the BIST ends, but every request that it takes must complete once the link is up, with no
  // PAIR_ERROR, and the BIST must still pass.
  localparam int BIST_HANDOFF_CYCLE = 1000;
  localparam int BIST_LINK_CYCLE = 2800;
  localparam int BIST_PAIR_CYCLE = 2990;

  task automatic bist_traffic();
    request_record r;
    request_record late;
    request_record taken[$];
    logic [31:0] status;
    logic error;
    longint started;
    longint ended;
    longint last_flit;
    longint first_flit;
    int waited;
    int during;
    int open;
    bit pair_error;
    string when;
    string missing;
    if (atomic_engine_tb.watchdog_limit < cycle + 60000) begin
      atomic_engine_tb.watchdog_limit = cycle + 60000;
    end
    atomic_engine_tb.drain(4000);
    links_down();
    expect_status(32'h00E, 32'h01F);

    // start the BIST with the engine idle and both links in STOP
    bist_window = 1'b1;
    atomic_engine_tb.apb.expect_write(REG_BIST_CTRL, 32'h1);
    started = cycle;
    atomic_engine_tb.wait_pclk(12);
    atomic_engine_tb.apb.expect_read(REG_STATUS, 32'h10E, 32'h71F);
    $display("BIST with requests started at cycle %0d", started);

    // the requests, in REQ order: a hand-off with the link in STOP, four pairs, a request whose hand-off waits
    r = model::new_request(traffic::new_line(), KIND_LOAD, random_range(0, 7), 3, 8 * random_range(0, 7), COMPARE_RANDOM);
    model::plan_snoops(r, '0, -1);
    r.handoff_cycle = started + BIST_HANDOFF_CYCLE;
    r.offer_cycle = r.handoff_cycle;
    model::issue(r);
    taken.push_back(r);
    for (int i = 0; i < 4; i++) begin
      r = model::new_request(traffic::new_line(), (i % 2 == 0) ? KIND_STORE : KIND_LOAD, random_range(0, 7), 3,
                             8 * random_range(0, 7), COMPARE_RANDOM);
      model::plan_snoops(r, '0, -1);
      r.handoff_cycle = started + BIST_PAIR_CYCLE + longint'(i);
      r.offer_cycle = r.handoff_cycle + 4;
      model::issue(r);
      taken.push_back(r);
    end
    late = model::new_request(traffic::new_line(), KIND_SWAP, 0, 3, 8 * random_range(0, 7), COMPARE_RANDOM);
    model::plan_snoops(late, '0, -1);
    late.offer_cycle = started + BIST_PAIR_CYCLE + 8;
    late.handoff_cycle = started + 1000000;
    model::issue(late);
    taken.push_back(late);

    // raise the receive link part-way into the BIST, then watch STATUS until the BIST ends
    atomic_engine_tb.wait_cycles(int'(started + BIST_LINK_CYCLE - cycle));
    atomic_engine_tb.mesh.rx_wanted = 1'b1;
    $display("mesh_rx_linkactivereq raised at cycle %0d, %0d cycles into the BIST", cycle, cycle - started);
    pair_error = 1'b0;
    do begin
      atomic_engine_tb.wait_pclk(20);
      atomic_engine_tb.apb.read(REG_STATUS, status, error);
      if (status[STATUS_PAIR_ERROR] && !pair_error) begin
        pair_error = 1'b1;
        during = 0;
        last_flit = 0;
        foreach (taken[i]) begin
          during += int'(taken[i].request_sent);
          if (taken[i].request_sent && taken[i].sent_cycle > last_flit) begin
            last_flit = taken[i].sent_cycle;
          end
        end
        fail($sformatf("STATUS reads %h during the BIST at cycle %0d: PAIR_ERROR after %0d REQ flits taken in it, the last at cycle %0d",
                       status, cycle, during, last_flit));
      end
    end while (!status[STATUS_BIST_DONE] && cycle - started < 45000);
    ended = cycle;
    bist_window = 1'b0;
    bist_window_end = cycle;
    during = 0;
    first_flit = -1;
    foreach (taken[i]) begin
      during += int'(taken[i].request_sent);
      if (taken[i].request_sent && (first_flit < 0 || taken[i].sent_cycle < first_flit)) begin
        first_flit = taken[i].sent_cycle;
      end
    end
    $display("BIST seen done after %0d cycles, STATUS %h, %0d of %0d REQ flits sent by then, the first at cycle %0d",
             ended - started, status, during, taken.size(), first_flit);
    if (!status[STATUS_BIST_DONE] || status[STATUS_BIST_BUSY]) begin
      fail($sformatf("BIST with requests waiting not done: STATUS %h after %0d cycles", status, ended - started));
    end
    atomic_engine_tb.apb.expect_read(REG_BIST_FAIL, 32'h0, 32'h3FF);

    // the last hand-off, then the transmit link up for the responses
    late.handoff_cycle = cycle;
    atomic_engine_tb.apb.expect_write(REG_CTRL, atomic_engine_tb.ctrl_value(1'b1));
    atomic_engine_tb.mesh.transmit_link(1'b1);
    atomic_engine_tb.mesh.receive_link(1'b1);
    waited = 0;
    do begin
      atomic_engine_tb.wait_cycles(1);
      waited++;
      open = 0;
      foreach (taken[i]) begin
        open += int'(!taken[i].done);
      end
    end while (open > 0 && waited < 3000);
    foreach (taken[i]) begin
      if (!taken[i].done) begin
        when = (taken[i].request_sent && taken[i].sent_cycle < ended) ? "during" : "after";
        missing = taken[i].dbid_seen ? "no completion" : "no DBIDResp";
        fail($sformatf("request %0d, %s, with its REQ flit taken at cycle %0d %s the BIST, got %s %0d cycles after the BIST ended (%0d of %0d requests open)",
                       taken[i].index, kind_name(taken[i].kind), taken[i].sent_cycle, when, missing, cycle - ended, open,
                       taken.size()));
        break;
      end
    end
    atomic_engine_tb.wait_pclk(4);
    atomic_engine_tb.apb.read(REG_STATUS, status, error);
    if (status[STATUS_PAIR_ERROR] && !pair_error) begin
      pair_error = 1'b1;
      fail($sformatf("STATUS reads %h after the BIST: PAIR_ERROR for requests taken while it ran", status));
    end

    // a core reset ends a mis-paired state, so that the run goes on
    if (open > 0 || pair_error) begin
      atomic_engine_tb.core_reset_pulse(RESET_NS);
      atomic_engine_tb.mesh.receive_link(1'b1);
      atomic_engine_tb.mesh.transmit_link(1'b1);
      atomic_engine_tb.wait_pclk(4);
      atomic_engine_tb.apb.expect_write(REG_STATUS, 32'h10);
      $display("engine reset after %0d requests stayed open", open);
    end
    atomic_engine_tb.drain(4000);
    expect_status(32'h002, 32'h11F);
    $display("requests during a BIST done at cycle %0d", cycle);
  endtask

  // core reset alone in mid-traffic, at the minimum length (review finding 8)
  task automatic core_reset_in_traffic(input bit register_first);
    logic [31:0] data;
    logic error;
    request_record r;
    int edges;
    traffic::choose_lines(3, 8);
    burst(150, 2);
    atomic_engine_tb.wait_cycles(random_range(150, 400));
    #(real'(random_range(0, 1000)) * 1ps);
    fork
      atomic_engine_tb.core_reset_pulse(RESET_NS);
      // access with its setup phase on the fourth pclk edge, once STATUS.CORE_RESET must show the reset
      begin
        repeat (3) @(posedge pclk);
        if (register_first) begin
          atomic_engine_tb.apb.read(REG_OPERATIONS, data, error);
          if (!error || data != 0) begin
            fail($sformatf("core register read during core reset gave %h, PSLVERR %b", data, error));
          end
          atomic_engine_tb.apb.expect_read(REG_STATUS, 32'h1, 32'h1);
        end else begin
          atomic_engine_tb.apb.expect_read(REG_STATUS, 32'h1, 32'h1);
        end
      end
    join
    $display("core reset released at cycle %0d", cycle);

    // accesses in the first cycle after the reset: link activation, a hand-off and an APB access
    r = traffic::request_now(spread_lines[0], KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
    r.offer_cycle = cycle;
    r.handoff_cycle = cycle;
    model::issue(r);
    if (!register_first) begin
      atomic_engine_tb.apb.read(REG_OPERATIONS, data, error);
      if (!error && data != 0) begin
        fail($sformatf("OPERATIONS reads %h right after a core reset", data));
      end
    end
    edges = 0;
    while (!atomic_engine_tb.mesh_tx_linkactivereq && edges < 20) begin
      @(negedge clk);
      edges++;
    end
    if (edges > 6) begin
      fail($sformatf("mesh_tx_linkactivereq rose %0d cycles after the core reset", edges));
    end
    atomic_engine_tb.mesh.receive_link(1'b1);
    atomic_engine_tb.mesh.transmit_link(1'b1);
    atomic_engine_tb.wait_pclk(4);
    atomic_engine_tb.apb.expect_read(REG_OPERATIONS, 32'h0, 32'hFFFF_FF00);
    atomic_engine_tb.apb.expect_read(REG_STATUS, 32'h0, 32'h1);
    atomic_engine_tb.apb.expect_read(REG_CTRL, atomic_engine_tb.ctrl_value(1'b1), '1);

    // traffic against the fresh model
    burst(150, 2);
    atomic_engine_tb.drain(8000);
    $display("traffic after core reset done at cycle %0d", cycle);
  endtask

  // a core register access in flight when the core reset falls completes, or is abandoned with PSLVERR
  task automatic reset_in_core_access(input int landing);
    logic [31:0] data;
    logic error;
    int low;
    int high;
    low = requests.size();
    high = low;
    foreach (requests[i]) begin
      high += int'(requests[i].kind == KIND_COMPARE && requests[i].size == 5);
    end
    fork
      atomic_engine_tb.apb.read(REG_OPERATIONS, data, error);
      begin
        atomic_engine_tb.wait_pclk(landing);
        #(real'(random_range(0, 9000)) * 1ps);
        atomic_engine_tb.core_reset_pulse(RESET_NS);
      end
    join
    $display("core register read with the core reset %0d pclk cycles into it: PSLVERR %b", landing, error);
    if (!error && (int'(data) < low || int'(data) > high)) begin
      fail($sformatf("OPERATIONS read as %0d through a core reset, %0d to %0d operations before it", data, low, high));
    end
    atomic_engine_tb.mesh.receive_link(1'b1);
    atomic_engine_tb.mesh.transmit_link(1'b1);
    atomic_engine_tb.wait_pclk(4);
    atomic_engine_tb.apb.expect_read(REG_OPERATIONS, 32'h0, '1);
  endtask

  // A hand-off whose line differs from its request's stops the engine at that pair: earlier requests complete, the
  // pair and every later one get no response, and STATUS.PAIR_ERROR shows it until software clears it, through the
  // core reset that ends the state
  task automatic mispaired_handoff();
    request_record r;
    request_record held[$];
    int earlier;
    burst(40, 2);
    atomic_engine_tb.drain(8000);
    earlier = requests.size();
    for (int i = 0; i < 6; i++) begin
      r = traffic::request_now(traffic::new_line(), KIND_LOAD, OPERATION_ADD, 3, 0, COMPARE_RANDOM);
      r.offer_cycle += longint'(i);
      r.handoff_cycle = r.offer_cycle;
      r.mispaired = i == 0;
      model::issue(r);
      held.push_back(r);
    end
    while (!(held[0].request_sent && held[0].handoff_accepted) && cycle < held[0].offer_cycle + 200) begin
      atomic_engine_tb.wait_cycles(1);
    end
    atomic_engine_tb.wait_cycles(12);
    atomic_engine_tb.wait_pclk(4);
    atomic_engine_tb.apb.expect_read(REG_STATUS, 32'h10, 32'h16);
    atomic_engine_tb.wait_cycles(200);
    foreach (held[i]) begin
      if (held[i].dbid_seen || held[i].done) begin
        fail($sformatf("request %0d at or after a mis-paired hand-off was answered", held[i].index));
        break;
      end
    end
    if (operations_done != earlier) begin
      fail($sformatf("%0d of the %0d requests before a mis-paired hand-off completed", operations_done, earlier));
    end
    $display("mis-paired hand-off held at cycle %0d, STATUS.PAIR_ERROR set", cycle);

    // only a core reset ends the state, and PAIR_ERROR stays until it is cleared
    atomic_engine_tb.core_reset_pulse(RESET_NS);
    atomic_engine_tb.mesh.receive_link(1'b1);
    atomic_engine_tb.mesh.transmit_link(1'b1);
    atomic_engine_tb.wait_pclk(4);
    atomic_engine_tb.apb.expect_read(REG_STATUS, 32'h10, 32'h11);
    atomic_engine_tb.apb.expect_write(REG_STATUS, 32'h10);
    atomic_engine_tb.apb.expect_read(REG_STATUS, 32'h0, 32'h10);
    burst(40, 2);
    atomic_engine_tb.drain(8000);
    $display("traffic after a mis-paired hand-off and core reset done at cycle %0d", cycle);
  endtask

  task automatic reset_core();
    atomic_engine_tb.watchdog_limit = 40000;
    atomic_engine_tb.start_engine(random_node(), random_node());
    core_reset_in_traffic(1'b1);
    core_reset_in_traffic(1'b0);
    for (int landing = 0; landing < 4; landing++) begin
      reset_in_core_access(landing);
    end
    burst(60, 2);
    atomic_engine_tb.drain(8000);
    $display("traffic after core resets in register accesses done at cycle %0d", cycle);
    mispaired_handoff();
  endtask

  // unmapped addresses, writes to read-only registers and byte-lane writes, with both links in STOP
  task automatic register_access();
    logic [31:0] data;
    logic [31:0] previous;
    logic error;
    bit abandoned;
    logic [11:0] unmapped [6] = '{REG_UNMAPPED, 12'h014, 12'h01C, 12'h030, 12'h0FC, 12'hFFC};
    foreach (unmapped[i]) begin
      atomic_engine_tb.apb.read(unmapped[i], data, error);
      if (!error) begin
        fail($sformatf("APB read of unmapped address %h answered without PSLVERR", unmapped[i]));
      end
      atomic_engine_tb.apb.write(unmapped[i], 32'hFFFF_FFFF, error);
      if (!error) begin
        fail($sformatf("APB write of unmapped address %h answered without PSLVERR", unmapped[i]));
      end
    end
    atomic_engine_tb.apb.expect_write(REG_ID, 32'hFFFF_FFFF);
    atomic_engine_tb.apb.expect_read(REG_ID, ID_VALUE, '1);
    atomic_engine_tb.apb.expect_write(REG_STATUS, 32'hFFFF_FFFF);
    atomic_engine_tb.apb.expect_write(REG_BIST_FAIL, 32'hFFFF_FFFF);
    atomic_engine_tb.apb.expect_read(REG_BIST_FAIL, 32'h0, '1);
    atomic_engine_tb.apb.expect_write(REG_ECC_CORRECTED, 32'hFFFF_FFFF);
    atomic_engine_tb.apb.expect_read(REG_ECC_CORRECTED, 32'h0, '1);

    // byte lanes: NODE_ID alone, then LINK_UP and CORE_BASE without NODE_ID
    atomic_engine_tb.apb.read(REG_CTRL, previous, error);
    atomic_engine_tb.apb.access(1'b1, REG_CTRL, 32'h00AB_CD01, 4'b0010, data, error, abandoned);
    if (error) begin
      fail("APB byte-lane write of CTRL answered with PSLVERR");
    end
    atomic_engine_tb.apb.expect_read(REG_CTRL, (previous & 32'h007F_0001) | 32'h0000_4D00, 32'h007F_7F01);
    atomic_engine_tb.apb.access(1'b1, REG_CTRL, 32'h0012_3400, 4'b0101, data, error, abandoned);
    atomic_engine_tb.apb.expect_read(REG_CTRL, 32'h0012_4D00, '1);
  endtask

  // After an APB reset CTRL reads LINK_UP 1, and NODE_ID and CORE_BASE either at 0 or at the values they held before
  task automatic expect_ctrl_after_apb_reset(input logic [31:0] previous);
    logic [31:0] value;
    logic error;
    atomic_engine_tb.apb.read(REG_CTRL, value, error);
    if (error || value[0] != 1'b1 || (value & ~32'h007F_7F01) != 0 ||
        ((value & 32'h007F_7F00) != 0 && (value & 32'h007F_7F00) != (previous & 32'h007F_7F00))) begin
      fail($sformatf("CTRL reads %h after an APB reset (PSLVERR %b), expected LINK_UP 1 with the IDs at 0 or as before in %h",
                     value, error, previous));
    end
  endtask

  // APB reset alone in mid-traffic with non-zero IDs; traffic carries on, and every flit keeps the IDs
  task automatic reset_apb();
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] data;
    logic [31:0] ctrl_before;
    logic error;
    bit abandoned;
    atomic_engine_tb.watchdog_limit = 40000;
    atomic_engine_tb.start_engine(7'h2A, 7'h40);
    traffic::choose_lines(3, 8);
    burst(300, 1);
    atomic_engine_tb.wait_cycles(200);
    atomic_engine_tb.apb.read(REG_OPERATIONS, count_before, error);
    fork
      atomic_engine_tb.apb.access(1'b0, REG_ECC_CORRECTED, '0, '0, data, error, abandoned);
      begin
        atomic_engine_tb.wait_pclk(random_range(0, 3));
        #(real'(random_range(0, 9000)) * 1ps);
        atomic_engine_tb.apb_reset_pulse(RESET_NS);
      end
    join
    $display("APB reset at cycle %0d with %0d of %0d requests completed", cycle, operations_done, requests.size());
    snooped_lines(8);
    atomic_engine_tb.apb.read(REG_OPERATIONS, count_after, error);
    if (error || count_after < count_before) begin
      fail($sformatf("OPERATIONS reads %0d (PSLVERR %b) after the APB reset, %0d before", count_after, error, count_before));
    end
    atomic_engine_tb.apb.expect_read(REG_ID, ID_VALUE, '1);
    expect_ctrl_after_apb_reset(atomic_engine_tb.ctrl_value(1'b1));
    atomic_engine_tb.drain(8000);
    $display("traffic through an APB reset done at cycle %0d", cycle);

    // registers return to reset values, and a link taken down comes up again
    links_down();
    expect_status(32'h00E, 32'h00F);
    register_access();
    atomic_engine_tb.apb.read(REG_CTRL, ctrl_before, error);
    atomic_engine_tb.apb_reset_pulse(RESET_NS);
    atomic_engine_tb.apb.expect_read(REG_OPERATIONS, 32'(requests.size()), '1);
    expect_ctrl_after_apb_reset(ctrl_before);
    atomic_engine_tb.apb.expect_read(REG_BIST_FAIL, 32'h0, '1);
    atomic_engine_tb.mesh.transmit_link(1'b1);
    atomic_engine_tb.program_ctrl();
    expect_status(32'h0, 32'h00D);
    burst(100, 1);
    atomic_engine_tb.drain(8000);
    $display("traffic after a second APB reset done at cycle %0d", cycle);
  endtask

  // both resets, together or overlapping, landing in each cycle of a core register access
  task automatic resets_in_access(input int landing, input int order);
    logic [31:0] data;
    logic error;
    bit abandoned;
    int core_delay;
    int apb_delay;
    core_delay = (order == 1) ? 0 : random_range(0, 30);
    apb_delay = (order == 2) ? 0 : random_range(0, 30);
    if (order == 0) begin
      core_delay = 0;
      apb_delay = 0;
    end
    atomic_engine_tb.mesh.rx_wanted = 1'b0;
    fork
      atomic_engine_tb.apb.access(1'b0, REG_OPERATIONS, '0, '0, data, error, abandoned);
      begin
        atomic_engine_tb.wait_pclk(landing);
        #(real'(random_range(0, 9000)) * 1ps);
        fork
          begin
            #(core_delay * 1ns);
            atomic_engine_tb.core_reset_pulse(RESET_NS);
          end
          begin
            #(apb_delay * 1ns);
            atomic_engine_tb.apb_reset_pulse(RESET_NS);
          end
        join
      end
    join

    // Flits that left between an APB reset and a later core reset carried the IDs of the run. CTRL is written again
    // with them, with both links in STOP.
    atomic_engine_tb.apb.expect_read(REG_ID, ID_VALUE, '1);
    atomic_engine_tb.apb.expect_read(REG_OPERATIONS, 32'h0, '1);
    atomic_engine_tb.apb.expect_read(REG_ECC_UNCORRECTED, 32'h0, '1);
    atomic_engine_tb.program_ctrl();
    expect_status(32'h0, 32'h70D);
  endtask

  task automatic reset_both();
    atomic_engine_tb.watchdog_limit = 60000;
    atomic_engine_tb.apb.core_wait_limit = 16;
    atomic_engine_tb.start_engine(7'h2A, 7'h40);
    for (int landing = 0; landing < 12; landing++) begin
      traffic::choose_lines(2, 6);
      for (int ch = 0; ch < 3; ch++) begin
        credit_mode[ch] = random_range(CREDIT_FREE, CREDIT_RANDOM);
      end
      credit_percent = random_range(30, 100);
      read_ready_percent = random_range(30, 100);
      write_ready_percent = random_range(30, 100);
      burst(80, 3);
      atomic_engine_tb.wait_cycles(random_range(40, 300));
      resets_in_access(landing, landing % 3);
      atomic_engine_tb.nominal_settings();
      burst(40, 2);
      atomic_engine_tb.drain(6000);
      $display("resets landing in cycle %0d of an APB access (order %0d) done at cycle %0d", landing, landing % 3, cycle);
    end
  endtask

endmodule
