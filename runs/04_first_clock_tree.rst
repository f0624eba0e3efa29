###########################################
Run 5: scan stitching, clock tree and route
###########################################

1. Scan stitching
=================

``make scan_stitch`` orders the 11,014 scan flops by placement into 16 chains
on ``scan_in[15:0]`` and ``scan_out[15:0]``. The 63 flops on ``pclk`` sit in
one chain, and a single lockup latch (``scan_lockup_14``, chain 14) is placed
where that chain passes from ``pclk`` to ``clk``. No chain ends on a
synchronizer's first stage.

======================  ==========================
Figure                  Value
======================  ==========================
chain lengths           688 to 689 (spread 0.15%)
lockup latches          1
scan enable buffers     273 in 3 levels
setup at SS after       +22.9 ps, ideal clocks
======================  ==========================

2. Clock tree
=============

``make cts`` builds the trees of ``clk`` and ``pclk`` with the macros' clock
pins moved onto the register tree, reads the SDC again with the tree built,
and repairs setup and hold at SS and FF. The report lines below are from the
SS corner:

::

  247.70         network latency u_dat_tx...u_macro_1/rclk
          369.79 network latency u_snp_rx...g_entry[16].data_q[31]/CLK
          122.08 skew

============  ========================  ========================
Figure        Before repair             After repair
============  ========================  ========================
setup at SS   -16.1 ps, TNS -17.6 ps    -0.8 ps, TNS -1.7 ps
hold at SS    -56.0 ps, TNS -31,154 ps  -6.1 ps, TNS -6.1 ps
hold at FF    -36.7 ps, TNS -25,212 ps  -9.8 ps, TNS -9.8 ps
============  ========================  ========================

The ``clk`` tree spreads its arrivals over 122 ps, which the macros' clock
pins dominate. The ``pclk`` tree has 32 to 38 ps of skew.

3. Global routing after the tree
================================

Two global routes of the clock-tree database were stopped, after 29 and 18
minutes, still in the router's extra iterations that remove overflow. The
probe of run 3 on the placed database routed with no overflow in 2 minutes,
so the difference comes from what the tree stage adds (clock buffers and
their routing rules, hold buffers, the macros' clock nets). The cause has not
been found yet, and detailed routing, the GDS and the whole sign-off run have
not been made.

4. Not checked
==============

The scan shift simulation through every chain and the layer check need the
final database and GDS, so neither has run. Slack after the tree is with
estimated wires, not extracted parasitics.
