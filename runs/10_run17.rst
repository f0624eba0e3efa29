############################################
Run 17: the fanout limit routed, signed off
############################################

Run 17 is ``make signoff`` from a clean checkout of commit ``1f4b418`` into
an empty build folder, at 8 threads. Its flow differs from run 15's by the
fanout limit of 64 loads in placement, the tree stage and global route
(``limit_fanout``, run 16). Every stage up to global route came out identical
to run 16's. Figures are the flow's own at SS and FF unless they are marked
as sign-off's.

1. Run 17 by stage
==================

The table below gives the worst slacks in ps after each stage, against run 15.

=================================  ==========  ==========  ==========  ==========================
Stage                              Setup SS    Hold SS     Hold FF     Notes
=================================  ==========  ==========  ==========  ==========================
placement                               +0.0       +10.2        +0.0   387 s, as run 16
clock tree, after repair                +0.4        +1.1        +2.6   187 s
shift stage, before repair            +143.9       -50.1       -31.6   shift mode
shift stage, after repair             +143.9       +31.5       +15.9   74 s, 23 delay cells
shift stage, func afterwards            +0.4        +1.1        +2.6   unchanged
global route, after repair              +9.2        +2.0        +0.1   175 s, 0 overflow
detailed route, extracted               +3.8        -4.5        -5.3   9,967 s, 3 markers
ECO (43 flavour swaps)                  +3.8        +5.3        +2.7   120 s
sign-off, func (extracted)              +5.2        +6.0        +2.5   TT hold +5.8
sign-off, shift (extracted)           +158.8        +6.0        +2.5   TT hold +5.8
run 15, sign-off, func                  +3.7        +4.3        +2.2   TT hold +5.0
=================================  ==========  ==========  ==========  ==========================

Global route held M2 38.2 %, M3 41.5 %, M4 52.7 %, M5 23.2 %, M6 45.1 % and
M7 4.7 % (``pictures/run17_groute_congestion.png``), as in run 16. The
detailed route ran 64 passes (run 15: 61) and took 9,967 s against run 15's
7,863 s, most of the difference in the last passes, which held at three
markers. The three are M3 spacing markers between scan-enable wires and the
M3 pads of VSS via stacks, the same kind as in runs 13 and 15, and the ECO
removed the three stacks. The ECO made 43 threshold swaps, all for hold, 11
of them on launching registers. It found no setup or slew pin to mend.

2. Slew closed
==============

No driver has more than 64 loads after placement, and none in the final
database (a session on ``6_final.odb``). Sign-off's worst slew is now at SS:

::

   max slew (func, SS)
   Pin                                        Limit        Slew       Slack
   _65962_/A                               0.320000    0.317849    0.002151 (MET)

   max slew (func, FF)
   _52687_/A2                              0.320000    0.259722    0.060278 (MET)

The run 15 net (``net5134``, 102 loads) no longer exists. The pin at SS is the
input of the BUFx2 that drives ``scan_out[15]`` at the south edge
(x = 102.6 um). The chain's last flop, an SDFHx1 at x = 17.4 um, drives it over
89 um of wire, so this pin has 2.2 ps to spare. The flow's slew step at
global route acts above 288 ps and did not take it.

The sign-off command then reported the pending row as unused
(``nothing fails under the pending row ring_stop:electrical: remove the
row``), and ``signoff/pending`` was removed.

3. Sign-off
===========

The sign-off inside the first ``make signoff`` read the views of run 15
and the pending row, so two checks failed on them:

::

   FAIL  rebuilt      1 of 4 items passed
           fail handoff/ring_stop_ff.lib: 1 entries differ from build/handoff/ring_stop_ff.lib: (its groups)
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row ring_stop:electrical: remove the row
   SIGNOFF FAIL ring_stop (not signed off): 28 passed; failed: electrical, rebuilt;
   not applicable: frozen, antenna, levels, faults

The abstract LEF of run 17 equals run 15's. With the Liberty views of run 17
committed and the row removed (``5fb02db``), ``signoff run
signoff/ring_stop.toml --record`` wrote ``runs/signoff.csv`` (``99918c8``):

::

   SIGNOFF PASS ring_stop: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make signoff`` then ran once more in the same build folder on commit
``99918c8``. Every flow and hand-off stage kept its content stamp, and the
sign-off read the committed views and the recorded figures:

::

   PASS  rebuilt      4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS ring_stop: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check and its negative case passed, and ``make signoff`` ended in
``MAKE SIGNOFF PASS``.

Sign-off figures of run 17, with run 15 beside them:

===========================  =======================  =======================
Figure                       Run 17                   Run 15
===========================  =======================  =======================
setup, func, SS              +5.2 ps                  +3.7 ps
setup, shift, SS             +158.8 ps                +224.0 ps
hold, SS / TT / FF           +6.0 / +5.8 / +2.5 ps    +4.3 / +5.0 / +2.2 ps
worst slew                   317.8 ps, SS             324.6 ps, FF
power                        144.9 mW                 144.7 mW
static IR drop               2.08 %, 14.5 mV          2.08 %, 14.5 mV
clock skew, port skew        36.9, 17.3 ps            36.6, 19.9 ps
placed cells                 49,489                   49,261
cell and macro area (um2)    7,652.1 + 2,983.5        7,609.1 + 2,983.5
utilization                  55.4 %                   55.1 %
DRC, stock markers           0, 65,967                0, 66,335
===========================  =======================  =======================

The own checks report 1.82 % SLVT (901 of 49,489 cells) and 16 chains of 688
or 689 flops, shifted through on the final netlist.

4. Worst paths
==============

Worst functional setup path at SS, sign-off (a ring input of the clockwise
snoop channel to its slot ownership register, 0.562 ns of port delay):

::

   Startpoint: ring_cw_in_snp[2] (input port clocked by clk)
   Endpoint: u_snp.cw.slot_own_mark$_SDFF_PP0_
        0.9059 v input external delay
        0.9087 v ring_cw_in_snp[2] (in)
        0.9618 v input7490/Y (BUFx2_ASAP7_75t_L)
        1.0677 ^ _62918_/Y (XOR2x2_ASAP7_75t_SL)
        1.1075 ^ _62920_/Y (AND4x1_ASAP7_75t_SL)
        1.1512 ^ _62923_/Y (AND3x1_ASAP7_75t_R)
        1.1512 ^ u_snp.cw.slot_own_mark$_SDFF_PP0_/D
        1.2079 ^ u_snp.cw.slot_own_mark$_SDFF_PP0_/CLK
       -0.0270    1.1809   clock uncertainty
       -0.0246    1.1564   library setup time
        0.0052   slack (MET)

Worst functional hold path at FF, sign-off (a ring input to its entry
register):

::

   Startpoint: ring_ccw_in_dat[20] (input port clocked by clk)
   Endpoint: u_dat.ccw.entry[20]$_DFF_P_
        0.1698 input external delay (at the mean register arrival)
        0.1915 v input6628/Y (BUFx2_ASAP7_75t_R)
        0.2083 v u_dat.ccw.entry[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        0.2017 ^ u_dat.ccw.entry[20]$_DFF_P_/CLK
        0.0080    0.2097   clock uncertainty
       -0.0039    0.2058   library hold time
        0.0025   slack (MET)

5. Where run 16's placement margin went
=======================================

Run 16 left two drops after the fanout limit untraced. Both follow from the
buffers that ``repair_design`` adds under the limit.

* Placement. ``repair_design`` now buffers 67 nets with 718 buffers (run 15:
  1,074 buffers on one net, the scan enable). Setup at SS fell from +18.8 ps
  after global placement to -80.4 ps (``u_snp.cw.exit_data[35]``), and
  ``repair_timing`` then mended it to its target of zero with two buffers
  removed and four cells resized. In run 15 it found no setup miss at that
  point. Placement's 0.0 ps is that target, not a miss.
* Shift mode. The worst shift path is a ``pclk`` to ``clk`` crossing under
  its 909 ps maximum delay, from ``u_apb_bridge.req_addr[2]`` through the
  register read decode to ``u_regs.ack_rdata[3]``. The fanout repair put a
  BUFx2 (``fanout5239``) with 64 loads and 176 ps of slew at SS on it. Run
  15's worst shift path was another one, into a counter's clock gate. The
  path keeps 158.8 ps at sign-off, in both modes.

6. Correction to run 15's record
================================

Run 15's record gave its detailed route 15 optimization passes. That counted
the router's numbered log lines, which run 0 to 9 and then skip. The router
logs a line for every pass, and run 15 ran 61 (the 0th to the 60th), as
run 13 did. The record now says so.

7. Noticed and left
===================

* The worst slew has 2.2 ps to spare at SS, on the 89 um net into the
  ``scan_out[15]`` buffer. A later placement change could push it over.
* Hold at FF is +2.5 ps at sign-off, on a ring input. Flat timing of a top
  can read hold inside a block a few ps worse than the block alone.
* Sign-off's ``rtl`` check passes, and notes that 39 of its 36,449 compare
  points rest on 20,000 random cycles rather than a proof (write data of
  register file 4 of the data transmit queue). The note was there in run 15
  too.
* The mutant check still notes survivor 22 of its draw (the reset value of
  ``search_go`` in ``slot_hold``), which the mutants record argues no output
  can show.
* Macro power is 106.4 of 144.9 mW, as in run 15.
