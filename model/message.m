-- Far atomic engine message protocol

const
  CORE_COUNT : 2;
  ATOMIC_COUNT : 2;
  ENTRY_COUNT : 2;
  CORE_WRITES : 2;
  VALUE_MAX : 4;

  -- Each switch is true in the design. Set one false to see the failure it prevents.
  RELEASE_COUNTS_JOINED : true;
  READ_WAITS_FOR_WRITEBACK : true;
  DIRTY_BIT_DISCARDS_FILL : true;
  EARLY_COMP_NEEDS_CHECK : true;

type
  core_id : 0..CORE_COUNT-1;
  atomic_id : 0..ATOMIC_COUNT-1;
  atomic_count : 0..ATOMIC_COUNT;
  entry_id : 0..ENTRY_COUNT-1;
  entry_count : 0..ENTRY_COUNT;
  half_id : 0..1;
  value_t : 0..VALUE_MAX;
  line_t : array [half_id] of value_t;
  core_set : array [core_id] of boolean;
  half_set : array [half_id] of boolean;

  copy_state : enum { Invalid, SharedClean, UniqueClean, UniqueDirty };

  core_t : record
    state : copy_state;
    data : line_t;
    snoop : boolean;
    resp : boolean;
    resp_data : half_set;
    resp_value : line_t;
  end;

  entry_state : enum { Free, Gathering, Held, Retiring, Releasing };
  read_state : enum { NoRead, ReadWaiting, ReadOutstanding };

  entry_t : record
    state : entry_state;
    read : read_state;
    awaiting : core_set;
    half_from : array [core_id] of half_set;
    present : half_set;
    dirty : half_set;
    data : line_t;
    joined : atomic_count;
    waiting : atomic_count;
    checked : boolean;
  end;

  requester_state : enum { Idle, Requested, MustSend, MustSendCompleted, Sent, Done };
  message_t : enum { NoMessage, DBIDResp, CompDBIDResp, Comp, CompData };
  kind_t : enum { Store, Load };

  atomic_t : record
    requester : requester_state;
    kind : kind_t;
    half : half_id;
    message : message_t;
    early : boolean;
    operand_in_flight : boolean;
    operand : boolean;
    vector : core_set;
    entry : entry_id;
    executed : boolean;
    covered : boolean;
  end;

  read_t : record
    entry : entry_id;
    value : line_t;
  end;

var
  core : array [core_id] of core_t;
  directory : core_set;
  outstanding : atomic_count;
  writes_left : 0..CORE_WRITES;

  atomic : array [atomic_id] of atomic_t;
  issued : atomic_count;
  handoffs : atomic_count;
  joined : atomic_count;
  executed : atomic_count;

  entry : array [entry_id] of entry_t;
  reads : array [entry_id] of read_t;
  read_count : entry_count;
  writebacks : array [entry_id] of entry_id;
  writeback_count : entry_count;

  memory : line_t;
  newest : line_t;


-- helpers

function no_copies() : boolean;
begin
  return forall i : core_id do core[i].state = Invalid end;
end;

function core_has_copy(i : core_id) : boolean;
begin
  return core[i].state != Invalid;
end;

function every_handoff_released() : boolean;
begin
  return forall k : atomic_id do k >= handoffs | atomic[k].covered end;
end;

function open_entry_exists() : boolean;
begin
  return exists e : entry_id do entry[e].state = Gathering | entry[e].state = Held end;
end;

function open_entry() : entry_id;
begin
  for e : entry_id do
    if entry[e].state = Gathering | entry[e].state = Held then
      return e;
    endif;
  end;
  error "no open entry";
end;

function free_entry_exists() : boolean;
begin
  return exists e : entry_id do entry[e].state = Free & entry[e].read = NoRead end;
end;

function free_entry() : entry_id;
begin
  for e : entry_id do
    if entry[e].state = Free & entry[e].read = NoRead then
      return e;
    endif;
  end;
  error "no free entry";
end;

function writeback_unaccepted() : boolean;
begin
  return exists e : entry_id do entry[e].state = Retiring end;
end;

function engine_busy() : boolean;
begin
  return exists e : entry_id do
    entry[e].state = Gathering | entry[e].state = Held | entry[e].state = Retiring
  end;
end;

function snooping(i : core_id) : boolean;
begin
  return exists e : entry_id do entry[e].state = Gathering & entry[e].awaiting[i] end;
end;

function snooping_entry(i : core_id) : entry_id;
begin
  for e : entry_id do
    if entry[e].state = Gathering & entry[e].awaiting[i] then
      return e;
    endif;
  end;
  error "no entry awaits this core";
end;

procedure clear_entry(e : entry_id);
begin
  entry[e].state := Free;
  undefine entry[e].awaiting;
  undefine entry[e].half_from;
  undefine entry[e].present;
  undefine entry[e].dirty;
  undefine entry[e].data;
  undefine entry[e].joined;
  undefine entry[e].waiting;
  undefine entry[e].checked;
end;

procedure drop_copy(i : core_id);
begin
  core[i].state := Invalid;
  undefine core[i].data;
end;


-- start with no copies and the engine empty

startstate "empty"
begin
  for i : core_id do
    drop_copy(i);
    core[i].snoop := false;
    core[i].resp := false;
    for h : half_id do
      core[i].resp_data[h] := false;
    end;
    undefine core[i].resp_value;
    directory[i] := false;
  end;
  outstanding := 0;
  writes_left := CORE_WRITES;

  for k : atomic_id do
    atomic[k].requester := Idle;
    undefine atomic[k].kind;
    undefine atomic[k].half;
    atomic[k].message := NoMessage;
    undefine atomic[k].early;
    atomic[k].operand_in_flight := false;
    atomic[k].operand := false;
    undefine atomic[k].vector;
    undefine atomic[k].entry;
    atomic[k].executed := false;
    atomic[k].covered := false;
  end;
  issued := 0;
  handoffs := 0;
  joined := 0;
  executed := 0;

  for e : entry_id do
    clear_entry(e);
    entry[e].read := NoRead;
    undefine reads[e];
    undefine writebacks[e];
  end;
  read_count := 0;
  writeback_count := 0;

  for h : half_id do
    memory[h] := 0;
    newest[h] := 0;
  end;
end;


-- slice and cores, outside the blocked window

ruleset i : core_id do
  rule "slice grants shared copy"
    outstanding = 0 & core[i].state = Invalid
  ==>
  begin
    assert every_handoff_released() "line granted while a hand-off is unreleased";
    cover handoffs > 0 "line granted again after a release";
    for j : core_id do
      if j != i & core[j].state = UniqueDirty then
        memory := core[j].data;
        core[j].state := SharedClean;
      elsif j != i & core[j].state = UniqueClean then
        core[j].state := SharedClean;
      endif;
    end;
    core[i].state := SharedClean;
    core[i].data := memory;
    directory[i] := true;
  end;

  rule "slice grants unique copy"
    outstanding = 0 & (core[i].state = Invalid | core[i].state = SharedClean)
  ==>
  var
    value : line_t;
    dirty : boolean;
  begin
    assert every_handoff_released() "line granted while a hand-off is unreleased";
    value := memory;
    dirty := false;
    for j : core_id do
      if j != i & core[j].state = UniqueDirty then
        value := core[j].data;
        dirty := true;
      endif;
      if j != i & core_has_copy(j) then
        drop_copy(j);
      endif;
      directory[j] := (j = i);
    end;
    core[i].data := value;
    if dirty then
      core[i].state := UniqueDirty;
    else
      core[i].state := UniqueClean;
    endif;
  end;

  rule "core writes back dirty line"
    outstanding = 0 & core[i].state = UniqueDirty
  ==>
  begin
    memory := core[i].data;
    drop_copy(i);
    directory[i] := false;
  end;

  rule "core drops clean copy"
    core[i].state = SharedClean | core[i].state = UniqueClean
  ==>
  begin
    drop_copy(i);
  end;

  ruleset h : half_id do
    rule "core writes its unique copy"
      (core[i].state = UniqueClean | core[i].state = UniqueDirty) & writes_left > 0
    ==>
    begin
      core[i].data[h] := core[i].data[h] + 1;
      core[i].state := UniqueDirty;
      newest := core[i].data;
      writes_left := writes_left - 1;
    end;
  end;

  -- answer SnpUnique
  rule "core answers snoop"
    core[i].snoop
  ==>
  begin
    core[i].snoop := false;
    if core[i].state = UniqueDirty then
      core[i].resp_data[0] := true;
      core[i].resp_data[1] := true;
      core[i].resp_value := core[i].data;
    else
      core[i].resp := true;
    endif;
    drop_copy(i);
  end;
end;


-- requesters

ruleset kind : kind_t; h : half_id do
  rule "requester sends atomic"
    issued < ATOMIC_COUNT
  ==>
  begin
    atomic[issued].requester := Requested;
    atomic[issued].kind := kind;
    atomic[issued].half := h;
    issued := issued + 1;
  end;
end;

ruleset k : atomic_id do
  rule "requester receives response"
    atomic[k].message != NoMessage
  ==>
  begin
    switch atomic[k].message
      case DBIDResp:
        if atomic[k].requester != Requested then
          error "unexpected DBIDResp";
        endif;
        atomic[k].requester := MustSend;
      case CompDBIDResp:
        if atomic[k].requester != Requested | atomic[k].kind != Store then
          error "unexpected CompDBIDResp";
        endif;
        atomic[k].requester := MustSendCompleted;
      case Comp:
        if atomic[k].requester != Sent | atomic[k].kind != Store then
          error "unexpected Comp";
        endif;
        cover atomic[k].covered & outstanding = 0 "Comp arrives after its line is released";
        atomic[k].requester := Done;
      case CompData:
        if atomic[k].requester != Sent | atomic[k].kind != Load then
          error "unexpected CompData";
        endif;
        atomic[k].requester := Done;
    endswitch;
    atomic[k].message := NoMessage;
  end;

  rule "requester sends operand"
    atomic[k].requester = MustSend | atomic[k].requester = MustSendCompleted
  ==>
  begin
    atomic[k].operand_in_flight := true;
    if atomic[k].requester = MustSend then
      atomic[k].requester := Sent;
    else
      atomic[k].requester := Done;
    endif;
  end;

  rule "engine receives operand"
    atomic[k].operand_in_flight
  ==>
  begin
    if k >= joined | atomic[k].operand | atomic[k].executed then
      error "unexpected NonCopyBackWrData";
    endif;
    atomic[k].operand_in_flight := false;
    atomic[k].operand := true;
  end;
end;


-- tag pipeline

rule "tag pipeline hands off"
  handoffs < issued
==>
begin
  if outstanding = 0 then
    atomic[handoffs].vector := directory;
  else
    for i : core_id do
      atomic[handoffs].vector[i] := false;
    end;
  endif;
  outstanding := outstanding + 1;
  handoffs := handoffs + 1;
end;


-- engine: pair request with hand-off, then join or allocate

rule "engine takes request"
  joined < issued & joined < handoffs & (open_entry_exists() | free_entry_exists())
==>
var
  e : entry_id;
  store : boolean;
begin
  if open_entry_exists() then
    e := open_entry();
    if exists i : core_id do atomic[joined].vector[i] end then
      error "hand-off for a pending line names a sharer";
    endif;
    entry[e].joined := entry[e].joined + 1;
    entry[e].waiting := entry[e].waiting + 1;
  else
    e := free_entry();
    entry[e].state := Gathering;
    entry[e].read := ReadWaiting;
    entry[e].awaiting := atomic[joined].vector;
    for i : core_id do
      for h : half_id do
        entry[e].half_from[i][h] := false;
      end;
      if atomic[joined].vector[i] then
        assert !core[i].snoop & !core[i].resp "snoop already in flight";
        core[i].snoop := true;
      endif;
    end;
    for h : half_id do
      entry[e].present[h] := false;
      entry[e].dirty[h] := false;
    end;
    entry[e].joined := 1;
    entry[e].waiting := 1;
    entry[e].checked := false;
  endif;
  undefine atomic[joined].vector;
  atomic[joined].entry := e;

  -- early completion only for a store on a line already checked
  store := atomic[joined].kind = Store;
  if store & (entry[e].checked | !EARLY_COMP_NEEDS_CHECK) then
    assert no_copies() "store completed while a core holds a copy";
    atomic[joined].message := CompDBIDResp;
    atomic[joined].early := true;
    cover true "CompDBIDResp";
  else
    atomic[joined].message := DBIDResp;
    atomic[joined].early := false;
  endif;
  joined := joined + 1;
end;


-- snoop responses

ruleset i : core_id do
  rule "engine receives SnpResp"
    core[i].resp
  ==>
  var
    e : entry_id;
  begin
    if !snooping(i) then
      error "unexpected SnpResp";
    endif;
    e := snooping_entry(i);
    if entry[e].half_from[i][0] | entry[e].half_from[i][1] then
      error "SnpResp after SnpRespData";
    endif;
    entry[e].awaiting[i] := false;
    core[i].resp := false;
  end;

  ruleset h : half_id do
    rule "engine receives SnpRespData"
      core[i].resp_data[h]
    ==>
    var
      e : entry_id;
    begin
      if !snooping(i) then
        error "unexpected SnpRespData";
      endif;
      e := snooping_entry(i);
      if entry[e].half_from[i][h] then
        error "SnpRespData half received twice";
      endif;
      entry[e].data[h] := core[i].resp_value[h];
      entry[e].present[h] := true;
      entry[e].dirty[h] := true;
      entry[e].half_from[i][h] := true;
      core[i].resp_data[h] := false;
      if !core[i].resp_data[0] & !core[i].resp_data[1] then
        undefine core[i].resp_value;
      endif;

      -- count the core on its second half
      if entry[e].half_from[i][0] & entry[e].half_from[i][1] then
        entry[e].awaiting[i] := false;
      endif;
    end;
  end;
end;


-- data array

ruleset e : entry_id do
  rule "data array accepts read"
    entry[e].read = ReadWaiting & (!READ_WAITS_FOR_WRITEBACK | !writeback_unaccepted())
  ==>
  begin
    reads[read_count].entry := e;
    reads[read_count].value := memory;
    read_count := read_count + 1;
    entry[e].read := ReadOutstanding;
  end;
end;

rule "data array returns read data"
  read_count > 0
==>
var
  e : entry_id;
begin
  e := reads[0].entry;
  if entry[e].read != ReadOutstanding then
    error "read data for an entry with no read";
  endif;
  if entry[e].state = Gathering | entry[e].state = Held then
    for h : half_id do
      if entry[e].dirty[h] & DIRTY_BIT_DISCARDS_FILL then
        cover true "fill half discarded after dirty data";
      else
        entry[e].data[h] := reads[0].value[h];
        entry[e].present[h] := true;
      endif;
    end;
  else
    cover true "fill returned after its line retired";
  endif;
  entry[e].read := NoRead;

  -- pop the read queue
  for r : entry_id do
    if r + 1 < read_count then
      reads[r] := reads[r + 1];
    endif;
  end;
  read_count := read_count - 1;
  undefine reads[read_count];
end;


-- engine: hold, execute, evict

ruleset e : entry_id do
  rule "engine holds line"
    entry[e].state = Gathering
    & (forall i : core_id do !entry[e].awaiting[i] end)
    & entry[e].present[0] & entry[e].present[1]
  ==>
  begin
    entry[e].state := Held;
    undefine entry[e].awaiting;
    undefine entry[e].half_from;
    cover entry[e].read = ReadOutstanding "line held before its fill";
  end;

  ruleset k : atomic_id do
    rule "engine executes atomic"
      entry[e].state = Held & k < joined & !atomic[k].executed & atomic[k].entry = e
      & (forall j : atomic_id do j >= k | atomic[j].executed end)
      & atomic[k].operand
    ==>
    var
      old : line_t;
    begin
      assert no_copies() "atomic executes while a core holds a copy";
      assert k = executed "atomics executed out of REQ order";
      assert entry[e].data = newest "atomic reads a stale line";

      old := entry[e].data;
      entry[e].data[atomic[k].half] := old[atomic[k].half] + 1;
      newest := entry[e].data;
      entry[e].checked := true;
      entry[e].waiting := entry[e].waiting - 1;
      atomic[k].executed := true;
      atomic[k].operand := false;
      executed := executed + 1;

      -- respond
      if atomic[k].kind = Load | !atomic[k].early then
        assert atomic[k].message = NoMessage "response channel busy";
        if atomic[k].kind = Load then
          atomic[k].message := CompData;
        else
          atomic[k].message := Comp;
        endif;
      endif;
    end;
  end;

  rule "engine evicts line"
    entry[e].state = Held & entry[e].waiting = 0
  ==>
  begin
    entry[e].state := Retiring;
    writebacks[writeback_count] := e;
    writeback_count := writeback_count + 1;
  end;
end;

rule "data array accepts write-back"
  exists w : entry_id do w < writeback_count & entry[writebacks[w]].state = Retiring end
==>
var
  e : entry_id;
  found : boolean;
begin
  found := false;
  for w : entry_id do
    if !found & w < writeback_count then
      if entry[writebacks[w]].state = Retiring then
        e := writebacks[w];
        found := true;
      endif;
    endif;
  end;
  assert entry[e].data = newest "write-back misses an update";
  memory := entry[e].data;
  entry[e].state := Releasing;
end;

rule "tag pipeline accepts release"
  writeback_count > 0 & entry[writebacks[0]].state = Releasing
==>
var
  e : entry_id;
  count : atomic_count;
begin
  e := writebacks[0];
  if RELEASE_COUNTS_JOINED then
    count := entry[e].joined;
  else
    count := outstanding;
  endif;
  assert count > 0 & count <= outstanding "release count exceeds accepted hand-offs";
  cover handoffs > joined "release while the next request waits in ingress";
  cover count = 2 "one release covers two hand-offs";

  for k : atomic_id do
    if k < joined & !atomic[k].covered & atomic[k].executed then
      if atomic[k].entry = e then
        atomic[k].covered := true;
        undefine atomic[k].entry;
      endif;
    endif;
  end;
  outstanding := outstanding - count;
  if outstanding = 0 then
    for i : core_id do
      directory[i] := false;
    end;
  endif;
  clear_entry(e);

  -- pop the write-back queue
  for w : entry_id do
    if w + 1 < writeback_count then
      writebacks[w] := writebacks[w + 1];
    endif;
  end;
  writeback_count := writeback_count - 1;
  undefine writebacks[writeback_count];
end;


-- properties

invariant "every copy is the newest"
  forall i : core_id do core_has_copy(i) -> core[i].data = newest end;

invariant "directory names every copy"
  forall i : core_id do core_has_copy(i) -> directory[i] end;

invariant "single writer"
  forall i : core_id do
    (core[i].state = UniqueClean | core[i].state = UniqueDirty)
    -> forall j : core_id do j = i | !core_has_copy(j) end
  end;

invariant "no copy while the line is held"
  (exists e : entry_id do entry[e].state = Held end) -> no_copies();

invariant "data array holds the newest idle line"
  (!engine_busy() & !exists i : core_id do core[i].state = UniqueDirty end)
  -> memory = newest;

liveness "every atomic completes and is released"
  issued = ATOMIC_COUNT
  & (forall k : atomic_id do atomic[k].requester = Done & atomic[k].covered end)
  & outstanding = 0;
