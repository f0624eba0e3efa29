-- =============================================================================
-- ring_protocol.m : ring slot protocol, three stops, one class
-- =============================================================================

const
  -- planted bug, set by the Makefile
  BUG_NONE      : 0;
  BUG_HOLD_KEPT : 1;
  BUG           : 0;

  -- sizes
  STOPS       : 3;
  LAP         : 3;
  SLOTS       : 6;
  SATURATED   : 2;
  WASTE_LIMIT : 3;

  CW  : 0;
  CCW : 1;

type
  Stop   : 0..STOPS-1;
  Dir    : 0..1;
  Phase  : 0..LAP-1;
  Index  : 0..SLOTS-1;
  Bounce : 0..SATURATED;
  Age    : 0..LAP;
  Waste  : 0..WASTE_LIMIT;

  Slot : record
    valid    : boolean;
    rsv      : boolean;
    rsv_stop : Stop;
    bounce   : Bounce;
    src      : Stop;
    dst      : Stop;
  end;

  Hold : record
    valid : boolean;
    dir   : Dir;
    phase : Phase;
  end;

var
  -- ring, indexed by the stop each slot is in front of
  phase      : Phase;
  ring       : array [Dir] of array [Stop] of Slot;

  -- stop state
  rx_full    : array [Stop] of boolean;
  rx_src     : array [Stop] of Stop;
  head_valid : array [Stop] of boolean;
  head_dst   : array [Stop] of Stop;
  waited     : array [Stop] of boolean;
  rr         : array [Stop] of Dir;
  hold       : array [Stop] of Hold;
  waiting    : array [Stop] of array [Index] of boolean;
  rsv_out    : array [Stop] of array [Dir] of boolean;
  rsv_phase  : array [Stop] of array [Dir] of Phase;

  -- checker state, one flit in flight per source
  live         : array [Stop] of boolean;
  waste        : array [Stop] of Waste;
  held_src     : array [Stop] of Stop;
  waiting_lost : array [Stop] of array [Index] of boolean;
  hold_age     : array [Stop] of Age;
  rsv_lost     : array [Stop] of array [Dir] of boolean;
  rsv_age      : array [Stop] of array [Dir] of Age;

-- -----------------------------------------------------------------------------
-- Slot arithmetic
-- -----------------------------------------------------------------------------

function slot_index(p: Phase; d: Dir): Index;
begin
  return 2 * p + d;
end;

-- Position of the slot that will be in front of stop s at phase p, counted
-- from the current phase.
function slot_pos(s: Stop; d: Dir; p: Phase): Stop;
var
  steps : 0..LAP-1;
begin
  steps := (p + LAP - phase) % LAP;
  if d = CW then
    return (s + STOPS - steps) % STOPS;
  else
    return (s + steps) % STOPS;
  end;
end;

-- Phase at which the slot now in front of stop x reaches stop s.
function arrival_phase(x: Stop; d: Dir; s: Stop): Phase;
begin
  if d = CW then
    return (phase + s + STOPS - x) % LAP;
  else
    return (phase + x + STOPS - s) % LAP;
  end;
end;

function head_dir(s: Stop; dst: Stop): Dir;
begin
  if (dst + STOPS - s) % STOPS <= (s + STOPS - dst) % STOPS then
    return CW;
  else
    return CCW;
  end;
end;

function carries_starved(d: Dir; x: Stop; s: Stop): boolean;
begin
  return ring[d][x].valid & ring[d][x].dst = s & ring[d][x].bounce = SATURATED;
end;

procedure empty_slot(d: Dir; x: Stop);
begin
  ring[d][x].valid := false;
  undefine ring[d][x].bounce;
  undefine ring[d][x].src;
  undefine ring[d][x].dst;
end;

procedure clear_mark(d: Dir; x: Stop);
begin
  ring[d][x].rsv := false;
  undefine ring[d][x].rsv_stop;
end;

procedure drop_reservation(s: Stop; d: Dir);
begin
  rsv_out[s][d] := false;
  undefine rsv_phase[s][d];
  rsv_lost[s][d] := false;
  rsv_age[s][d] := 0;
end;

-- -----------------------------------------------------------------------------
-- Hold passing
-- -----------------------------------------------------------------------------

-- The hold goes to the next waiting slot in slot index order after the one
-- released, or lapses when none is waiting.
procedure pass_hold(s: Stop; released: Index);
var
  found : boolean;
  next  : Index;
  d     : Dir;
  p     : Phase;
  x     : Stop;
begin
  found := false;
  for step := 1 to SLOTS - 1 do
    if !found & waiting[s][(released + step) % SLOTS] then
      found := true;
      next := (released + step) % SLOTS;
    end;
  end;

  hold_age[s] := 0;
  if found then
    d := next % 2;
    p := next / 2;
    hold[s].valid := true;
    hold[s].dir := d;
    hold[s].phase := p;
    x := slot_pos(s, d, p);
    if waiting_lost[s][next] then
      undefine held_src[s];
    else
      assert carries_starved(d, x, s) "waiting bit without a starved flit";
      held_src[s] := ring[d][x].src;
    end;
  else
    hold[s].valid := false;
    undefine hold[s].dir;
    undefine hold[s].phase;
    undefine held_src[s];
  end;
end;

-- -----------------------------------------------------------------------------
-- One stop, one cycle
-- -----------------------------------------------------------------------------

procedure stop_step(s: Stop);
var
  mine      : array [Dir] of boolean;
  starved   : array [Dir] of boolean;
  held_here : array [Dir] of boolean;
  candidate : array [Dir] of boolean;
  bounced   : array [Dir] of boolean;
  ours      : array [Dir] of boolean;
  free      : 0..1;
  held      : 0..1;
  sink      : boolean;
  winner    : Dir;
  release   : boolean;
  own       : boolean;
  injected  : boolean;
  hd        : Dir;
  src       : Stop;
begin
  -- room per direction
  free := rx_full[s] ? 0 : 1;
  held := hold[s].valid ? 1 : 0;
  for d: Dir do
    mine[d] := ring[d][s].valid & ring[d][s].dst = s;
    starved[d] := mine[d] & ring[d][s].bounce = SATURATED;
    held_here[d] := hold[s].valid & hold[s].dir = d & hold[s].phase = phase;
    candidate[d] := mine[d] & (free > held | held_here[d] & starved[d] & free >= 1);
  end;

  -- held slot must bring back its own flit
  for d: Dir do
    if held_here[d] then
      if starved[d] then
        assert !waiting_lost[s][slot_index(phase, d)] "lost flit came back";
        assert ring[d][s].src = held_src[s] "held slot carries another flit";
      else
        assert waiting_lost[s][slot_index(phase, d)] "held flit gone without a reset";
      end;
    end;
  end;

  -- direction choice
  sink := candidate[CW] | candidate[CCW];
  if candidate[CW] & candidate[CCW] then
    if starved[CW] != starved[CCW] then
      winner := starved[CW] ? CW : CCW;
    else
      winner := rr[s];
    end;
  elsif candidate[CW] then
    winner := CW;
  else
    winner := CCW;
  end;

  -- sink
  if sink then
    assert !rx_full[s] "receive buffer overrun";
    assert held_here[winner] | free > held "entry held for another slot taken";
    rx_full[s] := true;
    rx_src[s] := ring[winner][s].src;
    waste[ring[winner][s].src] := 0;
    empty_slot(winner, s);
    rr[s] := 1 - winner;
  end;

  -- bounce the rest
  for d: Dir do
    bounced[d] := mine[d] & !(sink & winner = d);
    if bounced[d] then
      src := ring[d][s].src;
      if free = 1 then
        assert waste[src] < WASTE_LIMIT "flit kept bouncing with room at its destination";
        waste[src] := waste[src] + 1;
      end;
      if ring[d][s].bounce < SATURATED then
        ring[d][s].bounce := ring[d][s].bounce + 1;
      end;
    end;
    waiting[s][slot_index(phase, d)] := bounced[d] & starved[d];
    waiting_lost[s][slot_index(phase, d)] := false;
  end;

  -- hold consumed, lost or created
  release := false;
  for d: Dir do
    if held_here[d] then
      if sink & winner = d then
        release := true;
      elsif !starved[d] & BUG != BUG_HOLD_KEPT then
        release := true;
      end;
    end;
  end;
  if release then
    pass_hold(s, slot_index(phase, hold[s].dir));
  elsif !hold[s].valid then
    for d: Dir do
      if !hold[s].valid & bounced[d] & starved[d] then
        hold[s].valid := true;
        hold[s].dir := d;
        hold[s].phase := phase;
        held_src[s] := ring[d][s].src;
        hold_age[s] := 0;
      end;
    end;
  end;

  -- own marks: our reservation, a lost one, or a stale one
  for d: Dir do
    own := ring[d][s].rsv & ring[d][s].rsv_stop = s;
    ours[d] := own & rsv_out[s][d] & rsv_phase[s][d] = phase;
    if rsv_out[s][d] & rsv_phase[s][d] = phase & !own then
      assert rsv_lost[s][d] "reservation mark gone without a reset";
      drop_reservation(s, d);
    elsif own & !ours[d] then
      clear_mark(d, s);
    end;
  end;

  -- injection
  injected := false;
  if head_valid[s] then
    hd := head_dir(s, head_dst[s]);
    if !ring[hd][s].valid & (!ring[hd][s].rsv | ring[hd][s].rsv_stop = s) then
      ring[hd][s].valid := true;
      ring[hd][s].bounce := 0;
      ring[hd][s].src := s;
      ring[hd][s].dst := head_dst[s];
      clear_mark(hd, s);
      head_valid[s] := false;
      undefine head_dst[s];
      waited[s] := false;
      if rsv_out[s][hd] then
        drop_reservation(s, hd);
      end;
      injected := true;
    end;
  end;

  -- reserved slot came back empty but was not used
  for d: Dir do
    if ours[d] & !ring[d][s].valid then
      clear_mark(d, s);
      drop_reservation(s, d);
    end;
  end;

  -- new reservation
  if head_valid[s] then
    hd := head_dir(s, head_dst[s]);
    if waited[s] & !rsv_out[s][hd] & ring[hd][s].valid & !ring[hd][s].rsv then
      ring[hd][s].rsv := true;
      ring[hd][s].rsv_stop := s;
      rsv_out[s][hd] := true;
      rsv_phase[s][hd] := phase;
      rsv_lost[s][hd] := false;
      rsv_age[s][hd] := 0;
    end;
    waited[s] := true;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  phase := 0;
  for d: Dir do
    for x: Stop do
      ring[d][x].valid := false;
      ring[d][x].rsv := false;
      undefine ring[d][x].rsv_stop;
      undefine ring[d][x].bounce;
      undefine ring[d][x].src;
      undefine ring[d][x].dst;
    end;
  end;

  for s: Stop do
    rx_full[s] := false;
    undefine rx_src[s];
    head_valid[s] := false;
    undefine head_dst[s];
    waited[s] := false;
    rr[s] := CW;
    hold[s].valid := false;
    undefine hold[s].dir;
    undefine hold[s].phase;
    for i: Index do
      waiting[s][i] := false;
      waiting_lost[s][i] := false;
    end;
    for d: Dir do
      rsv_out[s][d] := false;
      undefine rsv_phase[s][d];
      rsv_lost[s][d] := false;
      rsv_age[s][d] := 0;
    end;
    live[s] := false;
    waste[s] := 0;
    undefine held_src[s];
    hold_age[s] := 0;
  end;
end;

-- -----------------------------------------------------------------------------
-- Clock: the tiles act, every stop acts, then the ring turns by one stop
-- -----------------------------------------------------------------------------

-- Tile reads are folded into the clock rule, because they commute between two
-- clocks and would otherwise add every partial order as a state.
ruleset take0: boolean; take1: boolean; take2: boolean do
  rule "clock"
    (!take0 | rx_full[0]) & (!take1 | rx_full[1]) & (!take2 | rx_full[2])
  ==>
  var
    take   : array [Stop] of boolean;
    turned : array [Dir] of array [Stop] of Slot;
  begin
    take[0] := take0;
    take[1] := take1;
    take[2] := take2;

    -- tiles
    for s: Stop do
      if take[s] then
        live[rx_src[s]] := false;
        waste[rx_src[s]] := 0;
        rx_full[s] := false;
        undefine rx_src[s];
      end;
    end;

    -- stops
    for s: Stop do
      stop_step(s);
    end;

    -- ring turns
    for x: Stop do
      turned[CW][(x + 1) % STOPS] := ring[CW][x];
      turned[CCW][(x + STOPS - 1) % STOPS] := ring[CCW][x];
    end;
    ring := turned;
    phase := (phase + 1) % LAP;

    -- lost holds and marks must be seen within a lap
    for s: Stop do
      if hold[s].valid & waiting_lost[s][slot_index(hold[s].phase, hold[s].dir)] then
        assert hold_age[s] < LAP - 1 "hold on a lost flit not released within a lap";
        hold_age[s] := hold_age[s] + 1;
      end;
      for d: Dir do
        if rsv_out[s][d] & rsv_lost[s][d] then
          assert rsv_age[s][d] < LAP - 1 "reservation with a lost mark not cancelled within a lap";
          rsv_age[s][d] := rsv_age[s][d] + 1;
        end;
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Tile writes
-- -----------------------------------------------------------------------------

ruleset s: Stop; dst: Stop do
  rule "tile queues flit"
    !live[s]
  ==>
  begin
    live[s] := true;
    head_valid[s] := true;
    head_dst[s] := dst;
    waited[s] := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Lossy step: a reset between two stops empties the slot
-- -----------------------------------------------------------------------------

ruleset d: Dir; x: Stop do
  rule "reset elsewhere empties slot"
    ring[d][x].valid | ring[d][x].rsv
  ==>
  var
    owner : Stop;
  begin
    for s: Stop do
      if waiting[s][slot_index(arrival_phase(x, d, s), d)] then
        waiting_lost[s][slot_index(arrival_phase(x, d, s), d)] := true;
      end;
    end;

    if ring[d][x].rsv then
      owner := ring[d][x].rsv_stop;
      if rsv_out[owner][d] & rsv_phase[owner][d] = arrival_phase(x, d, owner) then
        rsv_lost[owner][d] := true;
      end;
    end;

    if ring[d][x].valid then
      live[ring[d][x].src] := false;
      waste[ring[d][x].src] := 0;
    end;

    empty_slot(d, x);
    clear_mark(d, x);
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

function places(t: Stop): 0..9;
var
  count : 0..9;
begin
  count := 0;
  if head_valid[t] then
    count := count + 1;
  end;
  for d: Dir do
    for x: Stop do
      if ring[d][x].valid & ring[d][x].src = t then
        count := count + 1;
      end;
    end;
  end;
  for s: Stop do
    if rx_full[s] & rx_src[s] = t then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "no flit lost or duplicated"
  forall t: Stop do
    places(t) = (live[t] ? 1 : 0)
  end;

invariant "held slot carries its starved flit"
  forall s: Stop do
    hold[s].valid
    ->
    waiting[s][slot_index(hold[s].phase, hold[s].dir)]
    & (waiting_lost[s][slot_index(hold[s].phase, hold[s].dir)]
       | carries_starved(hold[s].dir, slot_pos(s, hold[s].dir, hold[s].phase), s)
         & ring[hold[s].dir][slot_pos(s, hold[s].dir, hold[s].phase)].src = held_src[s])
  end;

invariant "waiting slot carries a starved flit"
  forall s: Stop do
    forall i: Index do
      waiting[s][i] & !waiting_lost[s][i]
      ->
      carries_starved(i % 2, slot_pos(s, i % 2, i / 2), s)
    end
  end;

invariant "reserved slot carries its mark"
  forall s: Stop do
    forall d: Dir do
      rsv_out[s][d] & !rsv_lost[s][d]
      ->
      ring[d][slot_pos(s, d, rsv_phase[s][d])].rsv
      & ring[d][slot_pos(s, d, rsv_phase[s][d])].rsv_stop = s
    end
  end;

invariant "reservation belongs to the head"
  forall s: Stop do
    forall d: Dir do
      rsv_out[s][d] -> head_valid[s] & head_dir(s, head_dst[s]) = d
    end
  end;

liveness "ring can drain"
  forall t: Stop do
    !live[t]
  end;
