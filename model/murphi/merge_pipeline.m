-- SIZES AND TIMING

const
  SLOTS: 4;                  -- media slots, two of them landing at reset
  WINDOW: 4;
  SEQS: 8;                   -- sequence numbers modulo SEQS
  DELAY: 2;                  -- PLAYOUT_DELAY
  FRAME_GAP: 6;              -- cycles from a frame's last beat to the next frame's word 0, at least
  MARK: 2;                   -- cycles from the last beat until the loop can take the record
  REFILL: 4;                 -- cycles from a binding record to the new landing slot, as first written
  LANDING_GAP: 7;            -- a frame starting this long after the last one must find a landing slot

  -- Rule switches: 1 selects the rule in doc/models.rst, 0 the rule as first written.
  LANDING_HANDOVER: 1;       -- landing slot withheld while the path's record is on its way
  COMPLETE_HELD: 1;          -- complete_valid waits in a merge register until taken
  RESYNC_FENCE: 1;           -- completion and release dropped around the resync pulse
  CLAIM_ONCE: 1;             -- no claim taken while claim_done is out

type
  Slot: scalarset(SLOTS);
  Path: 0..1;
  Seq: 0..SEQS-1;
  Index: 0..WINDOW-1;
  Gap: 0..LANDING_GAP;

  SlotState: enum {Free, Landing, Bound, Target, Rebuilt, Playing, Released};

  SlotInfo: record
    state: SlotState;
    seq: Seq;                -- Bound, Target, Rebuilt
    owner: Path;             -- Landing
  end;

  -- A frame is cut down to its word 0 and last beat in one cycle; a longer
  -- frame only puts more time between its landing sample and its record.
  PathInfo: record
    since_end: Gap;          -- cycles since the last frame ended, saturating
    mark: 0..MARK;           -- cycles until the record reaches the merge, 0 for none
    blocked: boolean;        -- landing slot spent, record not yet at the merge
  end;

  LandingInfo: record
    valid: boolean;          -- land_valid
    slot: Slot;              -- undefined while the path waits for a slot
    refill: 0..REFILL;       -- cycles until the refill, as first written
  end;

  Waiting: record
    valid: boolean;
    slot: Slot;
  end;

  Completion: record
    valid: boolean;
    seq: Seq;
    slot: Slot;
  end;

  RecoveryState: enum {RecIdle, RecClaiming, RecRebuild};

  -- inputs of a cycle
  Arrival: 0..WINDOW;        -- record taken this cycle: 0 dropped, k claims base + k - 1
  PlayAction: enum {PlayNone, PlayAdvance, PlayRelease};
  RecoveryAction: 0..WINDOW; -- 0 none, k claims base + k, WINDOW completes

var
  slots: array [Slot] of SlotInfo;
  paths: array [Path] of PathInfo;
  land: array [Path] of LandingInfo;
  waiting: array [Path] of Waiting;

  -- merge loop
  base: Index;               -- kept below WINDOW by shifting every sequence number
  active: boolean;
  claimed: array [Index] of boolean;
  complete: array [Index] of boolean;
  done: Completion;          -- completion held for the loop
  resync_wanted: boolean;
  resync_pulse: boolean;
  claim_done: boolean;
  claim_granted: boolean;
  claim_slot: Slot;

  -- recovery, one claimant
  recovery: RecoveryState;
  claim_seq: Seq;
  target_slot: Slot;
  member_slot: Slot;         -- undefined when no member is marked

  -- playout
  reading: boolean;
  play_slot: Slot;
  playing: boolean;
  advanced_last: boolean;

-- HELPERS

function offset(s: Seq): Seq;
begin
  return (s + SEQS - base) % SEQS;
end;

function in_window(s: Seq): boolean;
begin
  return active & offset(s) <= WINDOW - 1;
end;

function index(s: Seq): Index;
begin
  return s % WINDOW;
end;

function holds_packet(s: Slot): boolean;
begin
  return slots[s].state = Bound | slots[s].state = Target | slots[s].state = Rebuilt;
end;

function holds_complete(s: Slot): boolean;
begin
  return slots[s].state = Bound | slots[s].state = Rebuilt;
end;

function in_use(s: Slot): boolean;
begin
  return recovery = RecRebuild
       & (target_slot = s | (!isundefined(member_slot) & member_slot = s));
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

function head_offset(): Index;
var h: Index;
begin
  h := 0;
  for k: Index do
    if claimed[index(base + k)] then
      h := k;
    end;
  end;
  return h;
end;

function pending_on(s: Slot): boolean;
begin
  return exists p: Path do
    (paths[p].mark > 0 & !isundefined(land[p].slot) & land[p].slot = s)
    | (waiting[p].valid & waiting[p].slot = s)
  end;
end;

function landing_seen(p: Path): boolean;
begin
  return land[p].valid & !(LANDING_HANDOVER = 1 & paths[p].blocked);
end;

-- A given-up target must leave before its sequence number wraps into the
-- window of this small model; a real rebuild ends within 2,400 cycles, under 4 packets.
function rebuild_late(): boolean;
begin
  return exists s: Slot do
    slots[s].state = Target & offset(slots[s].seq) = WINDOW
  end;
end;

function may_advance(): boolean;
begin
  return active & !reading & !advanced_last & !rebuild_late()
       & (playing | head_offset() >= DELAY);
end;

function record_taken(a: PlayAction): boolean;
begin
  return a != PlayAdvance & !resync_wanted & (waiting[0].valid | waiting[1].valid);
end;

-- SLOT ACTIONS

procedure free_slot(s: Slot);
begin
  assert slots[s].state != Free "double free";
  slots[s].state := Free;
  undefine slots[s].seq;
  undefine slots[s].owner;
end;

procedure release_slot(s: Slot);
begin
  assert slots[s].state != Free "release of a free slot";
  slots[s].state := Released;
  undefine slots[s].seq;
end;

-- the loop's own pop, then the refills of A and B, all in one cycle
procedure pop_slot(var s: Slot);
begin
  undefine s;
  for t: Slot do
    if isundefined(s) & slots[t].state = Free then
      s := t;
    end;
  end;
end;

procedure give_landing(p: Path; s: Slot);
begin
  slots[s].state := Landing;
  slots[s].owner := p;
  land[p].slot := s;
  land[p].valid := true;
  land[p].refill := 0;
end;

procedure clear_done();
begin
  done.valid := false;
  undefine done.seq;
  undefine done.slot;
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
    paths[p].since_end := LANDING_GAP;
    paths[p].mark := 0;
    paths[p].blocked := false;
    undefine land[p].slot;
    land[p].valid := false;
    land[p].refill := 0;
    waiting[p].valid := false;
    undefine waiting[p].slot;
  end;
  for p: Path do
    for s: Slot do
      if isundefined(land[p].slot) & slots[s].state = Free then
        give_landing(p, s);
      end;
    end;
  end;
  base := 0;
  active := false;
  for i: Index do
    claimed[i] := false;
    complete[i] := false;
  end;
  clear_done();
  resync_wanted := false;
  resync_pulse := false;
  claim_done := false;
  claim_granted := false;
  undefine claim_slot;
  recovery := RecIdle;
  undefine claim_seq;
  undefine target_slot;
  undefine member_slot;
  reading := false;
  undefine play_slot;
  playing := false;
  advanced_last := false;
end;

-- LOOP OPERATIONS

procedure bind(p: Path; q: Seq; l: Slot);
var n: Slot;
begin
  assert slots[l].state = Landing & slots[l].owner = p "record without its landing slot";
  slots[l].state := Bound;
  slots[l].seq := q;
  undefine slots[l].owner;
  claimed[index(q)] := true;
  complete[index(q)] := true;
  undefine land[p].slot;
  land[p].valid := false;
  if LANDING_HANDOVER = 1 then
    pop_slot(n);
    if !isundefined(n) then
      give_landing(p, n);
    end;
  else
    land[p].refill := REFILL;
  end;
end;

procedure take_record(p: Path; c: Arrival);
var l: Slot;
var q: Seq;
begin
  l := waiting[p].slot;
  waiting[p].valid := false;
  undefine waiting[p].slot;
  if LANDING_HANDOVER = 1 then
    land[p].valid := true;
  end;
  if c = 0 then
    -- errored, late or beyond: dropped
  elsif !active then
    active := true;
    bind(p, base, l);
  else
    q := (base + c - 1) % SEQS;
    if !claimed[index(q)] then
      bind(p, q, l);
    end;
  end;
end;

procedure resync();
begin
  for s: Slot do
    if slots[s].state != Free & slots[s].state != Landing then
      free_slot(s);
    end;
  end;
  for i: Index do
    claimed[i] := false;
    complete[i] := false;
  end;
  active := false;
  if RESYNC_FENCE = 1 then
    clear_done();
  end;
  resync_pulse := true;
end;

procedure shift_down(var q: Seq);
begin
  if !isundefined(q) then
    q := (q + SEQS - WINDOW) % SEQS;
  end;
end;

procedure advance();
begin
  if complete[index(base)] then
    for s: Slot do
      if holds_complete(s) & slots[s].seq = base then
        assert !reading "playout takes two packets";
        reading := true;
        play_slot := s;
        slots[s].state := Playing;
        undefine slots[s].seq;
      end;
    end;
    assert reading "base complete without a complete slot";
  end;
  claimed[index(base)] := false;
  complete[index(base)] := false;
  playing := true;
  if base < WINDOW - 1 then
    base := base + 1;
  else
    -- same window, every sequence number moved down by WINDOW
    base := 0;
    for s: Slot do
      shift_down(slots[s].seq);
    end;
    shift_down(claim_seq);
    shift_down(done.seq);
  end;
end;

procedure take_claim();
var s: Slot;
begin
  claim_done := true;
  claim_granted := false;
  undefine claim_slot;
  if active & offset(claim_seq) >= 1 & offset(claim_seq) <= WINDOW - 1
     & !claimed[index(claim_seq)] & free_count() > 0 then
    pop_slot(s);
    slots[s].state := Target;
    slots[s].seq := claim_seq;
    claimed[index(claim_seq)] := true;
    claim_granted := true;
    claim_slot := s;
  end;
end;

procedure take_complete();
var s: Slot;
begin
  s := done.slot;
  assert slots[s].state = Target & slots[s].seq = done.seq "completion names a slot that is no rebuild target";
  if in_window(done.seq) & claimed[index(done.seq)] then
    slots[s].state := Rebuilt;
    complete[index(done.seq)] := true;
  else
    release_slot(s);
  end;
  clear_done();
end;

-- CLOCK CYCLE

ruleset f0: boolean; f1: boolean; c: Arrival; pa: PlayAction; ra: RecoveryAction;
        resync_write: boolean do
  rule "cycle"
    (!f0 | paths[0].since_end >= FRAME_GAP)
    & (!f1 | paths[1].since_end >= FRAME_GAP)
    & (c = 0 | record_taken(pa))
    & (pa != PlayAdvance | may_advance())
    & (pa != PlayRelease | reading)
    & (ra = 0 | (ra < WINDOW & recovery = RecIdle & active & !claimed[index(base + ra)])
       | (ra = WINDOW & recovery = RecRebuild & !done.valid))
    & (!resync_write | !resync_wanted)
  ==>
  var frame: array [Path] of boolean;
  var seen: array [Path] of boolean;
  var free_before: 0..SLOTS;
  var old_pulse: boolean;
  var old_done: boolean;
  var old_granted: boolean;
  var old_claim_slot: Slot;
  var pulse_done: boolean;
  var fenced: boolean;
  var n: Slot;
  var m: Seq;
  begin
    -- values seen during the cycle
    frame[0] := f0;
    frame[1] := f1;
    for p: Path do
      seen[p] := landing_seen(p);
      if frame[p] & seen[p] then
        assert !pending_on(land[p].slot) "frame lands in a slot whose record is still on its way";
      end;
    end;
    free_before := free_count();
    old_pulse := resync_pulse;
    old_done := claim_done;
    old_granted := claim_granted;
    undefine old_claim_slot;
    if !isundefined(claim_slot) then
      old_claim_slot := claim_slot;
    end;
    resync_pulse := false;
    claim_done := false;
    -- pulses from recovery and playout in the resync cycle and the one after it
    -- may name slots that the resync has already freed
    fenced := RESYNC_FENCE = 1 & (old_pulse | (pa != PlayAdvance & resync_wanted));
    pulse_done := ra = WINDOW & !fenced;
    if COMPLETE_HELD = 0 & pulse_done then
      done.valid := true;
      done.seq := claim_seq;
      done.slot := target_slot;
    end;

    -- loop operation by priority
    if pa = PlayAdvance then
      advance();
    elsif resync_wanted then
      resync_wanted := false;
      resync();
    elsif waiting[0].valid then
      take_record(0, c);
    elsif waiting[1].valid then
      take_record(1, c);
    elsif done.valid then
      take_complete();
    elsif recovery = RecClaiming & !(CLAIM_ONCE = 1 & old_done) then
      take_claim();
    end;

    -- a completion pulse that the loop did not take is gone
    if COMPLETE_HELD = 0 then
      clear_done();
    elsif pulse_done then
      assert !done.valid "completion lost";
      done.valid := true;
      done.seq := claim_seq;
      done.slot := target_slot;
    end;

    -- release mask
    if pa = PlayRelease then
      if !fenced then
        assert slots[play_slot].state = Playing "release of a slot that is not played";
        release_slot(play_slot);
      end;
      reading := false;
      undefine play_slot;
    end;
    for s: Slot do
      if slots[s].state = Released & !in_use(s) then
        free_slot(s);
      end;
    end;

    -- recovery, which marks the member below its target at the grant
    if old_pulse then
      recovery := RecIdle;
      undefine claim_seq;
      undefine target_slot;
      undefine member_slot;
    elsif recovery = RecIdle & ra >= 1 & ra < WINDOW then
      -- base + ra as seen during the cycle, in the numbering after an advance
      recovery := RecClaiming;
      if pa = PlayAdvance then
        claim_seq := (base + ra - 1) % SEQS;
      else
        claim_seq := (base + ra) % SEQS;
      end;
    elsif recovery = RecClaiming & old_done then
      if old_granted then
        recovery := RecRebuild;
        target_slot := old_claim_slot;
        m := (claim_seq + SEQS - 1) % SEQS;
        for s: Slot do
          if holds_complete(s) & slots[s].seq = m & in_window(m) then
            member_slot := s;
          end;
        end;
      else
        recovery := RecIdle;
        undefine claim_seq;
      end;
    elsif recovery = RecRebuild & ra = WINDOW then
      recovery := RecIdle;
      undefine claim_seq;
      undefine target_slot;
      undefine member_slot;
    end;
    if !claim_done then
      claim_granted := false;
      undefine claim_slot;
    end;

    -- playout
    advanced_last := pa = PlayAdvance;
    if old_pulse then
      reading := false;
      undefine play_slot;
      playing := false;
    end;
    if resync_write then
      resync_wanted := true;
    end;

    -- records reach the waiting registers
    for p: Path do
      if paths[p].mark > 0 then
        paths[p].mark := paths[p].mark - 1;
        if paths[p].mark = 0 then
          assert !waiting[p].valid "record lost";
          paths[p].blocked := false;
          waiting[p].valid := true;
          waiting[p].slot := land[p].slot;
          if LANDING_HANDOVER = 1 then
            land[p].valid := false;
          end;
        end;
      end;
    end;

    -- frames
    for p: Path do
      if frame[p] then
        if seen[p] then
          paths[p].mark := MARK - 1;
          paths[p].blocked := true;
        else
          assert paths[p].since_end < LANDING_GAP | free_before = 0
            "frame discarded although a slot is free";
        end;
        paths[p].since_end := 1;
      elsif paths[p].since_end < LANDING_GAP then
        paths[p].since_end := paths[p].since_end + 1;
      end;
    end;

    -- landing refill, after the stated latency as first written, else as soon as a slot is free
    for p: Path do
      if LANDING_HANDOVER = 0 & land[p].refill > 0 then
        if land[p].refill > 1 then
          land[p].refill := land[p].refill - 1;
        else
          pop_slot(n);
          if !isundefined(n) then
            give_landing(p, n);
          end;
        end;
      elsif LANDING_HANDOVER = 1 & isundefined(land[p].slot) then
        pop_slot(n);
        if !isundefined(n) then
          give_landing(p, n);
        end;
      end;
    end;

    -- once the landing slot is back, the exact gap no longer matters
    for p: Path do
      if paths[p].since_end >= FRAME_GAP & landing_seen(p) then
        paths[p].since_end := LANDING_GAP;
      end;
    end;

  end;
end;

-- INVARIANTS

invariant "landing slot belongs to its path"
  forall p: Path do
    !isundefined(land[p].slot)
    -> (slots[land[p].slot].state = Landing & slots[land[p].slot].owner = p)
  end;

invariant "every landing slot has a path"
  forall s: Slot do
    slots[s].state = Landing
    -> (!isundefined(land[slots[s].owner].slot) & land[slots[s].owner].slot = s)
  end;

invariant "received and rebuilt packets stay in the window"
  forall s: Slot do
    holds_complete(s) -> in_window(slots[s].seq)
  end;

invariant "rebuild target has an owner"
  forall s: Slot do
    slots[s].state = Target
    -> ((recovery = RecRebuild & target_slot = s) | (done.valid & done.slot = s)
        | (recovery = RecClaiming & claim_done & claim_granted & claim_slot = s))
  end;

invariant "played slot has an owner"
  forall s: Slot do
    slots[s].state = Playing -> (reading & play_slot = s)
  end;

invariant "claimed bit matches the slots"
  forall i: Index do
    claimed[i] = exists s: Slot do
      holds_packet(s) & in_window(slots[s].seq) & index(slots[s].seq) = i
    end
  end;

invariant "complete bit matches the slots"
  forall i: Index do
    complete[i] = exists s: Slot do
      holds_complete(s) & in_window(slots[s].seq) & index(slots[s].seq) = i
    end
  end;

invariant "one slot per sequence number"
  forall s: Slot do forall t: Slot do
    (s != t & holds_packet(s) & holds_packet(t) & in_window(slots[s].seq))
    -> slots[s].seq != slots[t].seq
  end end;

invariant "no reference to a free slot outside the resync pulse"
  resync_pulse | forall s: Slot do
    slots[s].state = Free
    -> (!in_use(s) & !(reading & play_slot = s) & !(done.valid & done.slot = s))
  end;
