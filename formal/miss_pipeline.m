-- SIZES AND SWITCHES

const
  ENTRIES: 2;                    -- pending buffer entries
  ROWS: 2;                       -- miss table lines
  BUFFER_LINES: 2;               -- fill buffer lines (4 beat slots)
  OTHER_STALLS: true;            -- stalls from bank conflicts and returns
  LOOKUPS: 4;                    -- lookups per run
  DRAIN_CHECK: false;            -- check that the stall ends and the buffer drains
  FAULT_SHARED_LAUNCH: false;    -- one launch register for both slot parities
  FAULT_STALE_COMPARE: false;    -- installs are not forwarded to a finished compare
  FAULT_FREE_TAG_CYCLE: false;   -- a free-cycle install ignores the tag read in its second cycle

-- TYPES

type
  Line: scalarset(3);
  Way: scalarset(2);
  Pick: 0..1;                    -- line slot of a lookup, read in AG2 phase 0 and phase 1
  Pass: 0..1;
  Beat: 0..1;
  Phase: 0..1;
  Entry: 0..ENTRIES-1;
  Row: 0..ROWS-1;
  Depth: 0..ROWS;
  Owed: 0..8;
  Policy: enum { WAIT, FREE, STALL };
  InstallState: enum { IDLE, SECOND };

  Lookup: record
    valid: boolean;
    used: array[Pick] of boolean;
    line: array[Pick] of Line;
    read: array[Pick] of boolean;      -- tag read taken
    hit: array[Pick] of boolean;       -- compare result, forwarded
    way: array[Pick] of Way;
    has_entry: boolean;
    entry: Entry;
    launch: boolean;                   -- the slot carries a launched entry
  end;

  Pending: record
    valid: boolean;
    used: array[Pick] of boolean;
    line: array[Pick] of Line;
    from_bank: array[Pick] of boolean; -- words come from the lookup's own bank passes
    got: array[Pick] of array[Pass] of boolean;
  end;

  Miss: record
    line: Line;
    arrived: boolean;                  -- whole line in the fill buffer
  end;

  TagWay: record
    valid: boolean;
    line: Line;
  end;

-- STATE

var
  phase: Phase;
  stall: boolean;
  parity: Phase;                       -- parity of the slot in TCMP

  ag2: Lookup;
  tcmp: Lookup;
  bank: Lookup;
  fh_result: boolean;

  tags: array[Way] of TagWay;
  rows_of: array[Way] of array[Beat] of Line;   -- line whose words each bank row holds

  entries: array[Entry] of Pending;
  launch_busy: array[Phase] of boolean;
  table: array[Row] of Miss;           -- request order
  rows: Depth;

  install: InstallState;
  install_way: Way;
  install_free: boolean;               -- second cycle is a free cycle, no stall held
  install_ask: boolean;                -- the sequencer has asked for the stall

  owed: Owed;                          -- results not yet delivered
  left: 0..LOOKUPS;                    -- lookups still to be issued

-- HELPERS

procedure clear_lookup(var l: Lookup);
begin
  l.valid := false;
  undefine l.used;
  undefine l.line;
  undefine l.read;
  undefine l.hit;
  undefine l.way;
  l.has_entry := false;
  undefine l.entry;
  l.launch := false;
end;

procedure clear_entry(e: Entry);
begin
  entries[e].valid := false;
  undefine entries[e].used;
  undefine entries[e].line;
  undefine entries[e].from_bank;
  undefine entries[e].got;
end;

function misses(l: Lookup): boolean;
begin
  return l.valid & exists j: Pick do l.used[j] & l.read[j] & !l.hit[j] end;
end;

function reads_banks(l: Lookup): boolean;
begin
  return l.valid & exists j: Pick do l.used[j] & l.read[j] & l.hit[j] end;
end;

function protects(l: Lookup; w: Way): boolean;
begin
  return l.valid & exists j: Pick do l.used[j] & l.read[j] & l.hit[j] & l.way[j] = w end;
end;

function in_table(l: Line): boolean;
begin
  return exists r: Row do r < rows & table[r].line = l end;
end;

function arrived(l: Line): boolean;
begin
  return exists r: Row do r < rows & table[r].line = l & table[r].arrived end;
end;

function buffered(): 0..ROWS;
var n: 0..ROWS;
begin
  n := 0;
  for r: Row do
    if r < rows then
      if table[r].arrived then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function fresh_lines(l: Lookup): 0..2;
var n: 0..2;
begin
  n := 0;
  for j: Pick do
    if l.used[j] & !l.hit[j] & !in_table(l.line[j]) then
      n := n + 1;
    end;
  end;
  return n;
end;

function complete(e: Entry): boolean;
begin
  return entries[e].valid & forall j: Pick do
    entries[e].used[j] -> (entries[e].got[j][0] & entries[e].got[j][1])
  end;
end;

function held_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if entries[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_entry(): boolean;
begin
  return exists e: Entry do !entries[e].valid end;
end;

function any_complete(): boolean;
begin
  return exists e: Entry do complete(e) end;
end;

function register_of(p: Phase): Phase;
begin
  if FAULT_SHARED_LAUNCH then
    return 0;
  end;
  return p;
end;

-- A slot leaves FH free when it holds no lookup or a lookup that misses.
function can_launch(): boolean;
begin
  return phase = 1 & !tcmp.launch & (!tcmp.valid | misses(tcmp))
         & any_complete() & !launch_busy[register_of(parity)];
end;

function can_take(): boolean;
begin
  return (free_entry() | can_launch()) & rows + fresh_lines(tcmp) <= ROWS;
end;

function waits_for_entry(): boolean;
begin
  return phase = 1 & misses(tcmp) & !tcmp.has_entry;
end;

procedure write_word(e: Entry; j: Pick; p: Pass);
begin
  assert entries[e].valid "word written into a free entry";
  assert !entries[e].got[j][p] "pending word written twice";
  entries[e].got[j][p] := true;
end;

procedure capture(e: Entry; l: Line);
begin
  for j: Pick do
    if entries[e].used[j] & !entries[e].from_bank[j] then
      if entries[e].line[j] = l then
        write_word(e, j, 0);
        write_word(e, j, 1);
      end;
    end;
  end;
end;

procedure capture_waiting(e: Entry; l: Line);
begin
  for j: Pick do
    if entries[e].used[j] & !entries[e].from_bank[j] then
      if entries[e].line[j] = l & !entries[e].got[j][0] then
        write_word(e, j, 0);
        write_word(e, j, 1);
      end;
    end;
  end;
end;

procedure request_line(l: Line);
begin
  assert !in_table(l) "line requested twice";
  assert rows < ROWS "miss table overrun";
  table[rows].line := l;
  table[rows].arrived := false;
  rows := rows + 1;
end;

procedure retire_head();
begin
  for r: Row do
    if r + 1 < rows then
      table[r] := table[r + 1];
    end;
  end;
  rows := rows - 1;
  undefine table[rows];
end;

-- Tag read of line slot j, taken at the edge from the SRAM contents before it.
procedure read_tags(var l: Lookup; j: Pick);
begin
  l.read[j] := true;
  l.hit[j] := false;
  undefine l.way[j];
  for w: Way do
    if tags[w].valid & tags[w].line = l.line[j] then
      l.hit[j] := true;
      l.way[j] := w;
    end;
  end;
end;

procedure forward_clear(var l: Lookup; w: Way);
begin
  if l.valid & !l.has_entry then
    for j: Pick do
      if l.used[j] & l.read[j] then
        if l.hit[j] & l.way[j] = w then
          l.hit[j] := false;
          undefine l.way[j];
        end;
      end;
    end;
  end;
end;

procedure forward_write(var l: Lookup; w: Way; f: Line);
begin
  if l.valid & !l.has_entry then
    for j: Pick do
      if l.used[j] & l.read[j] then
        if l.line[j] = f then
          l.hit[j] := true;
          l.way[j] := w;
        end;
      end;
    end;
  end;
end;

-- A lookup that takes an entry searches the miss table and the fill buffer
-- again with its current, forwarded compare results.
procedure take_entry();
var
  e: Entry;
  found: boolean;
begin
  found := false;
  for f: Entry do
    if !found & !entries[f].valid then
      e := f;
      found := true;
    end;
  end;
  assert found "no free entry";

  entries[e].valid := true;
  for j: Pick do
    entries[e].used[j] := tcmp.used[j];
    if tcmp.used[j] then
      entries[e].line[j] := tcmp.line[j];
      entries[e].from_bank[j] := tcmp.hit[j];
      entries[e].got[j][0] := false;
      entries[e].got[j][1] := false;
    else
      undefine entries[e].line[j];
      undefine entries[e].from_bank[j];
      undefine entries[e].got[j];
    end;
  end;
  tcmp.has_entry := true;
  tcmp.entry := e;

  for j: Pick do
    if tcmp.used[j] & !tcmp.hit[j] then
      if arrived(tcmp.line[j]) then
        if !entries[e].got[j][0] then
          capture(e, tcmp.line[j]);
        end;
      elsif !in_table(tcmp.line[j]) then
        request_line(tcmp.line[j]);
      end;
    end;
  end;
end;

procedure launch_entry();
var
  e: Entry;
  found: boolean;
begin
  found := false;
  for f: Entry do
    if !found & complete(f) then
      e := f;
      found := true;
    end;
  end;
  clear_entry(e);
  launch_busy[register_of(parity)] := true;
  tcmp.launch := true;
end;

-- Bank pass p of lookup l: hit words must come from the line that its compare found.
procedure read_banks(var l: Lookup; p: Pass);
begin
  for j: Pick do
    if l.valid & l.used[j] & l.hit[j] then
      assert rows_of[l.way[j]][0] = l.line[j] & rows_of[l.way[j]][1] = l.line[j]
        "bank words of another line";
      if l.has_entry then
        write_word(l.entry, j, p);
      end;
    end;
  end;
end;

-- START

startstate "after reset"
begin
  phase := 0;
  stall := false;
  parity := 0;
  clear_lookup(ag2);
  clear_lookup(tcmp);
  clear_lookup(bank);
  fh_result := false;
  for w: Way do
    tags[w].valid := false;
    undefine tags[w].line;
    undefine rows_of[w];
  end;
  for e: Entry do
    clear_entry(e);
  end;
  for p: Phase do
    launch_busy[p] := false;
  end;
  for r: Row do
    undefine table[r];
  end;
  rows := 0;
  install := IDLE;
  undefine install_way;
  install_free := false;
  install_ask := false;
  owed := 0;
  left := LOOKUPS;
end;

-- CLOCK EDGE

-- One rule is one rising edge. The parameters are the choices of the
-- environment: a new lookup and its lines, a fill that completes, the
-- install sequencer's policy and victim preference, and a stall from a cause
-- outside the miss path (bank conflict or return).
procedure clock(incoming: Lookup; fill: boolean; policy: Policy; second_choice: boolean; other: boolean);
var
  frozen: boolean;
  tag_read: boolean;
  bank_read: boolean;
  next_tag_read: boolean;
  next_bank_read: boolean;
  head: Line;
  start: boolean;
  way: Way;
  found: boolean;
  drop: boolean;
  finish: boolean;
  fill_line: Line;
  fill_now: boolean;
begin
  frozen := stall;

  -- SRAM USE AT THIS EDGE AND THE NEXT
  tag_read := !frozen & ag2.valid & ag2.used[phase];
  if phase = 1 then
    bank_read := !frozen & reads_banks(tcmp);
    next_bank_read := reads_banks(tcmp);
    next_tag_read := incoming.valid;
  else
    bank_read := !frozen & reads_banks(bank);
    next_bank_read := reads_banks(tcmp);
    next_tag_read := ag2.valid & ag2.used[1];
  end;

  -- INSTALL SEQUENCER DECISION
  start := false;
  drop := false;
  finish := install = SECOND;
  if install = IDLE & rows > 0 & (policy != WAIT | install_ask) then
    if table[0].arrived then
      head := table[0].line;
      found := false;
      for w: Way do
        if !protects(tcmp, w) & !protects(bank, w) then
          if !found | second_choice then
            way := w;
          end;
          found := true;
        end;
      end;

      if frozen then
        if found then
          start := true;
          install_free := false;
        else
          drop := true;
          install_ask := false;
          cover "line dropped" true;
        end;
      elsif policy = FREE & found & !bank_read & !next_bank_read
            & (FAULT_FREE_TAG_CYCLE | !next_tag_read) then
        start := true;
        install_free := true;
        cover "install in free cycles" true;
      elsif policy = STALL then
        install_ask := true;
      end;
      if !frozen & policy = FREE & found & !bank_read & !next_bank_read & next_tag_read then
        cover "free bank cycles with a tag read in the second" true;
      end;
    end;
  end;

  -- INSTALL SECOND CYCLE: BEAT 1, TAG WRITE, RETIRE
  if finish then
    assert !bank_read "bank port used by a lookup and an install";
    assert !tag_read "tag port used by a read and an install";
    head := table[0].line;
    for w: Way do
      if w != install_way then
        assert !(tags[w].valid & tags[w].line = head) "line resident in two ways";
      end;
    end;
    tags[install_way].valid := true;
    tags[install_way].line := head;
    rows_of[install_way][1] := head;
  end;

  -- INSTALL FIRST CYCLE: BEAT 0, VICTIM INVALID
  if start then
    assert !bank_read "bank port used by a lookup and an install";
    tags[way].valid := false;
    undefine tags[way].line;
    rows_of[way][0] := head;
    install_ask := false;
  end;

  -- TCMP SECOND CYCLE: LAUNCH AND ENTRY
  if can_launch() then
    if frozen & waits_for_entry() & !free_entry() then
      cover "stalled lookup swaps with a complete entry" true;
    end;
    launch_entry();
  end;
  if waits_for_entry() then
    if free_entry() & rows + fresh_lines(tcmp) <= ROWS then
      take_entry();
    end;
  end;

  -- PIPELINE
  if !frozen then
    if ag2.valid & ag2.used[phase] then
      read_tags(ag2, phase);
    end;

    if phase = 1 then
      assert !waits_for_entry() "lookup left TCMP without an entry";
      read_banks(tcmp, 0);
      if fh_result then
        owed := owed - 1;
      end;
      assert !(bank.launch & bank.valid & !bank.has_entry) "two results in one slot";
      fh_result := bank.launch | (bank.valid & !bank.has_entry);
      if bank.valid & !bank.has_entry then
        assert !misses(bank) "missed lookup sent to FH";
      end;
      if bank.launch then
        launch_busy[register_of(1 - parity)] := false;
      end;
      bank := tcmp;
      tcmp := ag2;
      ag2 := incoming;
      if incoming.valid then
        owed := owed + 1;
        left := left - 1;
      end;
      parity := 1 - parity;
      phase := 0;
    else
      read_banks(bank, 1);
      phase := 1;
    end;
  end;

  -- INSTALL FORWARDING
  if start then
    forward_clear(ag2, way);
    if !(FAULT_STALE_COMPARE & frozen & phase = 1) then
      forward_clear(tcmp, way);
    end;
    install := SECOND;
    install_way := way;
  end;
  if finish then
    forward_write(ag2, install_way, head);
    if !(FAULT_STALE_COMPARE & frozen & phase = 1) then
      if frozen & waits_for_entry() & exists j: Pick do tcmp.used[j] & tcmp.line[j] = head end then
        cover "install forwarded to a finished compare" true;
      end;
      forward_write(tcmp, install_way, head);
    end;
  end;

  -- FILL BUFFER: ARRIVAL, CAPTURE, RETIRE
  fill_now := false;
  if fill & buffered() < BUFFER_LINES then
    for r: Row do
      if !fill_now & r < rows then
        if !table[r].arrived then
          table[r].arrived := true;
          fill_line := table[r].line;
          fill_now := true;
        end;
      end;
    end;
  end;
  if fill_now then
    for e: Entry do
      if entries[e].valid then
        capture_waiting(e, fill_line);
      end;
    end;
  end;
  if finish | drop then
    retire_head();
  end;
  if finish then
    install := IDLE;
    undefine install_way;
    install_free := false;
  end;

  -- STALL FOR THE NEXT CYCLE
  stall := other | install_ask | (install = SECOND & !install_free)
           | (waits_for_entry() & !can_take());
end;

-- Choices that cannot change the outcome of an edge are left out.
function useful(fill: boolean; policy: Policy; second_choice: boolean; other: boolean): boolean;
begin
  return (OTHER_STALLS | !other)
         & (!fill | exists r: Row do r < rows & !table[r].arrived end)
         & (policy = WAIT | (install = IDLE & rows > 0 & table[0].arrived))
         & (!second_choice | policy != WAIT);
end;

ruleset fill: boolean; policy: Policy; second_choice: boolean; other: boolean do
  rule "edge"
    useful(fill, policy, second_choice, other)
  ==>
  var incoming: Lookup;
  begin
    clear_lookup(incoming);
    clock(incoming, fill, policy, second_choice, other);
  end;

  -- A lookup needs one line, or two different lines (second != first).
  ruleset first: Line; second: Line do
    rule "edge with a new lookup"
      phase = 1 & !stall & left > 0 & useful(fill, policy, second_choice, other)
    ==>
    var incoming: Lookup;
    begin
      clear_lookup(incoming);
      incoming.valid := true;
      incoming.used[0] := true;
      incoming.line[0] := first;
      incoming.used[1] := second != first;
      if second != first then
        incoming.line[1] := second;
      end;
      for j: Pick do
        incoming.read[j] := false;
      end;
      clock(incoming, fill, policy, second_choice, other);
    end;
  end;
end;

-- PROPERTIES

invariant "line resident in two ways"
  forall v: Way do forall w: Way do
    (v != w & tags[v].valid & tags[w].valid) -> tags[v].line != tags[w].line
  end end;

invariant "line requested twice"
  forall r: Row do forall q: Row do
    (r < q & q < rows) -> table[r].line != table[q].line
  end end;

invariant "no lost or duplicated result"
  owed = (ag2.valid ? 1 : 0)
       + ((tcmp.valid & !tcmp.has_entry) ? 1 : 0) + (tcmp.launch ? 1 : 0)
       + ((bank.valid & !bank.has_entry) ? 1 : 0) + (bank.launch ? 1 : 0)
       + (fh_result ? 1 : 0)
       + held_entries();

invariant "launch register travels with its slot"
  forall p: Phase do
    launch_busy[p] = ((tcmp.launch & register_of(parity) = p)
                      | (bank.launch & register_of(1 - parity) = p))
  end;

cover "miss table full stalls a lookup"
  stall & waits_for_entry() & free_entry() & !can_take();

cover "pending buffer full stalls a lookup"
  stall & waits_for_entry() & !free_entry() & !any_complete();

liveness "stall ends and the pending buffer drains"
  !DRAIN_CHECK | (!stall & forall e: Entry do !entries[e].valid end);
