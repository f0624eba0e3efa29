#####################
Ring Stop Integration
#####################

=========
1. Design
=========

The ring stop (``ring_stop``) is a hard block, placed once per tile, 24 times
on the coherent ring. Each stop passes eight ring channels from its west edge
to its east edge and back, and connects to its tile, an APB master, the
clocks, the resets and the scan chains on its south edge. Neighbouring stops
abut west edge to east edge, so their ring ports meet without wiring.

Every figure in this document comes from run 18, the latest full run of the
flow, unless it names another run. The block is signed off. The recorded
sign-off of run 18 ends in SIGNOFF PASS with 29 checks passed, and the final
rerun of its sign-off with 30, the record check included. The frozen, antenna, levels and faults checks
do not apply to this block.

The function, registers and port behaviour are given in Ring Stop
Interface, and the sizes, budgets and resets in Ring Stop Specification.

=========================
2. Placement and abutment
=========================

2.1 Outline
-----------

The outline is a rectangle of 199.80 by 99.90 um with its origin at the
lower left corner. The core is 197.64 by 97.74 um, inside a margin of
1.08 um. Every stop is placed unrotated (``R0``), because the ring directions
and the south pins rely on it.

The edges carry the ports listed below.

=====  ===========================================================  ======  =====
Edge   Ports                                                        Layers  Pins
=====  ===========================================================  ======  =====
west   ``ring_cw_in_*``, ``ring_ccw_out_*``                         M4, M6  1,032
east   ``ring_ccw_in_*``, ``ring_cw_out_*``                         M4, M6  1,032
south  tile, APB, scan, ``clk``, ``pclk``, ``rst_n``, ``presetn``   M5        987
north  none
=====  ===========================================================  ======  =====

2.2 Abutment
------------

Two stops abut at the same height, with the east edge of one on the west edge
of the next. Bit i of ``ring_cw_out_x`` on the east edge then touches bit i of
``ring_cw_in_x`` of the next stop, and bit i of ``ring_ccw_in_x`` touches bit
i of ``ring_ccw_out_x``. Each pair of pins sits at the same height and on the
same layer on both edges, so the two pins overlap at the shared edge. Where
the ring closes between stops that do not abut, the chip routes these 1,032
nets (516 in each direction), and their wire delay comes out of the setup
margin of section 4.3.

The abstract obstructs M1 to M7 over the whole outline. Nothing at the chip
level may route over the block, and the block connects to the ring by
abutment only.

2.3 Pin shapes and pitch
------------------------

Every pin is a rectangle 0.2 um deep from the die edge, as wide as its
layer's minimum width. The pins of run 18 are listed below. The pin section
of its final DEF and its abstract match those of run 15, so every pin is where
it was.

==========  =====  ==========  ===========  ==========================
Edge        Layer  Width (nm)  Pitch (nm)   Range (um)
==========  =====  ==========  ===========  ==========================
west, east  M4             24           96  2.508 to 59.052 from south
west, east  M6             32          128  2.512 to 58.960 from south
south       M5             24  144 or more  3.564 to 196.620 from west
==========  =====  ==========  ===========  ==========================

The ring pins use every other M4 track and every other M6 track, taken
together in order of height, so neighbouring pins alternate between the layers
without a fixed pattern and the strip holds 18.2 pins per um. In run 18, 590 of
the 1,032 pins on each ring edge are on M4 and 442 on M6, at the same heights
on the west and east edges. The south pins are spread evenly over the M5
tracks that clear the supply straps, at least two tracks apart, from the
centre out to 3 um from each corner.

============
3. Pin order
============

3.1 Ring edges
--------------

The ring pins are ordered from the top of the strip down by class, and in
each class from bit 0. The two directions alternate bit by bit, with the
clockwise pin of each bit above the counterclockwise one. The classes take
the heights listed below in run 18, which are the same on both edges.

=====  ====  ==========================  ==========================  ====================  ====  ====
Class  Pins  First (west, east)          Last (west, east)           Height (um)           M4    M6
=====  ====  ==========================  ==========================  ====================  ====  ====
dat     640  ring_cw_in_dat[0],          ring_ccw_out_dat[319],      59.052 to 24.012       366   274
             ring_cw_out_dat[0]          ring_ccw_in_dat[319]
req     184  ring_cw_in_req[0],          ring_ccw_out_req[91],       23.916 to 13.904       105    79
             ring_cw_out_req[0]          ring_ccw_in_req[91]
snp     128  ring_cw_in_snp[0],          ring_ccw_out_snp[63],       13.836 to 6.864         73    55
             ring_cw_out_snp[0]          ring_ccw_in_snp[63]
rsp      80  ring_cw_in_rsp[0],          ring_ccw_out_rsp[39],       6.828 to 2.508          46    34
             ring_cw_out_rsp[0]          ring_ccw_in_rsp[39]
=====  ====  ==========================  ==========================  ====================  ====  ====

The order within a class on the west edge is therefore ``ring_cw_in_x[0]``,
``ring_ccw_out_x[0]``, ``ring_cw_in_x[1]``, ``ring_ccw_out_x[1]`` and so on,
and on the east edge ``ring_cw_out_x[0]``, ``ring_ccw_in_x[0]``,
``ring_cw_out_x[1]``, ``ring_ccw_in_x[1]``. The exact height and layer of
every pin are in the abstract.

3.2 South edge
--------------

``clk`` sits on the M5 track nearest the centre, at 99.900 um in run 18. The
other south pins are placed from the centre outwards in the order listed
below with their places in run 18,
the eject ports under the receive macros to the west and the inject ports
under the inject macros to the east. Within a group the bits of each bus run
from bit 0 outwards, and the buses follow the order of their names (flit,
poison, ready, valid for the tile ports).

====  ==============================================  ====  ===================
Side  Group, from the centre outwards                 Pins  x (um)
====  ==============================================  ====  ===================
west  ``rst_n``, ``test_mode``, ``scan_en``              3  99.660 to 98.556
west  ``scan_in[0]`` to ``scan_in[15]``                 16  98.412 to 96.252
west  ``tile_eject_dat_*``                             279  96.060 to 47.436
west  ``tile_eject_req_*``                              79  47.292 to 32.700
west  ``tile_eject_snp_*``                              51  32.556 to 22.044
west  ``tile_eject_rsp_*``                              27  21.900 to 18.108
west  ``apb_*``                                         81  17.964 to 4.668
west  ``pclk``, ``presetn``                              2  4.524 and 3.564
east  ``scan_out[0]`` to ``scan_out[15]``               16  100.476 to 103.068
east  ``tile_inject_dat_*``                            275  103.260 to 161.004
east  ``tile_inject_req_*``                             79  161.196 to 179.676
east  ``tile_inject_snp_*``                             51  179.868 to 190.284
east  ``tile_inject_rsp_*``                             27  190.476 to 196.620
====  ==============================================  ====  ===================

The APB pins run from the centre outwards as ``apb_paddr``, ``apb_penable``,
``apb_prdata``, ``apb_pready``, ``apb_psel``, ``apb_pslverr``, ``apb_pwdata``
and ``apb_pwrite``.

=========
4. Clocks
=========

4.1 Clock ports
---------------

The block has two clock ports, asynchronous to each other in the functional
mode. Their insertion delays in run 18 are listed below, as the mean arrival at
the registers from the clock pin.

=====  ======  ==============  ========  ========  ========  ======================
Clock  Pin     Period          SS (ps)   TT (ps)   FF (ps)   Port registers, SS
=====  ======  ==============  ========  ========  ========  ======================
clk    south   909 ps, func       322.0     234.4     185.6  within 13.9 ps of mean
pclk   south   10 ns              142.1     101.2      78.7  within 1.5 ps of mean
=====  ======  ==============  ========  ========  ========  ======================

The skew of ``clk`` over all its registers is 36.8 ps in run 18. Both clocks
run at 10 ns in the shift mode. The macros' clock pins are placed on the
register tree and arrive 57.4 ps ahead of the mean register arrival at SS in
run 18.

4.2 Port timing
---------------

Every port delay in the constraints counts from the mean clock arrival at the
registers of its clock, not from the clock pin. The budgets inside the stop
are listed below.

================================  ======  =============  ===================
Ports                             Clock   Inside (ps)    Port delay (ps)
================================  ======  =============  ===================
ring inputs and outputs           clk               320                  562
tile inputs and outputs           clk               472                  410
APB inputs and outputs            pclk            4,973                5,000
every port, shift mode            both            5,973                4,000
================================  ======  =============  ===================

A neighbour therefore sees the ring outputs launched at the stop's mean
register arrival, 322.0 ps after the ``clk`` pin at SS in run 18, and captures
them at its own mean arrival. Both stops are the same block, and with the same
edge at both ``clk`` pins the insertion delay cancels. Only the difference
between the two pins counts against the abutment.

4.3 Abutment margin
-------------------

The margin across an abutment follows from the worst ring figures of each
stop's own sign-off. They are listed below for run 18.

=====================================  ============  ==========
Figure (run 18)                        Corner        Slack (ps)
=====================================  ============  ==========
worst output, setup (ring output)      SS                  +6.0
worst ring input, setup                SS                  +2.4
worst output of all, hold              FF                 +39.8
worst ring input, hold                 FF                  +8.1
=====================================  ============  ==========

For setup, the sending stop spends at most 314.0 ps from its exit register to
the pin and the receiving stop at most 317.6 ps from the pin to its entry
register, 631.7 ps of the 882 ps left after the setup uncertainty. That leaves
250.3 ps at SS in run 18 for a receiving ``clk`` pin that is earlier than the
sending one. For hold, the outputs change at least 39.8 ps later than the hold
check requires (at ``scan_out[3]``, the worst of all outputs) and the ring
inputs have 8.1 ps to spare (``ring_ccw_in_dat[255]``). Together they leave
47.8 ps at FF in run 18 for a receiving ``clk`` pin that is later than the
sending one. Every abutment carries both directions, so the ``clk`` pins of
neighbouring stops must arrive within 47.8 ps of each other at FF, and hold at
FF sets the bound. These bounds combine worst figures of different paths, so
they are conservative. Run 18 also timed two abutted stops from their Liberty
models with one clock at both ``clk`` pins, and the worst ring path there has
316.0 ps of setup slack at SS and 105.4 ps of hold slack at FF.

4.4 Hold margin
---------------

The 24 stops are timed flat in the chip, and flat timing of a chip top reads
hold inside an ASAP7 block 4 to 6 ps worse than the block alone. Every hold
check of the stop therefore keeps 6 ps at SS, TT and FF in both modes, and
the sign-off holds that as a goal. The worst hold slack of run 18's sign-off
is listed below by mode and corner.

======  ========  ========  ========
Mode    SS (ps)   TT (ps)   FF (ps)
======  ========  ========  ========
func       +13.4     +14.2      +7.4
shift      +13.4     +14.2      +7.1
======  ========  ========  ========

The flow's own timing of the final database of run 18 (``make hold-report``,
on the flow's extraction) separates the paths from input ports from those
that start at a register, macros included, as listed below. It reads the
shift mode at FF 1.7 ps better than sign-off.

======  ======  ==========  ============  ===============
Mode    Corner  All (ps)    Ports (ps)    Registers (ps)
======  ======  ==========  ============  ===============
func    SS           +11.8         +11.8            +19.7
func    TT           +13.2         +13.2            +17.9
func    FF            +7.4          +8.0             +7.4
shift   SS           +15.1         +15.1            +34.8
shift   TT           +17.6         +17.6            +19.3
shift   FF            +8.8         +11.9             +8.8
======  ======  ==========  ============  ===============

=========
5. Resets
=========

Both resets are active low and asynchronous, and may be asserted and released
at any time and in any order. Each passes through a synchronizer in its own
domain, for assertion as well as release, and reaches the logic 3 or 4 edges
of its clock after the pin changes. The constraints bound the wire from each
reset pin to its synchronizer to 909 ps and give it no hold check. The
minimum lengths are those of Ring Stop Specification, section 10.5, and are
listed below.

=========  ======  ================================  ======================
Reset      Domain  Minimum length                    At the specified clocks
=========  ======  ================================  ======================
rst_n      clk     64 ``clk`` and 4 ``pclk`` cycles  58.2 ns
presetn    pclk    4 ``pclk`` and 8 ``clk`` cycles   40.0 ns
=========  ======  ================================  ======================

``test_mode`` at 1 holds both resets inactive, and in the shift mode the
tester also holds ``rst_n`` and ``presetn`` high. In normal use the ring is
reset as a whole. A core reset of one stop alone loses the flits it holds and
those that reach it during the reset, and the stop must then be given its ID
again (Ring Stop Specification, section 10.2). The ports during and after each
reset are given in Ring Stop Interface, section 8.

======
6. APB
======

The APB ports form an APB3 slave on ``pclk`` with a 12-bit byte address and
32-bit data. ``apb_paddr[1:0]`` and ``apb_pwdata[31:8]`` are not read,
because the registers are word addressed and no writable field is wider than
8 bits. The bridge starts an access in the setup phase and does not read
``apb_penable``, and the master must hold the address, direction and write
data until ``apb_pready``. The wait states are given in Ring Stop Interface,
section 7.1, ``apb_pslverr`` marks the error cases of section 7.2, and the
register map is in section 6 of that document.

The bridge passes every access to the core by a request and acknowledge
handshake with synchronizers, so the chip needs no timing relation between
``pclk`` and ``clk``. The APB port budget is 5 ns on each side against the
mean ``pclk`` arrival.

==============
7. Scan hookup
==============

The flow inserts full scan in 16 chains, each from ``scan_in[k]`` to
``scan_out[k]``. In run 18 the chains hold 688 or 689 flops each, 11,014 in
all, and one lockup latch (``DLLx1_ASAP7_75t_R``) where the chain that holds
the APB flops passes from ``pclk`` flops to ``clk`` flops. The macros and the
spare flops are not in the chains. Run 18 shifted through every chain of the
final netlist in 945 cycles.

All scan pins lie within 7 um of each other near the middle of the south
edge (section 3.2). Each chain runs out from its pins through one wedge of
the cell area and back, so its first and last flops lie near its pins. In
run 18 every ``scan_in`` link is at most 20.9 um of routed wire and every
``scan_out`` link at most 43.3 um, except the ``scan_in`` link of the chain
that holds the APB flops. That chain starts with its ``pclk`` flops, about
75 um away, and its link of 108.1 um has two relay buffers.

The mode pins are set as listed below.

==========  ========  ========  ===============================================
Port        func      shift     Use
==========  ========  ========  ===============================================
scan_en     0         1         scan enable of the flops, test enable of the
                                clock gates
test_mode   0         1         holds both synchronized resets inactive
scan_in     0         data      chain inputs
scan_out    unused    data      chain outputs
==========  ========  ========  ===============================================

In the shift mode both clocks come from the tester at 100 MHz and in phase,
and every port has between 0 and 4 ns of input and output delay. The flow's
shift stage repairs hold on the shift constraints, in which only the scan
flops' SE pins are held at 1. The clock gates therefore pass their clocks in
its timing, and in run 18 it repaired the paths from the scan inputs with 38
delay cells. Hold in the shift mode keeps the 6 ps margin at every corner in
the sign-off of run 18 (section 4.4). In the func mode the ``scan_out`` ports
take the tile ports' budget. All scan pins are on the south edge
(section 3.2).

========
8. Power
========

8.1 Grid and feed points
------------------------

The supply enters on M7 straps, which are the VDD and VSS pins of the
abstract. Below them the grid has M5 straps in pairs at the same pitch, M6
straps, and M1 and M2 rails. The M7 straps of run 18 are listed below.

==============================  ==========================================
Item                            Value
==============================  ==========================================
straps                          19 VDD and VSS pairs, vertical
width, gap within a pair        0.544 um, 0.496 um
pair pitch                      10.669 um
VSS strap centres               3.087 to 195.129 um
VDD strap centres               4.127 to 196.169 um
length                          1.071 to 98.829 um
==============================  ==========================================

The chip supplies each strap at fixed feed points, placed by the feed-point
script where an M6 strap of the same net crosses the M7 strap. Their
coordinates are in ``signoff/ring_stop.power.toml``, which the script
generates, and are summarized below for run 18.

====  ======  ==========  ===============================================
Net   Points  Per strap   Spacing along the strap
====  ======  ==========  ===============================================
VDD     304          16   12.6 um below 62 um, 3.15 um over the macro band
VSS     285          15   12.6 um below 62 um, 3.15 um over the macro band
====  ======  ==========  ===============================================

The widest gap between feed points on one strap is 12.6 um in run 18, against
the specification's limit of 20 um, and each strap end lies at most 10 um
from its nearest point.

8.2 Current and IR drop
-----------------------

Sign-off of run 18 gives 145.4 mW from the activity of the testbench's
workload run. Power and IR drop are analysed at TT, whose supply in the kit is
0.7 V, so each rail carries about 208 mA (145.4 mW / 0.7 V).
The current per feed point is derived below from that figure, with the
largest current in one grid segment from the IR analysis of run 18.

====  ===========  ===============  ===============  =====================
Net   Current      Mean per point   Mean per strap   Largest in one segment
====  ===========  ===============  ===============  =====================
VDD   208 mA       0.68 mA          10.9 mA          4.40 mA
VSS   208 mA       0.73 mA          10.9 mA          4.35 mA
====  ===========  ===============  ===============  =====================

The static IR drop of run 18, with ideal supplies at the feed points, is
listed below. Both worst points lie at a request receive macro.

====  ========  =========  =========  ==========
Net   Drop (%)  Drop (mV)  Limit (%)  Limit (mV)
====  ========  =========  =========  ==========
VDD       1.98       13.8          3          21
VSS       2.08       14.5          3          21
====  ========  =========  =========  ==========

The specification gives the whole 3% of each rail to the block. The drops of
the chip grid and the block add, so a chip that holds their sum to 3% has,
with the drops of run 18, 7.2 mV on VDD and 6.5 mV on VSS left for its own grid
down to the feed points. The macro models carry no power, so each macro is
taken at 1.5 mW and whatever its Liberty states, and the power, current and IR
figures are estimates.

=================
9. Hand-off views
=================

``make handoff`` builds the abstract, the Liberty models, the netlists, the
SPEF and the SDC into ``build/handoff`` from the final database of the run,
each tool session with 4 threads. The GDS is the flow's own. The abstract and
the Liberty models are committed under ``handoff/``, and the other views are
rebuilt from the repository. The views are listed below.

=============  ===============================  ======================================
View           Files                            Contents
=============  ===============================  ======================================
GDS            ``build/flow/6_final.gds``       full layout on M1 to M7, filler
                                                cells, macros as empty cells
abstract       ``ring_stop.lef``                outline, pins as placed, VDD and VSS
                                                on the M7 straps, M1 to M7 obstructed
Liberty        ``ring_stop_{ss,tt,ff}.lib``     timing model, one per corner
netlist        ``ring_stop.v``                  gates without physical cells
power netlist  ``ring_stop_power.v``            gates with supply pins and tap cells
SPEF           ``ring_stop_{ss,tt,ff}.spef``    parasitics of the final layout
SDC            ``ring_stop_{func,shift}.sdc``   constraints as read on the layout
=============  ===============================  ======================================

Each view is made as follows.

* The GDS is written by the flow's last stage (``make layout``) from the
  final DEF with the kit's cell layouts, on the technology cut to M1 to M7.
  The kit ships no layout for the register files, so they are empty cells of
  their own names. A project check finds no shape on V7 or above in the GDS
  of run 18.
* The abstract is written from the final database and checked to have one
  pin for every port, pins on M1 to M7 only, and VDD and VSS on M7. The
  obstruction covers the whole outline on every metal.
* Each Liberty model is written by ``write_timing_model`` from the final
  database, in a session that loads only its own corner, on parasitics
  extracted with the seven-layer rules. The session reads the functional
  constraints without their driving cell, because the writer would otherwise
  add that cell's delay to every arc, so the chip supplies its own drive.
  Clocks are propagated. The arcs carry no OCV derate (section 9.1).
  The macros have a typical view only, so every figure on a path through
  them is an estimate.
* Both netlists are written from the final database. The power netlist keeps
  the tap cells, which tie the wells to the supplies, and drops the fill.
* The SPEF is one extraction with the seven-layer rules, written once for
  each corner, because ASAP7 has one set of RC rules.
* Each SDC is the mode's constraints as read on the final database and its
  parasitics, in a session of its own, with the port delays resolved against
  the mean clock arrival at SS, TT and FF.

9.1 OCV derates in the Liberty models
-------------------------------------

The Liberty models carry no OCV derate. ``write_timing_model`` leaves the
constraints' ``set_timing_derate`` settings out of every arc, although the
session that writes the models reads them. A top that times the block from
its models must therefore derate the block's cell with the same 5% as its own
cells (0.95 early, 1.05 late) and must not exclude it from its derates, so
the block is derated exactly once. The register files' 10% is not in the
models either, and an arc through a register file carries the top's 5% only.
The abutment timing of section 4.3 derates the models in this way.

The SS model was written twice from the final database and parasitics of
run 17, once under the functional constraints and once with their six
``set_timing_derate`` lines removed. The two models are identical apart from
the name of the constraints file in their header, and below the header the
first equals the committed SS model. The arc from ``clk`` to
``ring_cw_out_dat[0]`` at a load of 1.44 fF is listed below beside the same
path in a timing session on that database and parasitics.

=========================================  =========  =========
Arc at SS, 1.44 fF (run 17)                Rise (ps)  Fall (ps)
=========================================  =========  =========
model written with the derates                 559.2      572.2
model written without the derates              559.2      572.2
timing session without derates                 555.9      569.3
timing session with the derates                583.7      597.7
=========================================  =========  =========

The model arc lies within 3.3 ps of the path without derates and 24.5 to
25.5 ps below the derated path.

================
10. Spare cells
================

The base layers hold 38 groups of spare cells for fixes that change metal
only. The groups lie on a grid of 8 columns by 6 lines over the core, at a
pitch of 24.7 by 16.3 um (Ring Stop Specification, section 12.5). Ten grid
points fall under the macro row. Where the point 5 um below the macro lies
half a pitch or more from the point below, the group moves there, and
otherwise it is left out. Each group holds the 13 cells below in two
neighbouring rows, about 3.5 um wide.

=======================  =====  =====  ==============================================
Cell                     Group  Total  Pins
=======================  =====  =====  ==============================================
INVx2_ASAP7_75t_L            2     76  A tied low, Y open
BUFx2_ASAP7_75t_L            1     38  A tied low, Y open
NAND2x1_ASAP7_75t_L          2     76  A and B tied low, Y open
NOR2x1_ASAP7_75t_L           2     76  A and B tied low, Y open
AOI21x1_ASAP7_75t_L          1     38  A1, A2 and B tied low, Y open
OAI21x1_ASAP7_75t_L          1     38  A1, A2 and B tied low, Y open
XOR2x1_ASAP7_75t_L           1     38  A and B tied low, Y open
DFFHQNx1_ASAP7_75t_L         2     76  D tied low, CLK on the ``clk`` tree, QN open
TIELOx1_ASAP7_75t_L          1     38  L drives the group's tie net
=======================  =====  =====  ==============================================

Every spare is named ``eco_spare_g<column>_<line>_<kind>_<index>``, with
column 0 in the west and line 0 in the south. The tie cell of a group is
``eco_spare_g<column>_<line>_tie`` and its net
``eco_spare_g<column>_<line>_tie_net``. No other name in the design starts
with ``eco_spare_``. The flow writes the place of every spare to
``build/flow/reports/3_place_spares.txt`` when it creates them, after global
placement. They are LOCKED at once, so that no later legalisation moves
them, and ``dont_touch``, so that no repair, resizing or threshold ECO
changes them. The spare flops take ``dont_touch`` after the tree is built,
because the tree builder cannot connect a ``dont_touch`` register.

The spare flops are sinks of the ``clk`` tree like every other register, so
the tree balances them and a fix that needs a clocked register only wires its
D and QN pins. The 76 flops add about 0.7% to the registers on the tree, and
the tree's skew over all its registers is 36.8 ps in run 18 against 36.9 ps
in run 17 (sign-off ``clocks``). No spare flop is on ``pclk``, so
a fix in the APB domain must clock a spare flop from a ``pclk`` leaf by a
metal change to its CLK pin and time it again.

A metal-only fix starts from a rebuild of the release database, checked
against the release checksums (``make release-sums``, compared with
``scripts/release_sums.py compare``). Release 1.3 was rebuilt once so, from
a clean checkout of ``170c172`` into a second empty folder on the machine of
run 18, and every sum was the same (Run 18 record, section 8). The fix then
takes the nearest group, cuts the
inputs it needs from the tie net, wires them and the outputs in metal, and
leaves the other spares of the group as they are. The fix writes the list of
spares it used, and the spare check (``SPARE_USED``) still holds every spare
to its planned place, LOCKED status and ``dont_touch``, and exempts the used
ones only from the tie-net and open-output items. Its negative case draws
its bad copies from free spares only.

The figures of run 18 below come from the own spare check on the final
database, whose every item passed.

=========================================  ===============================
Figure (run 18)                            Value
=========================================  ===============================
groups                                     38
spare cells                                494, 0.95% of 51,841 placed
spare cell area                            59.8 um2
utilization of the core, with spares       56.38% (sign-off)
utilization of the core, without spares    56.07%
farthest register from a group             14.78 um
=========================================  ===============================

=====================================
11. Counter-clear fix (release 1.4)
=====================================

Release 1.4 changes one rule of the register block after tape-out. A counter
write at the core edge at which that counter's increment lands leaves the
counter at the increment, where release 1.3 left 0 and lost it (Ring Stop
Interface, section 6.3). The fix is made in metal only, on the spare cells
of section 10, and is not yet closed: run 19 misses setup and leaves router
shorts (Run 19 record), and its layout has 9 gaps under the kit's 18 nm on
M2 and M3, at wires that the fix routed (Run 20 record). Release 1.3 remains
the signed-off block.

The fix is built from the checkout of release 1.3 and needs no other input.

===========================  ================================================================
Step                         What it does
===========================  ================================================================
``make eco-src``             applies ``eco/rtl.patch`` and ``eco/bench.patch`` to copies of
                             ``rtl/`` and ``tb/`` in ``build/eco/src/``
``make eco-synth``           synthesizes the patched RTL with the base settings
``make eco-base-sums``       rebuilds release 1.3 if needed and stops unless every release sum
                             equals ``eco/release_1_3_sums.txt``
``make eco-map``             proves the counter cones and wires the spares
                             (``build/eco/flow/eco_1_map.odb``)
``make eco-route``           routes the nets whose pins changed, every other wire held
``make eco-finish``          final database, DEF, netlist, GDS and SPEF of the fix
``make eco-handoff``         LEF and Liberty of the fix into ``build/eco/handoff/``
``make eco-masks``           masks changed against release 1.3, and a picture of the changes
``make eco-spacing-check``   every M1 to M3 gap of the fix's GDS against 18 nm
===========================  ================================================================

The fix uses 104 spares in 14 groups of the south-west quarter (g0_0 to
g0_5, g1_0 to g1_3 and g2_0 to g2_3) and leaves 276 logic spares free, with
every BUFx2 and spare flop. ``build/eco/flow/reports/eco_used_spares.txt``
lists each used spare with its counter, role and load distance. The masks
to remake are M1 to M4 and V1 to V3 only, from the build of ``14f2872`` on
(``make eco-masks``). The abstract LEF of the fix equals that of release
1.3.

================
12. Not checked
================

The checks below were not made on run 18, or were made only in part.

* ASAP7 has no antenna rules, so the antenna check had nothing to judge.
* DRC ran on 40 of the die's 200 windows, as the sign-off command chooses.
  Its 66,371 markers in 17 rules that stock blocks break too are not judged.
  The flow's deck that it runs drops every M1.S.1 to M3.S.1 marker that
  touches an edge of 36 nm or less. The own spacing check stands in: it
  measures every M1, M2 and M3 gap of the whole die against the kit's 18 nm
  and found none in release 1.3 (run 20). The longer tip rules of those
  layers (25 to 31 nm) are measured only by the deck, in its windows.
* The macros are black boxes. The GDS holds no layout for them, DRC and LVS
  see only their LEF pins, and the kit has no LVS deck, so LVS traced the
  metal to the cells' pins.
* The macros have a typical Liberty view only, derated by 10%, and carry no
  power. Macro path timing, power, current and IR drop are estimates.
* The power comes from a simulation without cell delays, so glitch power is
  left out.
* Current density in the grid is not judged, by sign-off or by a project
  check.
* SS, TT and FF share one extraction, because the kit has one set of RC
  rules (112 pF of wire capacitance at every corner).
* The GDS has no metal fill, only filler cells.
* Two abutted stops were timed together only from their Liberty models and
  with the same clock edge at both ``clk`` pins. The abutment margin of
  section 4.3, which bounds the difference between the two pins, is derived
  from the figures of one stop.
* No capture mode is timed and no test patterns are generated. Only the
  shift mode is constrained for test.
* Hold was timed for this block alone. Flat timing of a top that contains
  the block can read hold inside it 4 to 6 ps worse than the block alone, by
  the sign-off command's notes on closing for ASAP7. The block keeps 6 ps at
  every corner for that (section 4.4, 7.1 ps at FF in run 18), but no flat
  top was timed.
* The figures of run 18 come from one ``make signoff`` from a clean checkout
  into an empty build folder. The sign-off inside it read the committed
  Liberty views and ``runs/signoff.csv`` of run 17, so its rebuilt and
  record checks failed on them. The views of run 18 and its
  ``runs/signoff.csv`` were then committed, and the sign-off and the project's
  own checks were rerun in the same build folder, where no flow stage reran.
  The sign-off figures are those of the recorded sign-off of that build
  (``signoff run --record``). In the first run the negative case of the
  layout figures stopped on a spare cell (its SLVT swap met a ``dont_touch``
  spare); it was fixed and passed in the rerun, with every other own check
  passing in both runs. The rerun ended in SIGNOFF PASS with 30 checks
  passed and in MAKE SIGNOFF PASS.
* The hand-off views are not compared with the sign-off figures.
