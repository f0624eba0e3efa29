-- =============================================================================
-- class_pipeline.m : one stop's class control, cycle by cycle
-- =============================================================================

const
  -- planted bug, set by the Makefile
  BUG_NONE        : 0;
  BUG_STALE_MATCH : 1;
  BUG_STALE_COUNT : 2;
  BUG_SOURCE_HOLD : 3;
  BUG_PASS_SKIP   : 4;
  BUG             : 0;

  -- run: holds with up to three flits for this stop and no injection, or
  -- injection and reservations with one flit for this stop
  RUN              : 0;
  RUN_HOLDS        : 0;
  RUN_RESERVATIONS : 1;

  -- resets elsewhere may wipe slots, cleared by the Makefile to leave them out
  LOSSY : true;

  -- sizes
  LAP         : 3;
  SLOTS       : 2 * LAP;
  CAPACITY    : 2;
  SATURATED   : 2;
  WAIT_LIMIT  : 0;
  WAIT_MAX    : 1;
  MINE_LIMIT  : (RUN = RUN_HOLDS) ? 3 : 1;
  SOURCES     : (BUG = BUG_SOURCE_HOLD) ? 2 : 1;
  PASS_LIMIT  : SLOTS - 1;

  CW  : 0;
  CCW : 1;

  MARK_NONE    : 0;
  MARK_OWN     : 1;
  MARK_FOREIGN : 2;

  -- what a slot outside the stop must bring back
  INFO_FREE         : 0;
  INFO_MINE         : 1;
  INFO_MARKED_EMPTY : 2;
  INFO_MARKED_FULL  : 3;

  -- arrival choices: the first FREE_CHOICES are what an unconstrained slot may
  -- bring, and for a constrained slot they stand for a reset that wiped it
  FREE_CHOICES : 4 + 4 * SOURCES;
  CHOICES      : FREE_CHOICES + 2;

type
  Dir    : 0..1;
  Phase  : 0..LAP-1;
  Index  : 0..SLOTS-1;
  Bounce : 0..SATURATED;
  Mark   : 0..2;
  Source : 0..SOURCES-1;
  Free   : 0..CAPACITY;
  Wait   : 0..WAIT_MAX;
  Choice : 0..CHOICES-1;
  Kind   : 0..3;

  Entry : record
    valid   : boolean;
    mine    : boolean;
    mark    : Mark;
    bounce  : Bounce;
    tracked : boolean;
    src     : Source;
  end;

  Info : record
    kind    : Kind;
    marked  : boolean;
    bounce  : Bounce;
    tracked : boolean;
    src     : Source;
  end;

var
  -- ring outside the stop, one entry per slot
  phase        : Phase;
  ring         : array [Dir] of array [Phase] of Info;

  -- receive count and flags for the next decision
  free         : Free;
  room_plain_q : boolean;
  room_one_q   : boolean;

  -- hold
  hold_valid   : boolean;
  hold_dir     : Dir;
  hold_phase   : Phase;
  hold_src     : Source;
  hold_here_q  : array [Dir] of boolean;
  waiting      : array [Index] of boolean;

  -- hold pass: search one cycle after the hold ends, result one cycle later
  search_go    : boolean;
  search_from  : Index;
  pass_go      : boolean;
  pass_found   : boolean;
  pass_index   : Index;

  -- direction choice
  rr           : Dir;

  -- injection head and reservations
  head_valid   : boolean;
  head_dir     : Dir;
  wait_count   : Wait;
  rsv_out      : array [Dir] of boolean;
  rsv_phase    : array [Dir] of Phase;

  -- checker state
  hold_stale   : boolean;
  track        : boolean;
  track_index  : Index;
  passes       : 0..PASS_LIMIT;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function slot_index(p: Phase; d: Dir): Index;
begin
  return 2 * p + d;
end;

function is_tracked_choice(c: Choice): boolean;
begin
  return c >= 4 & c < FREE_CHOICES & (c - 4) / 2 % 2 = 1;
end;

function free_info(): Info;
var
  info : Info;
begin
  info.kind := INFO_FREE;
  info.marked := false;
  undefine info.bounce;
  undefine info.tracked;
  undefine info.src;
  return info;
end;

function empty_entry(mark: Mark): Entry;
var
  e : Entry;
begin
  e.valid := false;
  e.mine := false;
  e.mark := mark;
  undefine e.bounce;
  undefine e.tracked;
  undefine e.src;
  return e;
end;

function other_entry(mark: Mark): Entry;
var
  e : Entry;
begin
  e := empty_entry(mark);
  e.valid := true;
  return e;
end;

function starved_info(i: Index): boolean;
begin
  return ring[i % 2][i / 2].kind = INFO_MINE & ring[i % 2][i / 2].bounce = SATURATED;
end;

-- -----------------------------------------------------------------------------
-- Arrivals: what the rest of the ring may do to a slot in one lap
-- -----------------------------------------------------------------------------

-- Marks and other stops' flits only matter in the direction the head can use,
-- so elsewhere a slot brings back either nothing or a flit for this stop. A
-- foreign mark on another stop's flit only matters when the head may reserve.
function legal(info: Info; c: Choice; may_track: boolean; head_here: boolean;
               may_reserve: boolean): boolean;
begin
  if c < FREE_CHOICES & info.kind != INFO_FREE & !LOSSY then
    return false;
  end;
  if c < FREE_CHOICES then
    if is_tracked_choice(c) & !may_track then
      return false;
    end;
    if c = 3 & !may_reserve then
      return false;
    end;
    -- with two sources the watched flit comes from the second one
    if SOURCES = 2 & c >= 4 & (c - 4) / 4 != (c - 4) / 2 % 2 then
      return false;
    end;
    return head_here | c = 0 | c >= 4 & (c - 4) % 2 = 0;
  elsif info.kind = INFO_FREE then
    return false;
  elsif info.kind = INFO_MINE then
    return c = FREE_CHOICES | c = FREE_CHOICES + 1 & !info.marked & head_here;
  elsif info.kind = INFO_MARKED_EMPTY then
    return c = FREE_CHOICES;
  else
    return true;
  end;
end;

function arrive(info: Info; c: Choice): Entry;
var
  e : Entry;
  k : 0..4 * SOURCES;
begin
  if c < FREE_CHOICES then
    if c = 0 then
      return empty_entry(MARK_NONE);
    elsif c = 1 then
      return empty_entry(MARK_FOREIGN);
    elsif c = 2 then
      return other_entry(MARK_NONE);
    elsif c = 3 then
      return other_entry(MARK_FOREIGN);
    else
      k := c - 4;
      e.valid := true;
      e.mine := true;
      e.mark := (k % 2 = 0) ? MARK_NONE : MARK_FOREIGN;
      e.bounce := 0;
      e.tracked := k / 2 % 2 = 1;
      e.src := k / 4;
      return e;
    end;
  elsif info.kind = INFO_MINE then
    e.valid := true;
    e.mine := true;
    if info.marked then
      e.mark := MARK_OWN;
    elsif c = FREE_CHOICES then
      e.mark := MARK_NONE;
    else
      e.mark := MARK_FOREIGN;
    end;
    e.bounce := info.bounce;
    e.tracked := info.tracked;
    e.src := info.src;
    return e;
  elsif info.kind = INFO_MARKED_EMPTY | c = FREE_CHOICES + 1 then
    return empty_entry(MARK_OWN);
  else
    return other_entry(MARK_OWN);
  end;
end;

function leave(e: Entry): Info;
var
  info : Info;
begin
  info := free_info();
  if e.valid & e.mine then
    info.kind := INFO_MINE;
    info.marked := e.mark = MARK_OWN;
    info.bounce := e.bounce;
    info.tracked := e.tracked;
    info.src := e.src;
  elsif e.mark = MARK_OWN then
    info.kind := e.valid ? INFO_MARKED_FULL : INFO_MARKED_EMPTY;
  end;
  return info;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  phase := 0;
  for d: Dir do
    for p: Phase do
      ring[d][p] := free_info();
    end;
    hold_here_q[d] := false;
    rsv_out[d] := false;
    undefine rsv_phase[d];
  end;

  free := CAPACITY;
  room_plain_q := true;
  room_one_q := true;

  hold_valid := false;
  undefine hold_dir;
  undefine hold_phase;
  undefine hold_src;
  for i: Index do
    waiting[i] := false;
  end;
  search_go := false;
  undefine search_from;
  pass_go := false;
  undefine pass_found;
  undefine pass_index;

  rr := CW;

  head_valid := false;
  undefine head_dir;
  wait_count := 0;

  hold_stale := false;
  track := false;
  undefine track_index;
  passes := 0;
end;

-- -----------------------------------------------------------------------------
-- Tile writes
-- -----------------------------------------------------------------------------

ruleset d: Dir do
  rule "tile queues flit"
    RUN = RUN_RESERVATIONS & !head_valid
  ==>
  begin
    head_valid := true;
    head_dir := d;
    wait_count := 0;
  end;
end;

-- -----------------------------------------------------------------------------
-- Clock
-- -----------------------------------------------------------------------------

-- CTRL.enable is an input of every cycle rather than a register, which covers
-- any sequence of writes without adding states.
ruleset cw_choice: Choice; ccw_choice: Choice; rx_free: boolean; enable: boolean do
  rule "clock"
    legal(ring[CW][phase], cw_choice, !track,
          head_valid & enable & head_dir = CW,
          wait_count > WAIT_LIMIT & !rsv_out[CW])
    & legal(ring[CCW][phase], ccw_choice, !track & !is_tracked_choice(cw_choice),
            head_valid & enable & head_dir = CCW,
            wait_count > WAIT_LIMIT & !rsv_out[CCW])
    & (!rx_free | free < CAPACITY)
    & (enable | head_valid)
  ==>
  var
    choice     : array [Dir] of Choice;
    entry      : array [Dir] of Entry;
    wiped      : array [Dir] of boolean;
    mine       : array [Dir] of boolean;
    starved    : array [Dir] of boolean;
    at_hold    : array [Dir] of boolean;
    room_held  : array [Dir] of boolean;
    candidate  : array [Dir] of boolean;
    bounced    : array [Dir] of boolean;
    own        : array [Dir] of boolean;
    ours       : array [Dir] of boolean;
    wait_next  : array [Index] of boolean;
    sink       : boolean;
    winner     : Dir;
    consumed   : boolean;
    release    : boolean;
    found      : boolean;
    next       : Index;
    look       : Index;
    skip       : boolean;
    assigned   : boolean;
    injected   : boolean;
    old_valid  : boolean;
    old_dir    : Dir;
    old_phase  : Phase;
    held_now   : 0..1;
    held_next  : 0..1;
    free_next  : Free;
    p          : Phase;
    p_next     : Phase;
  begin
    p := phase;
    p_next := (phase + 1) % LAP;
    choice[CW] := cw_choice;
    choice[CCW] := ccw_choice;
    old_valid := hold_valid;
    if hold_valid then
      old_dir := hold_dir;
      old_phase := hold_phase;
    end;

    -- entry registers
    for d: Dir do
      entry[d] := arrive(ring[d][p], choice[d]);
      wiped[d] := ring[d][p].kind != INFO_FREE & choice[d] < FREE_CHOICES;
      if wiped[d] & ring[d][p].kind = INFO_MINE then
        if ring[d][p].tracked then
          track := false;
          undefine track_index;
        end;
      end;
      if is_tracked_choice(choice[d]) then
        track := true;
        track_index := slot_index(p, d);
        passes := 0;
      end;
    end;

    -- room per direction
    held_now := hold_valid ? 1 : 0;
    for d: Dir do
      mine[d] := entry[d].valid & entry[d].mine;
      starved[d] := mine[d] & entry[d].bounce = SATURATED;
      at_hold[d] := hold_valid & hold_dir = d & hold_phase = p;
      if BUG = BUG_SOURCE_HOLD then
        room_held[d] := hold_valid & starved[d] & entry[d].src = hold_src & room_one_q;
      else
        room_held[d] := hold_here_q[d] & starved[d] & room_one_q;
      end;
      candidate[d] := mine[d] & (room_plain_q | room_held[d]);
    end;

    -- held slot must bring back its own flit
    if BUG != BUG_SOURCE_HOLD then
      for d: Dir do
        if at_hold[d] then
          if starved[d] then
            assert !wiped[d] & !hold_stale "held slot carries another flit";
          else
            assert wiped[d] | hold_stale "held flit gone without a reset";
          end;
        end;
      end;
    end;

    -- direction choice
    sink := candidate[CW] | candidate[CCW];
    if candidate[CW] & candidate[CCW] then
      if starved[CW] != starved[CCW] then
        winner := starved[CW] ? CW : CCW;
      else
        winner := rr;
      end;
    elsif candidate[CW] then
      winner := CW;
    else
      winner := CCW;
    end;

    -- sink
    consumed := false;
    if sink then
      assert free >= 1 "receive buffer overrun";
      if BUG != BUG_SOURCE_HOLD then
        assert at_hold[winner] | free > held_now "entry held for another slot taken";
        consumed := hold_here_q[winner];
      else
        consumed := room_held[winner];
      end;
      if entry[winner].tracked then
        track := false;
        undefine track_index;
      end;
      entry[winner] := empty_entry(entry[winner].mark);
      rr := 1 - winner;
    end;

    -- bounce the rest
    wait_next := waiting;
    for d: Dir do
      bounced[d] := mine[d] & !(sink & winner = d);
      if bounced[d] then
        if entry[d].bounce < SATURATED then
          entry[d].bounce := entry[d].bounce + 1;
        end;
      end;
      wait_next[slot_index(p, d)] := bounced[d] & starved[d];
    end;

    -- hold ends unless its starved flit bounced again
    release := consumed;
    for d: Dir do
      if hold_here_q[d] & !(sink & winner = d) then
        if BUG = BUG_SOURCE_HOLD then
          if !(bounced[d] & starved[d] & entry[d].src = hold_src) then
            release := true;
          end;
        elsif !starved[d] then
          release := true;
        end;
      end;
    end;

    -- hold pass, second stage
    assigned := false;
    found := false;
    if pass_go then
      found := pass_found;
      if found then
        next := pass_index;
        hold_valid := true;
        hold_dir := next % 2;
        hold_phase := next / 2;
        hold_stale := false;
        assigned := true;
      end;
      pass_go := false;
      undefine pass_found;
      undefine pass_index;
    end;

    -- hold pass, first stage: the waiting bits as they stood when the hold ended
    if search_go then
      pass_found := false;
      for step := 1 to SLOTS - 1 do
        look := (search_from + step) % SLOTS;
        skip := BUG = BUG_PASS_SKIP
                & (look / 2 = (p + 2) % LAP | look / 2 = (p + 3) % LAP);
        if !pass_found & waiting[look] & !skip then
          pass_found := true;
          pass_index := look;
        end;
      end;
      pass_go := true;
      search_go := false;
      undefine search_from;
    end;

    -- hold ends, is created, or follows its source
    if release then
      if BUG != BUG_SOURCE_HOLD then
        search_go := true;
        search_from := slot_index(hold_phase, hold_dir);
      end;
      hold_valid := false;
      undefine hold_dir;
      undefine hold_phase;
      undefine hold_src;
      hold_stale := false;
    elsif !hold_valid & !search_go & !pass_go & !found then
      for d: Dir do
        if !hold_valid & bounced[d] & starved[d] then
          hold_valid := true;
          hold_dir := d;
          hold_phase := p;
          hold_src := entry[d].src;
          next := slot_index(p, d);
          assigned := true;
        end;
      end;
    elsif BUG = BUG_SOURCE_HOLD & hold_valid then
      for d: Dir do
        if bounced[d] & starved[d] & entry[d].src = hold_src then
          hold_dir := d;
          hold_phase := p;
        end;
      end;
    end;
    waiting := wait_next;

    -- a held slot that came back without its starved flit has let the hold go
    for d: Dir do
      if BUG != BUG_SOURCE_HOLD & at_hold[d] & !(bounced[d] & starved[d]) then
        assert !(hold_valid & hold_dir = d & hold_phase = p) "hold kept without its flit";
      end;
    end;

    -- a watched flit waiting for the hold counts every hold given to another slot
    if assigned & track then
      if waiting[track_index] & next != track_index then
        assert passes < PASS_LIMIT "starved flit passed over too often";
        passes := passes + 1;
      end;
    end;

    -- own marks: our reservation, a lost one, or a stale one
    for d: Dir do
      own[d] := entry[d].mark = MARK_OWN;
      ours[d] := own[d] & rsv_out[d] & rsv_phase[d] = p;
      if rsv_out[d] & rsv_phase[d] = p & !own[d] then
        assert wiped[d] "reservation mark gone without a reset";
        rsv_out[d] := false;
        undefine rsv_phase[d];
      elsif own[d] & !ours[d] then
        entry[d].mark := MARK_NONE;
      end;
    end;

    -- injection
    injected := false;
    if head_valid & enable then
      if !entry[head_dir].valid & entry[head_dir].mark != MARK_FOREIGN then
        entry[head_dir] := other_entry(MARK_NONE);
        if rsv_out[head_dir] then
          rsv_out[head_dir] := false;
          undefine rsv_phase[head_dir];
        end;
        injected := true;
      end;
    end;

    -- reserved slot back empty: the head must have used it
    for d: Dir do
      if ours[d] & !entry[d].valid then
        assert !(head_valid & enable & head_dir = d) "reserved slot not used";
        entry[d].mark := MARK_NONE;
        rsv_out[d] := false;
        undefine rsv_phase[d];
      end;
    end;

    -- new reservation
    if head_valid & !injected then
      if enable & wait_count > WAIT_LIMIT & !rsv_out[head_dir]
         & entry[head_dir].valid & entry[head_dir].mark = MARK_NONE then
        entry[head_dir].mark := MARK_OWN;
        rsv_out[head_dir] := true;
        rsv_phase[head_dir] := p;
      end;
      if wait_count < WAIT_MAX then
        wait_count := wait_count + 1;
      end;
    end;
    if injected then
      head_valid := false;
      undefine head_dir;
      wait_count := 0;
    end;

    -- exit registers back onto the ring
    for d: Dir do
      ring[d][p] := leave(entry[d]);
    end;

    -- a passed hold may land on a slot whose flit sank or was lost during the pass
    if found then
      hold_stale := !waiting[next];
    end;

    -- count and flags for the next cycle
    free_next := free - (sink ? 1 : 0) + (rx_free ? 1 : 0);
    held_next := hold_valid ? 1 : 0;
    if BUG = BUG_STALE_MATCH then
      room_plain_q := free_next > held_now;
    elsif BUG = BUG_STALE_COUNT then
      room_plain_q := free > held_next;
    else
      room_plain_q := free_next > held_next;
    end;
    if BUG = BUG_STALE_COUNT then
      room_one_q := free >= 1;
    else
      room_one_q := free_next >= 1;
    end;
    free := free_next;
    for d: Dir do
      if BUG = BUG_STALE_MATCH then
        hold_here_q[d] := old_valid & old_dir = d & old_phase = p_next;
      else
        hold_here_q[d] := hold_valid & hold_dir = d & hold_phase = p_next;
      end;
    end;
    phase := p_next;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

function count_places(tracked_only: boolean): 0..SLOTS;
var
  count : 0..SLOTS;
begin
  count := 0;
  for d: Dir do
    for p: Phase do
      if ring[d][p].kind = INFO_MINE then
        if !tracked_only | ring[d][p].tracked then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

assume "few flits for this stop on the ring"
  count_places(false) <= MINE_LIMIT;

invariant "watched flit in exactly one place"
  count_places(true) = (track ? 1 : 0);

invariant "held slot carries a starved flit"
  BUG != BUG_SOURCE_HOLD & hold_valid & !hold_stale
  ->
  waiting[slot_index(hold_phase, hold_dir)] & starved_info(slot_index(hold_phase, hold_dir));

invariant "waiting slot carries a starved flit"
  forall i: Index do
    waiting[i] -> starved_info(i)
  end;

invariant "reserved slot carries the mark"
  forall d: Dir do
    rsv_out[d]
    ->
    ring[d][rsv_phase[d]].kind = INFO_MARKED_EMPTY
    | ring[d][rsv_phase[d]].kind = INFO_MARKED_FULL
    | ring[d][rsv_phase[d]].kind = INFO_MINE & ring[d][rsv_phase[d]].marked
  end;

invariant "reservation belongs to the head"
  forall d: Dir do
    rsv_out[d] -> head_valid & head_dir = d
  end;
