#################################
Rerouted ECO on run 6: the causes
#################################

A post-route ECO that resizes, buffers and reroutes only the changed nets was
tried on a copy of run 6's routed database (``5_2_route.odb``), at 4 threads.
The flow's ECO stage still applies threshold swaps only, because no attempt
below ended with a clean routed database.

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

3. Next
=======

Route the DRT-1231 retry in a fresh session from a written database, keep
extraction after ``write_db`` and never ahead of a detailed route in the same
session, and give the hold mend step a mode that keeps the parasitics read
from the extraction.
