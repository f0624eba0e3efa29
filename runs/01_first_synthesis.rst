############################################
Run 1 and 2: first synthesis and queue depth
############################################

1. Purpose
==========

The first synthesis of the full RTL counts the cells and sets
``QUEUE_DEPTH`` within the accepted range of 8 to 24, so that the design comes
nearest the planned 47,000 cells. Both runs are ORFS synthesis at the slow
corner (``make synth``), LVT, RVT and SLVT cells, flat, with the clock gates
of the RTL kept and ``DFFHQx4`` excluded because it has no scan twin.

2. Results
==========

The two runs differ in ``QUEUE_DEPTH`` and in RTL fixes made between them
(the two-stage SEC-DED decode and the head prefetch's copy of ``dst``).

==================  ==================  ==================
Figure              Run 1 (depth 16)    Run 2 (depth 24)
==================  ==================  ==================
cells, all                      36,891              40,698
flops                            9,833              11,011
clock gates                        113                 145
buffers                          2,380               2,769
inverters                        5,146               5,375
SLVT share                        5.2%                6.0%
area, um2                        8,158               8,771
worst setup, ps                 -181.0               +20.7
==================  ==================  ==================

The depth adds 8 entries to each of the four snoop and response queues, 1,184
flops and their multiplexers, and about 3,800 cells. Depth 24 is the top of
the accepted range, so it is taken. The synthesized design stays about 6,300
cells short of 47,000, and the placed database of run 3 about 2,800 short
(44,230 instances with taps and repair buffers). The clock tree and hold
repair will add more.

3. Worst paths
==============

Run 2 reports the ring output valid bits as its worst path (+20.7 ps, no
wires), from the core reset synchronizer through the combinational gate of
every ring valid bit:

::

  u_core_reset_sync.stage_2_q  ->  ring_cw_out_snp[0]        +20.7 ps
  ring_ccw_in_snp[5]           ->  u_snp.ccw.slot_own_mark  +164.4 ps
  u_dat_rx macro u_macro_1     ->  u_decode.syndrome_q[3]   +311.6 ps

The reset net has a fanout of about 11,000 registers, so after placement its
buffer tree alone would exceed the 320 ps available inside the stop. The
reset synchronizer was therefore given a third, retiming flop, and a separate
flop loaded from its second stage gates only the valid and ready outputs.
The outputs still fall in the cycle in which the logic enters reset, one
cycle later than before, which the interface document states.

4. Not checked
==============

Synthesis slack has no wires and ideal clocks. The macros' timing rests on
their typical-only Liberty view with a 10% derate, so every figure on a macro
path is an estimate.
