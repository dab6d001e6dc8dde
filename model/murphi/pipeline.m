-- Cycle model of the tracker's request and read-return pipelines.

const
  ENTRIES : 3;
  LINES : 3;
  MUTANT : 0;               -- 0 is the design, others are the checks of the checks

type
  Entry : 0..ENTRIES-1;
  EntryOrNone : 0..ENTRIES;  -- ENTRIES is none
  Line : 0..LINES-1;
  Rank : 0..ENTRIES-1;
  Stage : 0..3;

  -- Waiting: not head or not yet picked, Issued: in C3 or the holding register,
  -- Memory: read at the controller, Returning: in R0 to R3, WriteOut: write in C3,
  -- Finishing: snoops and completions outstanding
  Phase : enum { Waiting, Issued, Memory, Returning, WriteOut, Finishing };

  EntryRec : record
    valid : boolean;
    line : Line;
    head : boolean;
    tail : boolean;         -- as seen by the CAM
    has_next : boolean;
    next : Entry;
    phase : Phase;
    rank : Rank;            -- arrival order within the line, not hardware
  end;

  Request : record
    valid : boolean;
    line : Line;
  end;

  Allocated : record
    valid : boolean;
    line : Line;
    entry : Entry;
    linked : boolean;
    prev : Entry;
  end;

  Command : record
    valid : boolean;
    entry : Entry;
    write : boolean;
  end;

  Machine : record
    entry : array [Entry] of EntryRec;
    c0 : Request;
    c1 : Request;
    pick : EntryOrNone;     -- next free entry, picked a cycle ahead
    bypass : Allocated;     -- allocation of the cycle before
    hold : Command;         -- C3 loser
    c3 : Command;           -- mc_cmd_ output register
    r : array [Stage] of Command;
  end;

var
  m : Machine;

-- FUNCTIONS

function Ready(s : Machine) : boolean;
var free : 0..ENTRIES; busy : 0..2;
begin
  free := 0;
  for e : Entry do
    if !s.entry[e].valid then free := free + 1; end;
  end;
  busy := 0;
  if s.c0.valid then busy := busy + 1; end;
  if s.c1.valid then busy := busy + 1; end;
  return free > busy;
end;

function Count(s : Machine; l : Line) : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : Entry do
    if s.entry[e].valid then
      if s.entry[e].line = l then n := n + 1; end;
    end;
  end;
  return n;
end;

function Retirable(s : Machine; e : Entry) : boolean;
begin
  return s.entry[e].valid & s.entry[e].head & s.entry[e].phase = Finishing;
end;

function Returnable(s : Machine; e : Entry) : boolean;
begin
  return s.entry[e].valid & s.entry[e].phase = Memory;
end;

procedure Empty(var c : Command);
begin
  undefine c;
  c.valid := false;
end;

-- START

startstate
begin
  undefine m;
  for e : Entry do m.entry[e].valid := false; end;
  m.c0.valid := false;
  m.c1.valid := false;
  m.pick := 0;
  m.bypass.valid := false;
  Empty(m.hold);
  Empty(m.c3);
  for k : Stage do Empty(m.r[k]); end;
end;

-- CLOCK

-- one rule firing is one uclk edge, the ruleset supplies the inputs of that cycle
ruleset arrive : boolean; line : Line; cmd_ready : boolean; ret : EntryOrNone;
        write : boolean; retire : EntryOrNone do

  rule "uclk"
    (arrive -> Ready(m)) & (!arrive -> line = 0)
    & (ret < ENTRIES -> Returnable(m, ret))
    & (retire < ENTRIES -> Retirable(m, retire))
  ==>
  var n : Machine; l : Line; e : Entry; hit : boolean; prev : Entry; c3_free : boolean;
      r3_go : boolean; winner : EntryOrNone; advance : array [Stage] of boolean;
      hold_free : boolean; bypass_tail : boolean;
  begin
    n := m;

    -- RETIRE
    if retire < ENTRIES then
      assert !m.hold.valid | m.hold.entry != retire "retire with a read in the holding register";
      assert !m.c3.valid | m.c3.entry != retire "retire with a command in C3";
      l := m.entry[retire].line;
      cover "head retires the cycle after its follower linked"
        m.bypass.valid & m.bypass.linked & m.bypass.prev = retire;

      -- The follower comes from the next pointer. The CAM tail flag still shows a
      -- follower linked in the cycle before as missing, and MUTANT 6 trusts it.
      if m.entry[retire].has_next & (MUTANT != 6 | !m.entry[retire].tail) then
        n.entry[m.entry[retire].next].head := true;
      end;
      for k : Entry do
        if m.entry[k].valid & k != retire then
          if m.entry[k].line = l then n.entry[k].rank := m.entry[k].rank - 1; end;
        end;
      end;
      undefine n.entry[retire];
      n.entry[retire].valid := false;
    end;

    -- C1 CAM MATCH AND ALLOCATE
    bypass_tail := m.bypass.valid;
    if m.c1.valid then
      assert m.pick < ENTRIES "request in C1 without a free entry";
      e := m.pick;
      assert !m.entry[e].valid "entry allocated twice";
      l := m.c1.line;
      hit := false;
      if m.bypass.valid & MUTANT != 3 then
        if m.bypass.line = l then
          hit := true;
          prev := m.bypass.entry;
          bypass_tail := false;
        end;
      end;
      if !hit then
        for k : Entry do
          if m.entry[k].valid & m.entry[k].tail then
            if m.entry[k].line = l & (retire != k | MUTANT = 2) then
              hit := true;
              prev := k;
            end;
          end;
        end;
      end;
      undefine n.entry[e];
      n.entry[e].valid := true;
      n.entry[e].line := l;
      n.entry[e].head := !hit;
      n.entry[e].tail := false;
      n.entry[e].has_next := false;
      n.entry[e].phase := Waiting;
      n.entry[e].rank := 0;
      for k : Entry do
        if m.entry[k].valid & k != retire then
          if m.entry[k].line = l then n.entry[e].rank := n.entry[e].rank + 1; end;
        end;
      end;
      if hit then
        n.entry[prev].has_next := true;
        n.entry[prev].next := e;
      end;
      undefine n.bypass;
      n.bypass.valid := true;
      n.bypass.line := l;
      n.bypass.entry := e;
      n.bypass.linked := hit;
      if hit then n.bypass.prev := prev; end;
    else
      undefine n.bypass;
      n.bypass.valid := false;
    end;

    -- the allocation of the cycle before becomes visible to the CAM
    if m.bypass.valid then
      if bypass_tail then n.entry[m.bypass.entry].tail := true; end;
      if m.bypass.linked then
        if n.entry[m.bypass.prev].valid then n.entry[m.bypass.prev].tail := false; end;
      end;
    end;

    -- FREE-ENTRY PICK
    n.pick := ENTRIES;
    for k : Entry do
      if n.pick = ENTRIES & !m.entry[k].valid
         & !(m.c1.valid & m.pick = k & MUTANT != 1) then
        n.pick := k;
      end;
    end;

    -- C0 AND C1
    n.c1 := m.c0;
    undefine n.c0;
    n.c0.valid := arrive;
    if arrive then n.c0.line := line; end;

    -- C3 OUTPUT REGISTER
    if m.c3.valid & cmd_ready then
      assert m.entry[m.c3.entry].head "memory command from an entry that is not the head";
      if m.c3.write then
        n.entry[m.c3.entry].phase := Finishing;
      else
        n.entry[m.c3.entry].phase := Memory;
      end;
      Empty(n.c3);
    end;
    c3_free := !m.c3.valid | cmd_ready;
    r3_go := false;

    -- R3 has fixed priority, the holding register comes next, then C2
    if m.r[3].valid then
      if m.r[3].write then
        if c3_free then
          n.c3 := m.r[3];
          n.entry[m.r[3].entry].phase := WriteOut;
          c3_free := false;
          r3_go := true;
        end;
      else
        n.entry[m.r[3].entry].phase := Finishing;
        r3_go := true;
      end;
    end;

    hold_free := !m.hold.valid;
    if m.hold.valid & c3_free then
      n.c3 := m.hold;
      Empty(n.hold);
      c3_free := false;
      hold_free := true;
    end;

    -- C2 ISSUE ARBITRATION
    winner := ENTRIES;
    for k : Entry do
      if winner = ENTRIES & m.entry[k].valid then
        if m.entry[k].head & m.entry[k].phase = Waiting then winner := k; end;
      end;
    end;
    if winner < ENTRIES & (hold_free | c3_free | MUTANT = 5) then
      n.entry[winner].phase := Issued;
      if c3_free then
        n.c3.valid := true;
        n.c3.entry := winner;
        n.c3.write := false;
      elsif MUTANT != 4 then
        n.hold.valid := true;
        n.hold.entry := winner;
        n.hold.write := false;
      end;
    end;

    -- R0 TO R3
    advance[3] := !m.r[3].valid | r3_go;
    for k := 2 to 0 by -1 do
      advance[k] := !m.r[k].valid | !m.r[k + 1].valid | advance[k + 1];
    end;
    if r3_go then Empty(n.r[3]); end;
    for k := 2 to 0 by -1 do
      if m.r[k].valid & advance[k + 1] then
        n.r[k + 1] := m.r[k];
        Empty(n.r[k]);
      end;
    end;
    if m.r[2].valid & advance[3] then
      n.r[3].write := write;
    end;
    if ret < ENTRIES then
      assert advance[0] "read return while R0 is full";
      n.r[0].valid := true;
      n.r[0].entry := ret;
      n.r[0].write := false;
      n.entry[ret].phase := Returning;
    end;

    m := n;
  end;

end;

-- PROPERTIES

function Tails(l : Line) : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : Entry do
    if m.entry[e].valid then
      if m.entry[e].line = l & !m.entry[e].has_next then n := n + 1; end;
    end;
  end;
  return n;
end;

function Heads(l : Line) : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : Entry do
    if m.entry[e].valid then
      if m.entry[e].line = l & m.entry[e].head then n := n + 1; end;
    end;
  end;
  return n;
end;

-- walk from the head; every step must be the next arrival
function Walks(l : Line) : boolean;
var e : Entry; found : boolean; steps : 0..ENTRIES;
begin
  found := false;
  for k : Entry do
    if m.entry[k].valid then
      if m.entry[k].line = l & m.entry[k].head then e := k; found := true; end;
    end;
  end;
  if !found then return Count(m, l) = 0; end;
  steps := 0;
  while true do
    if m.entry[e].rank != steps | m.entry[e].line != l | !m.entry[e].valid then return false; end;
    steps := steps + 1;
    if !m.entry[e].has_next then return steps = Count(m, l); end;
    if steps = Count(m, l) then return false; end;
    e := m.entry[e].next;
  end;
end;

invariant "one head per line"
  forall l : Line do Count(m, l) = 0 | Heads(l) = 1 end;

invariant "one tail per line"
  forall l : Line do Count(m, l) = 0 | Tails(l) = 1 end;

-- the CAM view lags the chain by the bypass register
invariant "CAM tail flag"
  forall e : Entry do
    m.entry[e].valid ->
      (m.entry[e].tail
        -> (!m.entry[e].has_next | (m.bypass.valid & m.bypass.linked & m.bypass.prev = e)))
      & ((!m.entry[e].has_next & !(m.bypass.valid & m.bypass.entry = e)) -> m.entry[e].tail)
  end;

invariant "chain in arrival order"
  forall l : Line do Walks(l) end;

invariant "head is first in line"
  forall e : Entry do
    (m.entry[e].valid & m.entry[e].head) -> m.entry[e].rank = 0
  end;

invariant "no command lost"
  forall e : Entry do
    m.entry[e].valid ->
      ((m.entry[e].phase = Issued)
        = ((m.c3.valid & m.c3.entry = e & !m.c3.write)
           | (m.hold.valid & m.hold.entry = e)))
      & ((m.entry[e].phase = WriteOut) = (m.c3.valid & m.c3.entry = e & m.c3.write))
      & ((m.entry[e].phase = Returning)
         = exists k : Stage do m.r[k].valid & m.r[k].entry = e end)
  end;

invariant "only heads are active"
  forall e : Entry do
    (m.entry[e].valid & m.entry[e].phase != Waiting) -> m.entry[e].head
  end;

liveness "tracker drains"
  forall e : Entry do !m.entry[e].valid end;
