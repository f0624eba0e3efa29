######################################
Run 3: first placement and route probe
######################################

1. Floorplan
============

The outline is 181.44 by 90.72 um (2.000 to 1) with a core of 179.28 by
88.56 um. The 14 macros sit in the north band as seven facing pairs with
6.0 um channels, receive macros west of the centre and inject macros east, the
request pair on the centre line and 15.76 um clear at both ends. The 1,032
ring pins on each side are bit-aligned on M4 and M6. The floorplan check
(``make floorplan-check``) passes every item, and its negative case with one
ring pin moved fails on bit alignment and pin spacing.

.. image:: pictures/place.png
   :width: 600

2. Placement
============

``make place`` replaces every flop by its scan twin (11,014), places with
timing and routability driven global placement, repairs design rules and
timing at SS and FF, and legalizes. It took 307 s on 8 threads.

======================  ========================
Figure                  Value
======================  ========================
instances               44,230 (1,761 taps)
utilization             63.5% (7,091 um2 of cells, 2,984 um2 of macros)
setup at SS             +24.3 ps worst, 0 ps total
hold at SS              +9.9 ps
hold at FF              +0.0 ps
unconstrained           none
======================  ========================

The worst setup path runs from ``CTRL.enable`` through the injection grant
to a data exit register:

::

  u_regs.enable$_SDFFE_PP0P_/CLK   0.00
  _38961_/Y (AO21x1)             249.11
  _38987_/Y (NOR2x1)             403.73
  _58787_/Y (NAND2x1)            678.37
  u_dat.ccw.exit_data[4]/D       811.69   required 835.96   slack 24.27

The early sign-off (``signoff run --early``) on this database passes lock,
placement (taps), constrained, exceptions and sdc.

Utilization is 63.5% against the 56% that the outline is to be fixed at when
the RTL is frozen. The scan flops are larger than the plain flops that the
outline was sized for, so the outline grows at RTL freeze.

3. Global-route probe
=====================

A global route of the placed design on M2 to M7 (``make groute_probe``)
checks that the ring bus fits (review finding 7). It ends with no overflow:

::

  Layer   Resource   Demand   Usage (%)   Overflow
  M4        360077   230518      64.02%          0
  M6        284080   176663      62.19%          0
  M7        268708    21950       8.17%          0
  Total    1943319   855881      44.04%          0

Across vertical cuts every 10 um, M4 carries 29 to 65% of its 1,890 tracks
and M6 31 to 53% of its 1,417 (``4_groute_tracks.rpt``), so the 1,032 ring
wires fit below and over the macro row with room to spare. The densest cut
is at x = 70 um, beside the data receive macros.

.. image:: pictures/groute_congestion.png
   :width: 600

4. Not checked
==============

Clocks are ideal and there is no extraction, so slack here ranks paths only.
The scan chains are not stitched in this run.
