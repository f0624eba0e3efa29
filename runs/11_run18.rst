#####################################################################
Run 18: spare cells, a 6 ps hold margin and chain ends at their pins
#####################################################################

Run 18 is ``make signoff`` from a clean checkout of commit ``db123f6`` into
an empty build folder, at 8 threads. Its flow differs from run 17's in three
ways. Spare cells are placed after global placement, the scan chains start
and end beside their pins, and hold is repaired to 13 ps at the tree and at
global route so that 6 ps remain after routing. Figures are the flow's own
at SS and FF unless they are marked as sign-off's.

1. Trials to global route
=========================

Three trials from the same synthesis and floorplan were judged at global
route before run 18. Each added the changes of the one before. The table
gives the worst slacks in ps at the end of the global-route stage.

==============================================  ========  =======  =======  ========  ============
Trial                                           Setup SS  Hold SS  Hold FF  Overflow  GR wire (um)
==============================================  ========  =======  =======  ========  ============
run 17                                              +9.2     +2.0     +0.1         0       648,319
A: spares, wedge chains, hold repair at 13 ps       +1.8    +19.2    +13.0         0       657,145
B: every input port net held, second pull           +3.5    +16.6     +6.9         0       653,351
C: pulled cells routed in their own window         +10.1    +17.9     +9.6         0       653,203
==============================================  ========  =======  =======  ========  ============

Trial A lost 7.4 ps of setup. Its worst paths were ring and tile inputs
whose hold delay sat on the shared port net, ahead of the port buffer, and
so also delayed the other branches behind the buffer. One was
``tile_eject_snp_ready``, whose two HB2 cells on the port net delayed its
path to a clock gate enable (+1.8 ps). At the tree stage others were delay
cells that the second hold pass had placed beside the port buffer, driving
the whole wire to an entry register 50 um away (171 ps in an HB2). Trial B held every input port net
during hold repair, not only the ring inputs, and moved the delay cells of
the second pass onto their loads as well. Its setup then read +3.5 ps, but
the worst paths still showed delay cells driving 5.7 to 13.6 fF, although
the database had them beside their loads. The delay cells are moved by
``setLocation``, outside an incremental global route, so the router kept the
old route of each moved net, and the estimate read the old long wire. That
hides setup that the short wire gives back and hold that it takes away, which
is one cause of the hold that run 17 lost between global route and the routed
extraction. Trial C moves the cells inside an incremental window, and setup
came back to +10.1 ps.

Trial C became run 18. Its worst hold at FF, 9.6 ps, is on decode registers
of the ring inputs (``slot_starved``), from the port buffer through one
AND4 to the register. Their setup slack was 60 ps at placement and below the
60 ps that the delay-cell mend requires, so these few are left to the ECO's
threshold swaps.

2. Placement and the empty corners
==================================

The congestion map of run 17 shows a hot cell area from end to end, while
the corners north-west and north-east beside the macro row hold no cells.
Run 17's placed database was read to find the cause. Both corners have rows
(125 each, about 787 um2), taps, and no blockage or halo, and no pin lies
there: the ring pins end at 59.1 um and the north edge has none. The placer
runs at a target density of 0.65, which leaves 25% of the free area empty
(14,858 um2 free, 7,219 um2 of cells), and wire length packs the cells
toward the pins. The routability mode saw 0.5% of tiles over capacity and
inflated cells by 0.18%. The hot band is loaded by the ring bus, about 1,000
nets across every cut on M4 and M6, and by the logic under it.

Two placement changes were tried to global route on run 17's flow at 4
threads. A baseline at 4 threads gave run 17's figures exactly.

====================================  ========  ========  ==========  ============  =====================
Change                                Setup SS  Overflow  GR wire     Hot gcells    Cells NW / NE corner
====================================  ========  ========  ==========  ============  =====================
none (run 17)                             +9.2         0     648,319        39,241  2.8 % / 1.9 %
target density 0.55                       +0.4         0     656,278        37,002  21.7 % / 12.7 %
one site of padding, global only          +1.6         0     658,079        37,122  21.6 % / 12.3 %
====================================  ========  ========  ==========  ============  =====================

A hot gcell is one layer of one gcell at 90% of its capacity or more, read
from the router's map in the database. Both changes spread cells into the
strips beside the macro row up to 60 to 70 um, and cut hot gcells by about
5%, mostly on M6. Both added wire on M2 to M4 and cost 7.6 to 8.8 ps of setup,
so neither was taken. The detailed route of neither was run, so their effect
on the router's time is not known.

3. Run 18 by stage
==================

The table below gives the worst slacks in ps after each stage. Every stage up
to global route gave the same database as trial C, which ran in other
folders (``5_1_grt.odb`` with md5 ``209d283c...`` in all three).

=================================  ==========  ==========  ==========  ==========================
Stage                              Setup SS    Hold SS     Hold FF     Notes
=================================  ==========  ==========  ==========  ==========================
placement, 494 spares                   +0.0       +10.2        +0.0   429 s
clock tree, after repair                -5.5       +14.6       +13.0   255 s
shift stage, before repair            +147.4       -49.7       -31.9   shift mode
shift stage, after repair             +147.4       +56.1       +15.4   75 s, 38 delay cells
global route, after repair             +10.1       +17.9        +9.6   308 s, 0 overflow
detailed route, extracted               +0.8       +11.8        +6.4   7,204 s, 2 markers
ECO (2 flavour swaps)                   +0.8       +11.8        +7.4   113 s, TT hold +13.2
sign-off, func (extracted)              +2.4       +13.4        +7.4   TT hold +14.2
sign-off, shift (extracted)           +161.6       +13.4        +7.1   TT hold +14.2
run 17, sign-off, func                  +5.2        +6.0        +2.5   TT hold +5.8
=================================  ==========  ==========  ==========  ==========================

The tree stage ends at -5.5 ps of setup on the decode register
``u_snp.ccw.slot_own_mark``, which global route repairs. Global route held
M2 39.6 %, M3 41.9 %, M4 52.2 %, M5 23.0 %, M6 45.4 % and M7 4.5 %
(``pictures/run18_groute_congestion.png``), against 38.2, 41.5, 52.7, 23.2,
45.1 and 4.7 % in run 17. The detailed route ran 61 passes (0th to 60th) in
7,204 s, against 9,967 s and 64 passes in run 17, with a peak of 32.7 GB.
It ended at two M3 spacing markers of the known supply-via-stack kind, which
the ECO removed. The ECO made two threshold swaps, both for hold on
launching registers of register-file write data, and found no setup or slew
pin to mend. The final database holds 3,918 delay cells (run 17: 2,210).

Route cost 9.3 ps of setup from global route to the routed extraction (run
17: 5.4 ps) and 3.2 to 6.1 ps of hold (run 17: 5.4 to 6.5 ps). The worst
setup path is run 17's, ``ring_cw_in_snp[2]`` through its port buffer and an
XOR2 and two AND gates to ``u_snp.cw.slot_own_mark``. Its port buffer, a
BUFx2, drives 26.9 fF, the wire to the entry register and to the decode.

::

   ring_cw_in_snp[2] (in)                          914.49 v
   input7490/Y (BUFx2_ASAP7_75t_L)     26.89 fF    966.63 v
   _62918_/Y (XOR2x2_ASAP7_75t_SL)                1080.33 ^
   _62920_/Y (AND4x1_ASAP7_75t_SL)                1118.98 ^
   _62923_/Y (AND3x1_ASAP7_75t_R)                 1162.78 ^
   u_snp.cw.slot_own_mark$_SDFF_PP0_/D            1162.83   required 1163.61
                                                             slack 0.78 ps (flow, SS)

4. Spare cells
==============

The placement stage created 38 groups of 13 spares, 494 cells, after global
placement, and the own spare check passed on the final database:

::

   PASS  plan read                    494 spares in 38 groups, unparsed: none
   PASS  spares as planned            494 in the plan, 0 missing (none), 0 changed (none)
   PASS  no spares off the plan       0 unlisted (none)
   PASS  inputs on group tie nets     0 off (none)
   PASS  spare flops clocked from clk 0 not (none)
   PASS  tie nets hold their group    38 nets, 0 wrong (none)
   PASS  outputs open                 0 connected (none)
   PASS  dont_touch                   0 cells or tie nets without (none)
   INFO  spares by kind               aoi21 38, buf 38, dff 76, inv 76, nand2 76, nor2 76, oai21 38, tie 38, xor2 38
   INFO  spare share                  0.95 % (494 of 51841 placed cells)
   PASS  register to nearest group    14.78 um at most (u_dat_tx.g_sram.u_queue.g_prefetch\[0\].data_q\[304\]$_DFF_P_) over 11015 registers
   SPARE CHECK PASS

Its three bad copies (one spare moved by a site, one output driving a
buffer, one input taken off its tie net) each failed on their own line. The
cell counts and areas with and without the spares are listed below.
Utilization is sign-off's, the cell and macro area over the core.

=====================  =========  =============  ============
Run 18                 Cells      Cell area      Utilization
=====================  =========  =============  ============
with the spares           51,841  7,849.9 um2         56.38 %
without the spares        51,347  7,790.1 um2         56.07 %
=====================  =========  =============  ============

The cells are sign-off's placed cells, taps and fill left out. The spares
hold 59.8 um2.

5. Hold margin
==============

The sign-off configuration holds ``hold_slack_ns`` at 6 ps or more, and the
goal passed. Sign-off's worst hold slack by mode and corner is listed below.

======  ========  ========  ========
Mode    SS (ps)   TT (ps)   FF (ps)
======  ========  ========  ========
func       +13.4     +14.2      +7.4
shift      +13.4     +14.2      +7.1
======  ========  ========  ========

The worst func path at FF runs from a data-inject register to a register
file's write data (``u_dat_tx.u_inject.out_data[257]`` to ``u_macro_4``),
and the worst shift path at FF from ``scan_in[6]`` to the first flop of
chain 6. The worst ring input at SS and TT is ``ring_cw_in_dat[106]`` to its
entry register. The flow's own hold report on the final database
(``make hold-report``, on the flow's extraction) separates the paths from
input ports from those that start at a register, macros included.

======  ======  ==========  ============  ==========  ===========
Mode    Corner  All (ps)    Ports (ps)    Registers   Under 6 ps
======  ======  ==========  ============  ==========  ===========
func    SS           +11.8         +11.8       +19.7            0
func    TT           +13.2         +13.2       +17.9            0
func    FF            +7.4          +8.0        +7.4            0
shift   SS           +15.1         +15.1       +34.8            0
shift   TT           +17.6         +17.6       +19.3            0
shift   FF            +8.8         +11.9        +8.8            0
======  ======  ==========  ============  ==========  ===========

The flow reads the worst shift path at FF 1.7 ps better than sign-off, on
another path, so the margin at FF rests on sign-off's figure. Setup at SS
keeps +2.4 ps in func and +161.6 ps in shift (sign-off), against +5.2 ps in
run 17.

6. Chain ends
=============

The stitching cut the flops into wedges around the scan pins. Every chain
but the one that holds the APB flops starts within 21 um and ends within
33 um of routed wire from its pins. The routed wire from each pin to its chain end, through the port
buffers and relays (``make chain-links``), is listed below against run 17.

=======================================  ==========  ==========
Figure                                   Run 17      Run 18
=======================================  ==========  ==========
longest scan_in link, routed             95.4 um     108.1 um
  chain                                  15          15 (APB, 2 relays)
longest scan_in link, other chains       85.5 um     20.9 um
longest scan_out link, routed            95.1 um     43.3 um
chain lengths                            688 to 689  688 to 689
chain wire, stitched order (sum)         14,462 um   16,709 um
chain wire, after the tree's reorder     21,427 um   22,156 um
worst slew at SS (sign-off)              317.8 ps    287.0 ps
worst slew at FF (sign-off)              259.7 ps    259.7 ps
=======================================  ==========  ==========

The chain with the APB flops keeps its order (``pclk`` flops, lockup latch,
``clk`` flops of its wedge). Its ``pclk`` flops lie about 75 um from the
pins, so its ``scan_in`` link runs 108.1 um through two relay buffers. The
worst slew is now at SS on ``u_dat.cw.entry[212]/D``, 33.0 ps under the
320 ps limit, and at FF on ``_37995_/A2``, 60.4 ps under it. The worst slew
of run 17, on the ``scan_out[15]`` link, is gone.

7. Sign-off
===========

The sign-off inside the first ``make signoff`` read the views of run 17 and
its ``signoff.csv``, so two checks failed on them, as planned:

::

   FAIL  rebuilt      1 of 4 items passed
   PASS  goals        5 of 5 items passed
   FAIL  record       18 of 19 items passed
           fail cell_area_um2: 7849.9, recorded as 7652.1 (within 153)
   SIGNOFF FAIL ring_stop (not signed off): 28 passed; failed: rebuilt, record;
   not applicable: frozen, antenna, levels, faults

Every other check passed, slack, electrical, clocks, drc, lvs and the goal on
``hold_slack_ns`` among them. The cell area is 2.6% over run 17's, from the
spares (59.8 um2) and 1,708 more delay cells. The views of run 18 were then
committed (the LEF is unchanged), ``signoff run --record`` wrote
``runs/signoff.csv`` from the same build, and ``make signoff`` ran again in
the same build folder, where no flow or hand-off stage reran.

The rerun, on commit ``170c172``, ended as below. Every own check and its
negative case passed, the release sums and their negative case included.

::

   PASS  rebuilt      4 of 4 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS ring_stop: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  signoff                  SIGNOFF PASS
   PASS  spare-check              exit 0
   PASS  spare-check-negative     exit 0
   PASS  release-sums             exit 0
   PASS  release-sums-negative    exit 0
   MAKE SIGNOFF PASS

The sums that this rerun wrote equal those of section 8, read from the same
build before it.

8. Release checksums
====================

A metal-only fix after tape-out starts from a rebuild of the release's final
database, since no database is committed. ``make release-sums`` (run by
``make signoff``) writes the md5 of the final DEF, database and netlist, of
the GDS with the dates of its BGNLIB and BGNSTR records zeroed, and of the
technology LEF, with the tool versions. Run 18 gave the sums below.

::

   6_final.def        c3313e20a842e37fdc04ea323f5acd4b
   6_final.odb        6d7f2f4c43b61b3b67863147bec96728
   6_final.v          ae7f66bac89982721ff20de508531a2c
   6_final.gds.dump   6b04567adc703ba816d9bdea9e4018bc
   tech_lef           cf5ce05566fe6883fd16353bfbed8a38 asap7_tech_7m.lef
   openroad           26Q2
   klayout            KLayout 0.30.8
   yosys              Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)

Release 1.2 was built once more, from a clean checkout of ``f4bdb62`` on
another machine of the same kind at 8 threads. Its ``6_final.odb`` had md5
``3045f56b311f10f4e2f5970576192285`` and its ``6_final.gds``
``ecb3b17e3693e3559622ba4f3e0c79f6``. Run 17's own build gives the same
database md5, and a GDS md5 of ``a134ec4d29c262592bb20f5b34e15b6c``. Every
date record of run 17's GDS holds the time it was written, which alone would
explain the difference, but the other GDS was not at hand to compare with
the dates zeroed. The sums now hash the GDS without its dates for that
reason.

Release 1.3 was then rebuilt once, from a clean clone checked out at
``170c172``, into a second empty build folder with an empty HOME, by one
``make signoff`` at 8 threads on this machine, with no other route running
(the detailed router grows to 32.7 GB). It took 2 h 53 min; the detailed
route took 7,144 s (run 18: 7,204 s). Its sign-off gave SIGNOFF PASS
ring_stop: 30 passed (not applicable: frozen, antenna, levels, faults), with
rebuilt 4 of 4 and record 19 of 19, and the make ended MAKE SIGNOFF PASS.
``scripts/release_sums.py compare`` of its ``release_sums.txt`` with run 18's
printed the lines below.

::

   SAME     6_final.def        c3313e20a842e37fdc04ea323f5acd4b
   SAME     6_final.odb        6d7f2f4c43b61b3b67863147bec96728
   SAME     6_final.v          ae7f66bac89982721ff20de508531a2c
   SAME     6_final.gds.dump   6b04567adc703ba816d9bdea9e4018bc
   SAME     tech_lef           cf5ce05566fe6883fd16353bfbed8a38 asap7_tech_7m.lef
   SAME     openroad           26Q2
   SAME     klayout            KLayout 0.30.8
   SAME     yosys              Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
   RELEASE SUMS SAME (8 lines)

The databases of global route are equal byte for byte as well. The raw GDS
files differ (md5 ``923c6b24adbfda285193f71517432cb8`` for the rebuild,
``5289588fbe90b64945c00ca0c4bbb1f4`` for run 18) while their dumps with the
dates zeroed are equal, so on this release the dates alone make the raw GDS
differ. That is what run 17's GDS against the other machine's suggested
above; the other machine's GDS itself was still not compared. The rebuild
was made on the same machine as run 18, not on another one.

9. Setup margin at SS
=====================

The thinnest setup path of run 18 runs from ``ring_cw_in_snp[2]`` to
``u_snp.cw.slot_own_mark``, as in run 17. ``make path-trace``
(``flow/scripts/path_trace.tcl``) was run on the databases of run 18 and of
run 17. It times that path at SS twice, one corner a session: on
``5_1_grt.odb`` routed again by the global router with the stage's layer
adjustments, and on ``6_final.odb`` with the flow's extraction
``6_final.spef``. The figures below are read from its four reports (ps).
The slack is the clock term plus 909 less 27 of uncertainty, the setup
time, the 562 ps input budget, the port and the path.

=============================================  ==========  ============  ==========  ============
Item                                           Run 17 GR   Run 17 final  Run 18 GR   Run 18 final
=============================================  ==========  ============  ==========  ============
port buffer ``input7490`` (BUFx2)              62.0        53.1          60.1        52.1
wire ``net7489`` to the decode XOR             28.2        45.2          34.4        50.9
slew at the XOR input                          148.0       178.1         159.6       192.1
XOR, AND4, AND3 and their wires to D           140.9       144.2         143.7       145.3
buffer input to D                              231.0       242.5         238.2       248.3
capture clock less the budget's reference      -44.4       -44.9         -36.3       -41.7
setup time                                     24.8        24.6          24.9        24.6
slack                                          16.1        5.2           17.0        2.4
=============================================  ==========  ============  ==========  ============

The port buffer sits at the west edge (x = 1.2 um), beside its pin, and the
decode XOR and the entry register's hold cell sit at x = 107.9 and 108.4 um.
So one BUFx2 drives a net of about 107 um, and that wire is where the route
takes most of the slack in both runs: 16.4 ps more than the global router's
estimate in run 18, 17.0 ps in run 17, of which the faster buffer gives back
8 to 9 ps. The cells of the path stand at the same places in both runs.

Why run 18 lost more from global route to the end (14.6 ps against 10.9) is
the clock term: from global route to the extraction, the capture register's
clock arrival fell 5.3 ps more than the budget's reference, the mean arrival
of the register tree, against 0.5 ps in run 17. Between the two final
databases, the 2.8 ps that run 18 has less comes from the wire, 5.7 ps
slower, with the clock term 3.3 ps better. Run 17 laid 104.4 of the net's
115.4 um on M4; run 18 laid 50.6 um on M4 and 53.1 um on M6 (119.1 um, eight
more V5 cuts), read from the two databases.

Setup at SS is met in both modes, with 2.4 ps left. A later run that needs
more margin there would upsize the port buffer or put a repeater half way on
this net, and on the other ring inputs whose decode sits far from the pin.
Global route reads 17 ps on this path, so the repair at that stage does not
act on it. Neither was done in release 1.3, whose route is the one that the
rebuild in section 8 compares.

10. Open, and noticed on the way
================================

* Setup at SS keeps 2.4 ps at sign-off, against 5.2 ps in run 17. On the
  same decode path, the route took 14.6 ps (run 17: 10.9 ps) from the
  global router's estimate to the routed extraction, most of it on the
  107 um wire from the port buffer at the west edge to the decode XOR; the
  larger loss of run 18 is the capture clock's (section 9).
* The detailed route took 7,204 s, 2,763 s less than run 17's, with 4,535
  delay cells moved onto their loads inside incremental windows. That the
  windows gave the router truer guides is likely but was not shown.
* In one trial, a last hold pass placed after the slew mend of global route
  stopped with ``EST-0104 inconsistent parasitics state`` at its first
  ``estimate_parasitics``. The pass was dropped, since the path it was meant
  for (9.6 ps at FF, a ring input's decode register) was limited by setup,
  not by the slew mend.
* The relays of the chain links are set by the placed distance at
  stitching. Chain 15 ends 18.8 um from its ``scan_out`` pin there, and its
  routed link is 43.3 um, without a relay.
* The negative case of the layout figures stopped on a spare cell in the
  first ``make signoff`` (section 7) and was fixed for the rerun.
* The flow's hold report reads the shift mode at FF 1.7 ps better than
  sign-off, on another path (section 5).
* The mutants check still names survivor 22 (the reset value of
  ``search_go``), which the mutants record argues cannot change an output.
* Neither placement change of section 2 was taken, so the corners beside
  the macro row stay empty, as in run 17.
