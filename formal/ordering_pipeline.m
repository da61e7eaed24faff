-- Ingress and ordering pipeline, one rule firing per clock edge.

const
  SYMBOLS: 3;             -- symbol numbers modulo 3: filling, staged, dropped
  SLOTS: 2;               -- PRB slots {AxC, PRB}
  MARKS: 2;               -- strobes waiting in the order
  CLOSED: 2;              -- closed symbols not yet read
  MARK_AT_PRB: true;      -- false: the order acts on the strobe register at once
  PROTECT_READY: true;    -- false: prb_ready may fall while ingress_hold is low
  DRAIN: 24;              -- edges from the sources stopping to rest

type
  Symbol: 0..SYMBOLS-1;
  Slot: 0..SLOTS-1;
  Grid: 0..1;
  Version: 0..1;
  Class: 0..3;
  Count: 0..MARKS;

  Prb: record
    valid: boolean;
    slot: Slot;
    symbol: Symbol;
    version: Version;
    class: Class;         -- class by the rule, kept for the check
  end;

  Cell: record
    valid: boolean;
    version: Version;
  end;

  Content: array [Slot] of Cell;

  GridState: enum { FREE, FILL, READY, READING };
  OrderState: enum { IDLE, HOLDOFF, MOVE };

var
  stopped: boolean;
  drain: 0..DRAIN;

  -- RULE STATE AT THE PORT
  rule_valid: boolean;
  rule_symbol: Symbol;
  expect_filling: Content;
  expect_staged: Content;
  closed: array [0..CLOSED-1] of Content;
  closed_symbol: array [0..CLOSED-1] of Symbol;
  closed_count: 0..CLOSED;

  -- CONTROL
  strobe: boolean;
  strobe_number: Symbol;
  filling_valid: boolean;
  filling_symbol: Symbol;

  -- INGRESS
  port: Prb;
  stage: Prb;
  stage_fresh: boolean;
  stage_class: Class;
  output: Prb;
  out_class: Class;

  -- ORDER HANDSHAKE AND MARKS
  hold: boolean;
  ready: boolean;
  marks_ahead: Count;     -- between port and stage
  marks_stage: Count;     -- between stage and output
  marks_order: Count;     -- past the output, not yet taken
  numbers: array [0..MARKS-1] of Symbol;
  number_count: 0..MARKS;

  -- ORDER STATE
  order_state: OrderState;
  order_valid: boolean;
  order_symbol: Symbol;
  fill: Grid;
  target: Grid;
  move_accept: boolean;
  move_issue: 0..SLOTS;
  list_read: boolean;     -- list word in flight
  list_index: 0..SLOTS-1;
  staging_read: boolean;  -- staging word in flight
  staging_slot: Slot;
  staging: Content;
  staged_symbol: Symbol;
  list: array [0..SLOTS-1] of Slot;
  list_count: 0..SLOTS;
  grid_state: array [Grid] of GridState;
  grid_symbol: array [Grid] of Symbol;

  -- GRID WRITE PORT AND HAND-OVER
  write_valid: boolean;
  write_grid: Grid;
  write_slot: Slot;
  write_version: Version;
  write_symbol: Symbol;
  grid: array [Grid] of Content;
  ready_pulse: boolean;
  ready_index: Grid;

  -- READ UNIT
  queue: array [0..1] of Grid;
  queue_count: 0..2;
  reading: boolean;
  reading_grid: Grid;
  start_pulse: boolean;
  done_pulse: boolean;
  done_grid: Grid;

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

procedure clear_prb(var p: Prb);
begin
  p.valid := false;
  undefine p.slot;
  undefine p.symbol;
  undefine p.version;
  undefine p.class;
end;

function classify(symbol: Symbol; valid: boolean; f: Symbol): Class;
begin
  if !valid then
    return 3;
  elsif symbol = f then
    return 0;
  elsif symbol = (f + 1) % SYMBOLS then
    return 1;
  else
    return 2;
  endif;
end;

function at_rest(): boolean;
begin
  return !port.valid & !stage.valid & !output.valid & !strobe
    & marks_ahead = 0 & marks_stage = 0 & marks_order = 0
    & order_state = IDLE & !write_valid & !ready_pulse
    & queue_count = 0 & !reading & !start_pulse & !done_pulse;
end;

startstate
begin
  stopped := false;
  drain := 0;
  rule_valid := false;
  undefine rule_symbol;
  empty(expect_filling);
  empty(expect_staged);
  for i: 0..CLOSED-1 do
    empty(closed[i]);
  endfor;
  undefine closed_symbol;
  closed_count := 0;
  strobe := false;
  undefine strobe_number;
  filling_valid := false;
  undefine filling_symbol;
  clear_prb(port);
  clear_prb(stage);
  stage_fresh := false;
  undefine stage_class;
  clear_prb(output);
  undefine out_class;
  hold := false;
  ready := true;
  marks_ahead := 0;
  marks_stage := 0;
  marks_order := 0;
  undefine numbers;
  number_count := 0;
  order_state := IDLE;
  order_valid := false;
  undefine order_symbol;
  fill := 1;
  undefine target;
  move_accept := false;
  move_issue := 0;
  list_read := false;
  undefine list_index;
  staging_read := false;
  undefine staging_slot;
  empty(staging);
  undefine staged_symbol;
  undefine list;
  list_count := 0;
  for g: Grid do
    grid_state[g] := FREE;
    empty(grid[g]);
  endfor;
  undefine grid_symbol;
  write_valid := false;
  undefine write_grid;
  undefine write_slot;
  undefine write_version;
  undefine write_symbol;
  ready_pulse := false;
  undefine ready_index;
  undefine queue;
  queue_count := 0;
  reading := false;
  undefine reading_grid;
  start_pulse := false;
  done_pulse := false;
  undefine done_grid;
end;

-- CLOCK EDGE
-- beat: 0 none, 1 to 5 a beat that completes a PRB: slot 0 filling in two
-- versions, slot 0 staged, slot 0 dropped, slot 1 staged;
-- step: 0 none, 1 next, 2 skipped, 3 repeated;
-- act: 0 none, 1 read_start, 2 read_done.
ruleset beat: 0..5; step: 0..3; act: 0..2 do
  rule "edge"
    (!stopped | beat = 0 & step = 0)
    & (rule_valid | step <= 1)
    & (step = 0 | number_count + (strobe ? 1 : 0) < MARKS & closed_count < CLOSED)
    & (act != 1 | queue_count > 0 & !reading & !start_pulse)
    & (act != 2 | reading & !start_pulse)
    & (!stopped | act = 1 | act = 2 | (queue_count = 0 | reading | start_pulse) & (!reading | start_pulse))
  ==>
  var tready: boolean;
  var advance: boolean;
  var accepted: boolean;
  var number: Symbol;
  var event_number: Symbol;
  var slot: Slot;
  var offset: 0..2;
  var version: Version;
  var class: Class;
  var handshake: boolean;
  var event: boolean;
  var next_port: Prb;
  var next_stage: Prb;
  var next_output: Prb;
  var next_out_class: Class;
  var take: Prb;
  var take_class: Class;
  var arriving: Count;
  var next_marks_ahead: Count;
  var next_marks_stage: Count;
  var next_marks_order: Count;
  var staging_word: boolean;
  var staged_slot: Slot;
  var next_hold: boolean;
  var busy: boolean;
  begin
    -- combinational values of the ending cycle
    tready := !hold;
    advance := !output.valid | ready;
    handshake := output.valid & ready;

    -- SOURCES: STROBE AND RULE STATE
    if step > 0 then
      if rule_valid then
        if step = 1 then
          number := (rule_symbol + 1) % SYMBOLS;
        elsif step = 2 then
          number := (rule_symbol + 2) % SYMBOLS;
        else
          number := rule_symbol;
        endif;
        assert closed_count < CLOSED "too many closed symbols";
        copy(closed[closed_count], expect_filling);
        closed_symbol[closed_count] := rule_symbol;
        closed_count := closed_count + 1;
        if number = (rule_symbol + 1) % SYMBOLS then
          copy(expect_filling, expect_staged);
        else
          empty(expect_filling);
        endif;
      else
        number := 0;
      endif;
      empty(expect_staged);
      rule_valid := true;
      rule_symbol := number;
    endif;

    -- SOURCES: BEAT AT THE PORT, CLASSIFIED BY THE RULE AT THIS EDGE
    clear_prb(next_port);
    accepted := beat > 0 & tready;
    if accepted then
      if beat <= 4 then
        slot := 0;
        offset := (beat - 1) / 2 + (beat = 4 ? 1 : 0);
        version := (beat = 2 | beat = 3) ? 1 : 0;
      else
        slot := 1;
        offset := 1;
        version := 0;
      endif;
      if rule_valid then
        class := classify((rule_symbol + offset) % SYMBOLS, true, rule_symbol);
        next_port.symbol := (rule_symbol + offset) % SYMBOLS;
      else
        class := 3;
        next_port.symbol := offset;
      endif;
      next_port.valid := true;
      next_port.slot := slot;
      next_port.version := version;
      next_port.class := class;
      if class = 0 then
        expect_filling[slot].valid := true;
        expect_filling[slot].version := version;
      elsif class = 1 then
        expect_staged[slot].valid := true;
        expect_staged[slot].version := version;
      endif;
    endif;

    -- INGRESS PIPELINE
    if port.valid & !advance then
      error "beat in the port register lost";
    endif;
    next_stage := stage;
    next_output := output;
    if output.valid then
      next_out_class := out_class;
    else
      undefine next_out_class;
    endif;
    if stage_fresh then
      class := classify(stage.symbol, filling_valid, filling_symbol);
    elsif stage.valid then
      class := stage_class;
    endif;
    if advance then
      next_output := stage;
      if stage.valid then
        next_out_class := class;
        assert class = stage.class "class differs from the rule";
      else
        undefine next_out_class;
      endif;
      next_stage := port;
      stage_fresh := port.valid;
      undefine stage_class;
    else
      if stage.valid then
        stage_class := class;
      endif;
      stage_fresh := false;
    endif;

    -- ORDER: MARKS
    -- A strobe register marks the boundary between the beat in the port
    -- register, which sees the new state, and the stage ahead of it.
    arriving := 0;
    if MARK_AT_PRB then
      if advance then
        arriving := marks_stage;
        next_marks_stage := marks_ahead + (strobe ? 1 : 0);
        next_marks_ahead := 0;
      else
        next_marks_stage := marks_stage;
        next_marks_ahead := marks_ahead + (strobe ? 1 : 0);
      endif;
    else
      arriving := strobe ? 1 : 0;
      next_marks_stage := 0;
      next_marks_ahead := 0;
    endif;
    next_marks_order := marks_order + arriving;
    if strobe then
      assert number_count < MARKS "strobe numbers overflow";
      numbers[number_count] := strobe_number;
      number_count := number_count + 1;
    endif;

    -- ORDER: HANDSHAKE
    if handshake then
      take := output;
      take_class := out_class;
      assert order_state = IDLE & marks_order = 0 "PRB taken while a strobe is pending";
      switch take_class
      case 0:
        assert order_valid "filling PRB with no filling grid";
        assert grid_symbol[fill] = take.symbol "PRB of another symbol written";
      case 1:
        assert order_valid "staged PRB with no filling symbol";
        if list_count > 0 then
          assert staged_symbol = take.symbol "staged slot overwritten before its move";
        endif;
        if !staging[take.slot].valid then
          list[list_count] := take.slot;
          list_count := list_count + 1;
        endif;
        staged_symbol := take.symbol;
        staging[take.slot].valid := true;
        staging[take.slot].version := take.version;
      else
      endswitch;
    endif;

    -- GRID WRITE LANDS
    if write_valid then
      if reading & reading_grid = write_grid then
        error "grid written while it is read";
      endif;
      grid[write_grid][write_slot].valid := true;
      grid[write_grid][write_slot].version := write_version;
    endif;

    -- ORDER: MOVE PIPELINE
    staging_word := staging_read;
    if staging_read then
      staged_slot := staging_slot;
    endif;
    write_valid := false;
    undefine write_grid;
    undefine write_slot;
    undefine write_version;
    undefine write_symbol;
    if staging_word then
      assert staging[staged_slot].valid "listed slot not staged";
      assert staged_symbol = grid_symbol[target] "moved PRB of another symbol";
      write_valid := true;
      write_grid := target;
      write_slot := staged_slot;
      write_version := staging[staged_slot].version;
      write_symbol := staged_symbol;
    endif;
    staging_read := list_read;
    if list_read then
      staging_slot := list[list_index];
    else
      undefine staging_slot;
    endif;
    list_read := false;
    undefine list_index;
    if handshake & take_class = 0 then
      assert !staging_word "direct and moved write in one edge";
      write_valid := true;
      write_grid := fill;
      write_slot := take.slot;
      write_version := take.version;
      write_symbol := take.symbol;
    endif;

    -- READ UNIT
    if ready_pulse then
      assert queue_count < 2 "grid_ready with two grids waiting";
      queue[queue_count] := ready_index;
      queue_count := queue_count + 1;
    endif;
    ready_pulse := false;
    undefine ready_index;
    if start_pulse then
      grid_state[reading_grid] := READING;
    endif;
    if done_pulse then
      grid_state[done_grid] := FREE;
      undefine grid_symbol[done_grid];
      empty(grid[done_grid]);
    endif;
    start_pulse := false;
    done_pulse := false;
    undefine done_grid;
    if act = 1 then
      reading := true;
      reading_grid := queue[0];
      assert grid_state[reading_grid] = READY "read_start for a grid that is not ready";
      assert closed_count > 0 "grid read with no closed symbol";
      assert grid_symbol[reading_grid] = closed_symbol[0] "grids read out of closing order";
      for s: Slot do
        assert grid[reading_grid][s].valid = closed[0][s].valid "valid bit differs";
        if grid[reading_grid][s].valid then
          assert grid[reading_grid][s].version = closed[0][s].version "not the latest arrival";
        endif;
      endfor;
      for i: 0..CLOSED-2 do
        if i + 1 < closed_count then
          copy(closed[i], closed[i+1]);
          closed_symbol[i] := closed_symbol[i+1];
        else
          empty(closed[i]);
          undefine closed_symbol[i];
        endif;
      endfor;
      empty(closed[CLOSED-1]);
      undefine closed_symbol[CLOSED-1];
      closed_count := closed_count - 1;
      if queue_count = 2 then
        queue[0] := queue[1];
      else
        undefine queue[0];
      endif;
      undefine queue[1];
      queue_count := queue_count - 1;
      start_pulse := true;
    elsif act = 2 then
      done_pulse := true;
      done_grid := reading_grid;
      reading := false;
      undefine reading_grid;
    endif;

    -- ORDER: STATE
    event := false;
    if order_state = IDLE & marks_order > 0 then
      event := true;
      next_marks_order := next_marks_order - 1;
      event_number := numbers[0];
      for i: 0..MARKS-1 do
        if i + 1 < number_count then
          numbers[i] := numbers[i+1];
        else
          undefine numbers[i];
        endif;
      endfor;
      number_count := number_count - 1;
      if order_valid then
        grid_state[fill] := READY;
        ready_pulse := true;
        ready_index := fill;
        move_accept := event_number = (order_symbol + 1) % SYMBOLS;
      else
        move_accept := false;
      endif;
      order_valid := true;
      order_symbol := event_number;
      target := 1 - fill;
      fill := 1 - fill;
      move_issue := 0;
      order_state := HOLDOFF;
    endif;
    if order_state = HOLDOFF & grid_state[target] = FREE & !event then
      grid_state[target] := FILL;
      grid_symbol[target] := order_symbol;
      empty(grid[target]);
      order_state := MOVE;
    elsif order_state = MOVE & !event then
      if !move_accept | move_issue = list_count then
        if !list_read & !staging_read then
          empty(staging);
          undefine staged_symbol;
          undefine list;
          list_count := 0;
          move_issue := 0;
          move_accept := false;
          undefine target;
          order_state := IDLE;
        endif;
      else
        list_read := true;
        list_index := move_issue;
        move_issue := move_issue + 1;
      endif;
    endif;

    -- ORDER: HOLD AND READY
    busy := order_state != IDLE | next_marks_order > 0;
    next_hold := step > 0 | strobe | next_marks_ahead > 0 | next_marks_stage > 0 | busy;
    if PROTECT_READY then
      ready := !busy | !hold;
    else
      ready := !busy;
    endif;
    hold := next_hold;

    -- CONTROL REGISTERS
    if strobe then
      filling_valid := true;
      filling_symbol := strobe_number;
    endif;
    strobe := step > 0;
    if step > 0 then
      strobe_number := number;
    else
      undefine strobe_number;
    endif;

    -- REGISTER UPDATE
    port := next_port;
    stage := next_stage;
    output := next_output;
    if output.valid then
      out_class := next_out_class;
    else
      undefine out_class;
    endif;
    if !stage.valid then
      stage_fresh := false;
      undefine stage_class;
    endif;
    marks_ahead := next_marks_ahead;
    marks_stage := next_marks_stage;
    marks_order := next_marks_order;
    if handshake & !advance then
      error "handshake without advance";
    endif;
    if stopped & !at_rest() then
      if drain = DRAIN then
        error "no rest after the sources stopped";
      endif;
      drain := drain + 1;
    endif;
  end;
endruleset;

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

invariant "one filling grid"
  !(grid_state[0] = FILL & grid_state[1] = FILL);
