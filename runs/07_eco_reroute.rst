#####################################################
Runs 9 to 11: the post-route ECO on run 6's database
#####################################################

A post-route ECO that resizes, buffers and reroutes only the changed nets was
tried on a copy of run 6's routed database (``5_2_route.odb``), at 4 threads
(runs 9 and 10). No attempt ended with a clean routed database, and the last
one showed that the detailed router routes every net again, so the flow's ECO
stage changes threshold flavours only (run 11, section 4).

1. Causes of the three failures of run 6
========================================

Rebuffering (RSZ-0074). On a routed database ``repair_timing`` takes its
parasitics from detailed routing and builds buffer trees from the global
routes, which here are only the stored guides read back. They do not reach
every pin, as over 1,000 ``EST-0026 Missing route to pin`` lines on scan pins
(SI, SE) show:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_regs.stop_id\[3\]$_SDFF_PP0_/QN' and net '_00094_' at grid (39615, 23655):
   found route to 1 pins, expected 3

Without ``global_route -start_incremental`` the same step ends in signal 11 in
``grt::GlobalRouter::getPinGridPositions``. A full ``global_route`` routes no
net, since every net already has a wire.

Two million router violations. ``extract_parasitics`` rewrites the wires and
drops the router's patches: 3,355,869 wire entries with 72,118 patch
rectangles before it, 1,488,752 with none after. The old stage extracted
before routing in the same session, so the router found every patch missing
(``Number of violations = 2064309``, mostly Rect Only, Short and Min Area on
M2 and M3). With the extraction in a second session, iteration 0 of the same
route stood at 785 violations at 40 %.

Lost wires on swapped cells. While ``global_route -start_incremental`` is
active, ``swapMaster`` marks the cell's nets dirty
(``grt::GRouteDbCbk::inDbInstSwapMasterAfter``) and the next update deletes
their wires (``GlobalRouter::destroyNetWire``). This is what an incremental
reroute intends, and the old stage never routed afterwards, which left 169
open nets.

2. The rerouted ECO
===================

With the extraction in a child session, setup repair without rebuffering
(``-sequence vt_swap,sizeup,swap,split``, 5 ps margin) and hold repair, the
resizer's own estimate went from -48.8 ps (extracted) to +5.2 ps at SS, with
156 cells changed (107 resized, 1 split buffer, 57 hold buffers, 4 delay
cells) and 333 nets. Legalisation moved them at most 6.4 um. Memory peaked at
10.1 GB.

The detailed route of the changed nets then stopped in iteration 0 on two
pins that no changed cell lies near, in both tries:

::

   [ERROR DRT-1231] Pin u_dat_tx.g_sram.u_queue.g_prefetch\[2\].data_q\[139\]$_DFF_P_/SE
   does not have access point

Destroying those nets' wires and routing again in the same session became a
full reroute (36,000 violations after 19 minutes, against 34,919 for the
original route), which was stopped. Clearing the guides of unchanged nets
instead left 51,547 nets without wire, which the stage's own open-net check
caught. No routed figure exists for the ECO.

3. The rerouted ECO in sessions of their own
============================================

The next try (run 10) gave each step a session of its own on the same copy of
run 6: extraction of the routed database, repair on its SPEF (as in section
2, 157 cells and 335 nets changed, the changed nets' wires destroyed and
routed globally again, written as a database), and a detailed route of that
database in a fresh session, which was to retry DRT-1231 pins after routing
their nets globally again. The database held 51,545 nets with their wires and
335 without. The router read every net's guides and routed them all again:

::

   [INFO DRT-0078]   Complete 4791 pins.
   [INFO DRT-0157] Number of guides:     493764
   [INFO DRT-0184] Done with 222890 vertical wires in 7 frboxes and 174002 horizontal wires in 4 frboxes.
       Completing 10% with 35609 violations.

Pin access was limited to the changed cells' patterns, but track assignment
and the first pass took up every net, as the first route of run 6 did (34,919
violations at the end of its first pass). The try was stopped there. A sized
or buffered ECO therefore costs a whole detailed route (two hours at 8
threads), in the same session or in a new one: the options that
``help detailed_route`` lists in this OpenROAD include none that keeps the
wires of unchanged nets. The stage therefore does not resize or rebuffer.

4. The ECO by threshold flavours
================================

The three ASAP7 flavours of a cell share one layout, so a change of flavour
keeps every wire. The ECO stage (``flow/scripts/eco.tcl``) chooses on the
extraction of the routed database and applies the swaps to it in a plain
session (``eco_apply.tcl``):

- setup: ``repair_timing -sequence vt_swap``; the few changes of drive
  strength that it still makes are taken back at once, so that the estimate
  equals what is applied;
- slew: the driver of each pin over the limit goes to the next faster
  flavour;
- hold: on each path with less than 3 ps, the cell nearest the endpoint goes
  to the next slower flavour, one a pass, if every path through it keeps 5 ps
  of setup at SS and no new pin goes over the slew limit; where no cell on
  the path can be slowed, the capturing register takes the flavour with the
  best hold at its pin, if setup and the hold of the paths it launches keep
  their margins.

On the same copy of run 6 (run 11, 4 threads), the choice read, on the
flow's own extraction:

===================  =============  ===============
Figure               Before (ps)    After 88 swaps
===================  =============  ===============
Setup at SS              -48.8           -11.5
Hold at SS                -1.5            +6.3
Hold at FF                -3.4            +2.0
===================  =============  ===============

Setup reached +0.3 ps while three HB4 delay cells on setup paths were
resized to BUFx4; that change was taken back, which leaves -11.5 ps. The
slew pin of run 6 (a chain's last flop driving the scan output buffer 100 um
away) stayed over the limit with the flop at SLVT, since only a buffer mends
it. From run 13 on, global route upsizes the drivers of pins over 288 ps:
on run 8's global route this took the BUFx2 of net ``_32903_`` to BUFx3
and left no pin over the limit, with setup and hold as before (+3.9 ps,
+2.6 ps SS, 0.0 ps FF; a trial at 4 threads).
