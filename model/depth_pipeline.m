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

  -- Check registers, the entry fields are those stored in the first cycle
  Check: record
    answer: boolean;
    depth_done: boolean;
    color_done: boolean;
    tag_valid: boolean;
    tag_line: Line;
    dirty: boolean;
    unpinned: boolean;
    pin_pending: boolean;
    pin_index: Index;
  end;

  Pipeline: record
    -- frag_in
    address_stage: HalfQuad;
    check_stage: HalfQuad;
    check: Check;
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
  end;

var
  pipe: Pipeline;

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

procedure ForgetEntry(var check: Check);
begin
  undefine check.tag_valid;
  undefine check.tag_line;
  undefine check.dirty;
  undefine check.unpinned;
end;

function CountInFlight(var pipe: Pipeline): 0..IN_FLIGHT+2;
var count: 0..IN_FLIGHT+2;
begin
  count := 0;
  if pipe.address_stage.valid then count := count + 1; end;
  if pipe.check_stage.valid then count := count + 1; end;
  count := count + pipe.queue_count;
  if pipe.entry.valid then count := count + 1; end;
  if pipe.texture[1].valid then count := count + 1; end;
  if pipe.texture[2].valid then count := count + 1; end;
  if pipe.read.valid then count := count + 1; end;
  if pipe.compare.valid then count := count + 1; end;
  return count;
end;

function LateInFlight(var pipe: Pipeline): boolean;
begin
  return pipe.texture[1].valid | pipe.texture[2].valid
       | (pipe.entry.valid & pipe.entry.late)
       | (pipe.read.valid & pipe.read.late)
       | (pipe.compare.valid & pipe.compare.late);
end;

function ColorAnswers(var pipe: Pipeline): boolean;
begin
  return pipe.check_stage.valid & !pipe.check.color_done & pipe.check.answer;
end;

-- One clock edge

procedure Step(var pipe: Pipeline; arrive: boolean; new_line: Line;
               new_depth: Value; fill: FillChoice; color_accepts: boolean);
var
  stored: Value;
  pass: boolean;
  next_result: Result;
  next_read: HalfQuad;
  next_compare: HalfQuad;
  next_check: Check;
  replaced: Tag;
  check_index: Index;
  depth_asks: boolean;
  color_asks: boolean;
  hit: boolean;
  depth_accept: boolean;
  color_accept: boolean;
  check_ready: boolean;
  queue_full: boolean;
  leave: boolean;
  entry_reads: boolean;
  entry_free: boolean;
  texture2_free: boolean;
  texture1_free: boolean;
  head: HalfQuad;
  head_from_queue: boolean;
  head_taken: boolean;
  address_free: boolean;
  i: Index;
  value: Value;
  evicted: boolean;
  was_visible: boolean;
  was_draining: boolean;
begin
  alias
    address_stage: pipe.address_stage;
    check_stage: pipe.check_stage;
    check: pipe.check;
    queue: pipe.queue;
    queue_count: pipe.queue_count;
    entry: pipe.entry;
    texture: pipe.texture;
    read: pipe.read;
    compare: pipe.compare;
    result: pipe.result;
    bypass: pipe.bypass;
    visible: pipe.visible;
    draining: pipe.draining;
    tags: pipe.tags;
    pins: pipe.pins;
    sram: pipe.sram;
    l2: pipe.l2;
    reference: pipe.reference
  do

  -- registered state seen by this cycle
  was_visible := visible;
  was_draining := draining;
  queue_full := queue_count = QUEUE_SIZE;
  next_check := check;
  ForgetEntry(next_check);

  -- answer from the stored entry in the second cycle of the check
  depth_asks := check_stage.valid & !check.depth_done;
  color_asks := check_stage.valid & !check.color_done;
  hit := false;
  depth_accept := false;
  if depth_asks & check.answer then
    hit := check.tag_valid & check.tag_line = check_stage.line;
    depth_accept := hit | check.unpinned;
  end;
  color_accept := color_asks & check.answer & color_accepts;
  check_ready := check_stage.valid
               & (check.depth_done | depth_accept)
               & (check.color_done | color_accept);

  -- store the entry in the first cycle, a pending pin counts as held
  if check_stage.valid then
    check_index := IndexOf(check_stage.line);
    replaced := tags[check_index];
    if depth_asks & !check.answer then
      next_check.tag_valid := tags[check_index].state != Invalid;
      if next_check.tag_valid then
        next_check.tag_line := tags[check_index].line;
      end;
      next_check.dirty := tags[check_index].state = Valid
                        & tags[check_index].dirty;
      next_check.unpinned := pins[check_index] = 0
                           & !(check.pin_pending & check.pin_index = check_index);
    end;
  end;

  -- count the pin one cycle after the accept
  if check.pin_pending then
    pins[check.pin_index] := pins[check.pin_index] + 1;
  end;
  next_check.pin_pending := depth_accept;
  if depth_accept then
    next_check.pin_index := check_index;
  else
    undefine next_check.pin_index;
  end;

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

  -- replace the line on an accepted miss, deciding the eviction from the stored entry
  if depth_accept & !hit then
    if replaced.state = Evicting | replaced.state = Filling then
      error "miss replaced a line whose fill is outstanding";
    end;
    if tags[check_index].state = Valid & tags[check_index].dirty
       & !(check.tag_valid & check.dirty) then
      error "miss dropped a dirty line";
    end;
    if check.tag_valid & check.dirty then
      tags[check_index].victim := check.tag_line;
      tags[check_index].state := Evicting;
    else
      undefine tags[check_index].victim;
      tags[check_index].state := Filling;
    end;
    tags[check_index].line := check_stage.line;
    undefine tags[check_index].dirty;
  end;

  -- lookahead queue, a full queue holds the accepted half-quad in the check
  leave := false;
  if head_taken & head_from_queue then
    for k: 0..QUEUE_SIZE-2 do
      queue[k] := queue[k + 1];
    end;
    queue_count := queue_count - 1;
    Empty(queue[queue_count]);
  end;
  if check_ready then
    if head_taken & !head_from_queue then
      leave := true;
    elsif !queue_full then
      queue[queue_count] := check_stage;
      queue_count := queue_count + 1;
      leave := true;
    end;
  end;

  -- a failed check repeats both cycles
  if leave then
    Empty(check_stage);
  end;
  if check_stage.valid then
    next_check.answer := (depth_asks | color_asks) & !check.answer;
    next_check.depth_done := check.depth_done | depth_accept;
    next_check.color_done := check.color_done | color_accept;
  else
    next_check.answer := false;
    next_check.depth_done := false;
    next_check.color_done := false;
    ForgetEntry(next_check);
  end;
  if !next_check.answer then
    ForgetEntry(next_check);
  end;
  check := next_check;

  -- address stage
  address_free := !address_stage.valid;
  if address_stage.valid & !check_stage.valid then
    check_stage := address_stage;
    Empty(address_stage);
    address_free := true;
  end;

  read := next_read;
  compare := next_compare;

  -- drain ends when every late half-quad has been tested
  if draining & !LateInFlight(pipe) then
    draining := false;
    visible := false;
  end;

  -- link transfer
  if arrive & address_free & CountInFlight(pipe) < IN_FLIGHT then
    address_stage.ahead := CountInFlight(pipe);
    address_stage.valid := true;
    address_stage.line := new_line;
    address_stage.depth := new_depth;
  end;

  end;
end;

-- A check that fails forever changes its phase on every edge, so the stuttering
-- deadlock check never fires on it. Stuck() runs two edges without a link
-- transfer or a fill instead, with the color cache accepting. The state is stuck
-- when it comes back unchanged and neither a transfer nor a fill could land.
function Stuck(var pipe: Pipeline): boolean;
var ahead: Pipeline;
begin
  for i: Index do
    if pipe.tags[i].state = Filling then
      return false;
    end;
  end;
  if !pipe.address_stage.valid & CountInFlight(pipe) < IN_FLIGHT then
    return false;
  end;
  if pipe.read.valid | pipe.compare.valid | pipe.result.valid
     | pipe.bypass[1].valid | pipe.bypass[2].valid then
    return false;
  end;
  ahead := pipe;
  Step(ahead, false, 0, pipe.reference[0], INDICES, true);
  Step(ahead, false, 0, pipe.reference[0], INDICES, true);
  return ahead = pipe;
end;

-- Start state

ruleset initial: Value do
startstate "reset"
begin
  alias check: pipe.check do
  Empty(pipe.address_stage);
  Empty(pipe.check_stage);
  check.answer := false;
  check.depth_done := false;
  check.color_done := false;
  ForgetEntry(check);
  check.pin_pending := false;
  undefine check.pin_index;
  for k: 0..QUEUE_SIZE-1 do
    Empty(pipe.queue[k]);
  end;
  pipe.queue_count := 0;
  Empty(pipe.entry);
  Empty(pipe.texture[1]);
  Empty(pipe.texture[2]);
  Empty(pipe.read);
  Empty(pipe.compare);
  EmptyResult(pipe.result);
  EmptyResult(pipe.bypass[1]);
  EmptyResult(pipe.bypass[2]);
  pipe.visible := false;
  pipe.draining := false;
  for i: Index do
    pipe.tags[i].state := Invalid;
    undefine pipe.tags[i].line;
    undefine pipe.tags[i].dirty;
    undefine pipe.tags[i].victim;
    pipe.pins[i] := 0;
    undefine pipe.sram[i];
  end;
  for l: Line do
    pipe.l2[l] := initial;
    pipe.reference[l] := initial;
  end;
  end;
end;
end;

-- Clock edges

ruleset fill: FillChoice; color: boolean do
  rule "edge"
    (fill < INDICES -> pipe.tags[fill].state = Filling)
    & (color -> ColorAnswers(pipe))
  ==>
  begin
    Step(pipe, false, 0, pipe.reference[0], fill, color);
  end;

  ruleset line: Line; depth: Value do
    rule "edge with link transfer"
      CountInFlight(pipe) < IN_FLIGHT
      & (fill < INDICES -> pipe.tags[fill].state = Filling)
      & (color -> ColorAnswers(pipe))
    ==>
    begin
      Step(pipe, true, line, depth, fill, color);
    end;
  end;
end;

-- Properties

invariant "one test point at a time"
  (pipe.texture[1].valid | pipe.texture[2].valid) -> pipe.visible;

invariant "pins count the checked half-quads"
  forall i: Index do
    pipe.pins[i]
      + (pipe.check.pin_pending & pipe.check.pin_index = i ? 1 : 0)
    = (pipe.check_stage.valid & pipe.check.depth_done
       & IndexOf(pipe.check_stage.line) = i ? 1 : 0)
    + (pipe.queue[0].valid & IndexOf(pipe.queue[0].line) = i ? 1 : 0)
    + (pipe.queue[1].valid & IndexOf(pipe.queue[1].line) = i ? 1 : 0)
    + (pipe.entry.valid & IndexOf(pipe.entry.line) = i ? 1 : 0)
    + (pipe.texture[1].valid & IndexOf(pipe.texture[1].line) = i ? 1 : 0)
    + (pipe.texture[2].valid & IndexOf(pipe.texture[2].line) = i ? 1 : 0)
    + (pipe.read.valid & IndexOf(pipe.read.line) = i ? 1 : 0)
    + (pipe.compare.valid & IndexOf(pipe.compare.line) = i ? 1 : 0)
  endforall;

invariant "checked lines stay in the cache"
  forall k: 0..QUEUE_SIZE-1 do
    pipe.queue[k].valid
      -> pipe.tags[IndexOf(pipe.queue[k].line)].line = pipe.queue[k].line
  endforall
  & (pipe.check_stage.valid & pipe.check.depth_done
     -> pipe.tags[IndexOf(pipe.check_stage.line)].line = pipe.check_stage.line)
  & (pipe.entry.valid -> pipe.tags[IndexOf(pipe.entry.line)].line = pipe.entry.line)
  & (pipe.read.valid -> pipe.tags[IndexOf(pipe.read.line)].line = pipe.read.line)
  & (pipe.compare.valid -> pipe.tags[IndexOf(pipe.compare.line)].line = pipe.compare.line);

invariant "no deadlock"
  !Stuck(pipe);
