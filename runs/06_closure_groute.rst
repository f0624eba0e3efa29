########################################################
Runs 7 and 8: estimate against extraction, hold placing
########################################################

Run 7 carries the fixes for the misses of run 6 up to global route. Its
detailed route was started and stopped at once, because the session had no
time left for the two hours it takes, so no routed or sign-off figure exists
for these fixes. The figures below are the flow's own at SS and FF with the
specification's uncertainty and OCV.

1. Where the 80 ps went
=======================

Run 6 lost 80 ps of setup between placement (+31.9 ps) and routing before the
ECO (-47.9 ps). The worst routed path (``u_regs.stop_id[3]`` to
``u_dat.cw.exit_data[8]``) read +4.9 ps at global route and -47.9 ps on the
extraction of the same layout. Its data path grew by 55.8 ps while its clocks
lost 3 ps, with each wire's capacitance 15 to 25 % above the estimate:

======================================  ===========  ==============
Stage of the path                       Global (ps)  Extracted (ps)
======================================  ===========  ==============
stop_id[3] clock to QN (11.9, 14.6 fF)        114.4           123.3
place3883 BUFx2                                82.0            93.5
_59116_ AO221x1 (11.4, 13.4 fF)               101.8           114.4
data path, launch to D                        802.1           857.9
======================================  ===========  ==============

The net lengths and the extracted capacitance of all 50,051 signal nets of run
6 were fitted per layer by least squares (``make correlate-rc``, which writes
``flow/layer_rc.tcl`` through ``scripts/fit_layer_rc.py``). The platform's
per-layer figures are low on M4 and M6, which carry the ring bus and the long
data nets, and its single placement figure is 15 % low:

=====  ============  ================  =================
Layer  Platform      Fit on routed     Used from run 7
       (fF/um)       lengths (fF/um)   (fF/um)
=====  ============  ================  =================
M2         0.1845            0.1860             0.1860
M3         0.1540            0.1697             0.1697
M4         0.1894            0.2164             0.2198
M5         0.1716            0.1741             0.1741
M6         0.1761            0.2299             0.2299
M7         0.1470            0.1647             0.1647
all        0.1733            0.1999             0.1999
=====  ============  ================  =================

The extracted resistance matches the platform's within 1 % on M4 to M7 and
lies below it on M2 and M3, so the resistances are kept. The other part of the
loss was the tree (placement +31.9 ps against -23.6 ps after it, before
repair), which the flow repairs in the tree stage as before.

2. Hold placing
===============

Run 6's setup miss was a hold delay cell on the port net of
``ring_ccw_in_req[8]``, ahead of the port buffer, which also delayed the slot
decode. The ring input port nets are now held (``set_dont_touch``) while
``repair_timing -hold`` runs, and the registers that still miss get a delay
cell straight ahead of their own pin. In run 7 no ring input port net carries
a delay cell, and the slot decode paths left the worst list.

Repair takes the slowest delay cell for its area. An HB4 on a ring entry
branch added 172 ps at SS where about 20 ps was needed at FF, and set setup
to -0.45 ps there, so only HB1 and HB2 are freed for hold from run 7 on. The
entry registers still lead the list at global route: an HB2 placed beside the
port buffer drives the 11 fF wire to a register some 50 um away (172.6 ps at
SS). Placing such a cell next to its register is the next fix.

3. Shift-mode hold
==================

A new stage (``4_2_shift``, ``flow/scripts/shift_hold.tcl``) loads the tree
stage's database, reads only ``constraints/shift.sdc``, and repairs hold at
the scan inputs with a 15 ps margin. Every other hold check is declared false
in that session, since it is the same as in func mode and was repaired there.
A second session then reads the func constraints on the result:

==========================  ============  ============  ============
Figure (placement RC)       Setup SS      Hold SS       Hold FF
==========================  ============  ============  ============
func, after the tree        -4.9 / -12.9  +1.0          +2.7
shift, before repair        757.1         -50.1         -31.6
shift, after repair         757.1         +39.1         +15.0
func, after shift repair    -4.9 / -12.9  +1.0          +2.7
==========================  ============  ============  ============

The func setup figure does not move. Before the session was restricted to the
scan inputs, its repair put delay cells on ring input port nets and took func
setup to -123.5 ps (``ring_ccw_in_req[17]`` to ``u_req.ccw.slot_for_me``).

4. Figures
==========

The table compares run 6 and run 7 stage by stage (worst / total in ps).

=====================  ================  ================
Stage                  Run 6             Run 7
=====================  ================  ================
placement, setup       +31.9             +18.1
tree, setup            -0.3 / -0.4       -4.9 / -12.9
tree, hold SS / FF     +2.0 / +0.1       +1.0 / +2.7
global route, before   -32.2 / -528.8    -67.7 / -2334.7
global route, setup    -12.3 / -13.1     -4.9 / -6.8
global route, hold     -7.2 / -9.7       +3.9 / 0.0
overflow               0                 0
slew over 320 ps       not reported      3 pins, 322.6 ps
=====================  ================  ================

Global route is at 0 overflow (M2 39.5 %, M3 41.9 %, M4 52.1 %, M5 23.2 %,
M6 43.9 %, M7 4.5 %). The map is ``pictures/run7_groute_congestion.png``.
Three pins on one net (a BUFx2 driving 48 fF over 120 um) stay at up to
322.6 ps of slew after ``repair_design -slew_margin 10``, run once more after
timing repair.

5. Run 8: delay cells on their load
===================================

Run 8 moves every delay cell with a single load (not a macro) onto that load
after ``repair_timing -hold``, legalises, and repairs hold once more, in the
tree stage and at global route (``pull_hold_cells`` in
``flow/scripts/stage_common.tcl``). The port buffer then drives the wire to
the entry register, and the delay cell drives only the register pin. 2,027
cells moved in the tree stage and 2,365 at global route, and 24 more were
needed at global route.

=====================  ================  ================
Stage                  Run 7             Run 8
=====================  ================  ================
tree, setup            -4.9 / -12.9      +0.8 / 0.0
tree, hold SS / FF     +1.0 / +2.7       +1.0 / +2.7
shift, func after it   -4.9 / -12.9      +0.8 / 0.0
global route, before   -67.7 / -2334.7   -51.3 / -782.6
global route, setup    -4.9 / -6.8       +3.9 / 0.0
global route, hold     +3.9 / 0.0        +2.6 / 0.0
overflow               0                 0
=====================  ================  ================

At global route the ring entry registers left the worst list. The worst
path is now ``ring_ccw_in_rsp[6]`` to ``u_rsp.ccw.slot_own_mark`` at +3.9
ps, then a ring output at +10.2 ps. Usage is M2 39.2 %, M3 42.2 %, M4 52.3 %,
M5 22.9 %, M6 44.6 %, M7 4.3 % (``pictures/run7_groute_congestion.png`` is
run 8's map). The three slew pins of run 7 remain (323.0 ps worst).

6. Not run
==========

Detailed route, the ECO, the GDS and sign-off were not run on runs 7 and 8. The
func SDC now gives the scan outputs the tile ports' budget of 410 ps, as the
specification's limits require. The early sign-off of the placed database
passes lock, placement, constrained, exceptions and sdc.
