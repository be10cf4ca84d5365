// Mesh stop model with requesters and cores

module mesh_agent
  import atomic_engine_tb_pkg::*;
  import reference_model_pkg::*;
  import scoreboard_pkg::*;
(
  input logic clk,
  input logic rst_n,

  // receive link of the engine
  output logic [127:0] req_in_flit,
  output logic req_in_flitv,
  input logic req_in_lcrdv,
  output logic [63:0] rsp_in_flit,
  output logic rsp_in_flitv,
  input logic rsp_in_lcrdv,
  output logic [359:0] dat_in_flit,
  output logic dat_in_flitv,
  input logic dat_in_lcrdv,
  output logic rx_linkactivereq,
  input logic rx_linkactiveack,

  // transmit link of the engine
  input logic [95:0] snp_out_flit,
  input logic snp_out_flitv,
  output logic snp_out_lcrdv,
  input logic [63:0] rsp_out_flit,
  input logic rsp_out_flitv,
  output logic rsp_out_lcrdv,
  input logic [359:0] dat_out_flit,
  input logic dat_out_flitv,
  output logic dat_out_lcrdv,
  input logic tx_linkactivereq,
  output logic tx_linkactiveack
);

  localparam int REQ = 0;
  localparam int RSP = 1;
  localparam int DAT = 2;
  localparam longint HELD_DUE = 64'd1000000000000;

  class queued_flit;
    logic [359:0] flit;
    longint due;
    request_record operand_of;
    request_record round;
    bit data_flit;
    bit last_flit;
    longint wait_cycle;

    function new();
      flit = '0;
      due = 0;
      wait_cycle = -1;
      operand_of = null;
      round = null;
      data_flit = 1'b0;
      last_flit = 1'b0;
    endfunction
  endclass

  queued_flit rsp_queue[$];
  queued_flit dat_queue[$];
  request_record held_operands[$];
  bit snoop_answers_held = 1'b0;
  queued_flit held_answers[$];
  bit answers_parked = 1'b0;
  queued_flit parked_answers[$];
  int completions[logic [14:0]];

  bit rx_wanted = 1'b0;
  int rx_credits [3] = '{0, 0, 0};
  longint rx_raise_cycle = 0;
  longint rx_fall_cycle = 0;
  int return_delay [3] = '{0, 0, 0};
  int last_return = -1;
  logic rx_ack_seen = 1'b0;
  int tx_outstanding [3] = '{0, 0, 0};
  int tx_ack_wait = -1;
  logic tx_req_seen = 1'b0;
  int flits_out = 0;

  initial begin
    req_in_flit = '0;
    req_in_flitv = 1'b0;
    rsp_in_flit = '0;
    rsp_in_flitv = 1'b0;
    dat_in_flit = '0;
    dat_in_flitv = 1'b0;
    rx_linkactivereq = 1'b0;
    snp_out_lcrdv = 1'b0;
    rsp_out_lcrdv = 1'b0;
    dat_out_lcrdv = 1'b0;
    tx_linkactiveack = 1'b0;
  end

  // forget all link state; the mesh stop is reset with the core
  function automatic void reset_state();
    rsp_queue.delete();
    dat_queue.delete();
    held_operands.delete();
    held_answers.delete();
    snoop_answers_held = 1'b0;
    parked_answers.delete();
    answers_parked = 1'b0;
    completions.delete();
    for (int ch = 0; ch < 3; ch++) begin
      rx_credits[ch] = 0;
      tx_outstanding[ch] = 0;
    end
    rx_ack_seen = 1'b0;
    tx_req_seen = 1'b0;
    tx_ack_wait = -1;
    req_in_flitv <= 1'b0;
    rsp_in_flitv <= 1'b0;
    dat_in_flitv <= 1'b0;
    rx_linkactivereq <= 1'b0;
    snp_out_lcrdv <= 1'b0;
    rsp_out_lcrdv <= 1'b0;
    dat_out_lcrdv <= 1'b0;
    tx_linkactiveack <= 1'b0;
  endfunction

  // operand of a request, after its DBIDResp or CompDBIDResp
  function automatic void schedule_operand(input request_record r, input int delay);
    queued_flit item;
    item = new();
    item.flit = dat_flit_of(r);
    item.due = cycle + longint'(delay);
    item.operand_of = r;
    dat_queue.push_back(item);
  endfunction

  function automatic logic [359:0] dat_flit_of(input request_record r);
    return atomic_engine_tb_pkg::dat_flit(node_id, r.source, r.dbid, DAT_WRITEDATA, {r.address[5], 1'b0}, r.enable, r.beat);
  endfunction

  function automatic void release_operands();
    foreach (held_operands[i]) begin
      schedule_operand(held_operands[i], held_operands[i].operand_delay);
    end
    held_operands.delete();
  endfunction

  // send the withheld operand of one request
  function automatic void release_operand(input request_record r);
    foreach (held_operands[i]) begin
      if (held_operands[i] == r) begin
        schedule_operand(r, r.operand_delay);
        held_operands.delete(i);
        return;
      end
    end
    fail($sformatf("bench error: request %0d has no withheld operand", r.index));
  endfunction

  // answer a snoop, clean or with both dirty halves
  function automatic void answer_snoop(input request_record f, input int core);
    queued_flit first;
    queued_flit second;
    logic [6:0] source;
    longint due;
    source = 7'(core) + core_base;
    due = cycle + longint'(random_range(snoop_delay_min, snoop_delay_max));
    if (f.snoop_delay >= 0) begin
      due = cycle + longint'(f.snoop_delay);
    end
    if (core != f.dirty_core) begin
      first = new();
      first.flit = 360'(rsp_snoop_response(node_id, source, f.snoop_entry));
      first.due = due;
      first.round = f;
      first.last_flit = 1'b1;
      rsp_queue.push_back(first);
      if (answers_parked) begin
        park(first, due);
      end
      return;
    end
    first = new();
    second = new();
    first.flit = atomic_engine_tb_pkg::dat_flit(node_id, source, f.snoop_entry, DAT_SNPRESPDATA,
                                                f.dirty_upper_first ? 2'b10 : 2'b00, '1,
                                                f.dirty_upper_first ? f.dirty_data[511:256] : f.dirty_data[255:0]);
    second.flit = atomic_engine_tb_pkg::dat_flit(node_id, source, f.snoop_entry, DAT_SNPRESPDATA,
                                                 f.dirty_upper_first ? 2'b00 : 2'b10, '1,
                                                 f.dirty_upper_first ? f.dirty_data[255:0] : f.dirty_data[511:256]);
    first.due = due;
    second.due = due + longint'(random_range(0, 4));
    first.round = f;
    second.round = f;
    first.data_flit = 1'b1;
    second.data_flit = 1'b1;
    second.last_flit = 1'b1;
    dat_queue.push_back(first);
    dat_queue.push_back(second);
    if (answers_parked) begin
      park(first, due);
      park(second, due);
    end else if (snoop_answers_held) begin
      first.due -= cycle;
      second.due -= cycle;
      held_answers.push_back(first);
      held_answers.push_back(second);
      first.due += HELD_DUE;
      second.due += HELD_DUE;
    end
  endfunction

  // Park every snoop answer, clean or dirty, until the test gives each round its own release cycle
  function automatic void park(input queued_flit item, input longint base);
    item.due += HELD_DUE - base;
    parked_answers.push_back(item);
  endfunction

  function automatic void park_snoop_answers(input bit on);
    answers_parked = on;
  endfunction

  // send the parked answers of one round from the given cycle on
  function automatic void release_parked(input request_record f, input longint due);
    for (int i = parked_answers.size() - 1; i >= 0; i--) begin
      if (parked_answers[i].round == f) begin
        parked_answers[i].due += due - HELD_DUE;
        parked_answers.delete(i);
      end
    end
  endfunction

  // Count every Comp and CompDBIDResp on RSP out by target and TxnID, for the requests that a test watches. The count
  // sees a completion that matches no open request, which the scoreboard can only reject.
  function automatic void watch_completions(input request_record r);
    completions[{r.source, r.txn_id}] = 0;
  endfunction

  function automatic int completions_of(input request_record r);
    return completions.exists({r.source, r.txn_id}) ? completions[{r.source, r.txn_id}] : -1;
  endfunction

  function automatic void unwatch_completions();
    completions.delete();
  endfunction

  function automatic void count_completion(input logic [63:0] flit);
    logic [14:0] key;
    key = {flit[10:4], flit[25:18]};
    if ((flit[29:26] == RSP_COMP || flit[29:26] == RSP_COMPDBIDRESP) && completions.exists(key)) begin
      completions[key]++;
    end
  endfunction

  // Hold the dirty snoop data of later snoops until release_snoop_answers, so that the data of several lines arrives
  // in one burst.
  function automatic void hold_snoop_answers();
    snoop_answers_held = 1'b1;
  endfunction

  function automatic void release_snoop_answers();
    foreach (held_answers[i]) begin
      held_answers[i].due += cycle - HELD_DUE;
    end
    held_answers.delete();
    snoop_answers_held = 1'b0;
  endfunction

  // first flit of a queue that is due
  function automatic queued_flit take_due(ref queued_flit queue[$]);
    queued_flit item;
    foreach (queue[i]) begin
      if (queue[i].due <= cycle) begin
        item = queue[i];
        queue.delete(i);
        return item;
      end
    end
    return null;
  endfunction

  // a flit sent by the engine
  function automatic void receive(input int channel, input logic [359:0] flit, input bit credit_return);
    request_record r;
    int core;
    if (tx_outstanding[channel] == 0) begin
      fail($sformatf("outbound flit on channel %0d without a credit", channel));
    end else begin
      tx_outstanding[channel]--;
    end
    if (credit_return) begin
      if (tx_linkactivereq || !tx_linkactiveack) begin
        fail($sformatf("LCrdReturn on outbound channel %0d outside DEACTIVATE", channel));
      end
      return;
    end
    if (!tx_linkactivereq || !tx_linkactiveack) begin
      fail($sformatf("outbound flit on channel %0d while the transmit link is not in RUN", channel));
    end
    flits_out++;
    case (channel)
      REQ: begin
        r = scoreboard::check_snoop(flit[95:0], core);
        if (r != null) begin
          answer_snoop(r, core);
        end
      end
      RSP: begin
        count_completion(flit[63:0]);
        r = scoreboard::check_rsp_out(flit[63:0]);
        if (r != null) begin
          if (r.operand_hold) begin
            held_operands.push_back(r);
          end else begin
            schedule_operand(r, r.operand_delay);
          end
        end
      end
      default: begin
        scoreboard::check_dat_out(flit);
      end
    endcase
  endfunction

  // credits that the engine grants at the coming edge serve flits from the cycle after it
  function automatic void add_receive_credits();
    logic [2:0] grants;
    grants = {dat_in_lcrdv, rsp_in_lcrdv, req_in_lcrdv};
    for (int ch = 0; ch < 3; ch++) begin
      if (grants[ch]) begin
        if (!rx_linkactiveack) begin
          fail($sformatf("inbound credit on channel %0d before mesh_rx_linkactiveack", ch));
        end
        if (!rx_linkactivereq && cycle > rx_fall_cycle + 3) begin
          fail($sformatf("inbound credit on channel %0d after mesh_rx_linkactivereq fell", ch));
        end
        rx_credits[ch]++;
        if (rx_credits[ch] > RECEIVE_BUFFER) begin
          fail($sformatf("mesh stop holds %0d credits on inbound channel %0d", rx_credits[ch], ch));
        end
      end
    end
  endfunction

  // Handshake of the engine's receive link. While a BIST may run, the engine may hold the link in ACTIVATE, and the
  // acknowledge is then due three cycles after the BIST was seen to end.
  function automatic void observe_receive_link();
    longint since;
    if (rx_linkactiveack && !rx_ack_seen) begin
      if (!rx_linkactivereq) begin
        fail("mesh_rx_linkactiveack rose without mesh_rx_linkactivereq");
      end
      since = (rx_raise_cycle > active_cycle) ? rx_raise_cycle : active_cycle;
      since = (bist_window_end > since) ? bist_window_end : since;
      if (!bist_window && cycle - since > 4) begin
        fail("mesh_rx_linkactiveack rose more than three cycles after mesh_rx_linkactivereq");
      end
    end
    if (!rx_linkactiveack && rx_ack_seen) begin
      if (rx_linkactivereq) begin
        fail("mesh_rx_linkactiveack fell while mesh_rx_linkactivereq is high");
      end
      if (rx_credits[REQ] + rx_credits[RSP] + rx_credits[DAT] != 0) begin
        fail("mesh_rx_linkactiveack fell before every inbound credit was returned");
      end
    end
    rx_ack_seen = rx_linkactiveack;
  endfunction

  // flits and link handshake of the engine's transmit link
  function automatic void observe_transmit_link();
    if (snp_out_flitv) begin
      receive(REQ, 360'(snp_out_flit), snp_out_flit[38:34] == SNP_CREDIT_RETURN);
    end
    if (rsp_out_flitv) begin
      receive(RSP, 360'(rsp_out_flit), rsp_out_flit[29:26] == RSP_CREDIT_RETURN);
    end
    if (dat_out_flitv) begin
      receive(DAT, dat_out_flit, dat_out_flit[35:33] == DAT_CREDIT_RETURN);
    end
    if (tx_linkactivereq && !tx_req_seen && tx_linkactiveack) begin
      fail("mesh_tx_linkactivereq rose before mesh_tx_linkactiveack fell");
    end
    if (!tx_linkactivereq && tx_req_seen && operations_done != next_request) begin
      fail($sformatf("mesh_tx_linkactivereq fell with %0d responses owed", next_request - operations_done));
    end
    tx_req_seen = tx_linkactivereq;
  endfunction

  // flits that are due but wait because the engine has granted no credit
  function automatic void mark_credit_wait(ref queued_flit queue[$]);
    foreach (queue[i]) begin
      if (queue[i].due <= cycle && queue[i].wait_cycle < 0) begin
        queue[i].wait_cycle = cycle;
      end
    end
  endfunction

  // Credits and acknowledge on the transmit link. A channel holds no credit while the link is out of RUN.
  function automatic void drive_transmit();
    logic [2:0] grants;
    for (int ch = 0; ch < 3; ch++) begin
      if (!(tx_linkactivereq && tx_linkactiveack) || tx_outstanding[ch] == 0) begin
        zero_credit_cycle[ch] = cycle;
      end
    end
    grants = '0;
    for (int ch = 0; ch < 3; ch++) begin
      if (tx_linkactivereq && tx_linkactiveack && tx_outstanding[ch] < CREDIT_LIMIT) begin
        case (credit_mode[ch])
          CREDIT_FREE: grants[ch] = 1'b1;
          CREDIT_RANDOM: grants[ch] = chance(credit_percent);
          CREDIT_SINGLE: grants[ch] = tx_outstanding[ch] == 0;
          default: grants[ch] = 1'b0;
        endcase
      end
      tx_outstanding[ch] += int'(grants[ch]);
    end
    snp_out_lcrdv <= grants[REQ];
    rsp_out_lcrdv <= grants[RSP];
    dat_out_lcrdv <= grants[DAT];
    if (tx_linkactivereq && !tx_linkactiveack) begin
      if (tx_ack_wait < 0) begin
        tx_ack_wait = random_range(0, 2);
      end
      if (tx_ack_wait == 0) begin
        tx_linkactiveack <= 1'b1;
      end
      tx_ack_wait--;
    end else begin
      tx_ack_wait = -1;
    end
    if (!tx_linkactivereq && tx_linkactiveack && tx_outstanding[REQ] + tx_outstanding[RSP] + tx_outstanding[DAT] == 0) begin
      tx_linkactiveack <= 1'b0;
    end
  endfunction

  // inbound flits: requests, snoop answers and operands, or credit returns in DEACTIVATE
  function automatic void drive_receive();
    queued_flit item;
    request_record r;
    bit run;
    bit returning;
    if (rx_wanted && !rx_linkactivereq && !rx_linkactiveack) begin
      rx_linkactivereq <= 1'b1;
      rx_raise_cycle = cycle;
    end

    // return each channel's credits after its own delay, one channel well after the others
    if (!rx_wanted && rx_linkactivereq) begin
      rx_linkactivereq <= 1'b0;
      rx_fall_cycle = cycle;
      for (int ch = 0; ch < 3; ch++) begin
        return_delay[ch] = random_range(0, 3);
      end
      return_delay[(last_return < 0) ? random_range(0, 2) : last_return] = random_range(8, 12);
    end

    run = rx_linkactivereq && rx_linkactiveack && rx_wanted;
    returning = !rx_wanted && rx_linkactiveack;
    req_in_flitv <= 1'b0;
    rsp_in_flitv <= 1'b0;
    dat_in_flitv <= 1'b0;

    // REQ in
    if (returning && rx_credits[REQ] > 0 && cycle >= rx_fall_cycle + longint'(return_delay[REQ])) begin
      req_in_flit <= '0;
      req_in_flitv <= 1'b1;
      rx_credits[REQ]--;
    end else if (run && rx_credits[REQ] > 0 && next_request < requests.size() && chance(inbound_send_percent) &&
                 requests[next_request].offer_cycle <= cycle) begin
      r = requests[next_request];
      req_in_flit <= req_flit_of(r);
      req_in_flitv <= 1'b1;
      r.request_sent = 1'b1;
      r.sent_cycle = cycle;
      scoreboard::request_taken(r);
      next_request++;
      rx_credits[REQ]--;
    end

    // RSP in
    if (run && rx_credits[RSP] == 0) begin
      mark_credit_wait(rsp_queue);
    end
    if (returning && rx_credits[RSP] > 0 && cycle >= rx_fall_cycle + longint'(return_delay[RSP])) begin
      rsp_in_flit <= '0;
      rsp_in_flitv <= 1'b1;
      rx_credits[RSP]--;
    end else if (run && rx_credits[RSP] > 0 && chance(inbound_send_percent)) begin
      item = take_due(rsp_queue);
      if (item != null) begin
        rsp_in_flit <= item.flit[63:0];
        rsp_in_flitv <= 1'b1;
        rx_credits[RSP]--;
        scoreboard::snoop_answer_sent(item.round, 1'b0, 1'b1, item.wait_cycle);
      end
    end

    // DAT in. A flit that waited for a credit starts its first-response interval later only by the cycles in which the
    // engine held a credit back, so every other cycle is counted: older flits sent, the link down, or no flit sent.
    if (run && rx_credits[DAT] == 0) begin
      mark_credit_wait(dat_queue);
    end else begin
      dat_in_total++;
    end
    if (returning && rx_credits[DAT] > 0 && cycle >= rx_fall_cycle + longint'(return_delay[DAT])) begin
      dat_in_flit <= '0;
      dat_in_flitv <= 1'b1;
      rx_credits[DAT]--;
    end else if (run && rx_credits[DAT] > 0 && chance(inbound_send_percent)) begin
      item = take_due(dat_queue);
      if (item != null) begin
        dat_in_flit <= item.flit;
        dat_in_flitv <= 1'b1;
        rx_credits[DAT]--;
        if (item.operand_of != null) begin
          scoreboard::operand_sent(item.operand_of, item.wait_cycle);
        end else begin
          scoreboard::snoop_answer_sent(item.round, 1'b1, item.last_flit, item.wait_cycle);
        end
      end
    end
  endfunction

  function automatic logic [127:0] req_flit_of(input request_record r);
    logic [127:0] noise;
    noise = {$urandom(), $urandom(), $urandom(), $urandom()};
    return atomic_engine_tb_pkg::req_flit(r.source, r.txn_id, r.opcode, r.size, r.address, noise);
  endfunction

  // one cycle of the mesh stop, away from the clock edge
  always @(negedge clk) begin
    if (!rst_n) begin
      reset_state();
    end else begin
      if (core_active) begin
        observe_receive_link();
        observe_transmit_link();
      end
      drive_receive();
      if (core_active) begin
        add_receive_credits();
      end
      drive_transmit();
    end
  end

  // test controls
  task automatic receive_link(input bit up);
    int waited;
    rx_wanted = up;
    waited = 0;
    while (rx_linkactiveack != up || rx_linkactivereq != up) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("receive link did not reach %s", up ? "RUN" : "STOP"));
        return;
      end
    end
  endtask

  task automatic transmit_link(input bit up);
    int waited;
    waited = 0;
    while (tx_linkactiveack != up || tx_linkactivereq != up) begin
      @(negedge clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("transmit link did not reach %s", up ? "RUN" : "STOP"));
        return;
      end
    end
  endtask

  function automatic int held_credits(input int channel);
    return rx_credits[channel];
  endfunction

  function automatic int granted_credits(input int channel);
    return tx_outstanding[channel];
  endfunction

  // cycle at which the snoop answer of a round is due, or -1
  function automatic longint snoop_due(input request_record f);
    foreach (rsp_queue[i]) begin
      if (rsp_queue[i].round == f) begin
        return rsp_queue[i].due;
      end
    end
    return -1;
  endfunction

  function automatic bit quiet();
    return rsp_queue.size() == 0 && dat_queue.size() == 0 && held_operands.size() == 0;
  endfunction

endmodule
