// Tag pipeline model

module tag_agent
  import atomic_engine_tb_pkg::*;
  import reference_model_pkg::*;
  import scoreboard_pkg::*;
(
  input logic clk,
  input logic rst_n,
  output logic [127:0] tag_handoff,
  output logic tag_valid,
  input logic tag_ready,
  input logic [41:0] tag_release_addr,
  input logic [8:0] tag_release_count,
  input logic tag_release_valid,
  output logic tag_release_ready
);

  request_record presented = null;
  logic release_waiting = 1'b0;
  logic [50:0] release_held = '0;

  initial begin
    tag_handoff = '0;
    tag_valid = 1'b0;
    tag_release_ready = 1'b0;
  end

  function automatic int sharer_count(input logic [63:0] sharers);
    int count;
    count = 0;
    foreach (sharers[i]) begin
      count += int'(sharers[i]);
    end
    return count;
  endfunction

  // present the next hand-off; the slice owns the line again once every hand-off is released
  function automatic void present(input request_record r);
    line_record l;
    logic [63:0] sharers;
    logic [1:0] state;
    int location;
    l = lines[r.line];
    location = int'(l.location);
    r.fresh = l.accepted == l.released;
    if (r.fresh && !r.has_plan && handoff_plan_percent > 0 && chance(handoff_plan_percent)) begin
      model::plan_fresh(r);
    end
    sharers = '0;
    state = 2'd0;
    if (r.has_plan && !r.fresh) begin
      fail($sformatf("bench error: request %0d has a snoop plan but line %h is busy", r.index, r.line));
    end
    if (r.fresh && r.has_plan) begin
      if (r.slice_write) begin
        memory[location] = encode_line(r.slice_data);
      end
      memory[location] = memory[location] ^ r.error_mask;
      sharers = r.sharers;
      if (sharers != 0) begin
        state = (r.dirty_core >= 0) ? 2'd3 : (sharer_count(sharers) == 1) ? 2'd2 : 2'd1;
      end
    end
    r.handoff_sharers = sharers;
    r.handoff_presented = 1'b1;
    scoreboard::handoff_offered(r);
    presented = r;
    tag_handoff <= handoff_word(r.mispaired ? ~r.line : r.line, l.location, sharers, state);
    tag_valid <= 1'b1;
  endfunction

  function automatic void accept(input request_record r);
    line_record l;
    l = lines[r.line];
    r.handoff_accepted = 1'b1;
    l.accepted++;
    if (r.fresh) begin
      l.current_fresh = r;
    end
    next_handoff++;
  endfunction

  // a release moves at the coming edge when it is valid now and ready is driven high now
  function automatic void check_release(input bit ready);
    if (release_waiting && (!tag_release_valid || {tag_release_addr, tag_release_count} != release_held)) begin
      fail("tag release changed or dropped before tag_release_ready");
    end
    release_waiting = 1'b0;
    if (tag_release_valid) begin
      if (ready) begin
        scoreboard::release_accepted(tag_release_addr, int'(tag_release_count));
      end else begin
        release_waiting = 1'b1;
        release_held = {tag_release_addr, tag_release_count};
      end
    end
  endfunction

  always @(negedge clk) begin
    bit ready;
    if (!rst_n) begin
      presented = null;
      release_waiting = 1'b0;
      tag_valid <= 1'b0;
      tag_release_ready <= 1'b0;
    end else begin
      if (presented == null) begin
        tag_valid <= 1'b0;
        if (next_handoff < requests.size()) begin
          if (requests[next_handoff].handoff_cycle <= cycle && chance(handoff_percent)) begin
            present(requests[next_handoff]);
          end
        end
      end
      if (core_active && presented != null && tag_ready) begin
        accept(presented);
        presented = null;
      end
      ready = chance(release_ready_percent);
      tag_release_ready <= ready;
      if (core_active) begin
        check_release(ready);
      end
    end
  end

endmodule
