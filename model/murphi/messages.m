-- Message-level model of the home agent, its sockets, the snoop link and memory.

const
  SOCKETS : 3;
  LINES : 1;
  ENTRIES : 3;
  WB_RESERVE : 1;
  RR_SLOTS : 1;
  WD_SLOTS : 1;
  MUTANT : 0;               -- 0 is the design, others are the checks of the checks

type
  Socket : 0..SOCKETS-1;
  DirSocket : 0..3;
  Mask : 0..15;
  Line : 0..LINES-1;
  Entry : 0..ENTRIES-1;
  EntryCount : 0..ENTRIES;
  RrSlot : 0..RR_SLOTS-1;
  WdSlot : 0..WD_SLOTS-1;
  DirCode : 0..63;

  CacheState : enum { CacheI, CacheS, CacheO, CacheM };
  ReqOp : enum { RdShared, RdOwn, WbMtoI, WbOtoI };
  SnpOp : enum { SnpShared, SnpInv };
  RspOp : enum { RspI, RspS, RspFwdO, RspFwdI, RspIWb };
  CmpKind : enum { CmpRdat, CmpOwn, CmpWb };
  Phase : enum { Waiting, Reading, Snooping, Writing };

  -- SOCKETS
  LineView : record
    cache : CacheState;
    fresh : boolean;        -- holds the latest written data
    busy : boolean;         -- own request outstanding
    op : ReqOp;
    sent : boolean;         -- read still in the fabric
    once : boolean;         -- invalidated while RdShared was outstanding, the line is not cached
  end;

  -- HOME TO SOCKET
  -- One request per socket and line is outstanding and only the head snoops, so each
  -- path holds at most one message. The two paths are separate networks.
  Completion : record
    valid : boolean;
    kind : CmpKind;
    state : CacheState;
    fresh : boolean;
  end;
  Snoop : record
    valid : boolean;
    op : SnpOp;
    recorded : CacheState;  -- target's state in the directory the snoop was resolved from
    tag : Entry;
  end;

  -- SOCKET TO HOME
  WbReq : record
    socket : Socket;
    line : Line;
    op : ReqOp;
  end;
  WbData : record
    socket : Socket;
    line : Line;
    fresh : boolean;
  end;

  -- HOME
  EntryRec : record
    valid : boolean;
    op : ReqOp;
    line : Line;
    req : Socket;
    phase : Phase;
    found : DirCode;
    pend : array [Socket] of boolean;
    owner_rsp : RspOp;
    has_rr : boolean;
    rr : RrSlot;
  end;
  Chain : record
    count : EntryCount;
    at : array [Entry] of Entry;
  end;
  RrRec : record
    used : boolean;
    fresh : boolean;
  end;
  WdRec : record
    used : boolean;
    socket : Socket;
    line : Line;
    fresh : boolean;
  end;

  -- MEMORY
  MemRet : record
    line : Line;
    tag : Entry;
    dir : DirCode;
    fresh : boolean;
  end;
  MemLine : record
    dir : DirCode;
    fresh : boolean;
  end;

var
  sock : array [Socket] of array [Line] of LineView;
  cmp : array [Socket] of array [Line] of Completion;
  snp : array [Socket] of array [Line] of Snoop;
  wb_count : 0..SOCKETS*LINES;
  wb_queue : array [0..SOCKETS*LINES-1] of WbReq;
  wdat_count : 0..SOCKETS*LINES;
  wdat_queue : array [0..SOCKETS*LINES-1] of WbData;
  entry : array [Entry] of EntryRec;
  chain : array [Line] of Chain;
  rr : array [RrSlot] of RrRec;
  wd : array [WdSlot] of WdRec;
  ret_count : EntryCount;
  ret_queue : array [Entry] of MemRet;
  mem : array [Line] of MemLine;

-- DIRECTORY CODES

function Bit(s : DirSocket) : Mask;
begin
  switch s
    case 0: return 1;
    case 1: return 2;
    case 2: return 4;
    else return 8;
  end;
end;

function Has(m : Mask; s : DirSocket) : boolean;
begin
  return (m / Bit(s)) % 2 = 1;
end;

function Add(m : Mask; s : DirSocket) : Mask;
begin
  if Has(m, s) then return m; else return m + Bit(s); end;
end;

function Drop(m : Mask; s : DirSocket) : Mask;
begin
  if Has(m, s) then return m - Bit(s); else return m; end;
end;

function IsI(c : DirCode) : boolean; begin return c = 0; end;
function IsS(c : DirCode) : boolean; begin return c >= 17 & c <= 31; end;
function IsM(c : DirCode) : boolean; begin return c >= 8 & c <= 11; end;
function IsO(c : DirCode) : boolean; begin return c >= 32; end;

function Owner(c : DirCode) : DirSocket;
begin
  if IsM(c) then return c - 8; end;
  assert IsO(c) "owner of a directory without one";
  return (c - 32) / 8;
end;

-- holders other than the owner, bit k of the O vector is socket (owner + 1 + k) mod 4
function Sharers(c : DirCode) : Mask;
var m : Mask; a : DirSocket;
begin
  if IsS(c) then return c - 16; end;
  m := 0;
  if IsO(c) then
    a := Owner(c);
    for k : 0..2 do
      if ((c % 8) / Bit(k)) % 2 = 1 then
        m := Add(m, (a + 1 + k) % 4);
      end;
    end;
  end;
  return m;
end;

function CodeS(m : Mask) : DirCode;
begin
  if m = 0 then return 0; else return 16 + m; end;
end;

function CodeM(a : DirSocket) : DirCode; begin return 8 + a; end;

function CodeO(a : DirSocket; m : Mask) : DirCode;
var v : 0..7;
begin
  v := 0;
  for k : 0..2 do
    if Has(m, (a + 1 + k) % 4) then v := v + Bit(k); end;
  end;
  return 32 + 8 * a + v;
end;

function Valid(c : DirCode) : boolean;
begin
  return IsI(c) | IsS(c) | IsM(c) | IsO(c);
end;

-- state of socket s as the directory records it, S for every holder that is not the owner
function Recorded(c : DirCode; s : DirSocket) : CacheState;
begin
  if IsM(c) & Owner(c) = s then return CacheM; end;
  if IsO(c) & Owner(c) = s then return CacheO; end;
  return CacheS;
end;

-- QUEUES

function IsHead(e : Entry) : boolean;
begin
  return entry[e].valid & chain[entry[e].line].count > 0
         & chain[entry[e].line].at[0] = e;
end;

procedure SendCompletion(s : Socket; l : Line; k : CmpKind; st : CacheState; f : boolean);
begin
  assert !cmp[s][l].valid "second completion to one socket and line";
  undefine cmp[s][l];
  cmp[s][l].valid := true;
  cmp[s][l].kind := k;
  if k = CmpRdat then
    assert f "read returned stale data";
    cmp[s][l].state := st;
    cmp[s][l].fresh := f;
  end;
end;

procedure SendSnoop(s : Socket; l : Line; op : SnpOp; st : CacheState; e : Entry);
begin
  assert !snp[s][l].valid "second snoop to one socket and line";
  snp[s][l].valid := true;
  snp[s][l].op := op;
  snp[s][l].recorded := st;
  snp[s][l].tag := e;
end;

-- the controller keeps same-line order, so a command takes effect when it is issued
procedure IssueMem(l : Line; e : Entry; w : boolean; dir : DirCode; f : boolean);
begin
  assert IsHead(e) "memory command from an entry that is not the head";
  if w then
    mem[l].dir := dir;
    mem[l].fresh := f;
  else
    ret_queue[ret_count].line := l;
    ret_queue[ret_count].tag := e;
    ret_queue[ret_count].dir := mem[l].dir;
    ret_queue[ret_count].fresh := mem[l].fresh;
    ret_count := ret_count + 1;
  end;
end;

-- TRACKER FUNCTIONS

function ReadCount() : EntryCount;
var n : EntryCount;
begin
  n := 0;
  for e : Entry do
    if entry[e].valid & (entry[e].op = RdShared | entry[e].op = RdOwn) then n := n + 1; end;
  end;
  return n;
end;

function FreeEntry() : boolean;
begin
  return exists e : Entry do !entry[e].valid end;
end;

procedure Allocate(s : Socket; l : Line; op : ReqOp);
var e : Entry; found : boolean;
begin
  found := false;
  for i : Entry do
    if !found & !entry[i].valid then e := i; found := true; end;
  end;
  assert found "allocation without a free entry";
  undefine entry[e];
  entry[e].valid := true;
  entry[e].op := op;
  entry[e].line := l;
  entry[e].req := s;
  entry[e].phase := Waiting;
  entry[e].has_rr := false;
  for t : Socket do entry[e].pend[t] := false; end;
  chain[l].at[chain[l].count] := e;
  chain[l].count := chain[l].count + 1;
end;

procedure Retire(e : Entry);
var l : Line; removed : boolean;
begin
  l := entry[e].line;
  removed := false;
  for k : Entry do
    if k < chain[l].count then
      if chain[l].at[k] = e then removed := true; end;
    end;
    if removed & k + 1 < chain[l].count then
      chain[l].at[k] := chain[l].at[k + 1];
    end;
  end;
  chain[l].count := chain[l].count - 1;
  undefine chain[l].at[chain[l].count];
  undefine entry[e];
  entry[e].valid := false;
end;

function FreeRr() : boolean;
begin
  return exists r : RrSlot do !rr[r].used end;
end;

procedure ReleaseRr(e : Entry);
begin
  if entry[e].has_rr then
    undefine rr[entry[e].rr];
    rr[entry[e].rr].used := false;
    entry[e].has_rr := false;
    undefine entry[e].rr;
  end;
end;

function HasWd(s : Socket; l : Line) : boolean;
begin
  return exists d : WdSlot do wd[d].used & wd[d].socket = s & wd[d].line = l end;
end;

-- writeback data of (s, l); the caller checks HasWd first
function WdFresh(s : Socket; l : Line) : boolean;
begin
  for d : WdSlot do
    if wd[d].used & wd[d].socket = s & wd[d].line = l then return wd[d].fresh; end;
  end;
  error "writeback data missing";
  return false;
end;

procedure ReleaseWd(s : Socket; l : Line);
begin
  for d : WdSlot do
    if wd[d].used & wd[d].socket = s & wd[d].line = l then
      undefine wd[d];
      wd[d].used := false;
    end;
  end;
end;

-- writeback entry of socket s on line l that no transaction has started
function WaitingWb(s : Socket; l : Line) : boolean;
begin
  return exists w : Entry do
    entry[w].valid & entry[w].line = l & entry[w].req = s
    & (entry[w].op = WbMtoI | entry[w].op = WbOtoI) & entry[w].phase = Waiting
  end;
end;

procedure RetireWaitingWb(s : Socket; l : Line);
begin
  for w : Entry do
    if entry[w].valid & entry[w].line = l & entry[w].req = s
       & (entry[w].op = WbMtoI | entry[w].op = WbOtoI) & entry[w].phase = Waiting then
      Retire(w);
    end;
  end;
end;

-- DATA VERSIONS

-- a store by the M holder makes every other copy of the line stale
procedure Stale(l : Line; writer : Socket);
begin
  mem[l].fresh := false;
  for s : Socket do
    if s != writer & sock[s][l].cache != CacheI then sock[s][l].fresh := false; end;
    if cmp[s][l].valid then
      if cmp[s][l].kind = CmpRdat then cmp[s][l].fresh := false; end;
    end;
  end;
  for k : 0..SOCKETS*LINES-1 do
    if k < wdat_count then
      if wdat_queue[k].line = l then wdat_queue[k].fresh := false; end;
    end;
  end;
  for d : WdSlot do
    if wd[d].used then
      if wd[d].line = l then wd[d].fresh := false; end;
    end;
  end;
  for e : Entry do
    if entry[e].valid then
      if entry[e].line = l & entry[e].has_rr then rr[entry[e].rr].fresh := false; end;
    end;
  end;
  for k : Entry do
    if k < ret_count then
      if ret_queue[k].line = l then ret_queue[k].fresh := false; end;
    end;
  end;
end;

-- START

startstate
begin
  undefine sock;
  undefine cmp;
  undefine snp;
  undefine wb_queue;
  undefine wdat_queue;
  undefine entry;
  undefine chain;
  undefine rr;
  undefine wd;
  undefine ret_queue;
  for s : Socket do
    for l : Line do
      sock[s][l].cache := CacheI;
      sock[s][l].busy := false;
      sock[s][l].once := false;
      cmp[s][l].valid := false;
      snp[s][l].valid := false;
    end;
  end;
  wb_count := 0;
  wdat_count := 0;
  for e : Entry do entry[e].valid := false; end;
  for l : Line do
    chain[l].count := 0;
    mem[l].dir := 0;
    mem[l].fresh := true;
  end;
  for r : RrSlot do rr[r].used := false; end;
  for d : WdSlot do wd[d].used := false; end;
  ret_count := 0;
end;

-- SOCKET REQUESTS

ruleset s : Socket; l : Line do

  rule "socket sends RdShared"
    sock[s][l].cache = CacheI & !sock[s][l].busy
  ==>
  begin
    sock[s][l].busy := true;
    sock[s][l].op := RdShared;
    sock[s][l].sent := true;
  end;

  rule "socket sends RdOwn"
    sock[s][l].cache != CacheM & !sock[s][l].busy
  ==>
  begin
    sock[s][l].busy := true;
    sock[s][l].op := RdOwn;
    sock[s][l].sent := true;
  end;

  rule "socket drops a shared copy"
    sock[s][l].cache = CacheS & !sock[s][l].busy
  ==>
  begin
    sock[s][l].cache := CacheI;
    undefine sock[s][l].fresh;
  end;

  rule "socket stores"
    sock[s][l].cache = CacheM
  ==>
  begin
    Stale(l, s);
    sock[s][l].fresh := true;
  end;

  rule "socket writes back"
    (sock[s][l].cache = CacheM | sock[s][l].cache = CacheO) & !sock[s][l].busy
  ==>
  var op : ReqOp;
  begin
    if sock[s][l].cache = CacheM then op := WbMtoI; else op := WbOtoI; end;
    sock[s][l].busy := true;
    sock[s][l].op := op;
    sock[s][l].sent := false;
    wb_queue[wb_count].socket := s;
    wb_queue[wb_count].line := l;
    wb_queue[wb_count].op := op;
    wb_count := wb_count + 1;
    wdat_queue[wdat_count].socket := s;
    wdat_queue[wdat_count].line := l;
    wdat_queue[wdat_count].fresh := sock[s][l].fresh;
    wdat_count := wdat_count + 1;
    sock[s][l].cache := CacheI;
    undefine sock[s][l].fresh;
  end;

end;

-- HOME TAKES A SNOOP RESPONSE

-- the response input register always drains, so the home takes a response as it is sent
procedure TakeSnoopRsp(s : Socket; l : Line; op : RspOp; f : boolean; e : Entry);
var c : DirCode; taken : RspOp;
begin
  assert entry[e].valid & entry[e].line = l & entry[e].phase = Snooping & entry[e].pend[s]
    "snoop response without its snoop";
  c := entry[e].found;
  if entry[e].op = RdOwn & (op = RspS | op = RspFwdO) then error "RspS or RspFwdO to SnpInv"; end;
  entry[e].pend[s] := false;

  taken := op;
  if op = RspIWb & MUTANT = 7 & !WaitingWb(s, l) then taken := RspI; end;
  if (IsM(c) | IsO(c)) & Owner(c) = s then
    entry[e].owner_rsp := taken;
    if taken = RspFwdO | taken = RspFwdI then
      rr[entry[e].rr].fresh := f;
    end;
    if taken = RspIWb & MUTANT != 2 then
      ReleaseRr(e);
    end;
  else
    if op != RspI & op != RspS then error "data or RspIWb from a socket that is not the owner"; end;
  end;
end;

-- SOCKET RECEIVES

ruleset s : Socket; l : Line do

  rule "socket takes a completion"
    cmp[s][l].valid
  ==>
  var m : Completion;
  begin
    m := cmp[s][l];
    undefine cmp[s][l];
    cmp[s][l].valid := false;
    alias v : sock[s][l] do
      if !v.busy then error "completion without a request"; end;
      switch m.kind
        case CmpRdat:
          if !((v.op = RdShared & m.state = CacheS) | (v.op = RdOwn & m.state = CacheM)) then
            error "read data does not match the request";
          end;
          if v.once then
            cover "line used once after SnpInv" true;
          else
            v.cache := m.state;
            v.fresh := m.fresh;
          end;
        case CmpOwn:
          if v.op != RdOwn | v.cache != CacheO then error "CmpOwn to a socket that is not the owner"; end;
          v.cache := CacheM;
        case CmpWb:
          if v.op != WbMtoI & v.op != WbOtoI then error "CmpWb without a writeback"; end;
      end;
      v.busy := false;
      v.once := false;
      undefine v.op;
      undefine v.sent;
    end;
  end;

end;

-- A snoop that names the socket as M owner while its RdOwn is outstanding was resolved
-- after that read, so it waits for the line or CmpOwn. MUTANT 1 answers it at once.
function Held(s : Socket; l : Line) : boolean;
begin
  return MUTANT != 1 & snp[s][l].recorded = CacheM & sock[s][l].busy & sock[s][l].op = RdOwn;
end;

ruleset s : Socket; l : Line; keep : boolean do

  rule "socket answers a snoop"
    snp[s][l].valid & !Held(s, l)
    & (keep -> (snp[s][l].op = SnpShared & sock[s][l].cache != CacheI))
  ==>
  var m : Snoop; op : RspOp; f : boolean;
  begin
    m := snp[s][l];
    undefine snp[s][l];
    snp[s][l].valid := false;
    undefine f;
    alias v : sock[s][l] do
      if v.busy & v.op = RdShared & m.op = SnpInv & MUTANT != 9 then
        v.once := true;
      end;
      switch v.cache
        case CacheM, CacheO:
          if keep then op := RspFwdO; v.cache := CacheO; else op := RspFwdI; end;
          f := v.fresh;
        case CacheS:
          if keep then op := RspS; else op := RspI; end;
        case CacheI:
          if v.busy & (v.op = WbMtoI | v.op = WbOtoI) then op := RspIWb; else op := RspI; end;
      end;
      if !keep then
        v.cache := CacheI;
        undefine v.fresh;
      end;
    end;
    TakeSnoopRsp(s, l, op, f, m.tag);
  end;

end;

-- HOME INGRESS

ruleset s : Socket; l : Line do

  rule "home takes a read"
    sock[s][l].busy & (sock[s][l].op = RdShared | sock[s][l].op = RdOwn) & sock[s][l].sent
    & FreeEntry() & ReadCount() < ENTRIES - WB_RESERVE
  ==>
  begin
    sock[s][l].sent := false;
    Allocate(s, l, sock[s][l].op);
  end;

end;

rule "home takes a writeback"
  wb_count > 0 & FreeEntry()
==>
begin
  Allocate(wb_queue[0].socket, wb_queue[0].line, wb_queue[0].op);
  for k : 0..SOCKETS*LINES-2 do
    if k + 1 < wb_count then wb_queue[k] := wb_queue[k + 1]; end;
  end;
  wb_count := wb_count - 1;
  undefine wb_queue[wb_count];
end;

rule "home takes writeback data"
  wdat_count > 0 & exists d : WdSlot do !wd[d].used end
==>
var done : boolean;
begin
  done := false;
  for d : WdSlot do
    if !done & !wd[d].used then
      wd[d].used := true;
      wd[d].socket := wdat_queue[0].socket;
      wd[d].line := wdat_queue[0].line;
      wd[d].fresh := wdat_queue[0].fresh;
      done := true;
    end;
  end;
  for k : 0..SOCKETS*LINES-2 do
    if k + 1 < wdat_count then wdat_queue[k] := wdat_queue[k + 1]; end;
  end;
  wdat_count := wdat_count - 1;
  undefine wdat_queue[wdat_count];
end;

-- HEAD STARTS

ruleset e : Entry do

  rule "head reads memory"
    IsHead(e) & entry[e].phase = Waiting & entry[e].op != WbMtoI
  ==>
  begin
    IssueMem(entry[e].line, e, false, 0, false);
    entry[e].phase := Reading;
  end;

  rule "head writes back"
    (IsHead(e) | (MUTANT = 6 & entry[e].valid)) & entry[e].op = WbMtoI & entry[e].phase = Waiting & HasWd(entry[e].req, entry[e].line)
  ==>
  var l : Line; s : Socket;
  begin
    l := entry[e].line;
    s := entry[e].req;
    assert mem[l].dir = CodeM(s) "WbMtoI from a socket that is not the M owner";
    IssueMem(l, e, true, 0, WdFresh(s, l));
    ReleaseWd(s, l);
    SendCompletion(s, l, CmpWb, CacheI, false);
    Retire(e);
  end;

  rule "WbOtoI writes"
    entry[e].valid & entry[e].op = WbOtoI & entry[e].phase = Writing & HasWd(entry[e].req, entry[e].line)
  ==>
  var l : Line; s : Socket;
  begin
    l := entry[e].line;
    s := entry[e].req;
    cover "WbOtoI leaves sharers" Sharers(entry[e].found) != 0;
    IssueMem(l, e, true, CodeS(Sharers(entry[e].found)), WdFresh(s, l));
    ReleaseWd(s, l);
    SendCompletion(s, l, CmpWb, CacheI, false);
    Retire(e);
  end;

end;

-- RESOLVER

rule "home takes a read return"
  ret_count > 0 & FreeRr()
==>
var e : Entry; l : Line; r : DirSocket; c : DirCode; slot : RrSlot; done : boolean;
    targets : Mask; op : SnpOp;
begin
  e := ret_queue[0].tag;
  l := ret_queue[0].line;
  c := ret_queue[0].dir;
  assert entry[e].valid & entry[e].line = l & entry[e].phase = Reading "read return without its read";
  assert Valid(c) "invalid directory code in memory";

  done := false;
  for k : RrSlot do
    if !done & !rr[k].used then slot := k; done := true; end;
  end;
  rr[slot].used := true;
  rr[slot].fresh := ret_queue[0].fresh;
  entry[e].has_rr := true;
  entry[e].rr := slot;
  entry[e].found := c;
  for k : 0..ENTRIES-2 do
    if k + 1 < ret_count then ret_queue[k] := ret_queue[k + 1]; end;
  end;
  ret_count := ret_count - 1;
  undefine ret_queue[ret_count];

  r := entry[e].req;
  targets := 0;
  switch entry[e].op
    case WbOtoI:
      if !(IsO(c) & Owner(c) = r) then error "WbOtoI found no O owner"; end;
      ReleaseRr(e);
      entry[e].phase := Writing;
    case RdShared:
      if (IsM(c) | IsO(c)) & Owner(c) = r then error "RdShared from the owner"; end;
      if IsM(c) | IsO(c) then targets := Bit(Owner(c)); end;
      op := SnpShared;
      entry[e].phase := Snooping;
    case RdOwn:
      if (IsM(c) | (MUTANT = 4 & IsO(c))) & Owner(c) = r then error "RdOwn from the owner"; end;
      targets := Drop(Sharers(c), r);
      if IsM(c) | IsO(c) then
        if Owner(c) != r then targets := Add(targets, Owner(c)); end;
      end;
      if MUTANT = 5 & IsO(c) & Has(Sharers(c), r) then
        targets := Drop(Sharers(c), r);
        entry[e].found := CodeO(r, Drop(Sharers(c), r));
      end;
      op := SnpInv;
      entry[e].phase := Snooping;
  end;

  for t : Socket do
    if Has(targets, t) then
      entry[e].pend[t] := true;
      SendSnoop(t, l, op, Recorded(c, t), e);
    end;
  end;
end;

-- COMPLETION

function NewDir(e : Entry) : DirCode;
var c : DirCode; r : DirSocket; a : DirSocket; v : Mask; op : RspOp;
begin
  c := entry[e].found;
  r := entry[e].req;
  if entry[e].op = RdOwn then return CodeM(r); end;
  v := Add(Sharers(c), r);
  if IsI(c) | IsS(c) then return CodeS(v); end;
  a := Owner(c);
  op := entry[e].owner_rsp;
  if op = RspFwdO | (MUTANT = 3 & op = RspIWb) then return CodeO(a, v); end;
  if op = RspS then return CodeS(Add(v, a)); end;
  return CodeS(v);
end;

function Answered(e : Entry; op : RspOp) : boolean;
begin
  if isundefined(entry[e].owner_rsp) then return false; end;
  return entry[e].owner_rsp = op;
end;

function Merged(e : Entry) : boolean;
begin
  return Answered(e, RspIWb);
end;

-- MUTANT 8 also merges a waiting writeback of an owner that answered RspFwdO
function Merges(e : Entry) : boolean;
var a : DirSocket;
begin
  if Merged(e) then return true; end;
  if MUTANT != 8 | !Answered(e, RspFwdO) then return false; end;
  a := Owner(entry[e].found);
  if a >= SOCKETS then return false; end;
  return WaitingWb(a, entry[e].line) & HasWd(a, entry[e].line);
end;

ruleset e : Entry do

  rule "head completes"
    entry[e].valid & entry[e].phase = Snooping
    & forall t : Socket do !entry[e].pend[t] end
    & (Merged(e) -> (WaitingWb(Owner(entry[e].found), entry[e].line)
                     & HasWd(Owner(entry[e].found), entry[e].line)))
  ==>
  var l : Line; r : Socket; c : DirCode; n : DirCode; f : boolean; a : Socket; upgrade : boolean;
  begin
    l := entry[e].line;
    r := entry[e].req;
    c := entry[e].found;
    n := NewDir(e);
    upgrade := entry[e].op = RdOwn & IsO(c) & Owner(c) = r;
    assert IsHead(e) "a transaction that is not the head";

    if Merges(e) then
      a := Owner(c);
      f := WdFresh(a, l);
      IssueMem(l, e, true, n, f);
      ReleaseWd(a, l);
      SendCompletion(a, l, CmpWb, CacheI, false);
      RetireWaitingWb(a, l);
    else
      f := rr[entry[e].rr].fresh;
      if n != c | Answered(e, RspFwdI) then
        IssueMem(l, e, true, n, f);
      end;
    end;

    if upgrade then
      SendCompletion(r, l, CmpOwn, CacheI, false);
    elsif entry[e].op = RdOwn then
      SendCompletion(r, l, CmpRdat, CacheM, f);
    else
      SendCompletion(r, l, CmpRdat, CacheS, f);
    end;
    ReleaseRr(e);
    Retire(e);
  end;

end;

-- PROPERTIES

function Quiet() : boolean;
begin
  return wb_count = 0 & wdat_count = 0 & ret_count = 0
    & (forall e : Entry do !entry[e].valid end)
    & (forall s : Socket do forall l : Line do
         !sock[s][l].busy & !cmp[s][l].valid & !snp[s][l].valid end end);
end;

invariant "one owner"
  forall l : Line do forall s : Socket do forall t : Socket do
    s = t | sock[s][l].cache = CacheI | sock[t][l].cache = CacheI
    | (sock[s][l].cache = CacheS & sock[t][l].cache != CacheM)
    | (sock[s][l].cache = CacheO & sock[t][l].cache = CacheS)
  end end end;

invariant "caches hold the latest data"
  forall l : Line do forall s : Socket do
    sock[s][l].cache = CacheI | sock[s][l].fresh
  end end;

-- the recorded owner may have given the line up only to the head that snooped it
function OwnerHolds(l : Line) : boolean;
var c : DirCode; a : DirSocket;
begin
  c := mem[l].dir;
  if !(IsM(c) | IsO(c)) then return true; end;
  a := Owner(c);
  if a >= SOCKETS then return false; end;
  if sock[a][l].cache = CacheM | sock[a][l].cache = CacheO then return true; end;
  if sock[a][l].busy & (sock[a][l].op = WbMtoI | sock[a][l].op = WbOtoI) then return true; end;
  if cmp[a][l].valid then
    if cmp[a][l].kind = CmpOwn | (cmp[a][l].kind = CmpRdat & cmp[a][l].state = CacheM) then
      return true;
    end;
  end;
  return exists e : Entry do
    entry[e].valid & entry[e].line = l & entry[e].phase = Snooping & entry[e].found = c
    & !entry[e].pend[a]
  end;
end;

invariant "recorded owner holds the line"
  forall l : Line do OwnerHolds(l) end;

invariant "directory agrees after quiescence"
  Quiet() ->
  forall l : Line do
    Valid(mem[l].dir)
    & ((IsI(mem[l].dir) | IsS(mem[l].dir)) -> mem[l].fresh)
    & forall s : Socket do
        (sock[s][l].cache = CacheM -> mem[l].dir = CodeM(s))
        & (sock[s][l].cache = CacheO -> (IsO(mem[l].dir) & Owner(mem[l].dir) = s))
        & (sock[s][l].cache = CacheS -> Has(Sharers(mem[l].dir), s))
        & ((IsM(mem[l].dir) & Owner(mem[l].dir) = s) -> sock[s][l].cache = CacheM)
        & ((IsO(mem[l].dir) & Owner(mem[l].dir) = s) -> sock[s][l].cache = CacheO)
      end
  end;

cover "snoop waits for the line it overtook"
  exists s : Socket do exists l : Line do
    snp[s][l].valid & Held(s, l) & cmp[s][l].valid
  end end;

cover "WbOtoI waits behind the reader its owner answered RspFwdO"
  exists e : Entry do exists w : Entry do
    entry[e].valid & entry[w].valid & entry[e].line = entry[w].line
    & entry[e].phase = Snooping & Answered(e, RspFwdO)
    & entry[w].op = WbOtoI & entry[w].req = Owner(entry[e].found)
  end end;

liveness "tracker drains"
  forall e : Entry do !entry[e].valid end;
