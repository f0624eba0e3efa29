######################################################
Runs 12 and 13: the routed closure run and release 1.0
######################################################

Run 13 is the release run: ``make signoff`` from a clean checkout into an
empty build folder, at 8 threads. It started from commit ``a4e7969``; after
its first sign-off, commit ``67b0c67`` added the removal of three supply via
stacks to the ECO stage and the rebuilt views, and ``make signoff`` ran again
in the same build folder, which reran the ECO stage and everything after it
(the stages before it kept their content stamps). Figures are the flow's own
at SS and FF unless they are marked as sign-off's.

1. Run 12: detailed route of run 8, stopped by memory
=====================================================

Run 8's global route was routed in detail beside run 13's route, both at 8
threads, as an early look at the routed timing. The router went from 35,609
violations after its first pass to 8 in its 39th stubborn-tiles pass after
2 h 32 min, while its memory grew from 9.5 GB to 30.9 GB in the late passes.
When run 13's route grew too, the kernel ended it:

::

   Out of memory: Killed process 7503 (openroad.bin) total-vm:28309504kB,
   anon-rss:27847924kB ... oom_score_adj:1000

Its score had been raised on purpose, so that run 13 kept running. Two
detailed routes of this design do not fit side by side in 47 GB; one a
machine from here on.

2. Run 13 by stage
==================

=================================  ==========  ==========  ==========  ==========================
Stage                              Setup SS    Hold SS     Hold FF     Notes
=================================  ==========  ==========  ==========  ==========================
placement                              +18.1       +10.2        +0.0   324 s
clock tree, after repair                +0.8        +1.0        +2.7   247 s
shift hold (shift constraints)        +757.1       +39.1       +15.0   87 s, shift mode
global route, after repair              +3.9        +2.6        +0.0   266 s, 0 overflow
detailed route, extracted               -4.6        -2.0        -4.7   9,208 s, 3 markers
ECO (30 flavour swaps)                  +2.4        +4.0        +2.2   114 s
sign-off, func (extracted)              +3.5        +5.1        +2.2   TT hold +6.6
sign-off, shift (extracted)           +222.6       -39.3       -22.5   TT hold -28.9
=================================  ==========  ==========  ==========  ==========================

From global route to the extraction of the routed design, setup moved by
-8.5 ps, against -55.8 ps on run 6's worst path: the wire capacitances fitted
to run 6's extraction (``flow/layer_rc.tcl``) removed most of the gap. Global
route held M2 39.2 %, M3 42.2 %, M4 52.3 %, M5 22.9 %, M6 44.6 % and M7
4.3 % (``pictures/run13_groute_congestion.png``). The slew step at global
route took the BUFx2 of net ``_32903_`` to BUFx3, and no pin was over the
limit from then on; sign-off's electrical check passes.

The ECO swapped 28 cells to RVT for hold and 2 to SLVT for setup
(``repair_timing -sequence vt_swap``); no sizing had to be taken back.

3. Router markers and the supply via stacks
===========================================

The detailed route ended its 64 passes with three M3 spacing markers, each
between a scan-enable wire and the M3 pad of a via stack that joins an M5
VSS strap to an M2 rail (``scan_enable_0_106_net`` twice at x = 79.5 um,
``scan_enable_0_70_net`` at x = 67.1 um). The first sign-off failed
``routing`` on them (``rules/Metal_Spacing/M3: 3``) while the kit's DRC deck
passed. Each of those M2 rails crosses 23 VSS straps on M5, so the ECO
now removes such a stack
(V2, V3 and V4 and the M3 pad) where the router's report puts an M3 spacing
marker against a supply net (``flow/scripts/eco_apply.tcl``); the rail and
the strap stay fed through their other crossings.

4. Sign-off
===========

The first sign-off of run 13 (``a4e7969``) read:

::

   FAIL  routing      6 of 7 items passed
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row ring_stop:electrical: remove the row
   OPEN  slack        33 of 36 items passed
           fail hold/shift/SS: -0.039252 ns (at least 0), scan_in[7] to
           u_dat_tx.u_inject.spare_data_q[0]$_DFF_P_/SI; 12 of 23092 endpoints miss
   FAIL  rebuilt      1 of 4 items passed
   SIGNOFF FAIL ring_stop (not signed off): 26 passed; failed: routing,
   electrical, rebuilt; open: slack

Func setup and hold pass at every corner (setup +3.5 ps at SS, hold +5.1,
+6.6 and +2.2 ps at SS, TT and FF), and so does every shift setup check.
Power 144.7 mW (macros 106.4 mW), IR drop 2.08 % (14.5 mV), DRC 0, LVS
passes, 49,479 placed cells, 55.2 % utilization.

5. Shift hold at the scan inputs
================================

Twelve paths from ``scan_in[k]`` through its port buffer to the first flop of
a chain miss hold in shift mode (sign-off: -39.3 ps at SS, -28.9 ps at TT,
-22.5 ps at FF). The flow's shift stage repairs hold on the shift constraints
and reported +39.1 ps at SS, on a flop-to-flop SI path; after it, only the
port buffer lies between ``scan_in[7]`` and its flop. A session on run 13's
final database with the shift constraints, as the stage reads them, finds no
path at all:

::

   report_checks -to u_dat_tx.u_inject.spare_data_q[0]$_DFF_P_/SI -path_delay min
   No paths found.

The capturing flops are clocked through clock gates (``u_spare_gate`` here),
and the shift constraints hold ``scan_en``, which drives the gates' SE pins,
at 1. OpenSTA passes no rising edge through an ICG whose SE is held at 1 (the
sign-off command's notes on closing say so for ASAP7), so
in the flow these registers have no clock, and their SI pins are among the
10,366 unconstrained endpoints that the hand-off SDC session's
``check_setup`` lists; sign-off times them. The fix is for the shift stage to
hold ``scan_en`` at 1 on the flops' SE pins and leave the gates' SE pins
free, so that their clocks pass; it needs a new detailed route (2.5 hours),
so release 1.0 carries the miss in ``signoff/pending``.

6. Run 14: the shift stage with the gates' clocks passing
=========================================================

The shift stage now lifts the case analysis from the ``scan_en`` port, holds
the 11,014 scan flops' SE pins at 1 instead, and makes paths from ``scan_en``
false for hold, so the gates' clocks pass. Run 14 ran that stage alone on run
13's tree database (8 threads). The 12 scan input paths that sign-off found
are now seen (``spare_data_q[0]/SI`` at -34.9 ps before repair), but 1,227
flop-to-flop SI paths also lie under the stage's 15 ps margin, and a first
try repaired them with 1,235 delay cells, although none of them missed hold
at run 13's sign-off. The stage therefore repairs only paths from the scan
inputs, as before (paths launched by registers are false for hold in this
session):

==============================  ============  ============  ================
Shift stage, run 14             Before (ps)   After (ps)    Delay cells
==============================  ============  ============  ================
shift hold at SS, scan inputs       -50.1         +31.9       23 (15 ends)
shift hold at FF, scan inputs       -31.6         +16.1
func setup at SS                     +0.8          +0.8
func hold at SS and FF          +1.0, +2.7    +1.0, +2.7
==============================  ============  ============  ================

The func figures after the stage equal run 13's. Global and detailed route
of this change have not run, so no routed or sign-off figure exists for it.
