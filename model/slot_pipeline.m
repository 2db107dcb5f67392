const
  SLOTS: 2;
  TAGS: 2;
  EXCHANGES: 2;
  FRAMES: 2;
  GROUPS: 3;
  BB_CREDIT: 2;
  MERGE_DEPTH: 1;
  MERGE_UNITS: 1;
  STRAY_XRDYS: 1;
  READ_ERRORS: 1;

  -- one-frame region (32 slots) of whole lines, and 2,080 bytes scaled to
  -- a frame of LINES lines
  ONE_FRAME_REGION: true;
  LINES: 2;
  EARLY_RESERVE: 3;

  -- earlier rules, one switch each
  OLD_BOUNDARY_FLAG: false;
  OLD_FLAG_IN_WALKER: false;
  OLD_CONTEXT_RMW: false;
  COUNT_AT_ARRIVAL: false;
  PICK_WITHOUT_MASK: false;
  RELEASE_DURING_FRAME: false;
  WRITES_UNGUARDED: false;
  EARLY_BEFORE_LAST_PICK: false;
  CLEAR_AT_EARLY_START: false;
  ERROR_TO_FRAME_RECORD: false;

type
  slot_t: 0..SLOTS-1;
  tag_t: scalarset(TAGS);
  xid_t: 0..EXCHANGES-1;
  count_t: 0..FRAMES;
  index_t: 0..FRAMES-1;
  group_t: 0..GROUPS-1;
  parts_t: 1..GROUPS;
  boundary_t: 1..GROUPS-1;
  unit_t: 0..MERGE_UNITS-1;
  ring_line_t: 0..LINES-1;
  burst_lines_t: 0..FRAMES*LINES;

  -- the read that wrote a byte group
  datum_t: record
    xid: xid_t;
    frame: index_t;
    part: group_t;
  end;

  line_t: array [group_t] of datum_t;

  -- line of a one-frame region
  cell_t: record
    held: boolean;
    claim: datum_t;
    unread: boolean;
    data: datum_t;
  end;

  -- walk counters and byte counter, kept across bursts
  ring_t: record
    line: ring_line_t;
    free: 0..LINES;
    reads: 0..TAGS;
    last_picked: boolean;
    count: 0..LINES;
    clearing: boolean;
    start_clearing: boolean;
    guard: boolean;
    cell: array [ring_line_t] of cell_t;
  end;

  release_t: record
    valid: boolean;
    slot: slot_t;
    line: ring_line_t;
  end;

  word_t: record
    active: boolean;
    expected: count_t;
    walk: count_t;
  end;

  exchange_t: record
    word: word_t;
    length: count_t;
    layout: array [index_t] of parts_t;
    walk_written: count_t;
    requested: count_t;
    received: count_t;
    sequence: count_t;
    gap: boolean;
  end;

  xrdy_t: record
    valid: boolean;
    xid: xid_t;
    offset: index_t;
    length: count_t;
    legit: boolean;
  end;

  phase_t: enum { IDLE, READ, DATA, WRITE };

  checker_t: record
    phase: phase_t;
    xrdy: xrdy_t;
    word: word_t;
  end;

  update_t: record
    phase: phase_t;
    xid: xid_t;
    walk: count_t;
    word: word_t;
  end;

  request_t: record
    valid: boolean;
    xid: xid_t;
    walk: count_t;
  end;

  walker_phase_t: enum { DESC_READ, DESC_WAIT, DATA_READS };

  walker_t: record
    busy: boolean;
    xid: xid_t;
    offset: index_t;
    length: count_t;
    phase: walker_phase_t;
    aborted: boolean;
    frame: index_t;
    part: group_t;
    written: array [index_t] of boolean;
    launched: boolean;
    early_error: boolean;
    first_line: ring_line_t;
  end;

  frame_record_t: record
    busy: boolean;
    xid: xid_t;
    offset: index_t;
    length: count_t;
    aborted: boolean;
    sent: count_t;
    inflight: 0..GROUPS;
    picked: boolean;
    present: array [index_t] of 0..GROUPS;
    line: array [index_t] of line_t;
    flags: array [index_t] of array [boundary_t] of boolean;
    start: ring_line_t;
    ended: boolean;
  end;

  tag_kind_t: enum { DESC, DATA_READ };

  tag_record_t: record
    busy: boolean;
    kind: tag_kind_t;
    slot: slot_t;
    xid: xid_t;
    offset: index_t;
    frame: index_t;
    part: group_t;
    parts: parts_t;
    line: ring_line_t;
  end;

  part_write_t: record
    valid: boolean;
    slot: slot_t;
    xid: xid_t;
    offset: index_t;
    frame: index_t;
    part: group_t;
    parts: parts_t;
    line: ring_line_t;
  end;

  merge_unit_t: record
    phase: phase_t;
    entry: part_write_t;
    line: line_t;
  end;

  completion_t: record
    valid: boolean;
    tag: tag_t;
    failed: boolean;
  end;

  beat_t: enum { HEADER, LINE_READ, PAYLOAD };

  bank_kind_t: enum { NO_ACCESS, FRAME_READ, LINE_WRITE, MERGE_READ, MERGE_WRITE };

  bank_op_t: record
    kind: bank_kind_t;
    entry: part_write_t;
    unit: unit_t;
  end;

  builder_t: record
    busy: boolean;
    slot: slot_t;
    beat: beat_t;
    queued: boolean;
    next: slot_t;
    index: ring_line_t;
    released: 0..LINES;
  end;

  state_t: record
    exchange: array [xid_t] of exchange_t;
    xrdy: xrdy_t;
    checker: checker_t;
    walk_back: update_t;
    active_clear: update_t;
    walk_request: array [xid_t] of request_t;
    clear_request: array [xid_t] of request_t;
    walker: array [slot_t] of walker_t;
    frame: array [slot_t] of frame_record_t;
    tag: array [tag_t] of tag_record_t;
    host_pending: array [tag_t] of boolean;
    completion: completion_t;
    line_write: part_write_t;
    bank_op: bank_op_t;
    merge_queue: array [0..MERGE_DEPTH-1] of part_write_t;
    merge_count: 0..MERGE_DEPTH;
    merge_unit: array [unit_t] of merge_unit_t;
    eligible: array [slot_t] of boolean;
    builder: builder_t;
    credit: 0..BB_CREDIT;
    on_link: 0..BB_CREDIT;
    stray_budget: 0..STRAY_XRDYS;
    error_budget: 0..READ_ERRORS;
    ring: array [slot_t] of ring_t;
    release: release_t;
    idle_toggle: boolean;
  end;

var
  s: state_t;

-- line geometry

function part_of(parts: parts_t; g: group_t): group_t;
begin
  if g < parts - 1 then
    return g;
  else
    return parts - 1;
  end;
end;

function part_size(parts: parts_t; part: group_t): parts_t;
begin
  if part < parts - 1 then
    return 1;
  else
    return GROUPS - parts + 1;
  end;
end;

function walker_holds(var c: state_t; slot: slot_t; x: xid_t; offset: index_t): boolean;
begin
  return c.walker[slot].busy & c.walker[slot].xid = x & c.walker[slot].offset = offset;
end;

function frame_holds(var c: state_t; slot: slot_t; x: xid_t; offset: index_t): boolean;
begin
  return c.frame[slot].busy & c.frame[slot].xid = x & c.frame[slot].offset = offset;
end;

-- datum that group g of frame f of the slot's burst must hold
function expected_datum(var c: state_t; slot: slot_t; f: index_t; g: group_t): datum_t;
var
  d: datum_t;
  x: xid_t;
begin
  x := c.frame[slot].xid;
  d.xid := x;
  d.frame := c.frame[slot].offset + f;
  d.part := part_of(c.exchange[x].layout[c.frame[slot].offset + f], g);
  return d;
end;

function landed(var c: state_t; slot: slot_t; f: index_t; g: group_t): boolean;
begin
  if isundefined(c.frame[slot].line[f][g].xid) then
    return false;
  end;
  return c.frame[slot].line[f][g] = expected_datum(c, slot, f, g);
end;

function part_datum(w: part_write_t): datum_t;
var
  d: datum_t;
begin
  d.xid := w.xid;
  d.frame := w.offset + w.frame;
  d.part := w.part;
  return d;
end;

-- one-frame region, the layout giving the lines of each frame

function region_line(start: ring_line_t; k: ring_line_t): ring_line_t;
begin
  if start + k >= LINES then
    return start + k - LINES;
  else
    return start + k;
  end;
end;

function lines_left(var c: state_t; slot: slot_t): burst_lines_t;
var
  n: burst_lines_t;
begin
  n := 0;
  for i: index_t do
    if i >= c.walker[slot].frame then
      if i < c.walker[slot].length then
        n := n + c.exchange[c.walker[slot].xid].layout[c.walker[slot].offset + i];
      end;
    end;
  end;
  return n - c.walker[slot].part;
end;

-- frame_last_picked before its register
function frame_done_picking(var c: state_t; slot: slot_t): boolean;
begin
  if !c.frame[slot].busy then
    return false;
  end;
  return c.frame[slot].sent = c.frame[slot].length |
    (c.frame[slot].picked & c.frame[slot].sent + 1 = c.frame[slot].length);
end;

function early_phase(var c: state_t; slot: slot_t): boolean;
begin
  if !c.walker[slot].busy then
    return false;
  end;
  return c.walker[slot].launched & !frame_holds(c, slot, c.walker[slot].xid, c.walker[slot].offset);
end;

function early_read_ok(var c: state_t; slot: slot_t): boolean;
begin
  if !c.frame[slot].busy then
    return false;
  end;
  return (EARLY_BEFORE_LAST_PICK | c.ring[slot].last_picked) & lines_left(c, slot) > EARLY_RESERVE;
end;

function frame_ending(var c: state_t; slot: slot_t): boolean;
begin
  if !ONE_FRAME_REGION | !c.frame[slot].busy then
    return false;
  end;
  return !c.frame[slot].aborted & c.frame[slot].sent = c.frame[slot].length;
end;

function frame_start_ready(var c: state_t; slot: slot_t): boolean;
begin
  if !c.walker[slot].busy | c.frame[slot].busy | c.walker[slot].phase != DATA_READS then
    return false;
  end;
  return !c.walker[slot].aborted | (ONE_FRAME_REGION & c.walker[slot].launched);
end;

-- unit conditions on the current state

function walker_free(var c: state_t): boolean;
begin
  return exists slot: slot_t do !c.walker[slot].busy end;
end;

function tag_free(var c: state_t): boolean;
begin
  return exists t: tag_t do !c.tag[t].busy end;
end;

function next_read_size(var c: state_t; slot: slot_t): parts_t;
var
  x: xid_t;
begin
  x := c.walker[slot].xid;
  return part_size(c.exchange[x].layout[c.walker[slot].offset + c.walker[slot].frame], c.walker[slot].part);
end;

function wants_read(var c: state_t; slot: slot_t): boolean;
begin
  if !c.walker[slot].busy | c.walker[slot].aborted then
    return false;
  end;
  if c.walker[slot].phase = DESC_READ then
    return true;
  end;
  if ONE_FRAME_REGION then
    if c.walker[slot].phase != DATA_READS | c.ring[slot].free = 0 then
      return false;
    end;
    return frame_holds(c, slot, c.walker[slot].xid, c.walker[slot].offset) | early_read_ok(c, slot);
  end;
  if c.walker[slot].phase != DATA_READS |
     !frame_holds(c, slot, c.walker[slot].xid, c.walker[slot].offset) then
    return false;
  end;
  return c.walker[slot].frame < c.walker[slot].length &
    c.frame[slot].inflight + next_read_size(c, slot) <= GROUPS;
end;

function any_wants_read(var c: state_t): boolean;
begin
  return tag_free(c) & exists slot: slot_t do wants_read(c, slot) end;
end;

-- does a good data completion on this tag go to the merge queue
function needs_merge(var c: state_t; t: tag_t): boolean;
var
  slot: slot_t;
  part: group_t;
  flagged: boolean;
begin
  if c.tag[t].parts = 1 then
    return false;
  end;
  slot := c.tag[t].slot;
  part := c.tag[t].part;
  if OLD_BOUNDARY_FLAG then
    flagged := false;
    if part > 0 then
      flagged := c.frame[slot].flags[c.tag[t].frame][part];
    end;
    if part < c.tag[t].parts - 1 then
      flagged := flagged | c.frame[slot].flags[c.tag[t].frame][part + 1];
    end;
    return flagged;
  elsif OLD_FLAG_IN_WALKER then
    return c.walker[slot].written[c.tag[t].frame];
  else
    return true;
  end;
end;

function completion_can_finish(var c: state_t): boolean;
var
  t: tag_t;
begin
  if !c.completion.valid then
    return false;
  end;
  t := c.completion.tag;
  if c.tag[t].kind = DESC | c.completion.failed then
    return true;
  end;
  if needs_merge(c, t) then
    return c.merge_count < MERGE_DEPTH;
  end;
  return !c.line_write.valid;
end;

function completion_ready(var c: state_t): boolean;
begin
  return !c.completion.valid | completion_can_finish(c);
end;

function merges_for(var c: state_t; slot: slot_t): boolean;
begin
  if c.line_write.valid & c.line_write.slot = slot then
    return true;
  end;
  if c.bank_op.kind = LINE_WRITE & c.bank_op.entry.slot = slot then
    return true;
  end;
  for u: unit_t do
    if c.merge_unit[u].phase != IDLE & c.merge_unit[u].entry.slot = slot then
      return true;
    end;
  end;
  for i: 0..MERGE_DEPTH-1 do
    if i < c.merge_count then
      if c.merge_queue[i].slot = slot then
        return true;
      end;
    end;
  end;
  return false;
end;

function frame_release_ready(var c: state_t; slot: slot_t): boolean;
var
  f: frame_record_t;
begin
  f := c.frame[slot];
  if !f.busy then
    return false;
  end;
  if ONE_FRAME_REGION then
    if c.ring[slot].reads != 0 then
      return false;
    end;
  elsif f.inflight != 0 then
    return false;
  end;
  return f.aborted & (RELEASE_DURING_FRAME | !f.picked) &
    !merges_for(c, slot) &
    !(walker_holds(c, slot, f.xid, f.offset) & c.walker[slot].phase = DESC_WAIT);
end;

function walker_release_ready(var c: state_t; slot: slot_t): boolean;
var
  w: walker_t;
begin
  w := c.walker[slot];
  if !w.busy then
    return false;
  end;
  if ONE_FRAME_REGION & w.launched then
    return false;
  end;
  return w.aborted & w.phase != DESC_WAIT & !frame_holds(c, slot, w.xid, w.offset);
end;

function frame_eligible(var c: state_t; slot: slot_t): boolean;
begin
  if !c.frame[slot].busy then
    return false;
  end;
  if c.frame[slot].aborted | c.frame[slot].picked | c.frame[slot].sent = c.frame[slot].length then
    return false;
  end;
  if ONE_FRAME_REGION then
    return !c.ring[slot].clearing & !c.ring[slot].start_clearing &
      c.ring[slot].count = c.exchange[c.frame[slot].xid].layout[c.frame[slot].offset + c.frame[slot].sent];
  end;
  return c.frame[slot].present[c.frame[slot].sent] = GROUPS;
end;

function can_pick(var c: state_t; slot: slot_t): boolean;
begin
  if !c.eligible[slot] | c.credit = 0 | (c.builder.busy & c.builder.queued) then
    return false;
  end;
  if PICK_WITHOUT_MASK then
    return true;
  end;
  return c.frame[slot].busy & !c.frame[slot].picked & !c.frame[slot].aborted;
end;

function any_can_pick(var c: state_t): boolean;
begin
  return exists slot: slot_t do can_pick(c, slot) end;
end;

function walk_requests(var c: state_t): boolean;
begin
  return exists x: xid_t do c.walk_request[x].valid end;
end;

function requests_pending(var c: state_t): boolean;
begin
  return walk_requests(c) | exists x: xid_t do c.clear_request[x].valid end;
end;

function context_busy(var c: state_t): boolean;
begin
  return c.checker.phase != IDLE | c.walk_back.phase != IDLE | c.active_clear.phase != IDLE;
end;

function checker_can_start(var c: state_t): boolean;
begin
  if !c.xrdy.valid | c.checker.phase != IDLE | !walker_free(c) then
    return false;
  end;
  if OLD_CONTEXT_RMW then
    return true;
  end;
  return !context_busy(c) & !requests_pending(c);
end;

function checker_accepts(var c: state_t): boolean;
var
  r: xrdy_t;
begin
  if c.checker.phase != DATA then
    return false;
  end;
  r := c.checker.xrdy;
  return !c.checker.word.active & r.offset = c.checker.word.expected &
    r.offset + r.length <= c.exchange[r.xid].length;
end;

function pick_count(var c: state_t): 0..SLOTS;
var
  n: 0..SLOTS;
begin
  n := 0;
  for slot: slot_t do
    if c.frame[slot].busy then
      if c.frame[slot].picked then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function quiet(var c: state_t): boolean;
begin
  return !c.xrdy.valid & !context_busy(c) & !requests_pending(c) & !c.completion.valid &
    !c.line_write.valid & c.bank_op.kind = NO_ACCESS & c.merge_count = 0 & !c.builder.busy &
    (forall u: unit_t do c.merge_unit[u].phase = IDLE end) &
    (forall slot: slot_t do !c.walker[slot].busy & !c.frame[slot].busy & !c.eligible[slot] end) &
    (forall t: tag_t do !c.tag[t].busy end) &
    !c.release.valid &
    (forall slot: slot_t do
       c.ring[slot].reads = 0 & !c.ring[slot].guard & !c.ring[slot].clearing & !c.ring[slot].start_clearing &
       !c.ring[slot].last_picked
     end);
end;

function pipeline_can_move(var c: state_t): boolean;
begin
  return checker_can_start(c) | context_busy(c) | requests_pending(c) |
    any_wants_read(c) | completion_can_finish(c) | c.line_write.valid |
    c.bank_op.kind != NO_ACCESS | c.merge_count > 0 | c.builder.busy |
    any_can_pick(c) | c.on_link > 0 |
    (exists u: unit_t do c.merge_unit[u].phase != IDLE end) |
    (exists t: tag_t do c.host_pending[t] end) |
    (exists slot: slot_t do
       frame_eligible(c, slot) != c.eligible[slot] |
       frame_release_ready(c, slot) | walker_release_ready(c, slot) | frame_start_ready(c, slot) |
       frame_ending(c, slot) |
       c.ring[slot].clearing | c.ring[slot].start_clearing |
       (ONE_FRAME_REGION & c.ring[slot].last_picked != frame_done_picking(c, slot))
     end) |
    c.release.valid;
end;

-- next-state helpers, writing s

procedure release_walker(slot: slot_t);
var
  written: array [index_t] of boolean;
begin
  if OLD_FLAG_IN_WALKER then
    written := s.walker[slot].written;
  end;
  undefine s.walker[slot];
  s.walker[slot].busy := false;
  if OLD_FLAG_IN_WALKER then
    s.walker[slot].written := written;
  end;
end;

procedure release_frame(slot: slot_t);
begin
  undefine s.frame[slot];
  s.frame[slot].busy := false;
end;

procedure request_clear(x: xid_t);
begin
  if s.clear_request[x].valid then
    error "second active clear requested before the first was taken";
  end;
  s.clear_request[x].valid := true;
  s.clear_request[x].xid := x;
end;

procedure abort_burst(slot: slot_t; x: xid_t; offset: index_t);
begin
  s.exchange[x].gap := true;
  if s.walker[slot].busy then
    if s.walker[slot].xid = x & s.walker[slot].offset = offset then
      s.walker[slot].aborted := true;
    end;
  end;
  if s.frame[slot].busy then
    if s.frame[slot].xid = x & s.frame[slot].offset = offset then
      s.frame[slot].aborted := true;
    end;
  end;
end;

-- buffer line write, whole or from a merge unit's copy
procedure write_line(var c: state_t; w: part_write_t; whole: boolean; copy: line_t);
var
  slot: slot_t;
  f: index_t;
begin
  slot := w.slot;
  f := w.frame;
  if !frame_holds(c, slot, w.xid, w.offset) then
    error "line write into a region that another burst owns";
  end;
  if f < c.frame[slot].sent then
    error "line write into a frame already sent";
  end;
  for g: group_t do
    if part_of(w.parts, g) = w.part then
      s.frame[slot].line[f][g] := part_datum(w);
    elsif whole then
      if landed(c, slot, f, g) then
        error "whole-line write lost bytes that another read had landed";
      end;
      undefine s.frame[slot].line[f][g];
    elsif isundefined(copy[g].xid) then
      if landed(c, slot, f, g) then
        error "merge write from a stale copy lost bytes";
      end;
      undefine s.frame[slot].line[f][g];
    else
      if landed(c, slot, f, g) & copy[g] != c.frame[slot].line[f][g] then
        error "merge write from a stale copy lost bytes";
      end;
      s.frame[slot].line[f][g] := copy[g];
    end;
  end;
  if whole | !COUNT_AT_ARRIVAL then
    s.frame[slot].present[f] := s.frame[slot].present[f] + part_size(w.parts, w.part);
  end;
end;

-- line write, frame read and release in a one-frame region

procedure write_cell(var c: state_t; w: part_write_t);
var
  cell: cell_t;
begin
  cell := c.ring[w.slot].cell[w.line];
  if !cell.held then
    error "line write into a line that the walker does not hold";
  end;
  if cell.claim != part_datum(w) then
    error "line write into a line that another read holds";
  end;
  if cell.unread then
    error "line written before the frame that held it has read it";
  end;
  if c.ring[w.slot].clearing | c.ring[w.slot].start_clearing then
    error "bytes landed on a counter being cleared";
  end;
  s.ring[w.slot].cell[w.line].data := part_datum(w);
  s.ring[w.slot].cell[w.line].unread := true;
  s.ring[w.slot].count := c.ring[w.slot].count + 1;
end;

procedure read_cell(var c: state_t; slot: slot_t; k: ring_line_t);
var
  l: ring_line_t;
  d: datum_t;
begin
  l := region_line(c.frame[slot].start, k);
  d.xid := c.frame[slot].xid;
  d.frame := c.frame[slot].offset + c.frame[slot].sent;
  d.part := k;
  if !c.ring[slot].cell[l].unread | c.ring[slot].cell[l].data != d then
    error "frame read with a line that its own read did not write";
  end;
  s.ring[slot].cell[l].unread := false;
  undefine s.ring[slot].cell[l].data;
end;

procedure give_back(slot: slot_t; l: ring_line_t);
begin
  if s.release.valid then
    error "two line releases in one cycle";
  end;
  s.release.valid := true;
  s.release.slot := slot;
  s.release.line := l;
end;

-- frame taken by the builder
procedure take_frame(var c: state_t; slot: slot_t);
begin
  s.builder.slot := slot;
  s.builder.beat := HEADER;
  if ONE_FRAME_REGION then
    s.builder.index := 0;
    s.builder.released := 1;
    give_back(slot, c.frame[slot].start);
    s.ring[slot].guard := true;
  end;
end;

function more_lines(var c: state_t): boolean;
var
  slot: slot_t;
begin
  if !ONE_FRAME_REGION then
    return false;
  end;
  slot := c.builder.slot;
  return c.builder.index + 1 < c.exchange[c.frame[slot].xid].layout[c.frame[slot].offset + c.frame[slot].sent];
end;

function held_by_guard(var c: state_t): boolean;
begin
  return ONE_FRAME_REGION & !WRITES_UNGUARDED & c.ring[c.line_write.slot].guard;
end;

-- each frame read gives back the next line, one line ahead of the reads
procedure release_ahead(var c: state_t);
var
  slot: slot_t;
begin
  slot := c.builder.slot;
  if c.builder.released < c.exchange[c.frame[slot].xid].layout[c.frame[slot].offset + c.frame[slot].sent] then
    give_back(slot, region_line(c.frame[slot].start, c.builder.released));
    s.builder.released := c.builder.released + 1;
  end;
end;

-- one clk cycle

procedure cycle(xin: xrdy_t; cin: completion_t; grant: slot_t; read: slot_t; pick: slot_t;
                credit_return: boolean; ready: boolean);
var
  c: state_t;
  x: xid_t;
  t: tag_t;
  found: boolean;
  slot: slot_t;
  f: index_t;
  w: part_write_t;
  parts: parts_t;
  last: boolean;
  port_taken: boolean;
  started: boolean;
  bank_next: boolean;
  no_copy: line_t;
  offset: count_t;
  l: ring_line_t;
begin
  c := s;
  undefine no_copy;

  -- counter clears and lines given back
  if ONE_FRAME_REGION then
    for r: slot_t do
      if c.ring[r].clearing | c.ring[r].start_clearing then
        s.ring[r].count := 0;
        s.ring[r].clearing := false;
        s.ring[r].start_clearing := false;
      end;
      s.ring[r].last_picked := frame_done_picking(c, r);
    end;
    if c.release.valid then
      slot := c.release.slot;
      if !c.ring[slot].cell[c.release.line].held then
        error "frame gives back a line that the walker does not hold";
      end;
      s.ring[slot].cell[c.release.line].held := false;
      undefine s.ring[slot].cell[c.release.line].claim;
      s.ring[slot].free := c.ring[slot].free + 1;
      undefine s.release;
      s.release.valid := false;
    end;
  end;

  -- context store access this cycle

  if c.walk_back.phase = READ then
    s.walk_back.word := c.exchange[c.walk_back.xid].word;
    s.walk_back.phase := DATA;
  elsif c.walk_back.phase = WRITE then
    s.exchange[c.walk_back.xid].word := c.walk_back.word;
    undefine s.walk_back;
    s.walk_back.phase := IDLE;
  end;
  if c.active_clear.phase = READ then
    s.active_clear.word := c.exchange[c.active_clear.xid].word;
    s.active_clear.phase := DATA;
  elsif c.active_clear.phase = WRITE then
    s.exchange[c.active_clear.xid].word := c.active_clear.word;
    undefine s.active_clear;
    s.active_clear.phase := IDLE;
  end;
  if c.checker.phase = READ then
    s.checker.word := c.exchange[c.checker.xrdy.xid].word;
    s.checker.phase := DATA;
  elsif c.checker.phase = WRITE then
    s.exchange[c.checker.xrdy.xid].word := c.checker.word;
    undefine s.checker;
    s.checker.phase := IDLE;
  end;

  -- context port for the next cycle, write-back before clear before checker

  port_taken := false;
  started := false;
  if c.walk_back.phase = DATA then
    s.walk_back.word.walk := c.walk_back.walk;
    s.walk_back.phase := WRITE;
    port_taken := true;
  elsif c.walk_back.phase = IDLE & (OLD_CONTEXT_RMW | !context_busy(c)) then
    for r: xid_t do
      if !started & c.walk_request[r].valid then
        s.walk_back.xid := c.walk_request[r].xid;
        s.walk_back.walk := c.walk_request[r].walk;
        s.walk_back.phase := READ;
        undefine s.walk_request[r];
        s.walk_request[r].valid := false;
        started := true;
        port_taken := true;
      end;
    end;
  end;

  if c.active_clear.phase = DATA then
    if !port_taken then
      s.active_clear.word.active := false;
      s.active_clear.phase := WRITE;
      port_taken := true;
    end;
  elsif c.active_clear.phase = IDLE & !port_taken &
        (OLD_CONTEXT_RMW | (!context_busy(c) & !walk_requests(c))) then
    for r: xid_t do
      if !started & c.clear_request[r].valid then
        s.active_clear.xid := c.clear_request[r].xid;
        s.active_clear.phase := READ;
        undefine s.clear_request[r];
        s.clear_request[r].valid := false;
        started := true;
        port_taken := true;
      end;
    end;
  end;

  -- checker
  if c.checker.phase = DATA then
    x := c.checker.xrdy.xid;
    if !checker_accepts(c) then
      if c.checker.xrdy.legit then
        error "transfer-ready sent after the burst's last frame was discarded";
      end;
      cover "transfer-ready discarded" true;
      undefine s.checker;
      s.checker.phase := IDLE;
    elsif !port_taken then
      if c.checker.word.walk != c.exchange[x].walk_written then
        error "burst starts from a walk position that is not the last one written back";
      end;
      if c.walker[grant].busy then
        error "burst given a walker record that another burst holds";
      end;
      for r: slot_t do
        if (c.walker[r].busy & c.walker[r].xid = x) | (c.frame[r].busy & c.frame[r].xid = x) then
          error "second burst of one exchange in the slot table";
        end;
      end;
      if c.frame[grant].busy then
        cover "burst takes a walker record while the frame record sends" true;
      end;
      undefine s.walker[grant];
      s.walker[grant].busy := true;
      s.walker[grant].xid := x;
      s.walker[grant].offset := c.checker.xrdy.offset;
      s.walker[grant].length := c.checker.xrdy.length;
      s.walker[grant].phase := DESC_READ;
      s.walker[grant].aborted := false;
      s.walker[grant].frame := 0;
      s.walker[grant].part := 0;
      if ONE_FRAME_REGION then
        s.walker[grant].launched := false;
        s.walker[grant].early_error := false;
        s.walker[grant].first_line := c.ring[grant].line;
      end;
      if OLD_FLAG_IN_WALKER then
        for i: index_t do
          s.walker[grant].written[i] := false;
        end;
      end;
      s.checker.word.active := true;
      s.checker.word.expected := c.checker.xrdy.offset + c.checker.xrdy.length;
      s.checker.phase := WRITE;
      port_taken := true;
    end;
  elsif checker_can_start(c) & !port_taken then
    s.checker.xrdy := c.xrdy;
    s.checker.phase := READ;
    undefine s.xrdy;
    s.xrdy.valid := false;
  end;

  -- walkers, read arbiter and tag allocation

  if any_wants_read(c) then
    if !wants_read(c, read) then
      error "read arbiter chose a walker with nothing to issue";
    end;
    found := false;
    for u: tag_t do
      if !found & !c.tag[u].busy then
        t := u;
        found := true;
      end;
    end;
    if c.host_pending[t] then
      error "host got a request on a tag it has not completed";
    end;
    s.host_pending[t] := true;
    undefine s.tag[t];
    s.tag[t].busy := true;
    s.tag[t].slot := read;
    s.tag[t].xid := c.walker[read].xid;
    s.tag[t].offset := c.walker[read].offset;
    if c.walker[read].phase = DESC_READ then
      s.tag[t].kind := DESC;
      s.walker[read].phase := DESC_WAIT;
    else
      x := c.walker[read].xid;
      parts := c.exchange[x].layout[c.walker[read].offset + c.walker[read].frame];
      s.tag[t].kind := DATA_READ;
      s.tag[t].frame := c.walker[read].frame;
      s.tag[t].part := c.walker[read].part;
      s.tag[t].parts := parts;
      if ONE_FRAME_REGION then
        l := c.ring[read].line;
        if c.ring[read].cell[l].held then
          error "walker claims a line that no frame has given back";
        end;
        s.tag[t].parts := 1;
        s.tag[t].line := l;
        s.ring[read].cell[l].held := true;
        s.ring[read].cell[l].claim.xid := x;
        s.ring[read].cell[l].claim.frame := c.walker[read].offset + c.walker[read].frame;
        s.ring[read].cell[l].claim.part := c.walker[read].part;
        s.ring[read].line := region_line(l, 1);
        s.ring[read].free := s.ring[read].free - 1;
        s.ring[read].reads := s.ring[read].reads + 1;
        if !frame_holds(c, read, x, c.walker[read].offset) then
          s.walker[read].launched := true;
        end;
      else
        s.frame[read].inflight := s.frame[read].inflight + part_size(parts, c.walker[read].part);
      end;
      last := c.walker[read].frame + 1 = c.walker[read].length & c.walker[read].part + 1 = parts;
      if last then
        if ONE_FRAME_REGION & !frame_holds(c, read, x, c.walker[read].offset) then
          error "walker record given back before its frame start";
        end;
        offset := c.walker[read].offset + c.walker[read].length;
        if s.walk_request[x].valid then
          error "second walk position write-back requested before the first was taken";
        end;
        s.walk_request[x].valid := true;
        s.walk_request[x].xid := x;
        s.walk_request[x].walk := offset;
        s.exchange[x].walk_written := offset;
        release_walker(read);
      elsif c.walker[read].part + 1 = parts then
        s.walker[read].part := 0;
        s.walker[read].frame := c.walker[read].frame + 1;
      else
        s.walker[read].part := c.walker[read].part + 1;
      end;
    end;
  end;

  for r: slot_t do
    if frame_start_ready(c, r) then
      undefine s.frame[r];
      s.frame[r].busy := true;
      s.frame[r].xid := c.walker[r].xid;
      s.frame[r].offset := c.walker[r].offset;
      s.frame[r].length := c.walker[r].length;
      s.frame[r].aborted := false;
      s.frame[r].sent := 0;
      s.frame[r].picked := false;
    end;

    -- without early reads the ring starts again at line 0, since an
    -- aborted burst may have left lines behind
    if frame_start_ready(c, r) & ONE_FRAME_REGION then
      s.frame[r].ended := false;
      if c.walker[r].launched then
        s.frame[r].start := c.walker[r].first_line;
        s.frame[r].aborted := c.walker[r].early_error;
        if CLEAR_AT_EARLY_START then
          s.ring[r].start_clearing := true;
        end;
      else
        if c.ring[r].reads != 0 then
          error "ring starts again with reads out in the region";
        end;
        s.frame[r].start := 0;
        s.ring[r].line := 0;
        s.ring[r].free := LINES;
        for k: ring_line_t do
          s.ring[r].cell[k].held := false;
          undefine s.ring[r].cell[k].claim;
          s.ring[r].cell[k].unread := false;
          undefine s.ring[r].cell[k].data;
        end;
        s.ring[r].start_clearing := true;
      end;
    elsif frame_start_ready(c, r) then
      s.frame[r].inflight := 0;
      for i: index_t do
        if i < c.walker[r].length then
          s.frame[r].present[i] := 0;
          if OLD_BOUNDARY_FLAG then
            for b: boundary_t do
              s.frame[r].flags[i][b] := false;
            end;
          end;
        end;
      end;
    end;
  end;

  -- realigner

  if completion_can_finish(c) then
    t := c.completion.tag;
    if !c.tag[t].busy then
      error "completion on a tag that the engine has freed";
    end;
    slot := c.tag[t].slot;
    x := c.tag[t].xid;
    if c.tag[t].kind = DESC then
      if !walker_holds(c, slot, x, c.tag[t].offset) | c.walker[slot].phase != DESC_WAIT then
        error "descriptors written into a walker record that another burst holds";
      end;
      s.walker[slot].phase := DATA_READS;
    else
      if ONE_FRAME_REGION then
        if !frame_holds(c, slot, x, c.tag[t].offset) & !walker_holds(c, slot, x, c.tag[t].offset) then
          error "data completion outside its burst's region";
        end;
        s.ring[slot].reads := s.ring[slot].reads - 1;
      else
        if !frame_holds(c, slot, x, c.tag[t].offset) then
          error "data completion outside its burst's region";
        end;
        s.frame[slot].inflight := s.frame[slot].inflight - part_size(c.tag[t].parts, c.tag[t].part);
      end;
      if !c.completion.failed then
        w.valid := true;
        w.slot := slot;
        w.xid := x;
        w.offset := c.tag[t].offset;
        w.frame := c.tag[t].frame;
        w.part := c.tag[t].part;
        w.parts := c.tag[t].parts;
        if ONE_FRAME_REGION then
          w.line := c.tag[t].line;
        end;
        if needs_merge(c, t) then
          s.merge_queue[c.merge_count] := w;
          s.merge_count := c.merge_count + 1;
          if COUNT_AT_ARRIVAL then
            s.frame[slot].present[w.frame] := s.frame[slot].present[w.frame] + part_size(w.parts, w.part);
          end;
        else
          s.line_write := w;
        end;
        if OLD_BOUNDARY_FLAG & w.parts > 1 then
          if w.part > 0 then
            s.frame[slot].flags[w.frame][w.part] := true;
          end;
          if w.part < w.parts - 1 then
            s.frame[slot].flags[w.frame][w.part + 1] := true;
          end;
        end;
        if OLD_FLAG_IN_WALKER & w.parts > 1 then
          s.walker[slot].written[w.frame] := true;
        end;
      end;
    end;
    if c.completion.failed then
      if c.tag[t].kind = DATA_READ & frame_holds(c, slot, x, c.tag[t].offset) then
        if c.frame[slot].picked then
          cover "read error while a frame of the burst is in the frame builder" true;
        end;
      end;

      -- errors go to the slot, as in the RTL. while the walker has early
      -- reads out they stop that burst and are kept from the frame record,
      -- which holds the burst before it
      if ONE_FRAME_REGION & c.tag[t].kind = DATA_READ then
        s.exchange[x].gap := true;
        if early_phase(c, slot) & !frame_start_ready(c, slot) & !ERROR_TO_FRAME_RECORD then
          if !walker_holds(c, slot, x, c.tag[t].offset) then
            error "read error stops a burst that it does not belong to";
          end;
          if walker_holds(s, slot, x, c.tag[t].offset) then
            s.walker[slot].aborted := true;
            s.walker[slot].early_error := true;
          end;
        else
          if s.frame[slot].busy then
            if !frame_holds(s, slot, x, c.tag[t].offset) then
              error "read error aborts the frame record of another burst";
            end;
            s.frame[slot].aborted := true;
          end;
          if walker_holds(s, slot, x, c.tag[t].offset) then
            s.walker[slot].aborted := true;
          end;
        end;
      else
        abort_burst(slot, x, c.tag[t].offset);
      end;
    end;
    undefine s.tag[t];
    s.tag[t].busy := false;
    undefine s.completion;
    s.completion.valid := false;
  end;

  if cin.valid then
    if !c.host_pending[cin.tag] | !completion_ready(c) then
      error "completion offered when it cannot be taken";
    end;
    s.host_pending[cin.tag] := false;
    s.completion := cin;
  end;

  -- bank access this cycle

  if c.bank_op.kind = FRAME_READ then
    slot := c.builder.slot;
    if !c.frame[slot].busy then
      error "frame builder reads a region that no burst owns";
    end;
    if !c.frame[slot].picked then
      error "frame builder reads a frame that was not picked";
    end;
    if ONE_FRAME_REGION then
      read_cell(c, slot, c.builder.index);
    else
      for g: group_t do
        if !landed(c, slot, c.frame[slot].sent, g) then
          error "frame read with a byte group that its own read did not write";
        end;
      end;
    end;
  elsif c.bank_op.kind = LINE_WRITE then
    if ONE_FRAME_REGION then
      write_cell(c, c.bank_op.entry);
    else
      write_line(c, c.bank_op.entry, true, no_copy);
    end;
  elsif c.bank_op.kind = MERGE_READ then
    w := c.merge_unit[c.bank_op.unit].entry;
    if frame_holds(c, w.slot, w.xid, w.offset) then
      s.merge_unit[c.bank_op.unit].line := c.frame[w.slot].line[w.frame];
    else
      undefine s.merge_unit[c.bank_op.unit].line;
    end;
    s.merge_unit[c.bank_op.unit].phase := DATA;
  elsif c.bank_op.kind = MERGE_WRITE then
    write_line(c, c.merge_unit[c.bank_op.unit].entry, false, c.merge_unit[c.bank_op.unit].line);
    undefine s.merge_unit[c.bank_op.unit];
    s.merge_unit[c.bank_op.unit].phase := IDLE;
  end;

  -- bank access for the next cycle

  undefine s.bank_op;
  s.bank_op.kind := NO_ACCESS;
  bank_next := false;
  if c.builder.busy & ready &
     (c.builder.beat = HEADER | (c.builder.beat = PAYLOAD & more_lines(c))) then
    s.bank_op.kind := FRAME_READ;
    bank_next := true;
  end;
  if !bank_next & c.line_write.valid & !held_by_guard(c) then
    s.bank_op.kind := LINE_WRITE;
    s.bank_op.entry := c.line_write;
    undefine s.line_write;
    s.line_write.valid := false;
    bank_next := true;
  end;
  for u: unit_t do
    if !bank_next & c.merge_unit[u].phase = DATA then
      s.bank_op.kind := MERGE_WRITE;
      s.bank_op.unit := u;
      s.merge_unit[u].phase := WRITE;
      bank_next := true;
    end;
  end;
  for u: unit_t do
    if !bank_next & c.merge_unit[u].phase = IDLE & c.merge_count > 0 &
       (MERGE_UNITS > 1 | forall v: unit_t do c.merge_unit[v].phase = IDLE end) then
      w := c.merge_queue[0];
      s.bank_op.kind := MERGE_READ;
      s.bank_op.unit := u;
      s.merge_unit[u].phase := READ;
      s.merge_unit[u].entry := w;
      for i: 0..MERGE_DEPTH-1 do
        if i + 1 < s.merge_count then
          s.merge_queue[i] := s.merge_queue[i + 1];
        end;
      end;
      undefine s.merge_queue[s.merge_count - 1];
      s.merge_count := s.merge_count - 1;
      bank_next := true;
    end;
  end;

  -- picker

  for r: slot_t do
    s.eligible[r] := frame_eligible(c, r);
  end;

  if any_can_pick(c) then
    if !can_pick(c, pick) then
      error "picker chose a slot that it cannot pick";
    end;
    if c.frame[pick].picked then
      error "frame picked twice";
    end;
    s.frame[pick].picked := true;
    s.credit := s.credit - 1;
    if ONE_FRAME_REGION then
      s.ring[pick].clearing := true;
    end;
    if c.builder.busy then
      s.builder.queued := true;
      s.builder.next := pick;
    else
      s.builder.busy := true;
      take_frame(c, pick);
    end;
  end;

  -- frame builder

  if c.builder.busy then
    slot := c.builder.slot;
    if c.builder.beat = HEADER & ready then
      s.builder.beat := LINE_READ;
      if ONE_FRAME_REGION then
        release_ahead(c);
      end;
    elsif c.builder.beat = LINE_READ then
      s.builder.beat := PAYLOAD;
    elsif c.builder.beat = PAYLOAD & ready & more_lines(c) then
      s.builder.index := c.builder.index + 1;
      s.builder.beat := LINE_READ;
      release_ahead(c);
    elsif c.builder.beat = PAYLOAD & ready then
      x := c.frame[slot].xid;
      f := c.frame[slot].sent;
      offset := c.frame[slot].offset + f;
      if f > 0 & f != c.exchange[x].sequence then
        error "SEQ_CNT out of order";
      end;
      if offset < c.exchange[x].received | (offset > c.exchange[x].received & !c.exchange[x].gap) then
        error "frame out of offset order";
      end;
      s.exchange[x].received := offset + 1;
      s.exchange[x].sequence := f + 1;
      s.on_link := s.on_link + 1;

      s.frame[slot].sent := f + 1;
      s.frame[slot].picked := false;
      if ONE_FRAME_REGION then
        s.frame[slot].start := (c.frame[slot].start + c.exchange[x].layout[offset]) % LINES;
        s.ring[slot].guard := false;
      end;
      undefine s.frame[slot].line[f];
      undefine s.frame[slot].present[f];
      if f = 1 then
        cover "second frame of a burst" true;
      end;
      if f + 1 = c.frame[slot].length & !c.frame[slot].aborted then
        if c.exchange[x].word.walk != c.frame[slot].offset + c.frame[slot].length then
          error "walk position not written back before the last frame";
        end;
        if !ONE_FRAME_REGION then
          release_frame(slot);
        end;
        request_clear(x);
      end;

      if c.builder.queued then
        take_frame(c, c.builder.next);
        undefine s.builder.next;
        s.builder.queued := false;
      elsif s.builder.queued then
        take_frame(c, s.builder.next);
        undefine s.builder.next;
        s.builder.queued := false;
      else
        undefine s.builder;
        s.builder.busy := false;
        s.builder.queued := false;
      end;
    end;
  end;

  -- in a one-frame region the record goes back two cycles after the last
  -- beat, fewer than in the RTL, so that early reads can land before the
  -- frame start. the active clear stays at the last beat
  for r: slot_t do
    if frame_ending(c, r) then
      if c.frame[r].ended then
        release_frame(r);
      else
        s.frame[r].ended := true;
      end;
    end;
  end;

  -- burst end after a read error

  for r: slot_t do
    if frame_release_ready(c, r) then
      cover "aborted burst releases its frame record" true;
      if walker_holds(c, r, c.frame[r].xid, c.frame[r].offset) then
        release_walker(r);
      end;
      release_frame(r);
      request_clear(c.frame[r].xid);
    elsif walker_release_ready(c, r) then
      cover "aborted burst releases its walker record before its data reads" true;
      release_walker(r);
      request_clear(c.walker[r].xid);
    end;
  end;

  -- transfer-ready input and credit return

  if xin.valid then
    if c.xrdy.valid then
      error "transfer-ready offered while the input register is full";
    end;
    s.xrdy := xin;
    if xin.legit then
      s.exchange[xin.xid].requested := xin.offset + xin.length;
    else
      s.stray_budget := s.stray_budget - 1;
    end;
  end;

  if credit_return then
    s.on_link := s.on_link - 1;
    s.credit := s.credit + 1;
  end;
end;

-- inputs offered by the target and the host

function legit_xrdy(var c: state_t; x: xid_t; offset: index_t; length: count_t): boolean;
begin
  return c.exchange[x].requested = c.exchange[x].received & offset = c.exchange[x].requested &
    offset + length <= c.exchange[x].length;
end;

function xrdy_offer_ok(var c: state_t; x: xid_t; offset: index_t; length: count_t): boolean;
begin
  return !c.xrdy.valid &
    (legit_xrdy(c, x, offset, length) | (c.stray_budget > 0 & offset != c.exchange[x].requested));
end;

function internal_choice_ok(var c: state_t; grant: slot_t; read: slot_t; pick: slot_t;
                            credit_return: boolean; ready: boolean): boolean;
begin
  if any_wants_read(c) then
    if !wants_read(c, read) then
      return false;
    end;
  elsif read != 0 then
    return false;
  end;
  if any_can_pick(c) then
    if !can_pick(c, pick) then
      return false;
    end;
  elsif pick != 0 then
    return false;
  end;
  if checker_accepts(c) then
    if c.walker[grant].busy then
      return false;
    end;
  elsif grant != 0 then
    return false;
  end;
  if credit_return & c.on_link = 0 then
    return false;
  end;
  if !ready then
    if !c.builder.busy then
      return false;
    end;
    if c.builder.beat = LINE_READ then
      return false;
    end;
  end;
  return true;
end;

procedure run_cycle(x_valid: boolean; x: xid_t; offset: index_t; length: count_t;
                    c_valid: boolean; t: tag_t; error_flag: boolean;
                    grant: slot_t; read: slot_t; pick: slot_t;
                    credit_return: boolean; ready: boolean);
var
  xin: xrdy_t;
  cin: completion_t;
begin
  undefine xin;
  xin.valid := x_valid;
  if x_valid then
    xin.xid := x;
    xin.offset := offset;
    xin.length := length;
    xin.legit := legit_xrdy(s, x, offset, length);
  end;
  undefine cin;
  cin.valid := c_valid;
  if c_valid then
    cin.tag := t;
    cin.failed := error_flag;
    if error_flag then
      s.error_budget := s.error_budget - 1;
    end;
  end;
  cycle(xin, cin, grant, read, pick, credit_return, ready);
end;

startstate
begin
  undefine s;
  for x: xid_t do
    s.exchange[x].word.active := false;
    s.exchange[x].word.expected := 0;
    s.exchange[x].word.walk := 0;
    s.exchange[x].walk_written := 0;
    s.exchange[x].requested := 0;
    s.exchange[x].received := 0;
    s.exchange[x].sequence := 0;
    s.exchange[x].gap := false;
  end;
  s.exchange[0].length := 2;
  s.exchange[1].length := 1;
  s.xrdy.valid := false;
  s.checker.phase := IDLE;
  s.walk_back.phase := IDLE;
  s.active_clear.phase := IDLE;
  for x: xid_t do
    s.walk_request[x].valid := false;
    s.clear_request[x].valid := false;
  end;
  for r: slot_t do
    s.walker[r].busy := false;
    if OLD_FLAG_IN_WALKER then
      for i: index_t do
        s.walker[r].written[i] := false;
      end;
    end;
    s.frame[r].busy := false;
    s.eligible[r] := false;
  end;
  for t: tag_t do
    s.tag[t].busy := false;
    s.host_pending[t] := false;
  end;
  s.completion.valid := false;
  s.line_write.valid := false;
  s.bank_op.kind := NO_ACCESS;
  s.merge_count := 0;
  for u: unit_t do
    s.merge_unit[u].phase := IDLE;
  end;
  s.builder.busy := false;
  s.builder.queued := false;
  s.credit := BB_CREDIT;
  s.on_link := 0;
  s.stray_budget := STRAY_XRDYS;
  s.error_budget := READ_ERRORS;
  for r: slot_t do
    s.ring[r].line := 0;
    s.ring[r].free := LINES;
    s.ring[r].reads := 0;
    s.ring[r].last_picked := false;
    s.ring[r].count := 0;
    s.ring[r].clearing := false;
    s.ring[r].start_clearing := false;
    s.ring[r].guard := false;
    for k: ring_line_t do
      s.ring[r].cell[k].held := false;
      s.ring[r].cell[k].unread := false;
    end;
  end;
  s.release.valid := false;
  s.idle_toggle := false;
end;

-- segment layouts, all lines whole or the first lines shared by three and two
-- reads, and in a one-frame region a short or full frame of exchange 1
ruleset shared: boolean do
  rule "layouts"
    isundefined(s.exchange[0].layout[0])
  ==>
  begin
    s.exchange[0].layout[1] := 1;
    if ONE_FRAME_REGION then
      s.exchange[0].layout[0] := LINES;
      s.exchange[0].layout[1] := LINES;
      if shared then
        s.exchange[1].layout[0] := 1;
      else
        s.exchange[1].layout[0] := LINES;
      end;
    elsif shared then
      s.exchange[0].layout[0] := 3;
      s.exchange[1].layout[0] := 2;
    else
      s.exchange[0].layout[0] := 1;
      s.exchange[1].layout[0] := 1;
    end;
  end;
end;

ruleset grant: slot_t; read: slot_t; pick: slot_t; credit_return: boolean; ready: boolean do

  rule "cycle"
    !isundefined(s.exchange[0].layout[0]) &
    internal_choice_ok(s, grant, read, pick, credit_return, ready)
  ==>
  var
    t: tag_t;
  begin
    undefine t;
    run_cycle(false, 0, 0, 0, false, t, false, grant, read, pick, credit_return, ready);
  end;

  ruleset t: tag_t; error_flag: boolean do
    rule "cycle with completion"
      !isundefined(s.exchange[0].layout[0]) &
      s.host_pending[t] & completion_ready(s) & (!error_flag | s.error_budget > 0) &
      internal_choice_ok(s, grant, read, pick, credit_return, ready)
    ==>
    begin
      run_cycle(false, 0, 0, 0, true, t, error_flag, grant, read, pick, credit_return, ready);
    end;
  end;

  ruleset x: xid_t; offset: index_t; length: 1..FRAMES do
    rule "cycle with transfer-ready"
      !isundefined(s.exchange[0].layout[0]) &
      xrdy_offer_ok(s, x, offset, length) &
      internal_choice_ok(s, grant, read, pick, credit_return, ready)
    ==>
    var
      t: tag_t;
    begin
      undefine t;
      run_cycle(true, x, offset, length, false, t, false, grant, read, pick, credit_return, ready);
    end;
  end;

end;

-- quiet states toggle a bit so that the deadlock check flags only stuck work
rule "idle"
  !isundefined(s.exchange[0].layout[0]) & quiet(s)
==>
begin
  s.idle_toggle := !s.idle_toggle;
end;

invariant "a busy tag belongs to one outstanding read"
  forall t: tag_t do
    s.tag[t].busy = (s.host_pending[t] | (s.completion.valid & s.completion.tag = t))
  end;

invariant "a busy tag's burst holds its record"
  forall t: tag_t do
    s.tag[t].busy ->
      (s.tag[t].kind = DESC & walker_holds(s, s.tag[t].slot, s.tag[t].xid, s.tag[t].offset)) |
      (s.tag[t].kind = DATA_READ & frame_holds(s, s.tag[t].slot, s.tag[t].xid, s.tag[t].offset)) |
      (s.tag[t].kind = DATA_READ & ONE_FRAME_REGION & walker_holds(s, s.tag[t].slot, s.tag[t].xid, s.tag[t].offset))
  end;

function free_cells(var c: state_t; slot: slot_t): 0..LINES;
var
  n: 0..LINES;
begin
  n := 0;
  for k: ring_line_t do
    if !c.ring[slot].cell[k].held then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "free line count matches the lines given back"
  forall slot: slot_t do s.ring[slot].free = free_cells(s, slot) end;

invariant "no exchange stays active once its bursts are done"
  quiet(s) -> forall x: xid_t do !s.exchange[x].word.active end;

invariant "credits never above the login BB_credit"
  s.credit + s.on_link + pick_count(s) <= BB_CREDIT;

invariant "work pending implies a unit that moves it"
  isundefined(s.exchange[0].layout[0]) | quiet(s) | pipeline_can_move(s);

-- covers of one region size hold trivially in a run of the other

cover "a line of three reads is complete"
  ONE_FRAME_REGION |
  exists slot: slot_t do
    frame_eligible(s, slot) & s.exchange[s.frame[slot].xid].layout[s.frame[slot].offset + s.frame[slot].sent] = 3
  end;

cover "a frame of two lines is complete"
  !ONE_FRAME_REGION |
  exists slot: slot_t do
    frame_eligible(s, slot) & s.exchange[s.frame[slot].xid].layout[s.frame[slot].offset + s.frame[slot].sent] = LINES
  end;

cover "completion stalls on a full merge queue"
  ONE_FRAME_REGION | (s.completion.valid & !completion_can_finish(s));

cover "completion stalls behind a write held by the write guard"
  !ONE_FRAME_REGION | (s.completion.valid & !completion_can_finish(s) & held_by_guard(s));

cover "data read before the frame start"
  !ONE_FRAME_REGION | exists slot: slot_t do early_phase(s, slot) end;

cover "early read lands before the frame start"
  !ONE_FRAME_REGION | exists slot: slot_t do early_phase(s, slot) & s.ring[slot].count > 0 end;

cover "early read error stops its burst before its frame start"
  !ONE_FRAME_REGION | exists slot: slot_t do early_phase(s, slot) & s.walker[slot].early_error end;

cover "burst stopped before its frame start starts aborted"
  !ONE_FRAME_REGION |
  exists slot: slot_t do
    s.walker[slot].busy & s.frame[slot].busy &
    frame_holds(s, slot, s.walker[slot].xid, s.walker[slot].offset) & s.walker[slot].early_error
  end;

cover "frame start continues the ring after early reads"
  !ONE_FRAME_REGION |
  exists slot: slot_t do
    s.walker[slot].busy & s.frame[slot].busy &
    frame_holds(s, slot, s.walker[slot].xid, s.walker[slot].offset) & s.walker[slot].launched &
    s.frame[slot].start != 0
  end;

cover "line given back before the frame has read it"
  !ONE_FRAME_REGION |
  exists slot: slot_t do exists k: ring_line_t do
    !s.ring[slot].cell[k].held & s.ring[slot].cell[k].unread
  end end;

cover "both slots and both tags busy"
  (forall slot: slot_t do s.frame[slot].busy end) & (forall t: tag_t do s.tag[t].busy end);

cover "frame waits for credit"
  s.credit = 0 & (exists slot: slot_t do frame_eligible(s, slot) end);

cover "second frame complete before the first is sent"
  ONE_FRAME_REGION |
  exists slot: slot_t do
    s.frame[slot].busy & s.frame[slot].sent = 0 & s.frame[slot].length = 2 &
    !isundefined(s.frame[slot].present[1]) & s.frame[slot].present[1] = GROUPS &
    s.frame[slot].present[0] < GROUPS
  end;

cover "next exchange burst checked right after the last frame"
  s.checker.phase = DATA & s.checker.xrdy.legit & s.checker.xrdy.offset > 0;
