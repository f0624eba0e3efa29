#########################
Ring Stop Protocol Models
#########################

============
1. Overview
============

The ring message protocol and the class control pipeline are checked with
two Murphi models in ``model/``. The ring protocol model
(``ring_protocol.m``) moves flits, marks and holds between three stops, one
step per slot position. The class pipeline model (``class_pipeline.m``)
follows the class control of one stop cycle by cycle, with its registers and
the two stalls that Ring Stop Specification, section 4 allows. Both are
checked by rumur, which translates a model into a C verifier.

``make -C model`` generates, compiles and runs every model with 4 threads.
Each run has a time limit of 300 s. The run fails when a verifier reports an
error, a violated invariant or liveness property, a deadlock, or a time-out,
and when its log lacks rumur's ``No error found``. Generated sources,
verifiers and logs go to ``build/model/``, and a log holds the counterexample
of a failed run. The make variables are listed below.

=========  =======  ==========================================================
Variable   Default  Function
=========  =======  ==========================================================
THREADS    4        rumur verifier threads
LIMIT      300      time limit per run, in seconds
BUG        none     plants a known fault (section 5.1) in the model that has it
LOSSY      1        0 removes resets elsewhere from the pipeline model
=========  =======  ==========================================================

The figures below are from one ``make -C model`` run with 4 threads on the
development machine, shared with other jobs. The whole run took 4 min 35 s.

===========================  =========  ==========  ========  =============
Run                          States     Rules       Time (s)  Result
===========================  =========  ==========  ========  =============
ring_protocol                3,950,325  13,700,844       151  no error
class_pipeline_holds           973,068  14,903,868       110  no error
class_pipeline_reservations     23,040   1,025,592         4  no error
===========================  =========  ==========  ========  =============

Of the 151 s of the ring protocol run, about 55 s are the state search and the
rest is the liveness proof.

=======================
2. Ring protocol model
=======================

2.1 Structure
-------------

The ring has three stops and one class in each direction. Each direction is
modelled as three slots, one in front of each stop, and one clock step lets
every stop act on the two slots in front of it and then turns both rings by
one stop. A lap is therefore 3 steps, and the phase counter runs 0 to 2. Each
stop has a one-entry receive buffer, a hold, six waiting bits, a round-robin
bit, an injection head with its wait counter, and a reservation per
direction. The slot rules are those of Ring Stop Specification, sections 4.2
to 4.5, applied as one atomic step per stop and clock, and a hold pass takes
effect at once.

Between clocks the environment can act as follows.

==========================  ================================================
Event                       Effect
==========================  ================================================
tile queues flit            a source with no flit in flight queues one for
                            any of the three stops, itself included
tile takes flit             folded into the clock step, any subset of the
                            full receive buffers is emptied before the stops act
reset elsewhere             any slot that is full or marked is emptied and
                            unmarked, as a reset between two stops would
==========================  ================================================

Each source has one flit in flight at a time. This is the smallest size at
which requests collide: a stop can receive from both directions in one cycle
(stop 0 sends to 2 counterclockwise while stop 1 sends to 2 clockwise), and
three flits can compete for one destination, its own flit included.

2.2 Sizes
---------

The model sizes are listed below.

=====================  =====  =================================================
Parameter              Value  Full design
=====================  =====  =================================================
stops                  3      24
slots per direction    3      48
receive entries        1      16 to 128
bounce saturation      2      7
WAIT_LIMIT             0      programmable, 0x40 at reset
flits in flight        3      up to 96 per class, one per slot
=====================  =====  =================================================

A saturation of 2 is enough because every rule compares the bounce count only
with its saturated value, so the counts 1 to 6 of the design behave exactly
alike. Two is also the least value for which the slot-bound hold is sound. A
flit that enters a slot after the slot's starved flit was lost arrives at the
holder with a count of 0 and leaves with 1, so it cannot be starved when the
held slot next arrives. With a saturation of 1 it can, and the pipeline model
then shows a newcomer taking the hold (section 5.3). ``WAIT_LIMIT`` = 0 makes
a head reserve after its first wait, the earliest moment any limit allows.

2.3 Properties
--------------

A message that a stop does not expect stops the run. A stop expects its held
slot to bring back the starved flit of the held source, and its reserved slot
to bring back its own mark, unless a reset elsewhere has emptied the slot.
The other properties are listed below.

============================================  ================================
Property                                      Check
============================================  ================================
no flit lost or duplicated                    each flit in flight is in
                                              exactly one head, slot or buffer,
                                              and only a reset elsewhere
                                              removes one
receive buffer never overrun                  assertion at every sink
no entry held for another slot taken          assertion at every sink
held slot carries its starved flit            invariant, unless it was lost
waiting bit marks a slot with a starved flit  invariant, unless it was lost
reserved slot carries the own mark            invariant, unless it was lost
reservation belongs to the head               invariant
lost flit releases its hold within a lap      age count, fails after 3 steps
lost mark cancels its reservation in a lap    age count, fails after 3 steps
bounded bounces with room                     a flit bounces at most 3 times
                                              at a destination whose entry
                                              was free
ring can drain                                liveness: from every state a
                                              state with no flit in flight
                                              can be reached
no deadlock                                   rumur stuttering check
============================================  ================================

The bound of 3 bounces with a free entry is exact for this size, since a limit
of 2 fails. Such bounces come from the other direction winning the entry and
from the entry being held for another slot. Together with the drain property
it shows that every flit reaches its destination once that tile frees
entries, whatever the other sources send.

========================
3. Class pipeline model
========================

3.1 Registers
-------------

The pipeline model holds the class control of one stop at the register level.
Every rule firing is one clock cycle. The registers are listed below.

==============================  ====================================================
Register                        Content
==============================  ====================================================
phase                           slot phase, 0 to 2
free, room_plain_q, room_one_q  free count and the room flags for the next cycle
hold valid, dir, phase          the held slot
hold_here_q                     held-slot flags for the next cycle, per direction
waiting                         six waiting bits, index 2 x phase + direction
search_go, search_from          first pass stage and the released slot
pass_go, pass_found, index      second pass stage and the search result
rr                              round-robin bit
head valid, dir, wait count     injection head and its wait counter
rsv_out, rsv_phase              reservation per direction
==============================  ====================================================

The entry registers are not kept as state. Their content for a cycle is the
choice of the environment for the two slots that return in that cycle, and
nothing of it outlives the cycle.

3.2 Cycle
---------

A cycle follows the order of Ring Stop Specification, section 3. The room
flags and held-slot flags are registered one cycle ahead from next-state
values, and the decision cycle compares no count. The round-robin choice, the
sink and the bounces come first, then the hold events, then own marks,
injection and the new reservation. The hold pass has the two stages that the
specification allows. In the cycle after a hold ends, the search reads the
waiting bits as they stood at the end of the cycle in which the hold ended.
In the next cycle the result is written, so the hold is inactive for 2 cycles
and applies from the third. No hold is created while a pass is in flight.
A freed entry may count up to 4 cycles after the tile takes a flit, which the
model covers by letting ``rx_free`` arrive in any cycle in which an entry is
taken.

3.3 Environment
---------------

The rest of the ring is a set of constraints, one per slot, on what the slot
may bring back after a lap.

==================  ========================================================
Slot left with      May come back with
==================  ========================================================
flit for this stop  the same flit, with its own mark or with a foreign mark
                    added
own mark, empty     an empty slot with the own mark
own mark, full      the own mark, full or empty
anything else       empty, another stop's flit, a new flit for this stop,
                    each with or without a foreign mark
==================  ========================================================

With ``LOSSY`` = 1 (the default), any slot may also come back as a reset
elsewhere leaves it, emptied and then refilled by any of the last row.
``CTRL.enable`` is an input of every cycle, which covers every sequence of
writes. One flit for this stop at a time is watched, so that its hold passes
can be counted.

3.4 Runs
--------

With injection and three flits for this stop the model ran past five
minutes, and with two flits it took 239 s, so it is run in two parts from one
source.

===========================  =====================================  ==========
Run                          Content                                Flits here
===========================  =====================================  ==========
class_pipeline_holds         sink, bounce, holds and passes, no     up to 3
                             injection
class_pipeline_reservations  all rules, with injection, marks and   1
                             reservations
===========================  =====================================  ==========

Both runs use a lap of 3 cycles, 2 receive entries, a saturation of 2,
``WAIT_LIMIT`` = 0 and a wait counter saturating at 1. Three flits for this
stop are the least at which a source can keep the hold from another flit
(section 5.2.3). Two entries are the least at which a flit can sink through
the plain room check while a hold is active.

3.5 Properties
--------------

The pipeline model checks the properties below. Delivery is shown here by
the bound on hold passes, and end to end by the ring protocol model.

============================================  ================================
Property                                      Check
============================================  ================================
receive buffer never overrun                  assertion at every sink
no entry held for another slot taken          assertion at every sink, against
                                              the hold registers of that cycle
held slot carries its starved flit            assertion on arrival, invariant
held slot without its flit lets the hold go   assertion in that cycle
waiting bit marks a slot with a starved flit  invariant
starved flit gets the hold in bounded passes  the watched flit, once waiting,
                                              sees at most 5 holds given to
                                              other slots
watched flit in exactly one place             invariant
reserved slot carries the own mark            invariant, and a lost mark only
                                              after a reset
reserved slot returning empty is used         assertion, when the head can
                                              inject in its direction
reservation belongs to the head               invariant
no deadlock                                   rumur stuttering check
============================================  ================================

The pass bound of 5 is 2 x lap - 1, the count of other slots, and it is the
bound of at most 96 hold passes in the full design.

============
4. Coverage
============

Each case of Ring Stop Design Review is covered as follows.

======  ==========================================  ============================
Case    Model and check                             Planted fault
======  ==========================================  ============================
1       pipeline, candidates only among flits with  none
        room and rr moved only by a sink
2       pipeline, no entry held for another slot    none
R1      pipeline, bounded passes                    ``BUG=source_hold``
R2      pipeline, no entry held for another slot    ``BUG=stale_match``
5, T2   ring, lost flit and mark released in a lap  ``BUG=hold_kept``
6       pipeline reservations, enable cleared in    none
        any cycle, marks still cleared
T1      pipeline, bounded passes                    ``BUG=pass_skip``
======  ==========================================  ============================

Case R1 needs a source with two starved flits in flight, which the ring
model at one flit per source cannot produce, so it is covered by the
pipeline model alone.

==================
5. Counterexamples
==================

5.1 Planted faults
------------------

Each planted fault is a make option, and each run below fails with the
counterexample in its log.

=================  ===============  ==================================  ======  =======
Option             Model            Failed check                        Cycles   States
=================  ===============  ==================================  ======  =======
BUG=stale_match    pipeline, holds  entry held for another slot taken        8    3,468
BUG=stale_count    pipeline, holds  receive buffer overrun                   3       45
BUG=source_hold    pipeline, holds  starved flit passed over too often      31  297,457
BUG=pass_skip      pipeline, holds  starved flit passed over too often      36  934,254
BUG=hold_kept      ring             held slot carries its starved flit      14   96,520
=================  ===============  ==================================  ======  =======

With ``LOSSY=0`` the source hold fails after 36 cycles and the skipping pass
after 35, without any reset elsewhere. Those traces are given below because
they make the shorter testbench runs.

The planted faults are the following.

* ``stale_match`` forms the room flags and held-slot flags for the next
  cycle from the hold as it is in this cycle, not from its next value.
* ``stale_count`` forms the room flags from the free count before this
  cycle's sink and freed entry.
* ``source_hold`` is the hold of the plan before review: it matches any
  starved flit from the held source, follows that source's last bounce, and is
  not passed but taken by the next starved flit that bounces.
* ``pass_skip`` skips, in the pass search, the slots that are in the decision
  stage in the cycle the new hold applies or in the cycle after.
* ``hold_kept`` keeps a hold when its slot returns without the starved flit.

5.2 Traces as testbench runs
----------------------------

The traces are given per cycle for the destination stop. Model phases 0, 1
and 2 stand for three consecutive slot phases of the design, and a model lap
of 3 cycles stands for the 48 cycles of a lap. A flit whose bounce count
reaches 2 in the model is starved, and a testbench can send it with a bounce
count of 7 at once. A freed entry must be timed to count in the stated cycle,
so the testbench should sweep the tile read over the 4 cycles before it.

5.2.1 Stale hold in the room flags (review case R2)

The receive queue starts with 2 entries free.

=====  =====  ===========================================================
Cycle  Phase  Event
=====  =====  ===========================================================
0      0      flits A (``cw``) and B (``ccw``) arrive, A sinks, B bounces
2      2      flit C arrives, sinks, and the queue is full
3      0      B bounces a second time and is starved
6      0      B bounces starved and takes a hold for (``ccw``, 0), and the
              tile frees one entry in this cycle
7      1      flit D arrives ``ccw``, unstarved
=====  =====  ===========================================================

D must bounce, because the only free entry is held for B. With the fault it
sinks. B must sink when its slot next arrives, in cycle 9 (48 cycles after its
bounce in the design).

5.2.2 Stale free count

The receive queue starts with 2 entries free and the tile takes nothing. In
cycle 0 flits arrive in both directions, one sinks and one bounces. In cycles
1 and 2 one flit arrives in each cycle. The flit of cycle 1 sinks and the one
of cycle 2 must bounce. With the fault it sinks into a full queue.

5.2.3 One source keeps the hold (review case R1)

Source A sends a stream and source B one flit, W, to the same stop, whose
queue is full. The trace without resets runs as follows.

=======  =====  ===========================================================
Cycle    Phase  Event
=======  =====  ===========================================================
2, 3     2, 0   two flits sink, and the queue is full
4        1      A1 arrives ``cw`` and W arrives ``ccw``, both bounce
5        2      A2 arrives ``ccw`` and bounces
10       1      A1 and W bounce starved with no hold, A1's slot (``cw``)
                takes it, and one entry is freed
11       2      A2, starved, from the held source, takes the held entry
13       1      A1 and W bounce starved, and the hold again goes to ``cw``
16, 17   1, 2   one entry is freed and another starved A flit takes it
=======  =====  ===========================================================

The pattern repeats every two laps, so W is passed over for good. With the
slot-bound hold, A2 cannot take the entry held for A1's slot. When A1 sinks,
the hold passes to W's slot, the next in order, and W sinks at its first
visit after the next freed entry. The testbench run keeps a starved flit from A in the ``cw`` slot of the
same phase as W's ``ccw`` slot and another in the next phase, and frees one
entry every two laps just after those slots pass. W must sink.

5.2.4 Pass that skips slots near the holder (review case T1)

The watched flit W rides in slot (``ccw``, 2) with the queue full, and four
other slots carry starved flits for the stop that are refreshed after they
sink. Without resets, the holds go in turn to (``cw``, 2), (``cw``, 1),
(``ccw``, 0), (``cw``, 2), (``ccw``, 1) and (``ccw``, 0), each consumed after
the tile frees one entry (cycles 10, 12, 20, 25 and 30). A new hold applies
3 cycles after the release, so the search skips the slots three and four
phases after the released one. W's slot is skipped after every release in
phases 1 and 2, and after a release in phase 0 the slot (``cw``, 2) comes
before it. The run also fails with a limit of 15 passes, so W is passed over
for good. Without skipping, W gets the hold within 5 passes. In the design W
is skipped whenever the hold ends in a slot three or four phases before W's
with no other slot waiting between them. The testbench run keeps the queue
full, a starved flit waiting in the slot three phases before W and another
elsewhere, and frees one entry whenever a hold is active. W must sink within
96 passes.

5.2.5 Hold kept on a lost flit (review cases 5 and T2)

In the ring model, stop 1 fills stop 2's receive buffer, and stop 2 sends a
flit to itself clockwise. The flit bounces at stop 2 on three laps and takes
the hold for its slot on the third, as a starved flit. One step before its
slot returns, a reset elsewhere empties it. The slot must release the hold in
the cycle it arrives, exactly one lap after the last bounce. With the fault
the hold stays, and no other starved flit can get an entry. The testbench run
replaces the held starved flit by an empty slot at the ring input one lap
after its bounce, and then sends an unstarved flit for the stop in the next
slot with one entry free. That flit must sink.

5.3 Behaviour found in the contract rules
-----------------------------------------

The models with no fault planted pass. Three behaviours were found with
assertions added for the purpose, and each is allowed by the rules.

* A held starved flit can bounce while an entry is free. With 2 entries
  free and a hold on (``ccw``, 0), a starved flit arrives ``cw`` in the same
  cycle as the held flit, and the round-robin bit prefers ``cw``. Both have
  room, the ``cw`` flit sinks and the held flit keeps its hold. The
  round-robin bit then prefers ``ccw``, so the held flit sinks on its next
  lap with an entry free. The trace has 10 cycles, and Ring Stop
  Specification, section 4.2 states the case.
* A hold can be passed to a slot that is empty by the time it applies. The
  search reads the waiting bits of the cycle in which the hold ended, and
  the chosen slot can lose its flit in the 2 cycles of the pass, to a sink
  through the plain room check (the hold is inactive) or to a reset elsewhere.
  The hold is then released when that slot next arrives, one lap later, and
  passes on. Both ways occur in the model, the shortest trace (12 cycles)
  through a sink. The bound of 5 passes holds with this case, so it
  needs no rule. A testbench run should check that such a hold is released
  and passed after one lap.
* With a saturation of 1, a flit put into a held slot after its starved flit
  was lost turns starved within one lap and takes the hold. This is why the
  models use 2 (section 2.2). With the design's 7 it cannot occur.

The pass of Ring Stop Specification, section 4.3 skips no slot, and the
held-slot flag of a passed hold is formed from its next-state value, which
the default runs check. Skipping slots in the search instead is a real fault
(section 5.2.4), as case T1 of Ring Stop Design Review states.

==========================
6. Decisions in the models
==========================

The rules left the following points open, and the models take them as shown.

==========================================  ===================================
Point                                       Taken as
==========================================  ===================================
waiting bits read by the pass search        as they stood at the end of the
                                            cycle in which the hold ended
hold creation during a pass                 blocked for both pass cycles, so a
                                            pass and a creation never write
                                            the hold in one cycle
creation with both directions starved       the ``cw`` slot
held flit against a starved flit of the     the round-robin bit decides, and
other direction                             the held flit keeps its hold
starved flit in the held slot               the held flit, since saturation is
                                            at least 2
room with a pass in flight                  free > 0, as no hold is active
mark on a bounced flit for this stop        allowed, as for any full
                                            unmarked slot
reserved slot back empty, head disabled     mark cleared, reservation ended
lossy step                                  empties the slot and its mark, and
                                            another stop may refill it before
                                            it reaches the holder
==========================================  ===================================

============================
7. What the models leave out
============================

The ring protocol model leaves out the following.

* More than one flit in flight per source. The ring is never full, and a
  head always meets a free slot within a lap, so a reservation whose mark was
  lost cannot be shown to stall a head at this size. Its release within a lap
  is still checked.
* The two-stage pass-through and the two-cycle hold pass, which the pipeline
  model covers. A hold passes at once.
* A reset of one of the three stops. Only its effect on other stops, the
  emptied slot, is modelled.
* ``STOP_ID``, id_valid, ``CTRL.enable``, destinations of 24 or more, flit
  bodies, SEC-DED and counters.
* Fairness. Delivery is shown by the bound on bounces with room together with
  the drain property, not by a liveness property under fairness.

The class pipeline model leaves out the following.

* The rest of the ring as stops. Other stops appear only as what a slot may
  bring back after a lap (section 3.3).
* Injection while three flits for the stop are on the ring. The holds run has
  no injection, and the reservations run has at most one flit for the stop.
* A head for the stop itself. Once injected, such a flit is a new flit for
  this stop in an empty slot, which the environment already produces.
* The wait counter beyond 1, id_valid = 0, and a reset of this stop.
* More than one watched flit at a time. The pass bound is shown for the
  watched flit, which can be any flit for the stop.
