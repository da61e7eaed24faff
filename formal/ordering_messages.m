-- Ordering protocol of the filling grid, staging buffer and read hand-over, message by message.

const
  SYMBOLS: 3;             -- symbol numbers modulo 3: filling, staged, dropped
  SLOTS: 2;               -- PRB slots {AxC, PRB}
  CHANNEL: 1;             -- PRBs in flight from ingress to order
  PENDING: 1;             -- strobes not yet taken by the order
  CLOSED: 3;              -- closed symbols not yet read
  MARK_IN_STREAM: true;   -- false: the strobe reaches the order beside the PRB stream
  WAIT_FOR_READ: true;    -- false: a grid reopens at once, even while it is read

type
  Symbol: 0..SYMBOLS-1;
  Slot: 0..SLOTS-1;
  Grid: 0..1;
  Version: 0..1;
  Class: 0..3;
  Kind: enum { PRB, MARK };

  Message: record
    kind: Kind;
    slot: Slot;
    symbol: Symbol;
    version: Version;
    class: Class;
  end;

  Cell: record
    valid: boolean;
    version: Version;
  end;

  Content: array [Slot] of Cell;

  GridState: enum { FREE, FILL, READY, READING };
  OrderState: enum { IDLE, HOLDOFF, MOVE };

var
  -- sources stop for the deadlock check
  stopped: boolean;

  -- control
  control_valid: boolean;
  control_symbol: Symbol;

  -- ingress to order stream and the strobes beside it
  stream: array [0..CHANNEL+PENDING-1] of Message;
  stream_count: 0..CHANNEL+PENDING;
  strobes: array [0..PENDING-1] of Symbol;
  strobe_count: 0..PENDING;
  pending: 0..PENDING;

  -- order
  order_state: OrderState;
  filling_valid: boolean;
  filling_symbol: Symbol;
  filling_grid: Grid;
  target: Grid;
  move_accept: boolean;
  move_index: 0..SLOTS;
  grid_state: array [Grid] of GridState;
  grid: array [Grid] of Content;
  grid_symbol: array [Grid] of Symbol;
  staging: Content;
  staged_symbol: Symbol;
  list: array [0..SLOTS-1] of Slot;
  list_count: 0..SLOTS;

  -- read unit
  ready_queue: array [0..1] of Grid;
  ready_count: 0..2;

  -- expected contents, kept at classification
  expect_filling: Content;
  expect_staged: Content;
  closing: array [0..PENDING-1] of Content;
  closing_count: 0..PENDING;
  closed_symbol: array [0..CLOSED-1] of Symbol;
  closed_count: 0..CLOSED;

-- FUNCTIONS
procedure empty(var content: Content);
begin
  for s: Slot do
    content[s].valid := false;
    undefine content[s].version;
  endfor;
end;

procedure copy(var destination: Content; source: Content);
begin
  for s: Slot do
    if source[s].valid then
      destination[s] := source[s];
    else
      destination[s].valid := false;
      undefine destination[s].version;
    endif;
  endfor;
end;

procedure push_stream(kind: Kind; slot: Slot; symbol: Symbol; version: Version; class: Class);
begin
  assert stream_count < CHANNEL + PENDING "stream overflow";
  stream[stream_count].kind := kind;
  stream[stream_count].symbol := symbol;
  if kind = PRB then
    stream[stream_count].slot := slot;
    stream[stream_count].version := version;
    stream[stream_count].class := class;
  endif;
  stream_count := stream_count + 1;
end;

procedure pop_stream();
begin
  for i: 0..CHANNEL+PENDING-2 do
    if i + 1 < stream_count then
      stream[i] := stream[i+1];
    else
      undefine stream[i];
    endif;
  endfor;
  undefine stream[CHANNEL+PENDING-1];
  stream_count := stream_count - 1;
end;

procedure pop_strobe();
begin
  for i: 0..PENDING-1 do
    if i + 1 < strobe_count then
      strobes[i] := strobes[i+1];
    else
      undefine strobes[i];
    endif;
  endfor;
  strobe_count := strobe_count - 1;
end;

function prb_count(): 0..CHANNEL+PENDING;
var n: 0..CHANNEL+PENDING;
begin
  n := 0;
  for i: 0..CHANNEL+PENDING-1 do
    if i < stream_count then
      if stream[i].kind = PRB then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- ORDER: STROBE EVENT
procedure take_strobe(number: Symbol);
begin
  assert order_state = IDLE "strobe taken while busy";
  if filling_valid then
    assert grid_state[filling_grid] = FILL "closing a grid that is not filling";
    assert closing_count > 0 "order closes a grid that control did not close";
    for s: Slot do
      assert grid[filling_grid][s].valid = closing[0][s].valid "valid bit differs";
      if grid[filling_grid][s].valid then
        assert grid[filling_grid][s].version = closing[0][s].version "not the latest arrival";
      endif;
    endfor;
    for i: 0..PENDING-1 do
      if i + 1 < closing_count then
        copy(closing[i], closing[i+1]);
      else
        empty(closing[i]);
      endif;
    endfor;
    closing_count := closing_count - 1;
    grid_state[filling_grid] := READY;
    if ready_count = 2 then
      error "grid_ready with two grids already waiting";
    endif;
    ready_queue[ready_count] := filling_grid;
    ready_count := ready_count + 1;
    target := 1 - filling_grid;
    move_accept := number = (filling_symbol + 1) % SYMBOLS;
  else
    target := 0;
    move_accept := false;
  endif;
  filling_valid := true;
  filling_symbol := number;
  filling_grid := target;
  move_index := 0;
  if grid_state[target] = FREE | !WAIT_FOR_READ then
    grid_state[target] := FILL;
    grid_symbol[target] := number;
    empty(grid[target]);
    order_state := MOVE;
  else
    order_state := HOLDOFF;
  endif;
  pending := pending - 1;
end;

startstate
begin
  stopped := false;
  control_valid := false;
  undefine control_symbol;
  undefine stream;
  stream_count := 0;
  undefine strobes;
  strobe_count := 0;
  pending := 0;
  order_state := IDLE;
  filling_valid := false;
  undefine filling_symbol;
  filling_grid := 0;
  undefine target;
  move_accept := false;
  move_index := 0;
  for g: Grid do
    grid_state[g] := FREE;
    empty(grid[g]);
  endfor;
  empty(staging);
  undefine staged_symbol;
  undefine grid_symbol;
  undefine list;
  list_count := 0;
  undefine ready_queue;
  ready_count := 0;
  empty(expect_filling);
  empty(expect_staged);
  for i: 0..PENDING-1 do
    empty(closing[i]);
  endfor;
  closing_count := 0;
  undefine closed_symbol;
  closed_count := 0;
end;

-- CONTROL: STROBE
ruleset step: 0..2 do
  rule "strobe"
    !stopped & pending < PENDING & (control_valid | step = 0)
  ==>
  var number: Symbol;
  begin
    -- next, skipped or repeated number; the first strobe starts at 0
    if control_valid then
      number := (control_symbol + 1 + step) % SYMBOLS;
      if step = 2 then
        number := control_symbol;
      endif;
      assert closed_count < CLOSED "too many closed symbols";
      copy(closing[closing_count], expect_filling);
      closing_count := closing_count + 1;
      closed_symbol[closed_count] := control_symbol;
      closed_count := closed_count + 1;
      if number = (control_symbol + 1) % SYMBOLS then
        copy(expect_filling, expect_staged);
      else
        empty(expect_filling);
      endif;
    else
      number := 0;
    endif;
    empty(expect_staged);
    control_valid := true;
    control_symbol := number;
    pending := pending + 1;
    if MARK_IN_STREAM then
      push_stream(MARK, 0, number, 0, 0);
    else
      strobes[strobe_count] := number;
      strobe_count := strobe_count + 1;
    endif;
  end;
endruleset;

-- INGRESS: PRB COMPLETE
ruleset slot: Slot; offset: 0..SYMBOLS-1; version: Version do
  rule "prb complete"
    !stopped & prb_count() < CHANNEL & (offset < 2 | slot = 0) & (slot = 0 | version = 0) & (offset < 2 | version = 0)
  ==>
  var symbol: Symbol;
  var class: Class;
  begin
    if control_valid then
      symbol := (control_symbol + offset) % SYMBOLS;
      if offset = 0 then
        class := 0;
        expect_filling[slot].valid := true;
        expect_filling[slot].version := version;
      elsif offset = 1 then
        class := 1;
        expect_staged[slot].valid := true;
        expect_staged[slot].version := version;
      else
        class := 2;
      endif;
    else
      symbol := offset;
      class := 3;
    endif;
    push_stream(PRB, slot, symbol, version, class);
  end;
endruleset;

-- ORDER: PRB
rule "order takes prb"
  order_state = IDLE & stream_count > 0 & stream[0].kind = PRB
==>
var slot: Slot;
begin
  slot := stream[0].slot;
  switch stream[0].class
  case 0:
    if !filling_valid then
      error "filling PRB with no filling grid";
    endif;
    assert grid_state[filling_grid] = FILL "direct write into a grid that is not filling";
    assert grid_symbol[filling_grid] = stream[0].symbol "PRB of another symbol written";
    grid[filling_grid][slot].valid := true;
    grid[filling_grid][slot].version := stream[0].version;
  case 1:
    if !filling_valid then
      error "staged PRB with no filling symbol";
    endif;
    if list_count > 0 then
      assert staged_symbol = stream[0].symbol "staged PRBs of two symbols";
    endif;
    if !staging[slot].valid then
      list[list_count] := slot;
      list_count := list_count + 1;
    endif;
    staged_symbol := stream[0].symbol;
    staging[slot].valid := true;
    staging[slot].version := stream[0].version;
  else
  endswitch;
  pop_stream();
end;

-- ORDER: STROBE EVENT
rule "order takes strobe mark"
  MARK_IN_STREAM & order_state = IDLE & stream_count > 0 & stream[0].kind = MARK
==>
begin
  take_strobe(stream[0].symbol);
  pop_stream();
end;

rule "order takes strobe"
  !MARK_IN_STREAM & order_state = IDLE & strobe_count > 0
==>
begin
  take_strobe(strobes[0]);
  pop_strobe();
end;

rule "hold-off ends"
  order_state = HOLDOFF & grid_state[target] = FREE
==>
begin
  grid_state[target] := FILL;
  grid_symbol[target] := filling_symbol;
  empty(grid[target]);
  order_state := MOVE;
end;

rule "move entry"
  order_state = MOVE & move_index < list_count
==>
var slot: Slot;
begin
  slot := list[move_index];
  assert staging[slot].valid "listed slot not staged";
  if move_accept then
    assert staged_symbol = grid_symbol[target] "moved PRB of another symbol";
    assert grid_state[target] = FILL "move into a grid that is not filling";
    grid[target][slot] := staging[slot];
  endif;
  move_index := move_index + 1;
end;

rule "move done"
  order_state = MOVE & move_index = list_count
==>
begin
  empty(staging);
  undefine staged_symbol;
  undefine list;
  list_count := 0;
  move_index := 0;
  undefine target;
  move_accept := false;
  order_state := IDLE;
end;

-- READ UNIT
rule "read_start"
  ready_count > 0
  & grid_state[0] != READING & grid_state[1] != READING
==>
var g: Grid;
begin
  g := ready_queue[0];
  if grid_state[g] != READY then
    error "read_start for a grid that is not ready";
  endif;
  assert closed_count > 0 "grid read with no closed symbol";
  assert grid_symbol[g] = closed_symbol[0] "grids read out of closing order";
  for i: 0..CLOSED-2 do
    if i + 1 < closed_count then
      closed_symbol[i] := closed_symbol[i+1];
    else
      undefine closed_symbol[i];
    endif;
  endfor;
  undefine closed_symbol[CLOSED-1];
  closed_count := closed_count - 1;
  grid_state[g] := READING;
  if ready_count = 2 then
    ready_queue[0] := ready_queue[1];
  else
    undefine ready_queue[0];
  endif;
  undefine ready_queue[1];
  ready_count := ready_count - 1;
end;

ruleset g: Grid do
  rule "read_done"
    grid_state[g] = READING
  ==>
  begin
    grid_state[g] := FREE;
    empty(grid[g]);
    undefine grid_symbol[g];
  end;
endruleset;

-- PROPERTIES
invariant "one filling grid"
  !(grid_state[0] = FILL & grid_state[1] = FILL);

invariant "one grid_ready per closing strobe"
  closed_count = ready_count + pending - (!filling_valid & pending > 0 ? 1 : 0);

-- DEADLOCK
-- Once the sources stop, every step left consumes a message or ends a read,
-- so a state with no rule enabled short of rest is a deadlock.
function at_rest(): boolean;
begin
  return order_state = IDLE & stream_count = 0 & strobe_count = 0 & ready_count = 0
    & grid_state[0] != READING & grid_state[1] != READING;
end;

rule "sources stop"
  !stopped
==>
begin
  stopped := true;
end;

rule "rest"
  stopped & at_rest()
==>
begin
end;
