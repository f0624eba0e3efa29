###########################################################
Run 15: the shift-hold fix routed, and one net's slew at FF
###########################################################

Run 15 is ``make signoff`` from a clean checkout of commit ``efb1ad1`` into
an empty build folder, at 8 threads. The stages before the shift stage came
out identical to run 13's (same placement report, same scan chains); the shift
stage of commit ``52e61e4`` and everything after it are new. The ECO stage
stopped on a macro pin (section 3); commit ``c2393a3`` mended it, and
``make signoff`` ran again in the same build folder, which reran the ECO stage
and every stage after it (the routed database kept its content stamp).
Figures are the flow's own at SS and FF unless they are marked as sign-off's.

1. Run 15 by stage
==================

=================================  ==========  ==========  ==========  ==========================
Stage                              Setup SS    Hold SS     Hold FF     Notes
=================================  ==========  ==========  ==========  ==========================
placement                              +18.1       +10.2        +0.0   300 s, as run 13
clock tree, after repair                +0.8        +1.0        +2.7   262 s
shift stage, before repair            +225.7       -50.1       -31.6   shift mode
shift stage, after repair             +225.7       +31.9       +16.1   84 s, 23 delay cells
shift stage, func afterwards            +0.8        +1.0        +2.7   unchanged
global route, after repair              +0.1        +1.2        +0.1   301 s, 0 overflow
detailed route, extracted               -5.3        -5.6        -6.1   7,863 s, 2 markers
ECO (50 flavour swaps)                  +4.0        +4.3        +1.9   110 s
sign-off, func (extracted)              +3.7        +4.3        +2.2   TT hold +5.0
sign-off, shift (extracted)           +224.0        +4.3        +2.2   TT hold +5.0
=================================  ==========  ==========  ==========  ==========================

Global route held M2 38.9 %, M3 41.7 %, M4 52.9 %, M5 23.3 %, M6 44.3 % and
M7 4.6 % (``pictures/run15_groute_congestion.png``). The detailed route ran
61 passes (the 0th to the 60th), as in run 13, and ended with two M3 spacing
markers, each between a scan-enable wire and the M3 pad of a supply via stack
(``scan_enable_0_37_net`` and ``scan_enable_0_165_net`` against VSS); the ECO
removed both stacks, as in run 13.

2. Shift hold at the scan inputs, closed
========================================

The shift stage now sees the paths from ``scan_in[k]`` to the first flop of
each chain (run 13's sign-off found 12 of them under hold, the flow none) and
repaired them with 23 delay cells, as run 14 did on run 13's tree database.
Sign-off of run 15 finds no hold miss in the shift mode; its worst shift hold
path is the functional one below (+4.3 ps at SS, +2.2 ps at FF), and the
``scan_in[7]`` path that missed by 39.3 ps in run 13 no longer shows among
the worst paths. The sign-off command then reported the pending row as unused
(``nothing fails under the pending row ring_stop:slack: remove the row``), and
the row was removed.

3. The ECO stopped on a macro pin
=================================

The first ``make signoff`` of run 15 stopped in the ECO stage:

::

   [WARNING STA-0363] pin 'u_dat_tx.g_sram.u_queue.u_memory.g_bank.u_macro_2/wdata_in\[36\]' not found.
   Error: eco.tcl, 230 Empty command name ""

A hold path at FF ended on a register file's write data pin, 0.7 ps short.
The ECO looked the endpoint up by name with every bracket escaped, which is
right for the flat instance names (``exit_data\[248\]$_DFF_P_``) but not for
a macro's bus pin. The ECO now escapes only the instance part. The path was a
flop and one inverter, already RVT, into the macro, so no cell on it could be
slowed; the ECO now also takes the launching register one flavour slower
when every path through it keeps the 5 ps setup guard and the hold target.
Rerun on the same routed database (``c2393a3``): 4 VT swaps for setup, 2 for
slew, 44 for hold, of which 6 are launching registers to RVT; FF hold went
from -0.7 to +1.9 ps.

4. Sign-off
===========

The sign-off run inside ``make signoff`` read the committed views of run 13
and the pending row of run 13, so ``rebuilt``, ``record`` and the unused
pending row failed with it:

::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/FF: 19 pins over; worst place5134/A 0.3246 ns (at most 0.32)
           fail slew/shift/FF: 19 pins over; worst place5134/A 0.3246 ns (at most 0.32)
           note: neither Liberty nor the SDC limits fanout
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row ring_stop:slack: remove the row
   FAIL  rebuilt      1 of 4 items passed
   FAIL  record       18 of 19 items passed
           fail hold_slack_ns: 0.002222, recorded as -0.039252 (within 0.0182)
   SIGNOFF FAIL ring_stop (not signed off): 26 passed; failed: slack,
   electrical, rebuilt, record

Every own check passed in the same ``make signoff`` (layer check, scan shift
of 16 chains in 945 cycles, clock report, layout figures with 1.75 % SLVT,
abutment check and timing, four-state check, and each negative case). With
the views of run 15 committed, the pending row moved to the slew miss and
``runs/signoff.csv`` recorded again, ``signoff run --record`` gave the verdict
in section 6.

Worst functional setup path at SS, sign-off (the tile port budget of
``ring_cw_out_req[1]``):

::

   Startpoint: port_rst$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: ring_cw_out_req[1] (output port clocked by clk)
        0.3537 ^ port_rst$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        0.4266 v port_rst$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        0.4740 v place5232/Y (BUFx5_ASAP7_75t_L)
        0.5709 v _65317_/Y (AND2x2_ASAP7_75t_R)
        0.5998 v place1469/Y (BUFx6f_ASAP7_75t_L)
        0.6594 v output9200/Y (BUFx2_ASAP7_75t_L)
        0.6611 v ring_cw_out_req[1] (out)
       -0.5620    0.6648   output external delay
        0.0037   slack (MET)

Worst functional hold path at FF, sign-off (a ring input to its entry
register):

::

   Startpoint: ring_ccw_in_dat[33] (input port clocked by clk)
   Endpoint: u_dat.ccw.entry[33]$_DFF_P_
        0.1706 input external delay (at the mean register arrival)
        0.1926 v input7106/Y (BUFx2_ASAP7_75t_R)
        0.2093 v u_dat.ccw.entry[33]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        0.2028 ^ u_dat.ccw.entry[33]$_DFF_P_/CLK
       -0.0038    0.2070   library hold time
        0.0022   slack (MET)

5. Slew at FF on one net
========================

The 19 pins over the limit are all loads of ``net5134``, which a BUFx10
(``place5135``) drives. Placement's ``repair_design`` gave it 102 loads (NAND2
and OA211 inputs of the snoop injector's spare data path) in a box of about
10 by 14 um; the router laid 91 um of wire on it (M2 30.8 um, M3 49.5 um,
M4 10.8 um) with 342 vias. Sign-off reads 324.6 ps at FF, 308.9 ps at SS and
309.8 ps at TT at the worst pin, so the far pins' slew is set by the wire's
resistance against the loads' capacitance rather than by the driver's
strength. On global-route parasitics the same pins read 182 ps (a session on
run 15's global-route database), so the slew step at global route, which acts
above 288 ps, never saw the net.

The ECO took the driver to SLVT (327.4 to 324.6 ps at the worst pin); the
loads are RVT already, the flavour with the smallest input capacitance. The
routed database takes no stronger buffer: BUFx12 keeps the pin shapes where
the router's vias land on BUFx10, but it is two sites wider, and the
neighbour on the right abuts. Placement's report lists 495 nets with more than
32 loads, the largest 109, most driven by a BUFx10.

The fix is a fanout limit of 64 loads in the stages that buffer (section 7).
It needs a new route, so run 15 carries the miss in ``signoff/pending``.

6. Recorded sign-off
====================

With the views of run 15 committed (``07e31e7``) and the pending row moved
from shift hold to the slew miss, ``signoff run signoff/ring_stop.toml
--record`` wrote ``runs/signoff.csv`` (``3b5caf4``):

::

   OPEN  electrical   11 of 13 items passed
           fail slew/func/FF: 19 pins over; worst place5134/A 0.3246 ns (at most 0.32) [open: ...]
   PASS  slack        36 of 36 items passed
   SIGNOFF OPEN ring_stop (not signed off): 28 passed; open: electrical;
   not applicable: frozen, antenna, levels, faults, record

``make signoff`` then ran once more in the same build folder on commit
``3b5caf4``. Every flow and hand-off stage kept its content stamp, and the
sign-off read the committed views and the recorded figures:

::

   PASS  rebuilt      4 of 4 items passed
   OPEN  electrical   11 of 13 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF OPEN ring_stop (not signed off): 29 passed; open: electrical;
   not applicable: frozen, antenna, levels, faults

Every own check and its negative case passed again, and ``make signoff``
ended in ``MAKE SIGNOFF FAIL (1 steps)``, the one step being the sign-off,
which passes only on SIGNOFF PASS.

7. Run 16: fanout limit at placement, to global route
=====================================================

Run 16 took the fanout limit from a clean checkout to global route in a
build folder of its own, at 8 threads, to judge it before a detailed route.
A first try (run 16a) set the limit only before placement's
``repair_design``. Placement then left no driver with more than 64 loads, but
the tree stage's setup repair took buffers out again and left three nets at
83, 71 and 65 loads. The limit is now set in every stage that buffers or
takes buffers out: placement, the tree stage and global route
(``limit_fanout`` in ``flow/scripts/load.tcl``). It is the flow's own
setting, so the hand-off constraints do not carry it.

=================================  ==========  ==========  ==========  ==========================
Stage, run 16                      Setup SS    Hold SS     Hold FF     Run 15
=================================  ==========  ==========  ==========  ==========================
placement                               +0.0       +10.2        +0.0   +18.1 / +10.2 / +0.0
clock tree, after repair                +0.4        +1.1        +2.6   +0.8 / +1.0 / +2.7
shift stage, shift mode                +143.9       +31.5       +15.9   +225.7 / +31.9 / +16.1
global route, after repair              +9.2        +2.0        +0.1   +0.1 / +1.2 / +0.1
=================================  ==========  ==========  ==========  ==========================

After global route no net has more than 64 loads (run 15: 66 nets over 64,
the largest 109). Global route has no overflow, with M2 at 38.2 %, M3 41.5 %,
M4 52.7 %, M5 23.2 %, M6 45.1 % and M7 4.7 %, and the design area is
10,692 um2 against run 15's 10,649 um2. Run 16 was not routed in detail,
so whether the routed slew of the largest nets now stays under the limit at
FF is not shown yet.

8. Noticed and left
===================

* After the ECO stopped, the first mend was made in ``flow/scripts/slew.tcl``,
  which global route also reads, and a ``make signoff`` started on it began
  to rerun global route. It was stopped within a minute, before it wrote a
  database, and the mend moved to ``eco.tcl``. The global-route log of run 15
  was overwritten by that start, so this record quotes that stage's report and
  its congestion map only. The routed database and every stage before it are
  the ones of the clean run.
* ``sta_pin`` in ``flow/scripts/slew.tcl``, which the slew steps of global
  route and the ECO share, escaped every bracket too and would have stopped
  on a macro pin over the limit. After the release commit it takes the ECO's
  bus-aware lookup, which the ECO now uses as well; rerun on run 15's routed
  database, the ECO chose the same 50 swaps and removed the same two stacks.
* Placement's setup slack fell from +18.1 to 0.0 ps with the fanout limit, and
  the shift mode's setup slack at the shift stage from +225.7 to +143.9 ps;
  global route then read +9.2 ps (run 15: +0.1 ps). Where the placement
  margin went was not traced.
* Hold at FF is +2.2 ps at sign-off, on a ring input. Flat timing of a top
  can read hold inside a block a few ps worse than the block alone.
