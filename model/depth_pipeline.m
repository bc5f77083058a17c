-- Depth pipeline, one step per core clock edge

const
  LINES: 3;
  INDICES: 2;
  QUEUE_SIZE: 2;
  IN_FLIGHT: 3;

type
  Line: 0..LINES-1;
  Index: 0..INDICES-1;
  Value: scalarset(2);
  Ahead: 0..IN_FLIGHT-1;
  PinCount: 0..IN_FLIGHT;
  FillChoice: 0..INDICES;

  HalfQuad: record
    valid: boolean;
    line: Line;
    depth: Value;
    late: boolean;
    ahead: Ahead;
    stored: Value;
  end;

  Result: record
    valid: boolean;
    write: boolean;
    line: Line;
    value: Value;
  end;

  TagState: enum { Invalid, Valid, Evicting, Filling };

  Tag: record
    state: TagState;
    line: Line;
    dirty: boolean;
    victim: Line;
  end;

var
  -- frag_in
  address_stage: HalfQuad;
  check_stage: HalfQuad;
  queue: array [0..QUEUE_SIZE-1] of HalfQuad;
  queue_count: 0..QUEUE_SIZE;

  -- depth_unit
  entry: HalfQuad;
  texture: array [1..2] of HalfQuad;
  read: HalfQuad;
  compare: HalfQuad;
  result: Result;
  bypass: array [1..2] of Result;
  visible: boolean;
  draining: boolean;

  -- depth_cache
  tags: array [Index] of Tag;
  pins: array [Index] of PinCount;
  sram: array [Index] of Value;

  -- L2 and reference
  l2: array [Line] of Value;
  reference: array [Line] of Value;

-- Helpers

function IndexOf(line: Line): Index;
begin
  return (line = 2) ? 1 : 0;
end;

procedure Empty(var hq: HalfQuad);
begin
  undefine hq;
  hq.valid := false;
end;

procedure EmptyResult(var r: Result);
begin
  undefine r;
  r.valid := false;
end;

procedure Older(var hq: HalfQuad);
begin
  if hq.valid then
    hq.ahead := hq.ahead - 1;
  end;
end;

function CountInFlight(): 0..IN_FLIGHT+2;
var count: 0..IN_FLIGHT+2;
begin
  count := 0;
  if address_stage.valid then count := count + 1; end;
  if check_stage.valid then count := count + 1; end;
  count := count + queue_count;
  if entry.valid then count := count + 1; end;
  if texture[1].valid then count := count + 1; end;
  if texture[2].valid then count := count + 1; end;
  if read.valid then count := count + 1; end;
  if compare.valid then count := count + 1; end;
  return count;
end;

function LateInFlight(): boolean;
begin
  return texture[1].valid | texture[2].valid
       | (entry.valid & entry.late)
       | (read.valid & read.late)
       | (compare.valid & compare.late);
end;

-- A lookahead check passes on a hit, on a fill already pending for the
-- same line, or on a miss to an unpinned index.
function CheckPasses(hq: HalfQuad): boolean;
var i: Index;
begin
  i := IndexOf(hq.line);
  if tags[i].state != Invalid & tags[i].line = hq.line then
    return true;
  end;
  return pins[i] = 0;
end;

procedure ApplyCheck(hq: HalfQuad);
var i: Index;
begin
  i := IndexOf(hq.line);
  if !(tags[i].state != Invalid & tags[i].line = hq.line) then
    if tags[i].state = Valid & tags[i].dirty then
      tags[i].victim := tags[i].line;
      tags[i].state := Evicting;
    else
      undefine tags[i].victim;
      tags[i].state := Filling;
    end;
    tags[i].line := hq.line;
    undefine tags[i].dirty;
  end;
  pins[i] := pins[i] + 1;
end;

-- One clock edge

procedure Step(arrive: boolean; new_line: Line; new_depth: Value;
               fill: FillChoice);
var
  stored: Value;
  pass: boolean;
  next_result: Result;
  next_read: HalfQuad;
  next_compare: HalfQuad;
  entry_reads: boolean;
  entry_free: boolean;
  texture2_free: boolean;
  texture1_free: boolean;
  check_ready: boolean;
  head: HalfQuad;
  head_from_queue: boolean;
  head_taken: boolean;
  check_free: boolean;
  address_free: boolean;
  i: Index;
  value: Value;
  evicted: boolean;
  was_visible: boolean;
  was_draining: boolean;
begin
  -- registered state seen by this cycle
  was_visible := visible;
  was_draining := draining;
  check_ready := check_stage.valid & CheckPasses(check_stage);

  -- forward and compare
  EmptyResult(next_result);
  if compare.valid then
    if compare.ahead != 0 then
      error "test out of link order";
    end;
    stored := compare.stored;
    if bypass[2].valid & bypass[2].line = compare.line then
      stored := bypass[2].value;
    end;
    if bypass[1].valid & bypass[1].line = compare.line then
      stored := bypass[1].value;
    end;
    if result.valid & result.line = compare.line then
      stored := result.value;
    end;
    if stored != reference[compare.line] then
      error "test read a stale depth";
    end;

    -- depth function notequal, depth writes on
    pass := compare.depth != stored;
    next_result.valid := true;
    next_result.write := pass;
    next_result.line := compare.line;
    next_result.value := pass ? compare.depth : stored;
    reference[compare.line] := next_result.value;

    Older(address_stage);
    Older(check_stage);
    for k: 0..QUEUE_SIZE-1 do
      Older(queue[k]);
    end;
    Older(entry);
    Older(texture[1]);
    Older(texture[2]);
    Older(read);

    -- release the pin and mark the line dirty with the result
    i := IndexOf(compare.line);
    if tags[i].state != Valid | tags[i].line != compare.line then
      error "line replaced before its last write";
    end;
    pins[i] := pins[i] - 1;
    if pass then
      tags[i].dirty := true;
    end;

    -- prediction
    if !compare.late & pass then
      visible := true;
    end;
    if compare.late & !pass then
      draining := true;
    end;
  end;

  -- tag compare on the second port and SRAM read
  entry_reads := false;
  Empty(next_read);
  if entry.valid then
    i := IndexOf(entry.line);
    if tags[i].state = Valid & tags[i].line = entry.line then
      next_read := entry;
      next_read.stored := sram[i];
      entry_reads := true;
    elsif tags[i].line != entry.line | tags[i].state = Invalid then
      error "test waits for a fill of another line";
    end;
  end;
  next_compare := read;

  -- eviction read takes the read port when no test reads
  evicted := false;
  for j: Index do
    if !evicted & tags[j].state = Evicting & !entry_reads
       & !(result.valid & result.write & IndexOf(result.line) = j) then
      evicted := true;
      value := sram[j];
      if value != reference[tags[j].victim] then
        error "eviction read a line before its last write";
      end;
      l2[tags[j].victim] := value;
      undefine tags[j].victim;
      tags[j].state := Filling;
    end;
  end;

  -- SRAM write one cycle after the compare
  if result.valid & result.write then
    i := IndexOf(result.line);
    if tags[i].state != Valid | tags[i].line != result.line then
      error "write landed in a replaced line";
    end;
    sram[i] := result.value;
  end;

  -- a fill lands, in any order between indices
  if fill < INDICES then
    if tags[fill].state = Filling then
      if l2[tags[fill].line] != reference[tags[fill].line] then
        error "fill returned stale data";
      end;
      sram[fill] := l2[tags[fill].line];
      tags[fill].state := Valid;
      tags[fill].dirty := false;
    end;
  end;

  -- bypass keeps the writes that a read in flight has missed
  bypass[2] := bypass[1];
  if result.valid & result.write then
    bypass[1] := result;
  else
    EmptyResult(bypass[1]);
  end;
  result := next_result;

  -- entry and late point share the test pipeline
  entry_free := !entry.valid | entry_reads;
  texture2_free := !texture[2].valid | entry_free;
  texture1_free := !texture[1].valid | texture2_free;

  head_from_queue := queue_count > 0;
  if head_from_queue then
    head := queue[0];
  else
    head := check_stage;
  end;
  if !head_from_queue & !check_ready then
    Empty(head);
  end;

  head_taken := false;
  if entry_reads then
    Empty(entry);
  end;
  if texture[2].valid & entry_free then
    entry := texture[2];
    Empty(texture[2]);
  end;
  if texture[1].valid & texture2_free then
    texture[2] := texture[1];
    Empty(texture[1]);
  end;
  if head.valid & !was_draining then
    if !was_visible & !entry.valid then
      entry := head;
      entry.late := false;
      head_taken := true;
    elsif was_visible & !texture[1].valid then
      texture[1] := head;
      texture[1].late := true;
      head_taken := true;
    end;
  end;

  -- lookahead queue and check
  check_free := !check_stage.valid;
  if head_taken & head_from_queue then
    for k: 0..QUEUE_SIZE-2 do
      queue[k] := queue[k + 1];
    end;
    queue_count := queue_count - 1;
    Empty(queue[queue_count]);
  end;
  if check_ready then
    if head_taken & !head_from_queue then
      ApplyCheck(check_stage);
      Empty(check_stage);
      check_free := true;
    elsif queue_count < QUEUE_SIZE then
      ApplyCheck(check_stage);
      queue[queue_count] := check_stage;
      queue_count := queue_count + 1;
      Empty(check_stage);
      check_free := true;
    end;
  end;

  -- address stage
  address_free := !address_stage.valid;
  if address_stage.valid & check_free then
    check_stage := address_stage;
    Empty(address_stage);
    address_free := true;
  end;

  read := next_read;
  compare := next_compare;

  -- drain ends when every late half-quad has been tested
  if draining & !LateInFlight() then
    draining := false;
    visible := false;
  end;

  -- link transfer
  if arrive & address_free & CountInFlight() < IN_FLIGHT then
    address_stage.ahead := CountInFlight();
    address_stage.valid := true;
    address_stage.line := new_line;
    address_stage.depth := new_depth;
  end;
end;

-- Start state

ruleset initial: Value do
startstate "reset"
begin
  Empty(address_stage);
  Empty(check_stage);
  for k: 0..QUEUE_SIZE-1 do
    Empty(queue[k]);
  end;
  queue_count := 0;
  Empty(entry);
  Empty(texture[1]);
  Empty(texture[2]);
  Empty(read);
  Empty(compare);
  EmptyResult(result);
  EmptyResult(bypass[1]);
  EmptyResult(bypass[2]);
  visible := false;
  draining := false;
  for i: Index do
    tags[i].state := Invalid;
    undefine tags[i].line;
    undefine tags[i].dirty;
    undefine tags[i].victim;
    pins[i] := 0;
    undefine sram[i];
  end;
  for l: Line do
    l2[l] := initial;
    reference[l] := initial;
  end;
end;
end;

-- Clock edges

ruleset fill: FillChoice do
  rule "edge"
  begin
    Step(false, 0, reference[0], fill);
  end;

  ruleset line: Line; depth: Value do
    rule "edge with link transfer"
      CountInFlight() < IN_FLIGHT
    ==>
    begin
      Step(true, line, depth, fill);
    end;
  end;
end;

-- Properties

invariant "one test point at a time"
  (texture[1].valid | texture[2].valid) -> visible;

invariant "pins count the checked half-quads"
  forall i: Index do
    pins[i] = (entry.valid & IndexOf(entry.line) = i ? 1 : 0)
            + (texture[1].valid & IndexOf(texture[1].line) = i ? 1 : 0)
            + (texture[2].valid & IndexOf(texture[2].line) = i ? 1 : 0)
            + (read.valid & IndexOf(read.line) = i ? 1 : 0)
            + (compare.valid & IndexOf(compare.line) = i ? 1 : 0)
            + (queue[0].valid & IndexOf(queue[0].line) = i ? 1 : 0)
            + (queue[1].valid & IndexOf(queue[1].line) = i ? 1 : 0)
  endforall;

invariant "checked lines stay in the cache"
  forall k: 0..QUEUE_SIZE-1 do
    queue[k].valid -> tags[IndexOf(queue[k].line)].line = queue[k].line
  endforall
  & (entry.valid -> tags[IndexOf(entry.line)].line = entry.line)
  & (read.valid -> tags[IndexOf(read.line)].line = read.line)
  & (compare.valid -> tags[IndexOf(compare.line)].line = compare.line);

