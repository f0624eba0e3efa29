############################################
Run 6: first full run to GDS and sign-off
############################################

Run 6 takes the frozen RTL from synthesis to a seven-layer GDS in the fixed
outline of 199.80 by 99.90 um and runs the whole sign-off in both modes
(``make signoff``). The run was made with 8 threads a stage.

1. Stages
=========

The table gives the slack of each stage as the flow's own timer reports it at
SS (setup) and SS and FF (hold), with placement estimates up to the tree,
global-route estimates at global route, and the platform's extraction rules
after detailed route.

==================  ===========  ===========  ===========  ==================
Stage               Setup SS     Hold SS      Hold FF      Other
==================  ===========  ===========  ===========  ==================
placement           +31.9 ps     +9.9 ps      +0.0 ps      52% utilization
scan stitching      n/a          n/a          n/a          16 chains of 688-689
clock tree          -0.3 ps      +2.0 ps      +0.1 ps      54% before repair
global route        -12.3 ps     -7.2 ps      -9.7 ps      0 overflow, 156 s
detailed route      -47.9 ps     -2.2 ps      -3.9 ps      0 violations
ECO                 -11.5 ps     -1.5 ps      -3.4 ps      76 threshold swaps
==================  ===========  ===========  ===========  ==================

Global route closed in one pass at the new outline. Its layer use was M2
37.4%, M3 40.6%, M4 51.4%, M5 24.3%, M6 46.5% and M7 4.9%, against 64% on
M4 and M6 in the 181.44 um outline of run 3. The congestion map is
``pictures/groute_congestion.png``. Detailed routing ended with no violation
after 60 rounds, 50 of them on the last dozen spacing markers near the M3
landing pads of the rail vias. It took 7,244 s, the first 30 minutes of which
shared the machine with a second routing run of the same database that was
stopped before it wrote anything. Its log mixes both runs, so only its closing
lines are quoted here:

::

  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 557860 um.
  Total number of vias = 571412.

2. ECO on the routed database
=============================

Three ECO forms were tried on the routed database. Repair with sizing and
buffering stopped in rebuffering on the stored guides (RSZ-0074). The same
with rebuffering left out ran, but the detailed route after the incremental
global route found two million violations and was stopped. Threshold swaps
chosen and applied in the repair session passed the timer but left 169 nets
without wires, which sign-off's LVS found as opens, because the router's
callbacks strip the wires of every net on a swapped cell. The committed ECO
chooses the swaps in the repair session and applies them to the routed
database in a plain session, which keeps every wire. It also renames the 87
gate delay buffers of the tree stage, whose bare brackets made the written
SPEF unreadable for their nets.

3. Sign-off
===========

``signoff run signoff/ring_stop.toml`` ran every check in both modes at SS, TT
and FF in 994 s. Apart from the stale rows of the pending list, which named
checks that now pass, its findings were:

===========  =============================================================
Check        Result
===========  =============================================================
bench        passes, 16 of 16
coverage     100% of lines and branches
mutants      96.7% and 100%
gatesim      fails test=reset_core on the synthesized netlist only
size         40,626 synthesized cells
equiv, rtl   pass
structure    a lockup latch and 27 unread APB inputs not yet listed
crossings    passes, 7,039 crossings under 5 schemes
placement    passes, 49,549 placed cells, 55.6% utilization
routing      passes, LVS passes
drc          0 violations in 40 of 200 windows
ir           2.08% (14.5 mV) at 144.9 mW
clocks       passes, skew 40.9 ps, port registers 18.2 ps from the mean
slack        setup -11.3 ps func SS, hold -3.0 ps func FF, -53.6 ps shift SS
electrical   4 pins over the 320 ps slew limit at SS
sdc          scan_out output delays have no budget in func mode
===========  =============================================================

The verdict line:

::

  SIGNOFF FAIL ring_stop (not signed off): 7 passed; failed: equiv, rtl,
  crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs,
  corners, parasitics, clocks, constrained, exceptions; open: gatesim,
  structure, slack, electrical, sdc, record

Every check in the failed list failed only on its pending row. The pending
list now holds the real misses, and the latch and the unread inputs are
listed with their reasons. The whole run was then made again on the same
database with ``--record``, which wrote ``runs/signoff.csv``:

::

  SIGNOFF OPEN ring_stop (not signed off): 24 passed; open: gatesim, slack,
  electrical, sdc; not applicable: frozen, antenna, rebuilt, levels, faults,
  record

ASAP7 has no antenna rules, so that check has nothing to judge.

The project's own checks ran after it on the same database and GDS, and all
passed, each negative case failing as it must:

=================  ==========================================================
Own check          Result
=================  ==========================================================
layer check        no shape on V7, M8, V8, M9 or V9 in the GDS
scan shift         16 chains shifted through in 945 cycles on the final netlist
layout figures     SLVT 1.78% (883 of 49,549), utilization 55.63%, chains 688
                   to 689, feed points at most 12.6 um apart on 19 M7 straps
clock report       clk at SS 316 to 357 ps over 10,951 registers, port
                   registers 18.2 ps from the mean, macro pins 58.5 ps early
four-state check   passes
=================  ==========================================================

4. Causes of the misses
=======================

The worst setup path runs from ``ring_ccw_in_req[8]`` through a hold delay cell
(``hold12042``, 93 ps) and the port buffer to the slot decode of
``u_req.ccw.slot_starved``. The hold cell sits on the port net ahead of the
buffer, so it delays the decode as well as the entry register that needed it.
Placing hold cells on the entry register's own branch, as the tree stage
already does for some ring inputs, removes that cost.

Sign-off's worst setup path at SS, with the clock tree lines left out:

::

  Startpoint: ring_ccw_in_req[8] (input port clocked by clk)
  Endpoint: u_req.ccw.slot_starved$_SDFF_PP0_
                      0.5620    0.9235 ^ input external delay
   1.3006   0.0157    0.0052    0.9286 ^ ring_ccw_in_req[8] (in)
   1.6277   0.0536    0.0931    1.0217 ^ hold12042/Y (HB4xp67_ASAP7_75t_R)
  28.0397   0.1607    0.0680    1.0897 ^ input6771/Y (BUFx2_ASAP7_75t_SL)
   0.8497   0.0262    0.0870    1.1767 ^ _62273_/Y (AND4x1_ASAP7_75t_SL)
                                1.1768   data arrival time
                                -0.0113  slack (VIOLATED)

Its worst hold path at FF, likewise:

::

  Startpoint: ring_ccw_in_dat[5] (input port clocked by clk)
  Endpoint: u_dat.ccw.entry[5]$_DFF_P_
                      0.0000    0.1795 v input external delay
   0.9709   0.0058    0.0015    0.1811 v ring_ccw_in_dat[5] (in)
  16.0019   0.0434    0.0185    0.1995 v input6638/Y (BUFx2_ASAP7_75t_L)
            0.0698    0.0177    0.2172 v u_dat.ccw.entry[5]$_DFF_P_/D
            0.0119    0.0017    0.2117 ^ u_dat.ccw.entry[5]$_DFF_P_/CLK
                                -0.0030  slack (VIOLATED)

The entry register is clocked 32 ps after the mean arrival that the port
delays count from, and its input has no delay cell, because the global-route
estimate of the port wire left it with positive hold slack.

The shift-mode hold misses are the 16 first flops of the chains, whose
``scan_in`` paths are held at 0 by case analysis in the func SDC that the flow
repairs against, so they never see hold repair.

5. Not checked
==============

The run was made in a build folder that had been filled stage by
stage; each stage's content stamp matches the committed files, so ``make
finish`` reruns nothing, but ``make signoff`` has not been run into an empty
build folder (detailed routing alone takes about two hours). DRC ran on 40 of
the die's 200 windows, as the command chooses. The macros
are black boxes taken as their LEF pins, and the kit has no LVS deck, so LVS
traced metal to the cells' pins. The gate-level failure of test=reset_core
on the synthesized netlist has not been traced to its cause. The final
netlist passes the same run from every start.
