-- Resequencer for one flow sprayed over two links

-- Four cells in two frames of two, so that a gap can fall inside a frame or
-- between frames.  The reorder table is smaller than the hold window, so a
-- full table is reached.  Sequence numbers run modulo 16 with the windows
-- scaled from 256: hold 1..3 ahead, late copy 1..4 behind.  With four cells
-- no arrival falls outside both windows, which the fabric's slot alignment
-- also ensures in the chip.
const
  CELLS: 4;
  FRAME_CELLS: 2;
  FRAMES: CELLS / FRAME_CELLS;
  LINKS: 2;
  TABLE: 2;
  SEQ_MOD: 16;
  HOLD: 3;
  LATE: 4;
  LOSS: true;             -- a link may lose a cell
  USE_TIMEOUT: true;      -- false: held cells wait for ever
  REPORT_FIRST: true;     -- false: the open frame is reported lost after the held cells go out

type
  cell_t: 0..CELLS-1;
  count_t: 0..CELLS;
  seq_t: 0..SEQ_MOD-1;
  link_t: 0..LINKS-1;
  frame_t: 0..FRAMES-1;
  state_t: enum { UNSENT, IN_FLIGHT, LOST, ARRIVED };

  cell_record_t: record
    state: state_t;
    link: link_t;
  end;

var
  cells: array [cell_t] of cell_record_t;
  next_cell: count_t;

  -- resequencer
  expected: seq_t;
  held: array [cell_t] of boolean;

  -- egress frame assembly, one context for the flow
  open: boolean;
  open_next: cell_t;
  frame_done: array [frame_t] of boolean;

  -- order checks
  delivered: array [cell_t] of boolean;
  last_delivered: -1..CELLS-1;

  -- what happened on the way, for the completeness check
  early_timeout: boolean;
  full_table_resync: boolean;

function head(l: link_t): -1..CELLS-1;
begin
  for c: cell_t do
    if cells[c].state = IN_FLIGHT then
      if cells[c].link = l then
        return c;
      end;
    end;
  end;
  return -1;
end;

function held_count(): 0..CELLS;
var n: 0..CELLS;
begin
  n := 0;
  for c: cell_t do
    if held[c] then
      n := n + 1;
    end;
  end;
  return n;
end;

function lowest_held(): -1..CELLS-1;
begin
  for c: cell_t do
    if held[c] then
      return c;
    end;
  end;
  return -1;
end;

function finished(): boolean;
begin
  if next_cell != CELLS | held_count() != 0 then
    return false;
  end;
  for c: cell_t do
    if cells[c].state = IN_FLIGHT then
      return false;
    end;
  end;
  return true;
end;

function frame_intact(f: frame_t): boolean;
begin
  for c: cell_t do
    if c / FRAME_CELLS = f & cells[c].state = LOST then
      return false;
    end;
  end;
  return true;
end;

-- egress side: frames are built only from whole, in-order cell runs
procedure assemble(c: cell_t);
begin
  if c % FRAME_CELLS = 0 then
    assert !open "first cell while a frame is open";
    open := true;
    open_next := c + 1;
  elsif open then
    assert c = open_next "gap inside a frame";
    if c % FRAME_CELLS = FRAME_CELLS - 1 then
      assert !frame_done[c / FRAME_CELLS] "frame completed twice";
      frame_done[c / FRAME_CELLS] := true;
      open := false;
      undefine open_next;
    else
      open_next := c + 1;
    end;
  end;
end;

procedure deliver(c: cell_t);
begin
  assert !delivered[c] "cell delivered twice";
  assert c > last_delivered "cell delivered out of order";
  delivered[c] := true;
  last_delivered := c;
  assemble(c);
end;

procedure report_lost();
begin
  if open then
    cover "open frame discarded at a skip" true;
    open := false;
    undefine open_next;
  end;
end;

procedure drain();
begin
  while expected < CELLS & held[expected] do
    held[expected] := false;
    deliver(expected);
    expected := expected + 1;
  end;
end;

procedure skip();
begin
  if REPORT_FIRST then
    report_lost();
  end;
  expected := lowest_held();
  drain();
  if !REPORT_FIRST then
    report_lost();
  end;
end;

procedure receive(s: cell_t);
var diff: seq_t;
begin
  diff := (s - expected + SEQ_MOD) % SEQ_MOD;
  if diff = 0 then
    deliver(s);
    expected := expected + 1;
    drain();
  elsif diff <= HOLD then
    assert !held[s] "cell held twice";
    if held_count() < TABLE then
      held[s] := true;
    else
      -- No room: the flow's held cells are freed and it resynchronises on
      -- this cell, as for an arrival outside both windows.
      full_table_resync := true;
      cover "full table resynchronises the flow" true;
      report_lost();
      for c: cell_t do
        held[c] := false;
      end;
      deliver(s);
      expected := s + 1;
    end;
  elsif diff >= SEQ_MOD - LATE then
    cover "late copy discarded" true;
  else
    error "arrival outside both windows";
  end;
end;

procedure reset_all();
begin
  for c: cell_t do
    cells[c].state := UNSENT;
    undefine cells[c].link;
    held[c] := false;
    delivered[c] := false;
  end;
  next_cell := 0;
  expected := 0;
  open := false;
  undefine open_next;
  for f: frame_t do
    frame_done[f] := false;
  end;
  last_delivered := -1;
  early_timeout := false;
  full_table_resync := false;
end;

startstate "reset"
  reset_all();
end;

ruleset l: link_t do
  rule "spray the next cell"
    next_cell < CELLS
  ==>
  begin
    cells[next_cell].state := IN_FLIGHT;
    cells[next_cell].link := l;
    next_cell := next_cell + 1;
  end;

  rule "link delivers its head cell"
    head(l) >= 0
  ==>
  var c: cell_t;
  begin
    c := head(l);
    cells[c].state := ARRIVED;
    undefine cells[c].link;
    receive(c);
  end;

  rule "link loses its head cell"
    LOSS & head(l) >= 0
  ==>
  var c: cell_t;
  begin
    c := head(l);
    cells[c].state := LOST;
    undefine cells[c].link;
  end;
end;

-- The time-out may fire at any time while cells are held.  In the chip it
-- fires only after 2048 core cycles, longer than any skew between links, so
-- one that fires while a missing cell is still on a link is marked early.
rule "hold time-out"
  USE_TIMEOUT & held_count() > 0
==>
begin
  for c: cell_t do
    if c < lowest_held() & cells[c].state = IN_FLIGHT then
      early_timeout := true;
    end;
  end;
  cover "time-out with the missing cell lost" !early_timeout;
  skip();
end;

-- Starting again once every cell is accounted for keeps the state graph free
-- of end states, so the stuttering check finds any real deadlock.
rule "restart"
  finished()
==>
begin
  reset_all();
end;

invariant "cell held beyond the table"
  held_count() <= TABLE;

-- without early time-outs or a full-table resync, every frame that lost no
-- cell reaches the host whole
invariant "intact frame not delivered"
  !finished() | early_timeout | full_table_resync
  | forall f: frame_t do
      !frame_intact(f) | frame_done[f]
    end;
