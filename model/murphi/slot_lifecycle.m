-- SIZES

const
  SLOTS: 4;                  -- media slots, two of them landing at any time
  WINDOW: 4;                 -- sequence numbers in the merge window
  DELAY: 2;                  -- PLAYOUT_DELAY
  RESYNC_COUNT: 2;

  -- Rule switches: 1 selects the rule in doc/models.rst, 0 the rule as first written.
  GUARD_LANDING: 1;          -- no new frame lands while the path's record waits
  MEMBER_MARK_BOUND: 1;      -- at most one advance between a context's visit and its member mark
  RESYNC_DROPS_COMPLETE: 1;  -- a completion waiting in the merge dies with the resync

type
  Slot: scalarset(SLOTS);
  Path: 0..1;
  Offset: -2..WINDOW;        -- sequence number minus base, -2 standing for anything lower
  WinIndex: 0..WINDOW-1;
  Arrival: -2..WINDOW;       -- -2 frame error, -1 late, 0 to WINDOW-1 in window, WINDOW beyond

  SlotState: enum {Free, Landing, Bound, Target, Complete, Playing, Released};

  SlotInfo: record
    state: SlotState;
    seq: Offset;             -- Bound, Target, Complete, Playing, Released
    owner: Path;             -- Landing
  end;

  PathInfo: record
    land: Slot;              -- undefined while the path waits for a landing slot
    waiting: boolean;        -- a copy has landed and its record waits for the merge
  end;

  CtxPhase: enum {Idle, Claiming, Granted, Looked, Rebuild};

  Context: record
    phase: CtxPhase;
    group: Offset;           -- SNBase of the FEC datagram in use
    target: Offset;
    member: Offset;
    target_slot: Slot;
    member_slot: Slot;
    target_marked: boolean;
    member_marked: boolean;
    fec_marked: boolean;
    moved: boolean;          -- base advanced since the visit, before the member mark
  end;

  FecState: enum {FecNone, FecHeld, FecRetired};

var
  slots: array [Slot] of SlotInfo;
  paths: array [Path] of PathInfo;
  ctx: Context;

  -- merge
  active: boolean;
  claimed: array [WinIndex] of boolean;
  complete: array [WinIndex] of boolean;
  beyond_run: 0..RESYNC_COUNT-1;
  resync_wanted: boolean;    -- register write or end of SDI reset, not yet taken
  map_previous: Slot;        -- sequence map entry for base - 1, undefined on a tag miss
  done_valid: boolean;       -- completion waiting for the merge loop
  done_seq: Offset;
  done_slot: Slot;

  -- FEC table, a single entry
  fec: FecState;
  fec_group: Offset;

  -- playout
  sdi_down: boolean;
  playing: boolean;
  reading: boolean;
  play_slot: Slot;

  advanced: boolean;         -- the last rule advanced base

-- HELPERS

function shift(x: Offset): Offset;
begin
  if x = -2 then
    return -2;
  else
    return x - 1;
  end;
end;

function in_window(x: Offset): boolean;
begin
  return x >= 0 & x <= WINDOW - 1;
end;

function holds_packet(s: Slot): boolean;
begin
  return slots[s].state = Bound | slots[s].state = Target | slots[s].state = Complete;
end;

function holds_data(s: Slot; x: Offset): boolean;
begin
  return (slots[s].state = Bound | slots[s].state = Complete | slots[s].state = Playing
          | slots[s].state = Released) & slots[s].seq = x;
end;

function in_use(s: Slot): boolean;
begin
  return (ctx.target_marked & ctx.target_slot = s)
       | (ctx.member_marked & ctx.member_slot = s);
end;

function member_unmarked(): boolean;
begin
  return ctx.phase = Claiming | ctx.phase = Granted | ctx.phase = Looked;
end;

function head_offset(): Offset;
var h: Offset;
begin
  h := 0;
  for i: WinIndex do
    if claimed[i] then
      h := i;
    end;
  end;
  return h;
end;

function nothing_claimed(): boolean;
begin
  return forall i: WinIndex do !claimed[i] end;
end;

function ready(g: Offset): boolean;
begin
  if g < 1 | g + 1 > WINDOW - 1 then
    return false;
  end;
  return (!claimed[g] & complete[g + 1]) | (!claimed[g + 1] & complete[g]);
end;

function free_count(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if slots[s].state = Free then
      n := n + 1;
    end;
  end;
  return n;
end;

-- SLOT ACTIONS

procedure free_slot(s: Slot);
begin
  assert slots[s].state != Free "double free";
  assert !in_use(s) "slot freed while a context reads it";
  slots[s].state := Free;
  undefine slots[s].seq;
  undefine slots[s].owner;
end;

-- played or abandoned slot: freed once no context marks it
procedure release_slot(s: Slot);
begin
  if in_use(s) then
    slots[s].state := Released;
  else
    free_slot(s);
  end;
end;

procedure bind(p: Path; x: WinIndex);
var l: Slot;
begin
  l := paths[p].land;
  slots[l].state := Bound;
  slots[l].seq := x;
  undefine slots[l].owner;
  claimed[x] := true;
  complete[x] := true;
  undefine paths[p].land;
end;

procedure clear_context();
begin
  ctx.phase := Idle;
  undefine ctx.group;
  undefine ctx.target;
  undefine ctx.member;
  undefine ctx.target_slot;
  undefine ctx.member_slot;
  ctx.target_marked := false;
  ctx.member_marked := false;
  ctx.fec_marked := false;
  ctx.moved := false;
end;

procedure clear_done();
begin
  done_valid := false;
  undefine done_seq;
  undefine done_slot;
end;

procedure stop_playout();
begin
  playing := false;
  reading := false;
  undefine play_slot;
end;

procedure resync();
begin
  clear_context();
  if RESYNC_DROPS_COMPLETE = 1 then
    clear_done();
  end;
  stop_playout();
  for s: Slot do
    if slots[s].state != Free & slots[s].state != Landing then
      free_slot(s);
    end;
  end;
  for i: WinIndex do
    claimed[i] := false;
    complete[i] := false;
  end;
  active := false;
  beyond_run := 0;
  fec := FecNone;
  undefine fec_group;
  undefine map_previous;
  for s: Slot do
    assert slots[s].state = Free | slots[s].state = Landing "slot held across a resync";
  end;
end;

procedure advance_base();
begin
  undefine map_previous;
  for s: Slot do
    if holds_packet(s) & slots[s].seq = 0 then
      map_previous := s;
    end;
  end;
  for s: Slot do
    if slots[s].state != Free & slots[s].state != Landing then
      slots[s].seq := shift(slots[s].seq);
    end;
  end;
  for i: WinIndex do
    if i < WINDOW - 1 then
      claimed[i] := claimed[i + 1];
      complete[i] := complete[i + 1];
    else
      claimed[i] := false;
      complete[i] := false;
    end;
  end;
  if fec = FecHeld then
    fec_group := shift(fec_group);
  end;
  if member_unmarked() then
    ctx.moved := true;
  end;
  if ctx.phase != Idle then
    ctx.group := shift(ctx.group);
    ctx.target := shift(ctx.target);
    ctx.member := shift(ctx.member);
  end;
  if done_valid then
    done_seq := shift(done_seq);
  end;
  advanced := true;
end;

-- sequence map read for a member, from the slots themselves while in the window
procedure look_up_member();
begin
  undefine ctx.member_slot;
  if ctx.member = -1 then
    if !isundefined(map_previous) then
      ctx.member_slot := map_previous;
    end;
  elsif ctx.member >= 0 then
    for s: Slot do
      if holds_packet(s) & slots[s].seq = ctx.member then
        ctx.member_slot := s;
      end;
    end;
  end;
end;

procedure mark_fec();
begin
  assert fec = FecHeld & fec_group = ctx.group "context marks an FEC slot that no longer holds its datagram";
  ctx.fec_marked := true;
end;

-- START

startstate "reset"
begin
  for s: Slot do
    slots[s].state := Free;
    undefine slots[s].seq;
    undefine slots[s].owner;
  end;
  for p: Path do
    undefine paths[p].land;
    paths[p].waiting := false;
  end;
  clear_context();
  for i: WinIndex do
    claimed[i] := false;
    complete[i] := false;
  end;
  active := false;
  beyond_run := 0;
  resync_wanted := false;
  undefine map_previous;
  clear_done();
  fec := FecNone;
  undefine fec_group;
  sdi_down := false;
  stop_playout();
  advanced := false;
end;

-- PATHS

ruleset p: Path; s: Slot do
  rule "landing slot refill"
    isundefined(paths[p].land) & slots[s].state = Free
  ==>
  begin
    advanced := false;
    slots[s].state := Landing;
    slots[s].owner := p;
    paths[p].land := s;
  end;
end;

ruleset p: Path do
  rule "copy lands"
    !isundefined(paths[p].land) & (GUARD_LANDING = 0 | !paths[p].waiting)
  ==>
  begin
    advanced := false;
    assert !paths[p].waiting "frame lands in a slot whose record still waits";
    paths[p].waiting := true;
  end;
end;

-- MERGE: RECORDS

ruleset p: Path; c: Arrival do
  rule "merge takes a record"
    paths[p].waiting
  ==>
  var l: Slot;
  begin
    advanced := false;
    l := paths[p].land;
    assert slots[l].state = Landing & slots[l].owner = p "record without its landing slot";
    paths[p].waiting := false;
    if c = -2 then
      -- frame error, counted only
    elsif !active then
      active := true;
      bind(p, 0);
    elsif c = -1 then
      beyond_run := 0;
    elsif c <= WINDOW - 1 then
      beyond_run := 0;
      if !claimed[c] then
        bind(p, c);
      end;
    elsif beyond_run = RESYNC_COUNT - 1 | nothing_claimed() then
      resync();
      active := true;
      bind(p, 0);
    else
      beyond_run := beyond_run + 1;
    end;
  end;
end;

-- MERGE: RESYNC REQUESTS

rule "register resync"
  !resync_wanted
==>
begin
  advanced := false;
  resync_wanted := true;
end;

rule "merge takes a resync"
  resync_wanted
==>
begin
  advanced := false;
  resync_wanted := false;
  resync();
end;

rule "SDI reset asserts"
  !sdi_down
==>
begin
  advanced := false;
  sdi_down := true;
  -- playout forgets a packet it was reading; the resync at the end frees it
  stop_playout();
end;

rule "SDI reset ends"
  sdi_down
==>
begin
  advanced := false;
  sdi_down := false;
  resync_wanted := true;
end;

-- FEC TABLE

ruleset g: -1..WINDOW-1 do
  rule "FEC copy accepted"
    active & fec = FecNone
  ==>
  begin
    advanced := false;
    fec := FecHeld;
    fec_group := g;
  end;
end;

rule "FEC retired"
  fec = FecHeld & fec_group = -2
==>
begin
  advanced := false;
  undefine fec_group;
  if ctx.fec_marked then
    fec := FecRetired;
  else
    fec := FecNone;
  end;
end;

rule "retired FEC slot freed"
  fec = FecRetired & !ctx.fec_marked
==>
begin
  advanced := false;
  fec := FecNone;
end;

-- RECOVERY CONTEXT

rule "context finds a ready group"
  ctx.phase = Idle & fec = FecHeld & ready(fec_group)
==>
var g: Offset;
begin
  advanced := false;
  g := fec_group;
  ctx.group := g;
  if claimed[g] then
    ctx.member := g;
    ctx.target := g + 1;
  else
    ctx.member := g + 1;
    ctx.target := g;
  end;
  ctx.phase := Claiming;
end;

rule "context looks up the member"
  ctx.phase = Granted
==>
begin
  advanced := false;
  look_up_member();
  assert !isundefined(ctx.member_slot) "member missing from the sequence map";
  ctx.phase := Looked;
end;

rule "context marks the member"
  ctx.phase = Looked
==>
begin
  advanced := false;
  assert slots[ctx.member_slot].state != Free "context marks a free slot";
  ctx.member_marked := true;
  ctx.phase := Rebuild;
end;

rule "context rebuilds and completes"
  ctx.phase = Rebuild & !done_valid
==>
begin
  advanced := false;
  assert holds_data(ctx.member_slot, ctx.member) "member not complete when the context reads it";
  assert ctx.fec_marked & (fec = FecHeld | fec = FecRetired) "FEC slot lost under the context";
  assert slots[ctx.target_slot].state = Target "rebuild target lost under the context";
  done_valid := true;
  done_seq := ctx.target;
  done_slot := ctx.target_slot;
  clear_context();
end;

-- MERGE: CLAIM AND COMPLETE

function grant_allowed(): boolean;
begin
  return active & ctx.target >= 1 & ctx.target <= WINDOW - 1 & !claimed[ctx.target]
       & free_count() > 0;
end;

ruleset s: Slot do
  rule "merge grants a claim"
    ctx.phase = Claiming & grant_allowed() & slots[s].state = Free
  ==>
  begin
    advanced := false;
    slots[s].state := Target;
    slots[s].seq := ctx.target;
    claimed[ctx.target] := true;
    ctx.target_slot := s;
    ctx.target_marked := true;
    mark_fec();
    ctx.phase := Granted;
  end;
end;

rule "merge refuses a claim"
  ctx.phase = Claiming & !grant_allowed()
==>
begin
  advanced := false;
  clear_context();
end;

rule "merge takes a completion"
  done_valid
==>
var s: Slot;
var x: Offset;
begin
  advanced := false;
  s := done_slot;
  x := done_seq;
  assert slots[s].state = Target "completion names a slot that is no rebuild target";
  if active & in_window(x) & claimed[x] then
    slots[s].state := Complete;
    complete[x] := true;
  else
    release_slot(s);
  end;
  clear_done();
end;

-- PLAYOUT

-- The claim is answered within 6 cycles, members are marked within 32
-- cycles of the grant, and playout takes at least 172 cycles for a packet, so
-- base moves at most once between a context's visit and its member mark.
function may_advance(): boolean;
begin
  return !sdi_down & active & !reading & (playing | head_offset() >= DELAY)
       & (MEMBER_MARK_BOUND = 0 | !(member_unmarked() & ctx.moved));
end;

rule "playout plays base"
  may_advance() & complete[0]
==>
var s: Slot;
begin
  undefine s;
  for t: Slot do
    if (slots[t].state = Bound | slots[t].state = Complete) & slots[t].seq = 0 then
      assert isundefined(s) "two slots hold base";
      s := t;
    end;
  end;
  assert !isundefined(s) "base marked complete without a complete slot";
  playing := true;
  advance_base();
  slots[s].state := Playing;
  reading := true;
  play_slot := s;
end;

rule "playout gives base up"
  may_advance() & !complete[0]
==>
begin
  playing := true;
  advance_base();
end;

rule "playout releases"
  reading
==>
begin
  advanced := false;
  assert slots[play_slot].state = Playing "playout releases a slot it does not read";
  release_slot(play_slot);
  reading := false;
  undefine play_slot;
end;

ruleset s: Slot do
  rule "released slot freed"
    slots[s].state = Released & !in_use(s)
  ==>
  begin
    advanced := false;
    free_slot(s);
  end;
end;

-- INVARIANTS

invariant "landing slot belongs to its path"
  forall p: Path do
    !isundefined(paths[p].land)
    -> (slots[paths[p].land].state = Landing & slots[paths[p].land].owner = p)
  end;

invariant "every landing slot has a path"
  forall s: Slot do
    slots[s].state = Landing -> (!isundefined(paths[slots[s].owner].land) & paths[slots[s].owner].land = s)
  end;

invariant "waiting record keeps its landing slot"
  forall p: Path do
    paths[p].waiting -> !isundefined(paths[p].land)
  end;

invariant "received and rebuilt packets stay in the window"
  forall s: Slot do
    (slots[s].state = Bound | slots[s].state = Complete) -> in_window(slots[s].seq)
  end;

invariant "rebuild target is owned by a context or a completion"
  forall s: Slot do
    slots[s].state = Target
    -> ((ctx.target_marked & ctx.target_slot = s) | (done_valid & done_slot = s))
  end;

invariant "slot being played is owned by playout"
  forall s: Slot do
    slots[s].state = Playing -> ((reading & play_slot = s) | sdi_down | resync_wanted)
  end;

invariant "no reference to a free slot"
  forall s: Slot do
    slots[s].state = Free
    -> (!in_use(s) & !(reading & play_slot = s) & !(done_valid & done_slot = s))
  end;

invariant "claimed bit matches the slots"
  forall i: WinIndex do
    claimed[i] = exists s: Slot do holds_packet(s) & slots[s].seq = i end
  end;

invariant "complete bit matches the slots"
  forall i: WinIndex do
    complete[i] = exists s: Slot do
      (slots[s].state = Bound | slots[s].state = Complete) & slots[s].seq = i
    end
  end;

invariant "one slot per sequence number"
  forall s: Slot do forall t: Slot do
    (s != t & holds_packet(s) & holds_packet(t) & in_window(slots[s].seq))
    -> slots[s].seq != slots[t].seq
  end end;

invariant "window inactive means nothing held"
  !active -> forall s: Slot do
    slots[s].state = Free | slots[s].state = Landing
    | (slots[s].state = Playing & (sdi_down | resync_wanted))
  end;

liveness "playout can always advance"
  advanced;
