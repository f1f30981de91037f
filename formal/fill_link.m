-- SIZES AND SWITCHES

const
  SLOTS: 4;                      -- fill buffer beat slots, also the credits after reset
  ENTRIES: 2;                    -- pending buffer entries
  ROWS: 3;                       -- miss table lines
  RESETS: 1;                     -- block resets per run
  FAULT_RESET_CREDIT: false;     -- credits owed before a reset are still pulsed after it
  FAULT_SHORT_RESET: false;      -- reset ends while a beat or a credit pulse is still on the link

-- TYPES

type
  Line: scalarset(4);
  Beat: 0..1;
  Entry: 0..ENTRIES-1;
  Row: 0..ROWS-1;
  Depth: 0..ROWS;
  Slot: 0..SLOTS-1;
  Credit: 0..SLOTS;
  Owed: 0..2*SLOTS;
  MissState: enum { QUEUED, ISSUED, SENT, PART, FULL };

  Miss: record
    line: Line;
    state: MissState;
  end;

  Pending: record
    valid: boolean;
    need: array[Line] of boolean;
    got: array[Line] of array[Beat] of boolean;
  end;

  BufferSlot: record
    valid: boolean;
    line: Line;                  -- line the block files the beat under
    source: Line;                -- line the L1 answered
    beat: Beat;
  end;

  Wire: record
    valid: boolean;
    line: Line;
    beat: Beat;
  end;

-- STATE

var
  resetting: boolean;
  resets: 0..RESETS;

  table: array[Row] of Miss;     -- request order, rows 0 to rows-1 in use
  rows: Depth;
  entries: array[Entry] of Pending;
  buffer: array[Slot] of BufferSlot;
  owed: Owed;                    -- credit pulses not yet sent
  pulse: boolean;                -- fill_rsp_credit on its way to the L1

  credits: Credit;
  queue: array[Row] of Line;     -- requests taken by the L1, oldest first
  queued: Depth;
  next_beat: Beat;               -- beat of the oldest request that the L1 sends next
  response: Wire;

-- HELPERS

function in_table(l: Line): boolean;
begin
  for r: Row do
    if r < rows then
      if table[r].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function line_full(l: Line): boolean;
begin
  for r: Row do
    if r < rows then
      if table[r].line = l & table[r].state = FULL then
        return true;
      end;
    end;
  end;
  return false;
end;

function in_queue(l: Line): boolean;
begin
  for q: Row do
    if q < queued then
      if queue[q] = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function beats_owed_by_link(l: Line): 0..8;
var n: 0..8;
begin
  n := 0;
  for s: Slot do
    if buffer[s].valid then
      if buffer[s].source = l then
        n := n + 1;
      end;
    end;
  end;
  if response.valid then
    if response.line = l then
      n := n + 1;
    end;
  end;
  for q: Row do
    if q < queued then
      if queue[q] = l then
        if q = 0 & next_beat = 1 then
          n := n + 1;
        else
          n := n + 2;
        end;
      end;
    end;
  end;
  return n;
end;

function used_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if buffer[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function complete(e: Entry): boolean;
begin
  return forall l: Line do
    entries[e].need[l] -> (entries[e].got[l][0] & entries[e].got[l][1])
  end;
end;

procedure clear_entry(e: Entry);
begin
  entries[e].valid := false;
  undefine entries[e].need;
  undefine entries[e].got;
end;

procedure clear_slot(s: Slot);
begin
  buffer[s].valid := false;
  undefine buffer[s].line;
  undefine buffer[s].source;
  undefine buffer[s].beat;
end;

procedure clear_response();
begin
  response.valid := false;
  undefine response.line;
  undefine response.beat;
end;

-- Words are captured only from a whole line, and every word exactly once.
procedure capture(e: Entry; l: Line);
begin
  for s: Slot do
    if buffer[s].valid then
      if buffer[s].line = l then
        assert buffer[s].source = l "captured word from another line";
        assert !entries[e].got[l][buffer[s].beat] "pending word written twice";
        entries[e].got[l][buffer[s].beat] := true;
      end;
    end;
  end;
end;

procedure request_line(l: Line);
begin
  assert !in_table(l) & !in_queue(l) & beats_owed_by_link(l) = 0 "line requested twice";
  assert rows < ROWS "miss table overrun";
  table[rows].line := l;
  table[rows].state := QUEUED;
  rows := rows + 1;
end;

procedure reset_block();
begin
  for e: Entry do
    clear_entry(e);
  end;
  for r: Row do
    undefine table[r];
  end;
  rows := 0;
  if FAULT_RESET_CREDIT then
    owed := owed + used_slots();
  else
    owed := 0;
  end;
  for s: Slot do
    clear_slot(s);
  end;
end;

procedure reset_link();
begin
  credits := SLOTS;
  for q: Row do
    undefine queue[q];
  end;
  queued := 0;
  next_beat := 0;
end;

-- START

startstate "after reset"
begin
  resetting := false;
  resets := RESETS;
  owed := 0;
  pulse := false;
  for s: Slot do
    clear_slot(s);
  end;
  reset_block();
  reset_link();
  clear_response();
end;

-- LOOKUPS AND PENDING BUFFER

-- A lookup that misses takes a free entry, and only then requests the lines
-- that are neither in the miss table nor in the fill buffer.
ruleset first: Line; second: Line do
  rule "lookup misses"
    !resetting & exists e: Entry do !entries[e].valid end
  ==>
  var
    e: Entry;
    found: boolean;
    fresh: 0..2;
  begin
    fresh := 0;
    if !in_table(first) then
      fresh := fresh + 1;
    end;
    if second != first & !in_table(second) then
      fresh := fresh + 1;
    end;

    if rows + fresh <= ROWS then
      found := false;
      for f: Entry do
        if !found & !entries[f].valid then
          e := f;
          found := true;
        end;
      end;

      entries[e].valid := true;
      for l: Line do
        entries[e].need[l] := (l = first | l = second);
        entries[e].got[l][0] := false;
        entries[e].got[l][1] := false;
      end;

      for l: Line do
        if entries[e].need[l] then
          if line_full(l) then
            capture(e, l);
          elsif !in_table(l) then
            request_line(l);
          end;
        end;
      end;
    end;
  end;
end;

ruleset e: Entry do
  rule "entry launches"
    !resetting & entries[e].valid
  ==>
  begin
    if complete(e) then
      clear_entry(e);
    end;
  end;
end;

-- FILL REQUESTS

rule "request register loads"
  !resetting & !exists r: Row do r < rows & table[r].state = ISSUED end
==>
var done: boolean;
begin
  done := false;
  for r: Row do
    if !done & r < rows then
      if table[r].state = QUEUED then
        table[r].state := ISSUED;
        done := true;
      end;
    end;
  end;
end;

rule "L1 takes the request"
  !resetting & exists r: Row do r < rows & table[r].state = ISSUED end
==>
begin
  for r: Row do
    if r < rows then
      if table[r].state = ISSUED then
        assert queued < ROWS "request beyond the L1 queue";
        queue[queued] := table[r].line;
        queued := queued + 1;
        table[r].state := SENT;
      end;
    end;
  end;
end;

-- FILL RESPONSES

rule "L1 sends a beat"
  !resetting & queued > 0 & credits > 0 & !response.valid
==>
begin
  response.valid := true;
  response.line := queue[0];
  response.beat := next_beat;
  credits := credits - 1;
  if next_beat = 0 then
    next_beat := 1;
  else
    next_beat := 0;
    for q: Row do
      if q + 1 < queued then
        queue[q] := queue[q + 1];
      end;
    end;
    queued := queued - 1;
    undefine queue[queued];
  end;
end;

rule "block takes a beat"
  response.valid
==>
var
  r: Row;
  found: boolean;
  s: Slot;
  expected: Beat;
begin
  if !resetting then
    found := false;
    for q: Row do
      if !found & q < rows then
        if table[q].state = SENT | table[q].state = PART then
          r := q;
          found := true;
        end;
      end;
    end;
    if !found then
      error "beat without an outstanding request";
    end;

    if table[r].state = PART then
      expected := 1;
    else
      expected := 0;
    end;
    if response.beat != expected then
      error "beat out of order";
    end;

    found := false;
    for f: Slot do
      if !found & !buffer[f].valid then
        s := f;
        found := true;
      end;
    end;
    if !found then
      error "beat without a free slot";
    end;

    buffer[s].valid := true;
    buffer[s].line := table[r].line;
    buffer[s].source := response.line;
    buffer[s].beat := response.beat;

    if expected = 0 then
      table[r].state := PART;
    else
      table[r].state := FULL;
      for e: Entry do
        if entries[e].valid then
          if entries[e].need[table[r].line] & !entries[e].got[table[r].line][0] then
            capture(e, table[r].line);
          end;
        end;
      end;
    end;
  end;
  clear_response();
end;

-- LINE RETIRE AND CREDITS

-- The oldest line leaves the fill buffer once it is captured and then
-- installed or dropped, and both of its slots are returned as credits.
rule "line retires"
  !resetting & rows > 0
==>
var l: Line;
begin
  if table[0].state = FULL then
    l := table[0].line;
    for e: Entry do
      if entries[e].valid then
        if entries[e].need[l] then
          assert entries[e].got[l][0] & entries[e].got[l][1] "line retired before capture";
        end;
      end;
    end;
    for s: Slot do
      if buffer[s].valid then
        if buffer[s].line = l then
          clear_slot(s);
          owed := owed + 1;
        end;
      end;
    end;
    for r: Row do
      if r + 1 < rows then
        table[r] := table[r + 1];
      end;
    end;
    rows := rows - 1;
    undefine table[rows];
  end;
end;

rule "credit pulse"
  !resetting & owed > 0 & !pulse
==>
begin
  owed := owed - 1;
  pulse := true;
end;

rule "L1 takes the credit"
  pulse
==>
begin
  if !resetting then
    assert credits < SLOTS "credits beyond the fill buffer slots";
    credits := credits + 1;
  end;
  pulse := false;
end;

-- RESET

-- The L1 is reset with the block, and the link drops what crosses it while
-- rst_n is low.
rule "reset asserts"
  !resetting & resets > 0
==>
begin
  resetting := true;
  resets := resets - 1;
  reset_block();
  reset_link();
end;

rule "reset ends"
  resetting & (FAULT_SHORT_RESET | (!response.valid & !pulse))
==>
begin
  resetting := false;
end;

-- PROPERTIES

invariant "credit conservation"
  resetting | credits + used_slots() + owed
              + (response.valid ? 1 : 0) + (pulse ? 1 : 0) = SLOTS;

invariant "no lost or duplicated beat"
  resetting | forall l: Line do
    beats_owed_by_link(l) =
      (exists r: Row do
         r < rows & table[r].line = l
         & (table[r].state = SENT | table[r].state = PART | table[r].state = FULL)
       end ? 2 : 0)
  end;

invariant "waiting line is in the miss table"
  forall e: Entry do
    entries[e].valid -> forall l: Line do
      (entries[e].need[l] & !(entries[e].got[l][0] & entries[e].got[l][1])) -> in_table(l)
    end
  end;

liveness "pending buffer drains"
  forall e: Entry do !entries[e].valid end;

-- SCENARIOS THAT MUST BE REACHED

cover "fill buffer full" used_slots() = SLOTS;

cover "L1 waits for a credit"
  queued > 0 & credits = 0 & !response.valid;

cover "miss table full" rows = ROWS;

cover "gap between the beats of a line"
  exists r: Row do r < rows & table[r].state = PART end & !response.valid;

cover "two entries wait on one line"
  exists l: Line do
    forall e: Entry do entries[e].valid & entries[e].need[l] & !entries[e].got[l][0] end
  end;

cover "reset with a beat and a credit on the link"
  resetting & response.valid & pulse;

cover "lookup captures from the fill buffer"
  exists e: Entry do exists l: Line do
    entries[e].valid & entries[e].need[l] & entries[e].got[l][0] & line_full(l)
    & !(forall f: Entry do entries[f].valid end)
  end end;
