-- Far atomic engine pipeline

const
  LINE_COUNT : 2;
  SLOT_COUNT : 3;
  OP_COUNT : 4;
  REQUESTS : 4;
  VERSION_MAX : 8;
  READ_DEPTH : 4;
  PORT_USERS : 9;

  -- Each switch is true in the design. Set one false to see the failure it prevents.
  SLOT_REUSE_RULE : true;
  EVICTION_INTERLOCK : true;
  DIRTY_BIT_DISCARDS_FILL : true;

type
  address_t : scalarset(3);
  line_id : 0..LINE_COUNT-1;
  issue_choice : 0..LINE_COUNT;
  slot_id : 0..SLOT_COUNT-1;
  slot_count : 0..SLOT_COUNT;
  op_id : 0..OP_COUNT-1;
  op_count : 0..OP_COUNT;
  sequence_t : 0..OP_COUNT-1;
  half_id : 0..1;
  half_set : array [half_id] of boolean;
  version_t : 0..VERSION_MAX;
  read_index : 0..READ_DEPTH-1;
  read_count_t : 0..READ_DEPTH;
  port_user_t : 0..PORT_USERS-1;

  word_t : record
    address : address_t;
    version : version_t;
  end;
  line_data : array [half_id] of word_t;

  slot_state : enum { SlotFree, SlotActive, SlotRetiring };

  slot_t : record
    state : slot_state;
    address : address_t;
    data : line_data;
    present : half_set;
    dirty : half_set;
    read_outstanding : boolean;
  end;

  line_t : record
    valid : boolean;
    address : address_t;
    slot : slot_id;
    read_waiting : boolean;
    snoop_waiting : boolean;
    dirty_waiting : half_set;
    dirty_ready : half_set;
    dirty_version : version_t;
    held : boolean;
    queued : op_count;
    next_join : sequence_t;
    next_issue : sequence_t;
    next_execute : sequence_t;
    started : boolean;
    displaced : boolean;
  end;

  op_state : enum { OpFree, OpQueued, OpIssued };

  op_t : record
    state : op_state;
    line : line_id;
    sequence : sequence_t;
    operand : boolean;
  end;

  stage_kind : enum { Empty, Operation, Eviction };
  source_t : enum { FromSlot, FromFill, FromWorking };

  stage_t : record
    kind : stage_kind;
    op : op_id;
    line : line_id;
    slot : slot_id;
    source : source_t;
    data : line_data;
    evicts : boolean;
    evict_line : line_id;
    evict_slot : slot_id;
    evict_data : line_data;
  end;

  working_t : record
    valid : boolean;
    line : line_id;
    slot : slot_id;
    data : line_data;
  end;

  fill_t : record
    valid : boolean;
    pending : boolean;
    slot : slot_id;
    data : line_data;
  end;

  read_t : record
    slot : slot_id;
    data : line_data;
  end;

  writeback_t : record
    address : address_t;
    data : line_data;
  end;

var
  line : array [line_id] of line_t;
  slot : array [slot_id] of slot_t;
  op : array [op_id] of op_t;

  read_stage : stage_t;
  execute_stage : stage_t;
  write_stage : stage_t;
  working : working_t;
  fill : fill_t;

  reads : array [read_index] of read_t;
  read_count : read_count_t;
  writebacks : array [slot_id] of writeback_t;
  writeback_count : slot_count;

  memory : array [address_t] of version_t;
  newest : array [address_t] of version_t;
  requests_left : 0..REQUESTS;
  finished : boolean;


-- state helpers

procedure clear_stage(var stage : stage_t);
begin
  undefine stage;
  stage.kind := Empty;
end;

procedure clear_line(e : line_id);
begin
  undefine line[e];
  line[e].valid := false;
end;

procedure clear_slot(s : slot_id);
begin
  undefine slot[s].address;
  undefine slot[s].data;
  undefine slot[s].present;
  undefine slot[s].dirty;
  slot[s].state := SlotFree;
end;

procedure clear_fill();
begin
  undefine fill;
  fill.valid := false;
  fill.pending := false;
end;

procedure clear_working();
begin
  undefine working;
  working.valid := false;
end;

function slot_usable(s : slot_id) : boolean;
begin
  return slot[s].state = SlotFree & (!slot[s].read_outstanding | !SLOT_REUSE_RULE);
end;

function line_of(a : address_t) : boolean;
begin
  return exists e : line_id do line[e].valid & line[e].address = a end;
end;

function address_busy(a : address_t) : boolean;
begin
  return line_of(a)
    | (exists s : slot_id do slot[s].state != SlotFree & slot[s].address = a end)
    | (exists w : slot_id do w < writeback_count & writebacks[w].address = a end);
end;

function op_free() : boolean;
begin
  return exists o : op_id do op[o].state = OpFree end;
end;

function head_op(e : line_id) : op_id;
begin
  for o : op_id do
    if op[o].state = OpQueued & op[o].line = e & op[o].sequence = line[e].next_issue then
      return o;
    endif;
  end;
  error "line has no head operation";
end;

function head_ready(e : line_id) : boolean;
begin
  return line[e].valid & line[e].held & line[e].queued > 0 & op[head_op(e)].operand;
end;

function slot_of_write(s : slot_id; stage : stage_t) : boolean;
begin
  return stage.kind != Empty & stage.evicts & stage.evict_slot = s;
end;

-- the interlock: a slot read waits while an eviction of that slot is in R, X or W
function eviction_in_flight(s : slot_id) : boolean;
begin
  return slot_of_write(s, write_stage)
    | EVICTION_INTERLOCK & (slot_of_write(s, read_stage) | slot_of_write(s, execute_stage));
end;


-- The working line seen by an operation issued now when it reaches X: the line of the
-- youngest stage ahead of it, or the register itself when the pipeline is empty.

function ahead_valid() : boolean;
begin
  if read_stage.kind != Empty then
    return read_stage.kind = Operation;
  elsif execute_stage.kind != Empty then
    return execute_stage.kind = Operation;
  else
    return working.valid;
  endif;
end;

function ahead_line() : line_id;
begin
  if read_stage.kind != Empty then
    return read_stage.line;
  elsif execute_stage.kind != Empty then
    return execute_stage.line;
  else
    return working.line;
  endif;
end;

function forwards(e : line_id) : boolean;
begin
  return ahead_valid() & ahead_line() = e;
end;

function takes_fill(e : line_id) : boolean;
begin
  return !line[e].started & fill.valid & !fill.pending & fill.slot = line[e].slot
    & !slot[line[e].slot].dirty[0] & !slot[line[e].slot].dirty[1];
end;

function reads_slot(e : line_id) : boolean;
begin
  return !forwards(e) & !takes_fill(e);
end;


-- line-buffer port users other than W and issue

function write_busy() : boolean;
begin
  return write_stage.kind != Empty & write_stage.evicts;
end;

function user_pending(u : port_user_t) : boolean;
var
  s : slot_id;
begin
  if u = 0 then
    return false;
  elsif u = 1 then
    return fill.pending;
  elsif u < 2 + 2 * LINE_COUNT then
    return line[(u - 2) / 2].valid & line[(u - 2) / 2].dirty_ready[(u - 2) % 2];
  else
    s := u - 2 - 2 * LINE_COUNT;
    return slot[s].state = SlotRetiring & writeback_count < SLOT_COUNT
      & !eviction_in_flight(s);
  endif;
end;

function port_contended() : boolean;
begin
  return exists u : port_user_t do user_pending(u) end;
end;

function clock_allowed(u : port_user_t; issue : issue_choice) : boolean;
var
  port_for_issue : boolean;
begin
  if u = 0 then
    if port_contended() & !write_busy() then
      return false;
    endif;
  elsif write_busy() | !user_pending(u) then
    return false;
  endif;
  port_for_issue := u = 0 & !write_busy() & !port_contended();

  if issue = LINE_COUNT then
    return true;
  endif;
  if !head_ready(issue) then
    return false;
  endif;
  if reads_slot(issue) then
    return port_for_issue & !eviction_in_flight(line[issue].slot);
  endif;
  return true;
end;

function interlock_blocks() : boolean;
begin
  return exists e : line_id do
    head_ready(e) & reads_slot(e) & eviction_in_flight(line[e].slot)
  end;
end;


-- retire a line once its eviction has left W with its queue empty

procedure retire_if_done(e : line_id);
var
  s : slot_id;
begin
  if line[e].queued = 0 & !exists o : op_id do op[o].state != OpFree & op[o].line = e end then
    s := line[e].slot;
    slot[s].state := SlotRetiring;
    if fill.valid & fill.slot = s then
      assert !fill.pending "fill pending for a retiring line";
      clear_fill();
    endif;
    clear_line(e);
  endif;
end;


-- start empty, each line at version 0 in the data array

startstate "empty"
begin
  for e : line_id do
    clear_line(e);
  end;
  for s : slot_id do
    clear_slot(s);
    slot[s].read_outstanding := false;
  end;
  for o : op_id do
    undefine op[o];
    op[o].state := OpFree;
  end;
  clear_stage(read_stage);
  clear_stage(execute_stage);
  clear_stage(write_stage);
  clear_working();
  clear_fill();
  undefine reads;
  read_count := 0;
  undefine writebacks;
  writeback_count := 0;
  for a : address_t do
    memory[a] := 0;
    newest[a] := 0;
  end;
  requests_left := REQUESTS;
  finished := false;
end;


-- requests join their line or allocate a line, a slot and a data-array read

ruleset a : address_t; dirty : boolean do
  rule "request arrives"
    requests_left > 0 & op_free()
    & (line_of(a) & !dirty
       | !line_of(a) & (exists e : line_id do !line[e].valid end)
         & (exists s : slot_id do slot_usable(s) end)
         & (!dirty | !address_busy(a)))
  ==>
  var
    e : line_id;
    s : slot_id;
    o : op_id;
    found : boolean;
  begin
    found := false;
    for l : line_id do
      if !found & line[l].valid then
        if line[l].address = a then
          e := l;
          found := true;
        endif;
      endif;
    end;

    -- allocate the lowest free line and slot
    if !found then
      for l : line_id do
        if !found & !line[l].valid then
          e := l;
          found := true;
        endif;
      end;
      found := false;
      for t : slot_id do
        if !found & slot_usable(t) then
          s := t;
          found := true;
        endif;
      end;

      line[e].valid := true;
      line[e].address := a;
      line[e].slot := s;
      line[e].read_waiting := true;
      line[e].snoop_waiting := !dirty;
      for h : half_id do
        line[e].dirty_waiting[h] := dirty;
        line[e].dirty_ready[h] := false;
      end;

      -- a core's dirty copy is one version ahead of the data array
      if dirty then
        newest[a] := newest[a] + 1;
        line[e].dirty_version := newest[a];
      endif;
      line[e].held := false;
      line[e].queued := 0;
      line[e].next_join := 0;
      line[e].next_issue := 0;
      line[e].next_execute := 0;
      line[e].started := false;
      line[e].displaced := false;

      slot[s].state := SlotActive;
      slot[s].address := a;
      for h : half_id do
        slot[s].present[h] := false;
        slot[s].dirty[h] := false;
      end;
    endif;

    -- queue the operation in the lowest free operation slot
    found := false;
    for p : op_id do
      if !found & op[p].state = OpFree then
        o := p;
        found := true;
      endif;
    end;
    op[o].state := OpQueued;
    op[o].line := e;
    op[o].sequence := line[e].next_join;
    op[o].operand := false;
    line[e].next_join := (line[e].next_join + 1) % OP_COUNT;
    line[e].queued := line[e].queued + 1;
    requests_left := requests_left - 1;
  end;
end;

ruleset o : op_id do
  rule "operand arrives"
    op[o].state = OpQueued & !op[o].operand
  ==>
  begin
    op[o].operand := true;
  end;
end;


-- snoop responses

ruleset e : line_id do
  rule "clean snoop responses arrive"
    line[e].valid & line[e].snoop_waiting
  ==>
  begin
    line[e].snoop_waiting := false;
  end;

  ruleset h : half_id do
    rule "dirty half arrives"
      line[e].valid & line[e].dirty_waiting[h]
    ==>
    begin
      line[e].dirty_waiting[h] := false;
      line[e].dirty_ready[h] := true;
    end;
  end;

  rule "line becomes held"
    line[e].valid & !line[e].held & !line[e].snoop_waiting
    & !line[e].dirty_waiting[0] & !line[e].dirty_waiting[1]
    & !line[e].dirty_ready[0] & !line[e].dirty_ready[1]
    & slot[line[e].slot].present[0] & slot[line[e].slot].present[1]
  ==>
  begin
    line[e].held := true;
    undefine line[e].dirty_version;
    cover slot[line[e].slot].read_outstanding "line held before its fill";
  end;
end;


-- data array

ruleset e : line_id do
  rule "data array accepts read"
    line[e].valid & line[e].read_waiting & read_count < READ_DEPTH
    & writeback_count = 0 & !exists s : slot_id do slot[s].state = SlotRetiring end
  ==>
  var
    s : slot_id;
  begin
    s := line[e].slot;
    reads[read_count].slot := s;
    for h : half_id do
      reads[read_count].data[h].address := line[e].address;
      reads[read_count].data[h].version := memory[line[e].address];
    end;
    read_count := read_count + 1;
    slot[s].read_outstanding := true;
    line[e].read_waiting := false;
  end;
end;

rule "data array returns read data"
  read_count > 0 & !fill.pending
==>
var
  s : slot_id;
begin
  s := reads[0].slot;
  if slot[s].state = SlotActive then
    if slot[s].dirty[0] & slot[s].dirty[1] & DIRTY_BIT_DISCARDS_FILL then
      cover true "fill discarded, both halves dirty";
    else
      fill.valid := true;
      fill.pending := true;
      fill.slot := s;
      fill.data := reads[0].data;
    endif;
  else
    cover slot[s].state = SlotFree "late fill of a retired line discarded";
  endif;
  slot[s].read_outstanding := false;

  -- pop the read queue
  for r : read_index do
    if r + 1 < read_count then
      reads[r] := reads[r + 1];
    endif;
  end;
  read_count := read_count - 1;
  undefine reads[read_count];
end;

rule "data array accepts write-back"
  writeback_count > 0
==>
var
  a : address_t;
begin
  a := writebacks[0].address;
  for h : half_id do
    assert writebacks[0].data[h].address = a "write-back carries another line";
    assert writebacks[0].data[h].version = newest[a] "write-back misses an update";
  end;
  memory[a] := newest[a];

  -- pop the write-back queue
  for w : slot_id do
    if w + 1 < writeback_count then
      writebacks[w] := writebacks[w + 1];
    endif;
  end;
  writeback_count := writeback_count - 1;
  undefine writebacks[writeback_count];
end;


-- one clock cycle of I, R, X, W and the line-buffer port

ruleset u : port_user_t; issue : issue_choice do
  rule "clock"
    clock_allowed(u, issue)
  ==>
  var
    next_write : stage_t;
    next_read : stage_t;
    source : line_data;
    result : line_data;
    a : address_t;
    e : line_id;
    s : slot_id;
    h : half_id;
    o : op_id;
  begin
    cover interlock_blocks() "slot read waits for its eviction";

    -- I: issue the head operation, or evict a working line whose queue is empty.
    -- Decide from the state at the start of the cycle, before W, X and the port change it.
    clear_stage(next_read);
    if issue < LINE_COUNT then
      e := issue;
      o := head_op(e);
      s := line[e].slot;
      next_read.kind := Operation;
      next_read.op := o;
      next_read.line := e;
      next_read.slot := s;
      if forwards(e) then
        next_read.source := FromWorking;
        next_read.evicts := false;
        if read_stage.kind = Operation then
          cover true "forward at a gap of one cycle";
        elsif execute_stage.kind = Operation then
          cover read_stage.kind = Empty "forward at a gap of two cycles";
        elsif write_stage.kind = Operation & write_stage.line = e then
          cover true "forward at a gap of three cycles";
        else
          cover true "forward at a gap of four or more cycles";
        endif;
      else
        if takes_fill(e) then
          next_read.source := FromFill;
          next_read.data := fill.data;
          cover true "first operation takes the fill register";
        else
          next_read.source := FromSlot;
          next_read.data := slot[s].data;
        endif;
        next_read.evicts := ahead_valid();
        if ahead_valid() then
          next_read.evict_line := ahead_line();
          next_read.evict_slot := line[ahead_line()].slot;
        endif;
      endif;
      if !line[e].started & fill.valid & fill.slot = s & !fill.pending then
        clear_fill();
      endif;
      cover line[e].displaced "order A, B, A";
      line[e].started := true;
      line[e].displaced := false;
      op[o].state := OpIssued;
      line[e].queued := line[e].queued - 1;
      line[e].next_issue := (line[e].next_issue + 1) % OP_COUNT;
    elsif ahead_valid() then
      if line[ahead_line()].queued = 0 then
        next_read.kind := Eviction;
        next_read.evicts := true;
        next_read.evict_line := ahead_line();
        next_read.evict_slot := line[ahead_line()].slot;
      endif;
    endif;


    -- W: write the evicted line and answer the operation
    if write_busy() then
      slot[write_stage.evict_slot].data := write_stage.evict_data;
    endif;
    if write_stage.kind = Operation then
      undefine op[write_stage.op];
      op[write_stage.op].state := OpFree;
    endif;
    if write_busy() then
      retire_if_done(write_stage.evict_line);
    endif;

    -- X: execute from the working line or from R's data
    clear_stage(next_write);
    if execute_stage.kind = Operation then
      e := execute_stage.line;
      a := line[e].address;
      if execute_stage.source = FromWorking then
        assert working.valid & working.slot = execute_stage.slot "forwarded line is gone";
        source := working.data;
      else
        source := execute_stage.data;
      endif;
      for k : half_id do
        assert source[k].address = a "operation reads another line";
        assert source[k].version = newest[a] "operation reads a stale line";
      end;
      assert op[execute_stage.op].sequence = line[e].next_execute "operations out of order";
      line[e].next_execute := (line[e].next_execute + 1) % OP_COUNT;

      assert newest[a] < VERSION_MAX "version range too small";
      newest[a] := newest[a] + 1;
      for k : half_id do
        result[k].address := a;
        result[k].version := newest[a];
      end;

      next_write.kind := Operation;
      next_write.op := execute_stage.op;
      next_write.line := e;
      next_write.slot := execute_stage.slot;
      next_write.evicts := execute_stage.evicts;
      if execute_stage.evicts then
        assert working.valid & working.slot = execute_stage.evict_slot "evicted line is gone";
        next_write.evict_line := execute_stage.evict_line;
        next_write.evict_slot := execute_stage.evict_slot;
        next_write.evict_data := working.data;
        line[execute_stage.evict_line].displaced := true;
      else
        assert !working.valid | working.slot = execute_stage.slot "working line dropped unwritten";
      endif;
      working.valid := true;
      working.line := e;
      working.slot := execute_stage.slot;
      working.data := result;
    elsif execute_stage.kind = Eviction then
      assert working.valid & working.slot = execute_stage.evict_slot "evicted line is gone";
      next_write.kind := Eviction;
      next_write.evicts := true;
      next_write.evict_line := execute_stage.evict_line;
      next_write.evict_slot := execute_stage.evict_slot;
      next_write.evict_data := working.data;
      clear_working();
    endif;

    -- port: fill, dirty snoop data or write-back read
    if u = 1 then
      s := fill.slot;
      for k : half_id do
        if slot[s].dirty[k] & DIRTY_BIT_DISCARDS_FILL then
          cover true "fill half discarded by its dirty bit";
        else
          slot[s].data[k] := fill.data[k];
          slot[s].present[k] := true;
        endif;
      end;
      fill.pending := false;
    elsif u > 1 & u < 2 + 2 * LINE_COUNT then
      e := (u - 2) / 2;
      h := (u - 2) % 2;
      s := line[e].slot;
      slot[s].data[h].address := line[e].address;
      slot[s].data[h].version := line[e].dirty_version;
      slot[s].present[h] := true;
      slot[s].dirty[h] := true;
      line[e].dirty_ready[h] := false;
    elsif u >= 2 + 2 * LINE_COUNT then
      s := u - 2 - 2 * LINE_COUNT;
      writebacks[writeback_count].address := slot[s].address;
      writebacks[writeback_count].data := slot[s].data;
      writeback_count := writeback_count + 1;
      clear_slot(s);
    endif;

    -- advance
    write_stage := next_write;
    execute_stage := read_stage;
    read_stage := next_read;
  end;
end;


-- properties

invariant "working line is the newest"
  working.valid
  -> forall k : half_id do
       working.data[k].address = line[working.line].address
       & working.data[k].version = newest[line[working.line].address]
     end;

invariant "one line per slot"
  forall e : line_id do
    forall f : line_id do
      (e != f & line[e].valid & line[f].valid) -> line[e].slot != line[f].slot
    end
  end;

-- Once drained, toggle a flag so that only a stuck engine is left with idle clocks alone.
rule "engine drained"
  requests_left = 0
  & (forall e : line_id do !line[e].valid end)
  & (forall s : slot_id do slot[s].state = SlotFree & !slot[s].read_outstanding end)
  & read_count = 0 & writeback_count = 0 & !fill.pending
  & read_stage.kind = Empty & execute_stage.kind = Empty & write_stage.kind = Empty
  & !working.valid
==>
begin
  for a : address_t do
    assert memory[a] = newest[a] "data array misses an update";
  end;
  finished := !finished;
end;
