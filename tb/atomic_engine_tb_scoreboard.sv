// Far atomic engine scoreboard

package scoreboard_pkg;
  import atomic_engine_tb_pkg::*;
  import reference_model_pkg::*;

  request_record round_at_entry[int];

  // static methods, since Verilator compiles class methods out of line
  class scoreboard;

    static function int ones(input logic [63:0] value);
      int count;
      count = 0;
      for (int i = 0; i < 64; i++) begin
        count += int'(value[i]);
      end
      return count;
    endfunction

    // A request leaves the engine's view when its last response has left, or when an early store's operand has
    static function void closed(input request_record r);
      line_record l;
      l = lines[r.line];
      l.open--;
      if (l.open == 0) begin
        active_lines--;
        retiring_lines++;
        l.retiring++;
      end
      slots_in_use -= (r.kind == KIND_COMPARE && r.size == 5) ? 2 : 1;
    endfunction

    // An outbound flit whose IDs are not the programmed NODE_ID and CORE_BASE. The first on each channel is reported and
    // the others are counted, so that one run shows the miss on SNP, RSP and DAT.
    static function void wrong_ids(input int channel, input string message);
      if (id_misses[channel] == 0) begin
        fail(message);
      end
      id_misses[channel]++;
    endfunction

    // the REQ flit has left the mesh stop
    static function void request_taken(input request_record r);
      line_record l;
      l = lines[r.line];
      if (l.open == 0) begin
        active_lines++;
      end
      l.open++;
      slots_in_use += (r.kind == KIND_COMPARE && r.size == 5) ? 2 : 1;
      operations_taken++;
      if (r.handoff_presented && !r.trigger_seen) begin
        r.trigger_seen = 1'b1;
        r.trigger_cycle = cycle;
      end
    endfunction

    static function void handoff_offered(input request_record r);
      r.handoff_offer_cycle = cycle;
      if (r.request_sent && !r.trigger_seen) begin
        r.trigger_seen = 1'b1;
        r.trigger_cycle = cycle;
      end
    endfunction

    // count of a history over the cycles from first up to last, excluding last
    static function longint between(ref longint history[$], input longint first, input longint last);
      longint a;
      longint b;
      if (history.size() == 0 || last <= first) begin
        return 0;
      end
      a = history[(first < 0) ? 0 : (first >= history.size()) ? history.size() - 1 : first];
      b = history[(last >= history.size()) ? history.size() - 1 : last];
      return b - a;
    endfunction

    // A DBIDResp also waits while RSP has no credit, which the mesh stop withholds. The table takes requests in order,
    // so every request waits with the oldest one without a DBID.
    static function bit ingress_held();
      while (next_dbid < requests.size() && requests[next_dbid].dbid_seen) begin
        next_dbid++;
      end
      if (next_dbid >= requests.size() || !requests[next_dbid].request_sent) begin
        return 1'b0;
      end
      return zero_credit_cycle[1] == cycle - 1;
    endfunction

    // Start of the first-response interval of a line: its last snoop response, or later the cycle in which its data or
    // the operand of its oldest operation was offered, unless the engine's request for it left late, in which case the
    // cycle in which that request should have left
    static function void interval_of(input request_record r);
      longint start;
      longint ready;
      longint take;
      longint deadline;
      longint older;
      longint data_start;
      longint data_ready;
      longint operand_start;
      longint shifted;
      start = (r.handoff_sharers != 0) ? r.last_answer_cycle : -1000;
      ready = start;

      // line data
      if (r.dirty_halves == 2) begin
        data_start = r.dirty_start;
        data_ready = r.dirty_cycle;
      end else begin
        take = ((r.dbid_cycle < r.dbid_deadline) ? r.dbid_cycle : r.dbid_deadline) - DBID_AFTER_TAKE;
        deadline = take + READ_AFTER_TAKE + between(refusal_history, take, r.read_offer_cycle);

        // Reads leave in allocation order, one a cycle, so a read can be offered no earlier than the cycle after the
        // read ahead of it was accepted.
        if (r.previous_read_accept + 1 > deadline) begin
          deadline = r.previous_read_accept + 1;
        end
        // A write-back holds the read only when its line retired before this line was allocated. The retire shows at
        // no port, so a write-back is taken as older unless its line's last operand came too late for that.
        older = -1;
        foreach (write_accept_cycle[i]) begin
          if (write_accept_cycle[i] > older && write_accept_cycle[i] < r.read_offer_cycle && write_retire_min[i] <= take) begin
            older = write_accept_cycle[i];
          end
        end
        if (older >= 0 && older + READ_AFTER_WRITE + between(refusal_history, older, r.read_offer_cycle) > deadline) begin
          deadline = older + READ_AFTER_WRITE + between(refusal_history, older, r.read_offer_cycle);
        end
        data_start = (r.read_offer_cycle > deadline) ? deadline : r.fill_offer_cycle;
        data_ready = r.fill_offer_cycle;
      end
      start = (data_start > start) ? data_start : start;
      ready = (data_ready > ready) ? data_ready : ready;

      // operand of the oldest operation
      if (r.dbid_cycle > r.dbid_deadline) begin
        operand_start = r.dbid_deadline;
      end else if (r.operand_wait_cycle >= 0) begin
        operand_start = r.operand_wait_cycle + between(dat_in_history, r.operand_wait_cycle, r.operand_cycle);
      end else begin
        operand_start = r.operand_cycle;
      end
      // Keep a start for information in which a late DBIDResp moves the operand back by its lateness alone.
      shifted = (r.operand_wait_cycle >= 0) ? r.operand_wait_cycle + between(dat_in_history, r.operand_wait_cycle, r.operand_cycle) :
                                              r.operand_cycle;
      if (r.dbid_cycle > r.dbid_deadline) begin
        shifted -= r.dbid_cycle - r.dbid_deadline;
      end
      r.shifted_start = (shifted > start) ? shifted : start;

      start = (operand_start > start) ? operand_start : start;
      ready = (r.operand_cycle > ready) ? r.operand_cycle : ready;
      r.interval_start = start;
      r.complete_cycle = ready;
      r.data_start = data_start;
      r.operand_start = operand_start;
    endfunction

    // Judge the first response of a line. Each first operation of another line that was complete no later than this
    // one and issued after this line was complete, before its own first operation, takes two cycles off.
    static function void measure_first(input request_record r);
      longint start;
      int credits;
      int channel;
      string cause;
      start = r.interval_start;
      credits = 0;
      foreach (first_done[i]) begin
        if (first_done[i] != r && first_done[i].done_cycle <= r.done_cycle && first_done[i].complete_cycle <= r.complete_cycle &&
            first_done[i].done_cycle - ISSUE_TO_RESPONSE >= r.complete_cycle) begin
          credits++;
        end
      end
      r.first_response = int'(r.done_cycle - start) - 2 * credits;
      r.first_response_raw = int'(r.done_cycle - r.complete_cycle);

      // A line is not judged when its response channel ran out of outbound credits, or RSP while its DBIDResp was due,
      // since the bound holds only while an outbound credit is held.
      channel = (r.kind == KIND_STORE) ? 1 : 2;
      if (zero_credit_cycle[channel] >= start || between(held_history, r.trigger_cycle, r.dbid_cycle) > 0) begin
        latency_exempt++;
        return;
      end
      r.latency_measured = 1'b1;
      latency_checked++;
      if (r.first_response > snoop_latency_max) begin
        snoop_latency_max = r.first_response;
      end
      if (r.first_response_raw > snoop_latency_raw_max) begin
        snoop_latency_raw_max = r.first_response_raw;
      end
      if (int'(r.done_cycle - r.shifted_start) - 2 * credits > snoop_latency_shifted_max) begin
        snoop_latency_shifted_max = int'(r.done_cycle - r.shifted_start) - 2 * credits;
      end
      if (r.first_response > FIRST_RESPONSE_LIMIT) begin
        latency_misses++;
        // Sort the miss: over the bound from the last input alone, or else by the late request that kept the start
        // before the operand or the data was offered, or else by a DAT-in credit wait.
        if (r.first_response_raw - 2 * credits > FIRST_RESPONSE_LIMIT) begin
          slow_misses++;
          cause = "from the last input";
        end else if (r.dbid_cycle > r.dbid_deadline && r.operand_cycle > start) begin
          late_dbid_misses++;
          cause = "after a late DBIDResp";
        end else if (r.dirty_halves != 2 && r.data_start < r.fill_offer_cycle && r.fill_offer_cycle > start) begin
          late_read_misses++;
          cause = "after a late read";
        end else begin
          cause = "after a credit wait";
        end
        if (latency_misses <= misses_shown || r.first_response > largest_miss) begin
          $display("first response of line %h at cycle %0d: %0d cycles from %0d (%0d raw, %0d other first operations), limit %0d, %s",
                   r.line, r.done_cycle, r.first_response, start, r.first_response_raw, credits, FIRST_RESPONSE_LIMIT, cause);
          $display("  snoops answered at %0d, data from %0d (offered at %0d), operand from %0d (sent at %0d, DBIDResp at %0d, due by %0d)",
                   (r.handoff_sharers != 0) ? r.last_answer_cycle : -1, r.data_start,
                   (r.dirty_halves == 2) ? r.dirty_cycle : r.fill_offer_cycle, r.operand_start, r.operand_cycle, r.dbid_cycle,
                   r.dbid_deadline);
        end
        if (r.first_response > largest_miss) begin
          largest_miss = r.first_response;
        end
      end
    endfunction

    // once a cycle, after the agents have acted on the one before
    static function void tick();
      request_record fresh[$];
      held_total += longint'(ingress_held());
      while (held_history.size() <= cycle) begin
        held_history.push_back(held_total);
        refusal_history.push_back(refusal_total);
        dat_in_history.push_back(dat_in_total);
      end
      while (first_waiting.size() > 0 && first_waiting[0].done_cycle < cycle) begin
        first_done.push_back(first_waiting[0]);
        fresh.push_back(first_waiting[0]);
        void'(first_waiting.pop_front());
      end
      foreach (fresh[i]) begin
        interval_of(fresh[i]);
      end
      foreach (fresh[i]) begin
        measure_first(fresh[i]);
      end
      while (first_done.size() > 64) begin
        void'(first_done.pop_front());
      end
      while (write_accept_cycle.size() > 64) begin
        void'(write_accept_cycle.pop_front());
        void'(write_retire_min.pop_front());
      end
    endfunction

    static function string describe(input request_record r);
      return $sformatf("%s size %0d addr %h src %h txn %h (request %0d, position %0d)", kind_name(r.kind), 1 << r.size,
                       r.address, r.source, r.txn_id, r.index, r.position);
    endfunction

    static function request_record find_request(input logic [6:0] target, input logic [7:0] txn_id, input string what);
      logic [14:0] key;
      key = {target, txn_id};
      if (!by_transaction.exists(key)) begin
        fail($sformatf("%s for node %h TxnID %h matches no open request", what, target, txn_id));
        return null;
      end
      return by_transaction[key];
    endfunction

    // take an operation slot as DBID; a slot can be reused once its operation has executed, which the ports
    // show only as the operand having been sent
    static function void take_dbid(input request_record r, input logic [7:0] dbid);
      longint reference;
      if (awaiting_operand.exists(int'(dbid))) begin
        fail($sformatf("DBID %h given to %s still waits for the operand of request %0d", dbid, describe(r),
                       awaiting_operand[int'(dbid)].index));
      end
      awaiting_operand[int'(dbid)] = r;
      r.dbid = dbid;
      r.dbid_seen = 1'b1;
      r.dbid_cycle = cycle;
      if (!r.trigger_seen) begin
        r.trigger_cycle = cycle;
        r.dbid_deadline = cycle;
        return;
      end

      // Take the cycle in which an idle engine sends the DBIDResp, after the REQ flit or after the hand-off, whichever
      // sets the later cycle. Only the cycles in which RSP had no credit are added to it.
      reference = r.sent_cycle + TAKE_AFTER_REQUEST + DBID_AFTER_TAKE;
      if (r.handoff_offer_cycle + TAKE_AFTER_HANDOFF + DBID_AFTER_TAKE > reference) begin
        reference = r.handoff_offer_cycle + TAKE_AFTER_HANDOFF + DBID_AFTER_TAKE;
      end
      if (cycle - reference < dbid_slack_min) begin
        dbid_slack_min = cycle - reference;
      end
      r.dbid_deadline = reference + between(held_history, r.trigger_cycle, cycle);
    endfunction

    // line is held: every snoop answered and both halves present
    static function bit allocation_held(input request_record fresh);
      if (fresh == null) begin
        return 1'b1;
      end
      if (fresh.answers != ones(fresh.handoff_sharers)) begin
        return 1'b0;
      end
      return fresh.fill_seen || fresh.dirty_halves == 2;
    endfunction

    // An earlier request shares the current allocation of its line while no write-back of the line has been accepted
    // since it joined. A write-back shows as released, or as accepted and not yet released.
    static function bit same_allocation(input request_record q, input line_record l);
      if (q.released) begin
        return 1'b0;
      end
      foreach (write_location[i]) begin
        if (write_location[i] == l.location) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Only the first operation of a newly held line may pass results that wait on its channel; any other result joins
    // the queue behind them. A result is known to have executed earlier when it belongs to an earlier request of the
    // same allocation, or when its line was released before the operand was sent. A request is known not to be the
    // first of its allocation when an earlier request of its line shares it.
    static function void check_result_order(input request_record r);
      line_record l;
      request_record q;
      bit data_result;
      bit later;
      l = lines[r.line];
      data_result = r.kind != KIND_STORE;
      later = 1'b0;

      // start at the first unreleased request, since every earlier one is released and so of an older allocation
      for (int p = l.released; p < r.position; p++) begin
        q = l.requests[p];
        if (!same_allocation(q, l)) begin
          continue;
        end
        later = 1'b1;
        if (q.done || q.early || (q.kind != KIND_STORE) != data_result) begin
          continue;
        end
        fail($sformatf("%s of %s passed that of request %0d of its line, which executed before it",
                       data_result ? "CompData" : "Comp", describe(r), q.index));
        return;
      end
      if (!later) begin
        return;
      end
      foreach (by_transaction[key]) begin
        q = by_transaction[key];
        if (q == r || q.done || q.early || !q.released || (q.kind != KIND_STORE) != data_result) begin
          continue;
        end
        if (q.released_cycle < r.operand_cycle) begin
          fail($sformatf("%s of %s passed that of request %0d, whose line was released before the operand was sent",
                         data_result ? "CompData" : "Comp", describe(r), q.index));
          return;
        end
      end
    endfunction

    // A measured group counts the response that completes each operation: CompData, Comp, or for an early store its
    // CompDBIDResp.
    static function void group_response(input request_record r);
      if (r.group > 0) begin
        if (!group_count.exists(r.group)) begin
          group_first[r.group] = cycle;
          group_count[r.group] = 0;
        end
        group_last[r.group] = cycle;
        group_count[r.group]++;
      end
    endfunction

    // a request has executed: order on its line and the first-response latency
    static function void complete(input request_record r);
      line_record l;
      longint ready;
      longint data_cycle;
      int latency;
      l = lines[r.line];
      if (!r.handoff_accepted) begin
        fail($sformatf("%s executed before its hand-off was accepted", describe(r)));
      end
      for (int p = 0; p < r.position; p++) begin
        if (!l.requests[p].operand_sent) begin
          fail($sformatf("%s executed before request %0d of its line, whose operand is not sent", describe(r), l.requests[p].index));
          break;
        end
      end
      r.done = 1'b1;
      r.done_cycle = cycle;
      operations_done++;
      by_transaction.delete({r.source, r.txn_id});
      group_response(r);

      // first operation of a newly allocated line, measured once the cycle's other responses are known
      if (r.fresh) begin
        if (r.answers != ones(r.handoff_sharers)) begin
          fail($sformatf("%s executed after %0d of %0d snoop responses", describe(r), r.answers, ones(r.handoff_sharers)));
        end
        if (r.dirty_halves != 2 && !r.fill_offered) begin
          fail($sformatf("%s executed before its line data arrived", describe(r)));
        end
        first_waiting.push_back(r);
      end
      closed(r);
    endfunction

    // A store is due CompDBIDResp when its REQ flit left after an earlier operation of its line had executed, and a
    // request that joined the line before that execution still waits for its operand, so the line cannot have retired.
    // An operation whose allocation has been written back since proves nothing, because its response can come late.
    static function bit early_due(input request_record r);
      line_record l;
      request_record executed;
      request_record waiting;
      if (r.kind != KIND_STORE || r.expected_error || r.has_plan) begin
        return 1'b0;
      end
      l = lines[r.line];
      for (int q = 0; q < r.position; q++) begin
        executed = l.requests[q];
        if (!executed.done || executed.early || executed.done_cycle >= r.sent_cycle || !same_allocation(executed, l)) begin
          continue;
        end
        for (int p = q + 1; p < r.position; p++) begin
          waiting = l.requests[p];
          if (waiting.dbid_seen && waiting.dbid_cycle < executed.done_cycle && !waiting.operand_sent) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // RSP out; returns the request whose operand is now due
    static function request_record check_rsp_out(input logic [63:0] flit);
      request_record r;
      line_record l;
      logic [3:0] opcode;
      logic [1:0] error;
      opcode = flit[29:26];
      error = flit[31:30];
      if (flit[17:11] != node_id) begin
        wrong_ids(1, $sformatf("RSP out opcode %h to node %h TxnID %h has SrcID %h, but NODE_ID is programmed to %h",
                               opcode, flit[10:4], flit[25:18], flit[17:11], node_id));
      end
      if (flit[3:0] != 0 || flit[37:32] != 0 || flit[63:46] != 0) begin
        fail($sformatf("RSP out flit %h has a wrong QoS, Resp, FwdState or upper field", flit));
      end
      if (opcode != RSP_DBIDRESP && opcode != RSP_COMPDBIDRESP && opcode != RSP_COMP) begin
        fail($sformatf("RSP out opcode %h", opcode));
        return null;
      end
      r = find_request(flit[10:4], flit[25:18], $sformatf("RSP out opcode %h", opcode));
      if (r == null) begin
        return null;
      end
      if (!r.request_sent) begin
        fail($sformatf("response before the REQ flit of %s", describe(r)));
      end
      l = lines[r.line];
      case (opcode)
        RSP_DBIDRESP: begin
          if (r.dbid_seen) begin
            fail($sformatf("second DBIDResp for %s", describe(r)));
            return null;
          end
          if (error != RESPERR_OK) begin
            fail($sformatf("DBIDResp with RespErr %b for %s", error, describe(r)));
          end
          if (r.kind == KIND_STORE && (r.expect_early == 1 || (r.expect_early < 0 && early_due(r)))) begin
            fail($sformatf("DBIDResp where CompDBIDResp is due for %s", describe(r)));
          end
          take_dbid(r, flit[45:38]);
          if (r.kind == KIND_STORE) begin
            late_count++;
          end
          return r;
        end
        RSP_COMPDBIDRESP: begin
          if (r.kind != KIND_STORE || r.dbid_seen) begin
            fail($sformatf("CompDBIDResp for %s", describe(r)));
            return null;
          end
          if (error != RESPERR_OK) begin
            fail($sformatf("CompDBIDResp with RespErr %b for %s", error, describe(r)));
          end
          if (r.expected_error || r.fresh || r.expect_early == 0) begin
            fail($sformatf("CompDBIDResp for %s, whose word is bad or whose line is not yet checked", describe(r)));
          end
          if (!r.handoff_accepted || !allocation_held(l.current_fresh)) begin
            fail($sformatf("CompDBIDResp for %s before its line is held", describe(r)));
          end
          take_dbid(r, flit[45:38]);
          r.early = 1'b1;
          early_count++;
          group_response(r);
          return r;
        end
        default: begin
          if (r.kind != KIND_STORE || !r.dbid_seen || r.early || !r.operand_sent) begin
            fail($sformatf("Comp out of order for %s", describe(r)));
            return null;
          end
          if (flit[45:38] != r.dbid) begin
            fail($sformatf("Comp DBID %h, DBIDResp gave %h, for %s", flit[45:38], r.dbid, describe(r)));
          end
          if (error != (r.expected_error ? RESPERR_DERR : RESPERR_OK)) begin
            fail($sformatf("Comp RespErr %b for %s", error, describe(r)));
          end
          check_result_order(r);
          complete(r);
          return null;
        end
      endcase
    endfunction

    // DAT out: CompData with the old value, and the parity of every DAT flit (review finding 16)
    static function void check_dat_out(input logic [359:0] flit);
      request_record r;
      int lane;
      int count;
      logic [31:0] enable;
      logic [255:0] data;
      if (!dat_parity_good(flit)) begin
        fail($sformatf("DAT out parity wrong in flit %h", flit));
      end
      if (flit[17:11] != node_id || flit[32:26] != node_id) begin
        wrong_ids(2, $sformatf("DAT out opcode %h to node %h TxnID %h has SrcID %h and HomeNID %h, but NODE_ID is programmed to %h",
                               flit[35:33], flit[10:4], flit[25:18], flit[17:11], flit[32:26], node_id));
      end
      if (flit[3:0] != 0 || flit[43:38] != 0 || flit[56] != 0 || flit[359:354] != 0) begin
        fail($sformatf("DAT out flit %h has a wrong QoS, Resp, FwdState, TraceTag or Poison", flit));
      end
      if (flit[35:33] != DAT_COMPDATA) begin
        fail($sformatf("DAT out opcode %h", flit[35:33]));
        return;
      end
      r = find_request(flit[10:4], flit[25:18], "CompData");
      if (r == null) begin
        return;
      end
      if (r.kind == KIND_STORE || !r.dbid_seen || !r.operand_sent) begin
        fail($sformatf("CompData out of order for %s", describe(r)));
        return;
      end
      if (flit[51:44] != r.dbid) begin
        fail($sformatf("CompData DBID %h, DBIDResp gave %h, for %s", flit[51:44], r.dbid, describe(r)));
      end
      lane = int'(r.address[4:0]);
      count = model::target_bytes(r);
      enable = '0;
      data = '0;
      for (int k = 0; k < count; k++) begin
        enable[lane + k] = 1'b1;
        data[8 * (lane + k) +: 8] = r.expected_old[8 * k +: 8];
      end
      if (flit[55:54] != {r.address[5], 1'b0} || flit[53:52] != r.address[5:4]) begin
        fail($sformatf("CompData DataID %b CCID %b for %s", flit[55:54], flit[53:52], describe(r)));
      end
      if (flit[88:57] != enable) begin
        fail($sformatf("CompData BE %h, expected %h, for %s", flit[88:57], enable, describe(r)));
      end
      if (flit[344:89] != data) begin
        fail($sformatf("CompData %h, expected %h, for %s", flit[344:89], data, describe(r)));
      end
      if (flit[37:36] != (r.expected_error ? RESPERR_DERR : RESPERR_OK)) begin
        fail($sformatf("CompData RespErr %b for %s", flit[37:36], describe(r)));
      end
      check_result_order(r);
      complete(r);
    endfunction

    // the operand has left the requester
    static function void operand_sent(input request_record r, input longint wait_cycle);
      r.operand_sent = 1'b1;
      r.operand_cycle = cycle;
      r.operand_wait_cycle = wait_cycle;
      awaiting_operand.delete(int'(r.dbid));
      if (r.early) begin
        r.done = 1'b1;
        operations_done++;
        by_transaction.delete({r.source, r.txn_id});
        closed(r);
      end
    endfunction

    // SNP out; returns the fresh request of the snooped round and the core
    static function request_record check_snoop(input logic [95:0] flit, output int core);
      request_record f;
      logic [41:0] line;
      logic [6:0] target;
      int entry;
      core = -1;
      line = flit[83:42];
      target = flit[94:88];
      entry = int'(flit[18:11]);
      if (flit[3:0] != 0 || flit[38:34] != SNP_UNIQUE || flit[33:19] != 0 || flit[41:39] != 0 || flit[84] != 0 ||
          flit[85] != 1'b1 || flit[87:86] != 0 || flit[95] != 0) begin
        fail($sformatf("SNP flit %h has a wrong field", flit));
      end
      if (entry >= PENDING_LINES) begin
        fail($sformatf("SNP TxnID %h is not a pending-line entry", flit[18:11]));
      end
      if (!lines.exists(line) || lines[line].current_fresh == null) begin
        fail($sformatf("SNP to node %h for line %h, which has no snoop round", target, line));
        return null;
      end
      core = int'(7'(target - core_base));
      if (flit[10:4] != node_id || core >= CORES) begin
        wrong_ids(0, $sformatf("SnpUnique for line %h has SrcID %h and TgtID %h, but NODE_ID is programmed to %h and CORE_BASE to %h (sharers %h)",
                               line, flit[10:4], target, node_id, core_base, lines[line].current_fresh.handoff_sharers));
      end
      if (core >= CORES) begin
        return null;
      end
      f = lines[line].current_fresh;
      if (!f.handoff_sharers[core] || f.snooped[core]) begin
        fail($sformatf("SNP to core %0d for line %h, sharers %h, already snooped %h", core, line, f.handoff_sharers, f.snooped));
        return null;
      end
      if (core < f.last_snooped_core) begin
        fail($sformatf("SNP to core %0d after core %0d for line %h", core, f.last_snooped_core, line));
      end
      if (f.snooped == 0) begin
        if (round_at_entry.exists(entry) && round_at_entry[entry] != f &&
            round_at_entry[entry].answers != ones(round_at_entry[entry].handoff_sharers)) begin
          fail($sformatf("SNP TxnID %0d reused for line %h during the round of line %h", entry, line, round_at_entry[entry].line));
        end
        round_at_entry[entry] = f;
        f.snoop_entry = 8'(entry);
      end else if (f.snoop_entry != 8'(entry)) begin
        fail($sformatf("SNP TxnID %0d differs from %0d in one round of line %h", entry, f.snoop_entry, line));
      end
      f.snooped[core] = 1'b1;
      f.last_snooped_core = core;
      return f;
    endfunction

    // a snoop answer flit has been sent
    static function void snoop_answer_sent(input request_record f, input bit data_flit, input bit last_flit, input longint wait_cycle);
      longint offered;
      if (data_flit) begin
        offered = (wait_cycle >= 0) ? wait_cycle + between(dat_in_history, wait_cycle, cycle) : cycle;
        f.dirty_halves++;
        if (f.dirty_halves == 1 || offered > f.dirty_start) begin
          f.dirty_start = offered;
        end
        if (f.dirty_halves == 2) begin
          f.dirty_cycle = cycle;
        end
      end
      if (last_flit) begin
        f.answers++;
        f.last_answer_cycle = cycle;
      end
    endfunction

    // data array accesses only while the engine holds an unreleased hand-off of the line
    static function bit location_owned(input logic [15:0] location, input string what);
      line_record l;
      if (!line_at_location.exists(int'(location))) begin
        fail($sformatf("data-array %s of location %h, which belongs to no line", what, location));
        return 1'b0;
      end
      l = lines[line_at_location[int'(location)]];
      if (l.accepted == l.released) begin
        fail($sformatf("data-array %s of location %h while line %h is released", what, location, l.line));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // a read request; the first after a fresh hand-off fills that round
    static function request_record read_accepted(input logic [15:0] location, input longint offered);
      line_record l;
      longint previous;
      if (!location_owned(location, "read")) begin
        return null;
      end
      l = lines[line_at_location[int'(location)]];
      previous = last_read_accept;
      last_read_accept = cycle;
      if (l.current_fresh != null && !l.current_fresh.read_tagged) begin
        l.current_fresh.read_tagged = 1'b1;
        l.current_fresh.read_offered = 1'b1;
        l.current_fresh.read_offer_cycle = offered;
        l.current_fresh.previous_read_accept = previous;
        return l.current_fresh;
      end
      return null;
    endfunction

    // read data on the port, first offered now
    static function void fill_offered(input request_record f);
      if (f != null && !f.fill_offered) begin
        f.fill_offered = 1'b1;
        f.fill_offer_cycle = cycle;
      end
    endfunction

    static function void fill_returned(input request_record f);
      if (f != null && !f.fill_seen) begin
        f.fill_seen = 1'b1;
        f.fill_cycle = cycle;
      end
    endfunction

    // A retiring line gives up its table entry when its write-back is read from the line buffer, which shows at the port
    // only as the write-back offered a few cycles later.
    static function void write_offered(input logic [15:0] location);
      line_record l;
      if (!line_at_location.exists(int'(location))) begin
        return;
      end
      l = lines[line_at_location[int'(location)]];
      if (l.retiring > 0) begin
        l.retiring--;
        retiring_lines--;
      end
    endfunction

    // The line retired no earlier than its last operation left W, which its last operand bounds from below.
    static function void write_accepted(input logic [15:0] location, input logic [575:0] data);
      longint retire;
      retire = -1000;
      if (line_at_location.exists(int'(location))) begin
        foreach (lines[line_at_location[int'(location)]].requests[p]) begin
          request_record q;
          q = lines[line_at_location[int'(location)]].requests[p];
          if (q.done && q.operand_sent && q.operand_cycle + OPERAND_TO_ISSUE + ISSUE_TO_EVICTION > retire) begin
            retire = q.operand_cycle + OPERAND_TO_ISSUE + ISSUE_TO_EVICTION;
          end
        end
      end
      write_accept_cycle.push_back(cycle);
      write_retire_min.push_back(retire);
      void'(location_owned(location, "write"));
      write_location.push_back(location);
      write_data.push_back(data);
      writes_pending++;
    endfunction

    // a release matches the oldest write-back and counts the hand-offs that it covers
    static function void release_accepted(input logic [41:0] line, input int count);
      line_record l;
      logic [15:0] location;
      logic [575:0] data;
      logic [575:0] expected;
      int covered;
      if (write_location.size() == 0) begin
        fail($sformatf("release of line %h without a write-back", line));
        return;
      end
      location = write_location.pop_front();
      data = write_data.pop_front();
      writes_pending--;
      if (!lines.exists(line) || lines[line].location != location) begin
        fail($sformatf("release of line %h does not match the write-back of location %h", line, location));
        return;
      end
      l = lines[line];
      covered = l.released + count;
      if (count < 1 || covered > l.accepted) begin
        fail($sformatf("release of line %h counts %0d, with %0d accepted and %0d released hand-offs", line, count, l.accepted,
                       l.released));
        return;
      end
      for (int p = l.released; p < covered; p++) begin
        if (!l.requests[p].operand_sent) begin
          fail($sformatf("release of line %h counts request %0d, whose operand is not sent", line, l.requests[p].index));
        end
        l.requests[p].released = 1'b1;
        l.requests[p].released_cycle = cycle;
      end
      expected = l.requests[covered - 1].line_after;
      if (data != expected) begin
        for (int w = 0; w < 8; w++) begin
          if (data[72 * w +: 72] != expected[72 * w +: 72]) begin
            fail($sformatf("write-back of line %h (count %0d) word %0d is %h, expected %h", line, count, w, data[72 * w +: 72],
                           expected[72 * w +: 72]));
            break;
          end
        end
      end
      l.released = covered;
    endfunction

    // cycles per 100 operations of a measured group
    static function int group_figure(input int group);
      longint span;
      longint gaps;
      if (!group_count.exists(group) || group_count[group] < 2) begin
        return -1;
      end
      span = group_last[group] - group_first[group];
      gaps = longint'(group_count[group]) - 1;
      return int'((100 * span + gaps / 2) / gaps);
    endfunction

  endclass

endpackage
