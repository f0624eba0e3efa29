######################################################
Run 19: counter-clear fix in metal only, not closed
######################################################

Run 19 builds the counter-clear fix of release 1.4 on the rebuilt release
1.3 database. The base is the rebuild of ``170c172`` that was made from a
clean checkout into an empty folder for the Run 18 record (section 8), and
its release sums were compared again before the fix, with every line the
same. The fix stages ran by ``make eco-synth`` and ``make eco-handoff`` at 8
threads on commit ``14f2872``, followed by
``signoff run signoff/ring_stop_eco.toml --record`` and the fix's own checks
(``make eco-masks eco-spare-check eco-spare-check-negative eco-layer-check
eco-release-sums``). ``make signoff`` as a whole was not run. The fix is not
signed off: setup, slew, the router's rules, DRC and LVS fail, and ``equiv``
leaves one point undecided. Figures are from that build.

1. Netlist of the fix
=====================

The patched ``reg_block`` was synthesized with the base settings (41,026
cells in the synthesis report against 40,640 for release 1.3, and 41,012 by
sign-off's count). The mapping script finds the 18 counters and the increment
registers by register name and proves, for every bit whose next state
changes, that the D cone of release 1.3 reads ``term & (count +
increment)[bit]`` with the shared term, the count and the increment as its
only leaves. It found 30 changed bits (4 x 1 + 4 x 2 + 4 x 2 + 4 x 1 + 2 x 3)
and the core reset in both polarities. The new D is ``D_old | (clear &
increment)``, where the two terms are never both high.

Each counter's clear is ``clear_n = NAND2(C, rst_n)``. C is ``NOR2(a1, a2)``
of the clear decode where the term's driver is an OA21 of that decode and a
reset net (16 counters), and ``INV(term)`` otherwise (counters 16 and 17).
Each bit takes one of four forms, chosen by what the group holds:

====  ====================================================  =====
Form  Gates                                                 Cells
====  ====================================================  =====
xor   X = NOR2(clear_n, inc_n), D = XOR2(D_old, X)              2
oai   N = INV(D_old), D = OAI21(clear_n, inc_n, N)              2
nor   X = NOR2(clear_n, inc_n), Y = NOR2(D_old, X), D = INV(Y)  3
nand  X = NOR2(clear_n, inc_n), D = NAND2(INV(D_old), INV(X))   4
====  ====================================================  =====

A NAND2 or NOR2 with tied inputs serves as an inverter, an AOI21 with tied A
pins as a NOR2. The 104 gates by kind, counted before any wiring, are listed
below with the spares left.

======  ====  ===========  ==========
Kind    Used  Free before  Free after
======  ====  ===========  ==========
AOI21      9           38          29
BUFx2      0           38          38
INVx2     19           76          57
NAND2     23           76          53
NOR2      28           76          48
OAI21     11           38          27
XOR2      14           38          24
all      104          380         276
======  ====  ===========  ==========

Each counter goes whole into the nearest group, or pair of groups, that can
hold it, so that its gates lie together. Two-bit counters take 6 cells, the
ECC counters 9 and one-bit counters 4 or 6. Fourteen groups are used, ten of
them with 8 or 9 of their 10 logic cells. The farthest load of a used spare
is 45.7 um away and the mean 8.2 um. No gate is left without loads.

2. Routing with every other wire held
=====================================

The router moves the neighbours of the nets it routes. Every wire that the
fix leaves alone is therefore detached from its net and drawn as special
wiring for the router's session, and attached again afterwards, so the held
wires are the release 1.3 objects themselves. 198 nets changed pins. The 148
that lose or change pins (new nets, the old D nets and the tie nets of the
used groups) are routed whole, and their old wires lie on M1 to M4. The 50
that only gain pins keep their wires, and a branch from their nearest old pin
to the new pins is routed on a net of its own and appended.

==========================================  ===========================
Figure                                      Value
==========================================  ===========================
nets held as special shapes                 53,561 (1,074,826 shapes)
nets without wire, held                     87
nets routed whole, branches                 148, 50
new wire                                    4,458.3 um on M2 to M4
held wires changed                          0
router markers left after 40 passes         59, 5 of them branch joins
sign-off routing: shorts, rule markers      26, 63
==========================================  ===========================

The global router took its top layer from the clock range that release 1.3
left at M7 and put guides on M5 until both ranges were set to M2 to M4. The
detailed router stopped at 41 to 85 markers in every mapping tried, most of
them at the groups beside the supply via column at x = 15 um and at spare
pins with nine used cells around them.

3. Timing
=========

The fix's sign-off timing is on its own extraction. Setup at SS misses on
the clear decode, whose nets the 16 decode-form counters tap. Hold keeps the
6 ps goal.

==========================  ===================  ======================
Figure (sign-off)           Release 1.3, run 18  Run 19
==========================  ===================  ======================
setup SS, func              +2.4 ps              -212.4 ps, 119 ends
setup TT, FF, func          not recorded         +81.6, +119.5 ps
hold SS, TT, FF             +13.4, +14.2, +7.4   +12.1, +13.8, +7.4 ps
worst slew SS               287.0 ps             595.8 ps, 73 pins over
power                       145.4 mW             145.4 mW
IR drop                     2.08%                2.08%
==========================  ===================  ======================

The worst path runs from ``u_apb_bridge.req_addr[2]`` (pclk, held to 909 ps
by the crossing's maximum delay) through the decode OR3 ``_54727_``, which
now drives 8 loads and 36 fF at a 565 ps slew, and the OA21 of counter 14's
term to its D gate 42 um away in group g0_0. The pins over the slew limit
are the decode nets' new NOR2 inputs. The path from ``ring_cw_in_snp[2]``,
release 1.3's thinnest, is not among the misses.

4. Masks
========

``make eco-masks`` XORs the fix's GDS with release 1.3's, layer by layer.
The fix changes only the masks below, and the sign-off's ``frozen`` check
passes with base layers, placement, pins, pin order, outline, ports and
clock tree kept and M5 to M7 and V4 to V6 unchanged (no cell added, moved,
removed or resized, 198 nets rerouted).

=====  ===============  ============
Layer  Shapes changed   Area (um2)
=====  ===============  ============
M1                 149        0.028
V1                 528        0.171
M2               1,892       18.904
V2               3,368        1.091
M3               2,576       45.254
V3               1,811        0.782
M4                 898       25.554
=====  ===============  ============

The build of the commit before, ``02d268f``, also changed V4 and M5 by 27
vias: the router had put a VIA45 on the pin of each of the 27 unread APB
inputs, nets without wire that the session did not hold. ``14f2872`` holds
them too and stops if a net without wire gains one.

.. image:: pictures/run19_fix.png

The picture shows the window from (8, 5) to (68, 62) um, new wire in red and
the unchanged M2 to M4 in grey.

Release sums of the fix: final DEF ``6b6183ff...``, database
``349da404...``, netlist ``7d3581e5...``, date-free GDS dump
``61405fda...``, with the tools of release 1.3. They are not yet repeated
by a second build.

5. Sign-off
===========

The sign-off gave SIGNOFF FAIL with 25 checks passed. The checks that
passed include the function of the fix: ``rtl`` and ``gatesim`` (24 runs on
the resynthesized and the final netlist) against the patched RTL, the
patched bench with its new check, coverage, mutants, and the fault
``old_counter_rule``, which failed ``bench`` as it must:

.. code-block:: text

   ERROR cycle 6135 (5577170): BOUNCE_COUNT_3 read 1473 and its clears since
   the reset returned 633, sum 2106, against 2108 events counted: 2 events lost

The failing checks are listed below, each as a row of ``signoff/pending``.

===========  =================================================================
Check        Figure and cause
===========  =================================================================
slack        setup -212.4 ps at SS, 119 endpoints, clear decode overloaded
electrical   595.8 ps slew at the decode taps, 73 pins over 320 ps at SS
routing      26 shorts and 63 rule markers at the fix's nets and their
             neighbours, most at group g0_0
lvs          8 shorts, the routing shorts in the GDS
drc          6 markers in M2.S.6, M3.S.6 and M4.S.2 at the fix's wires
equiv        1 of 1,874 macro inputs undecided (``u_macro_4/wdata_in[28]`` of
             the data inject queue), outside the fix
===========  =================================================================

The spare check passes on the fixed database, with the 104 used spares
listed, and each of its three bad copies fails. The layer check passes.

6. What failed on the way
=========================

The routing with every other wire held was tried on four mappings, and
none closed. Each line names what was changed and what it gave.

=========================================================  =======  ============================================
Trial                                                      Markers  Cause or result
=========================================================  =======  ============================================
nearest spare for each gate, one gate at a time            60-85    wires of up to 65 um, 9 cells used in
                                                                    most groups
the same, at most 8 used cells a group                     45       setup -232 ps (reset tree to counter 8,
                                                                    10 new loads on one reset buffer) and
                                                                    -92 ps on the APB crossing
each counter whole in one group or a pair (this run)       41-59    shorts at g0_0, beside the supply column
the same, groups priced by their supply via stacks         83       counters pushed to farther groups
neighbours beside the markers released, router again       killed   the second router session grew to 49 GB
=========================================================  =======  ============================================

The first mapping also showed that a counter's clear must not pass through
the late term: the reset tree reaches the term at 1,000 ps at SS. The
grouped mapping takes the clear from the decode instead, and that moved the
miss onto the decode nets, which are shared by up to 8 counters: their new
loads and branches raise the slew to 565 ps and cost the crossing path 205
ps. A closing mapping would tap each decode net once, buffer it from a spare
BUFx2, and keep every counter within about 25 um of its group. The shorts
need either fewer used cells beside the supply column or neighbours that
the router may move, which the plan does not allow.

A clean rebuild of release 1.3 was started in a third empty folder for the
release run. Its detailed route was killed by the kernel for memory at the
29th pass while the fix's router ran beside it, and it was not repeated.
