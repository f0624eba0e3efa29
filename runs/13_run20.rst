###############################################################
Run 20: spacing of M1 to M3 over the whole die, 1.3 and the fix
###############################################################

Run 20 measures every gap on M1, M2 and M3 of two layouts, release 1.3 and
the counter-clear fix, against the kit's 18 nm, with the new own spacing
check (``tests/spacing_check.py``). Both layouts were rebuilt from a clean
checkout into an empty build folder at 8 threads: release 1.3 by ``make
finish`` on commit ``2a7d1cd``, then the fix by ``make eco-finish eco-synth``
on ``76a1aef``, which adds the check and changes no build input. Before the
fix, ``make eco-base-sums`` compared the rebuilt release 1.3 with its
committed sums: all 8 lines SAME. The fix's route left the same 59 router
markers as run 19, and sign-off measures the same wire length (567,510 um),
so the fix's layout is run 19's.

Then ran: ``make spacing-check spacing-check-negative`` on release 1.3,
``make eco-spacing-check`` on the fix, and, on the fix, ``signoff run
signoff/ring_stop_eco.toml --only routing`` and ``--only drc --seed 1``, each
into its own folder. ``make signoff`` as a whole was not run, and release 1.3
was not signed off again: none of its build inputs changed.

1. Why the check
================

The ASAP7 design rule manual, section 3.12, sets 18 nm between two M1, M2 or
M3 edges that are both longer than 36 nm (M1.S.1), and more where an edge is
shorter: 25 nm tip to side, 27 and 31 nm tip to tip, 20 nm corner to corner.
A gap under 18 nm breaks one of these whatever its edges. The sign-off
``drc`` check runs the flow's KLayout deck on 40 of the die's 200 windows,
and that deck keeps an M1.S.1 to M3.S.1 marker only where it touches no edge
of 36 nm or less, so a gap at a line end or at the short side of a pad is
not measured there. The own check merges each layer through the hierarchy
and measures every gap of the whole die with the Euclidean metric, edges of
any length and corners included. It does not measure the longer tip rules.

2. Results
==========

====================  ==========  ==========  ==========  ===========================
GDS                   M1 gaps     M2 gaps     M3 gaps     Shapes (M1 / M2 / M3)
====================  ==========  ==========  ==========  ===========================
release 1.3           0           0           0           1,178,953 / 756,203 / 645,874
counter-clear fix     0           2           7           1,179,098 / 760,913 / 653,187
====================  ==========  ==========  ==========  ===========================

Release 1.3 passes. The fix fails, with 9 gaps (``make eco-spacing-check``,
places in ``build/eco/flow/reports/spacing_check.txt``):

.. code-block:: text

   FAIL  M2        760913 shapes,     2 gaps under 18 nm, smallest 8.0 nm
         M2 (14.211, 9.567) um  8.0 nm
         M2 (38.871, 58.167) um  8.0 nm
   FAIL  M3        653187 shapes,     7 gaps under 18 nm, smallest 5.0 nm
         M3 (13.343, 9.180) um  9.0 nm
         M3 (13.343, 10.260) um  9.0 nm
         M3 (13.905, 9.204) um  14.0 nm
         M3 (14.385, 12.150) um  5.0 nm
         M3 (14.805, 8.934) um  14.0 nm
         M3 (22.127, 28.620) um  10.0 nm
         M3 (78.395, 53.190) um  11.0 nm

The nets at each gap were read from the fix's database (a probe script, not
committed), and each gap was matched with the markers that the fix's router
left (``build/eco/flow/reports/eco_2_route.rpt.drc``):

==================  ======  ========================================================  ====================
Place (um)          Gap     Shapes                                                    Router marker
==================  ======  ========================================================  ====================
(14.211, 9.567)     8 nm    via pads of a branch of ``_27945_`` and of a clock leaf,  Metal Spacing, EOL
                            line end to line end on one M2 track
(38.871, 58.167)    8 nm    via pads of a branch of ``_28247_`` and of                Metal Spacing, EOL
                            ``data_in[51]`` of a data decoder, one M2 track
(13.343, 9.180)     9 nm    wire of a branch of ``_00413_``, M3 piece of VSS          Metal Spacing
(13.343, 10.260)    9 nm    wire of a branch of ``_30620_``, M3 piece of VSS          Metal Spacing
(13.905, 9.204)     14 nm   via pad of ``eco_fix_c7_clear_n``, M3 piece of VSS        Metal Spacing
(14.385, 12.150)    5 nm    wire of a branch of ``_27943_``, M3 piece of VDD          Metal Spacing
(14.805, 8.934)     14 nm   via pad of ``_11385_``, M3 piece of VDD                   Metal Spacing
(22.127, 28.620)    10 nm   wire of ``_11340_``, M3 piece of VSS                      Metal Spacing
(78.395, 53.190)    11 nm   wire of a branch of ``net4617``, M3 piece of VDD          Metal Spacing
==================  ======  ========================================================  ====================

Each gap has a wire that the fix routed on one side; the route held every
release 1.3 wire, and none differs from release 1.3. The 9 gaps are the 9
Metal Spacing markers among the router's 59, and sign-off's ``routing``
check lists the same places (``rules/Metal_Spacing/M2``: 2,
``rules/Metal_Spacing/M3``: 7), which the ``ring_stop_eco:routing`` row
already holds open. Seven are at group g0_0 beside the supply via column at
x = 15 um, where the routing shorts of run 19 lie. They are the same cause:
the fix's route did not close, and it is not redone here.

``signoff run signoff/ring_stop_eco.toml --only drc --seed 1`` drew windows
that hold the first place and gave 8 markers (M2.S.6 at (16.70, 9.62), M3.S.6
at (14.28, 9.35), M4.S.2 6 times), none of them M2.S.1 or M3.S.1, and no
marker at (14.211, 9.567).

The picture shows M2 (blue) and M3 (green) in the window 12.9 to 15.3 um by
8.6 to 12.6 um of the fix, with a red ring at each of the 6 gaps in it. The
dark green bars are the M3 pieces of the supply grid, and the wires that
butt against their ends make the M3 gaps. It was drawn by
``tests/spacing_check.py --picture runs/pictures/run20_spacing.png --box
"12.9 8.6 15.3 12.6" build/eco/flow/6_final.gds``.

.. image:: pictures/run20_spacing.png

3. Negative case
================

``make spacing-check-negative`` copied the release 1.3 GDS with, on each of
M1, M2 and M3, two bars 12 nm apart tip to tip, a bar tip 12 nm from the
side of a long bar and two bars corner to corner (11.2 nm), at (0.5, 0.5)
um. The check failed on the copy and found all 9 added gaps:

.. code-block:: text

   FAIL  M1       1178959 shapes,     3 gaps under 18 nm, smallest 11.2 nm
   FAIL  M2        756209 shapes,     3 gaps under 18 nm, smallest 11.2 nm
   FAIL  M3        645880 shapes,     3 gaps under 18 nm, smallest 11.2 nm
   negative spacing check: failed as it must, and found all 9 added gaps on M1, M2, M3

``make check-own``, which CI runs, writes the same bars at 18 nm and at 12
nm into a small layout: the first passes and the second fails on each layer.

4. Times
========

The check reads a GDS in 1.5 to 2.2 minutes. The detailed route of release
1.3 took 10,797 s (run 18: 7,204 s), with a CI run beside it for 24
minutes; its result is the same, by the release sums. The fix's route took
1,869 s.

5. Not checked
==============

* The longer tip rules of M1 to M3 (25 to 31 nm) are measured only by the
  flow's deck in the sign-off windows, with its filter on short edges.
* M4 to M7 are not in the own check. Their spacing rules in the design rule
  manual hold regardless of the edge lengths, and the deck has no filter on
  short edges there.
* The fix's gaps were not repaired: they go with its routing, which stays
  open with the rest of the fix.
