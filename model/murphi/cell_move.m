const
  INSTANCES: 2;
  SLOTS: 1;
  WORDS: 2;
  DEPTH: 2;

  -- nonzero selects one broken rule
  BROKEN: 0;

type
  Instance: 0..INSTANCES - 1;
  Slot: 0..SLOTS - 1;
  Position: 0..1;
  Word: 0..WORDS - 1;
  Cell: scalarset(3);
  Hop: 0..INSTANCES;
  Fill: 0..DEPTH;
  WriteCount: 0..2 * WORDS;

  Value: record
    cell: Cell;
    word: Word;
  end;

  Kind: enum { PASS_START, RE, CONFIG, STATE_READ, STATE_DATA, BUSY, STATE_WRITE };

  Message: record
    kind: Kind;
    inst: Instance;
    slot: Slot;
    index: Word;
    value: Value;
    pilots: boolean;
  end;

  Channel: record
    fill: Fill;
    entry: array [0..DEPTH - 1] of Message;
  end;

  SlotState: record
    active: array [Word] of Value;
    live: array [Word] of boolean;
    grid_valid: boolean;
    grid_cell: Cell;
    pending: boolean;
    pending_cell: Cell;
    tracking: boolean;
  end;

  Phase: enum { IDLE, PASS, READ, WRITE };
  ReadState: enum { ASK, ASKED, HELD };

var
  chain: array [Hop] of Channel;
  tracker: array [Instance] of array [Slot] of SlotState;
  phase: Phase;
  pass: Slot;
  pass_pilots: boolean;
  read_state: array [Position] of array [Word] of ReadState;
  held: array [Position] of array [Word] of Value;
  written: WriteCount;

-- chain access

-- position p sits in instance p mod INSTANCES, slot p div INSTANCES
function instance_of(p: Position): Instance;
begin
  return p % INSTANCES;
end;

function slot_of(p: Position): Slot;
begin
  return p / INSTANCES;
end;

function room(h: Hop; n: Fill): boolean;
begin
  return chain[h].fill + n <= DEPTH;
end;

procedure push(h: Hop; m: Message);
begin
  assert chain[h].fill < DEPTH "chain overflow";
  chain[h].entry[chain[h].fill] := m;
  chain[h].fill := chain[h].fill + 1;
end;

procedure pop(h: Hop);
begin
  for i := 0 to DEPTH - 2 do
    if i + 1 < chain[h].fill then
      chain[h].entry[i] := chain[h].entry[i + 1];
    end;
  end;
  chain[h].fill := chain[h].fill - 1;
  undefine chain[h].entry[chain[h].fill];
end;

procedure send_pass(kind: Kind; k: Slot; pilots: boolean);
var m: Message;
begin
  undefine m;
  m.kind := kind;
  m.slot := k;
  m.pilots := pilots;
  push(0, m);
end;

procedure send_control(kind: Kind; p: Position; w: Word);
var m: Message;
begin
  undefine m;
  m.kind := kind;
  m.inst := instance_of(p);
  m.slot := slot_of(p);
  m.index := w;
  push(0, m);
end;

-- ownership of state words

function copies(c: Cell; w: Word): 0..8;
var n: 0..8;
begin
  n := 0;
  for i: Instance do
    for s: Slot do
      if tracker[i][s].live[w] & tracker[i][s].active[w].cell = c then
        n := n + 1;
      end;
    end;
  end;
  for p: Position do
    if !isundefined(held[p][w].cell) & held[p][w].cell = c & held[p][w].word = w then
      n := n + 1;
    end;
  end;
  for h: Hop do
    for e := 0 to DEPTH - 1 do
      if e < chain[h].fill
         & (chain[h].entry[e].kind = STATE_DATA | chain[h].entry[e].kind = STATE_WRITE)
         & !isundefined(chain[h].entry[e].value.cell)
         & chain[h].entry[e].value.cell = c & chain[h].entry[e].value.word = w then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function whole(i: Instance; s: Slot): boolean;
begin
  return forall w: Word do
           tracker[i][s].live[w] & tracker[i][s].active[w].cell = tracker[i][s].active[0].cell
         end;
end;

function present(c: Cell): boolean;
begin
  return exists w: Word do copies(c, w) > 0 end;
end;

function configured(c: Cell): boolean;
begin
  return exists h: Hop do exists e: 0..DEPTH - 1 do
           e < chain[h].fill & chain[h].entry[e].kind = CONFIG & chain[h].entry[e].value.cell = c
         end end;
end;

-- tracker

procedure start_cell(i: Instance; s: Slot; c: Cell);
begin
  for w: Word do
    tracker[i][s].active[w].cell := c;
    tracker[i][s].active[w].word := w;
    tracker[i][s].live[w] := true;
  end;
  tracker[i][s].grid_valid := false;
  undefine tracker[i][s].grid_cell;
end;

procedure tracker_step(i: Instance; update: boolean);
var m: Message;
begin
  m := chain[i].entry[0];
  alias t: tracker[i][m.slot] do
    switch m.kind
    case PASS_START:
      assert whole(i, m.slot) "cell tracked while its state is in flight";
      t.tracking := true;

    case RE:
      assert t.tracking "pass end without its start";
      t.tracking := false;
      if m.pilots then
        if t.grid_valid & update then
          t.pending := true;
          t.pending_cell := t.active[0].cell;
        end;
        t.grid_valid := true;
        t.grid_cell := t.active[0].cell;
      end;

    case CONFIG:
      if m.inst = i then
        assert !t.tracking "CONFIG during a pass";
        -- broken 5 keeps the pending update
        if BROKEN != 5 then
          t.pending := false;
          undefine t.pending_cell;
        end;
        start_cell(i, m.slot, m.value.cell);
      end;

    case STATE_READ:
      if m.inst = i then
        assert !t.tracking "STATE_READ during a pass";
        -- broken 2 answers with data all the same
        if t.pending & BROKEN != 2 then
          m.kind := BUSY;
        else
          assert t.live[m.index] "state word read twice";
          m.kind := STATE_DATA;
          m.value := t.active[m.index];
          t.live[m.index] := false;
        end;
      end;

    case STATE_WRITE:
      if m.inst = i then
        assert !t.tracking "STATE_WRITE during a pass";
        assert !t.pending "STATE_WRITE over a pending loop update";
        assert !t.live[m.index] "STATE_WRITE over a state word still owned";
        t.active[m.index] := m.value;
        t.live[m.index] := true;
        undefine m.value;
        if m.index = WORDS - 1 then
          assert whole(i, m.slot) "state made active before all its words were written";
          -- broken 6 keeps the grid valid
          if BROKEN != 6 then
            t.grid_valid := false;
            undefine t.grid_cell;
          end;
        end;
      end;

    case STATE_DATA, BUSY:
      assert m.inst != i "answer came round the ring";
    end;
  end;
  pop(i);
  push(i + 1, m);
end;

ruleset i: Instance; update: boolean do
  rule "tracker takes a chain word"
    chain[i].fill > 0 & room(i + 1, 1)
    & !(chain[i].entry[0].kind = PASS_START & tracker[i][chain[i].entry[0].slot].pending)
  ==>
  begin
    tracker_step(i, update);
  end;
end;

-- a slot's loop update is written within 64 cycles of its pass, long before its next pass
ruleset i: Instance; s: Slot do
  rule "tracker writes a loop update"
    tracker[i][s].pending
  ==>
  begin
    assert whole(i, s) "loop update written into a state that was read out";
    assert tracker[i][s].pending_cell = tracker[i][s].active[0].cell
      "loop update of a replaced cell";
    tracker[i][s].pending := false;
    undefine tracker[i][s].pending_cell;
  end;
end;

-- sequencer

rule "top receives a chain word"
  chain[INSTANCES].fill > 0
==>
var m: Message; p: Position;
begin
  m := chain[INSTANCES].entry[0];
  switch m.kind
  case STATE_DATA, BUSY:
    p := m.inst + INSTANCES * m.slot;
    assert phase = READ & read_state[p][m.index] = ASKED "answer that was not asked for";
    if m.kind = STATE_DATA then
      held[p][m.index] := m.value;
      read_state[p][m.index] := HELD;
    -- broken 1 takes BUSY as the data
    elsif BROKEN = 1 then
      read_state[p][m.index] := HELD;
    else
      read_state[p][m.index] := ASK;
    end;

  case STATE_READ:
    error "STATE_READ not answered";

  else
  end;
  pop(INSTANCES);
end;

ruleset p: Position; c: Cell do
  rule "top sends CONFIG index 0"
    phase = IDLE & pass = 0 & !present(c) & !configured(c) & room(0, 1)
  ==>
  var m: Message;
  begin
    undefine m;
    m.kind := CONFIG;
    m.inst := instance_of(p);
    m.slot := slot_of(p);
    m.index := 0;
    m.value.cell := c;
    m.value.word := 0;
    push(0, m);
  end;
end;

ruleset pilots: boolean do
  rule "top starts a pass"
    phase = IDLE & room(0, 1)
  ==>
  begin
    send_pass(PASS_START, pass, pilots);
    phase := PASS;
    pass_pilots := pilots;
  end;
end;

rule "top ends a pass"
  phase = PASS & room(0, 1)
==>
begin
  send_pass(RE, pass, pass_pilots);
  undefine pass_pilots;
  phase := IDLE;
  if pass = SLOTS - 1 then
    pass := 0;
  else
    pass := pass + 1;
  end;
end;

rule "top starts an exchange"
  phase = IDLE & pass = 0
==>
begin
  phase := READ;
  for p: Position do
    for w: Word do
      read_state[p][w] := ASK;
    end;
  end;
end;

ruleset p: Position; w: Word do
  rule "top sends STATE_READ"
    phase = READ & read_state[p][w] = ASK & room(0, 1)
  ==>
  begin
    send_control(STATE_READ, p, w);
    read_state[p][w] := ASKED;
  end;
end;

rule "top has read both positions"
  phase = READ & forall p: Position do forall w: Word do read_state[p][w] = HELD end end
==>
begin
  phase := WRITE;
  written := 0;
  undefine read_state;
end;

rule "top sends STATE_WRITE"
  phase = WRITE & room(0, 1)
==>
var p: Position; w: Word; m: Message;
begin
  p := written / WORDS;
  -- broken 4 writes the last word first
  if BROKEN = 4 then
    w := WORDS - 1 - written % WORDS;
  else
    w := written % WORDS;
  end;
  send_control(STATE_WRITE, 1 - p, w);
  chain[0].entry[chain[0].fill - 1].value := held[p][w];
  undefine held[p][w];
  written := written + 1;
  if written = 2 * WORDS then
    phase := IDLE;
    undefine written;
  end;
end;

-- broken 3
rule "top starts a pass inside an exchange"
  BROKEN = 3 & phase = WRITE & written = 0 & room(0, 2)
==>
begin
  send_pass(PASS_START, 0, true);
  send_pass(RE, 0, true);
end;

startstate
var p: 0..2;
begin
  undefine chain;
  undefine tracker;
  undefine read_state;
  undefine held;
  undefine written;
  undefine pass_pilots;
  for h: Hop do
    chain[h].fill := 0;
  end;
  for i: Instance do
    for s: Slot do
      tracker[i][s].pending := false;
      tracker[i][s].tracking := false;
      for w: Word do
        tracker[i][s].live[w] := false;
      end;
    end;
  end;
  p := 0;
  for c: Cell do
    if p < 2 then
      start_cell(instance_of(p), slot_of(p), c);
      p := p + 1;
    end;
  end;
  phase := IDLE;
  pass := 0;
end;

-- properties

invariant "each state word has at most one owner"
  forall c: Cell do forall w: Word do copies(c, w) <= 1 end end;

invariant "no state word lost"
  forall c: Cell do
    present(c) -> forall w: Word do copies(c, w) = 1 end
  end;

invariant "no cell owned by two positions"
  forall c: Cell do
    forall p: Position do forall q: Position do
      (p != q & exists w: Word do
          tracker[instance_of(p)][slot_of(p)].live[w]
          & tracker[instance_of(p)][slot_of(p)].active[w].cell = c end)
      -> !exists w: Word do
          tracker[instance_of(q)][slot_of(q)].live[w]
          & tracker[instance_of(q)][slot_of(q)].active[w].cell = c end
    end end
  end;

invariant "a valid grid belongs to the cell in its slot"
  forall i: Instance do forall s: Slot do
    (whole(i, s) & tracker[i][s].grid_valid)
    -> tracker[i][s].grid_cell = tracker[i][s].active[0].cell
  end end;

invariant "the top holds state words only during an exchange"
  (phase = IDLE | phase = PASS)
  -> forall p: Position do forall w: Word do isundefined(held[p][w].cell) end end;

cover "a STATE_READ answered BUSY"
  exists h: Hop do exists e: 0..DEPTH - 1 do e < chain[h].fill & chain[h].entry[e].kind = BUSY end end;

cover "a CONFIG reaches a slot with a pending loop update"
  exists i: Instance do
    chain[i].fill > 0 & chain[i].entry[0].kind = CONFIG & chain[i].entry[0].inst = i
    & tracker[i][chain[i].entry[0].slot].pending
  end;

cover "a pass starts behind the STATE_WRITE words in the chain"
  phase = PASS & exists h: Hop do exists e: 0..DEPTH - 1 do
    e < chain[h].fill & chain[h].entry[e].kind = STATE_WRITE & chain[h].entry[e].inst = h
  end end;

liveness "an exchange can always finish"
  phase = IDLE | phase = PASS;
