###################
Ring Stop Interface
###################

========
1. Ports
========

The ring stop connects to its two ring neighbours, its tile and an APB
master, and has clock, reset and scan ports beside them. Every port is timed
to the rising edge of its clock. The budget column gives the time
available inside the stop in the ``func`` mode, after the port delay and the
27 ps setup uncertainty. In the ``shift`` mode every port has 4 ns of input and
output delay at a 10 ns period, which leaves 5,973 ps.

1.1 Clocks, resets and scan
---------------------------

Clocks, resets and the scan ports are all on the south edge.

=========  ===  =====  ==================  =====  ==============
Port       Dir  Width  Clock               Edge   Budget (ps)
=========  ===  =====  ==================  =====  ==============
clk        in       1                      south
rst_n      in       1  clk, synchronized   south  asynchronous
pclk       in       1                      south
presetn    in       1  pclk, synchronized  south  asynchronous
scan_en    in       1  both                south  static in func
test_mode  in       1  both                south  static in func
scan_in    in      16  both                south  shift only
scan_out   out     16  both                south  shift only
=========  ===  =====  ==================  =====  ==============

``rst_n`` and ``presetn`` are active low and may change at any time. The
mode pins are held constant in each mode (Ring Stop Specification,
section 11). In the RTL ``scan_in`` is unused and ``scan_out`` is tied low,
and the chains are inserted by the flow.

1.2 Ring ports
--------------

The ring ports carry one slot per channel per cycle. Clockwise channels
enter on the west edge and leave on the east edge, and counterclockwise
channels the reverse. The 320 ps budget is expressed in the constraints as
562 ps of input and output delay, because the neighbour is this same block.

================  ===  =====  =====  ====  ===========
Port              Dir  Width  Clock  Edge  Budget (ps)
================  ===  =====  =====  ====  ===========
ring_cw_in_req    in      92  clk    west          320
ring_cw_in_snp    in      64  clk    west          320
ring_cw_in_rsp    in      40  clk    west          320
ring_cw_in_dat    in     320  clk    west          320
ring_ccw_out_req  out     92  clk    west          320
ring_ccw_out_snp  out     64  clk    west          320
ring_ccw_out_rsp  out     40  clk    west          320
ring_ccw_out_dat  out    320  clk    west          320
ring_ccw_in_req   in      92  clk    east          320
ring_ccw_in_snp   in      64  clk    east          320
ring_ccw_in_rsp   in      40  clk    east          320
ring_ccw_in_dat   in     320  clk    east          320
ring_cw_out_req   out     92  clk    east          320
ring_cw_out_snp   out     64  clk    east          320
ring_cw_out_rsp   out     40  clk    east          320
ring_cw_out_dat   out    320  clk    east          320
================  ===  =====  =====  ====  ===========

Bit i of ``ring_cw_in_x`` on the west edge and bit i of ``ring_cw_out_x`` on
the east edge sit at the same height, and so do bit i of ``ring_ccw_out_x``
and ``ring_ccw_in_x``, so abutted stops meet bit for bit.

1.3 Tile ports
--------------

Each class has an inject port and an eject port with ``valid``, ``ready``
and a flit.

=====================  ===  =====  =====  =====  ===========
Port                   Dir  Width  Clock  Edge   Budget (ps)
=====================  ===  =====  =====  =====  ===========
tile_inject_req_valid  in       1  clk    south          472
tile_inject_req_ready  out      1  clk    south          472
tile_inject_req_flit   in      77  clk    south          472
tile_eject_req_valid   out      1  clk    south          472
tile_eject_req_ready   in       1  clk    south          472
tile_eject_req_flit    out     77  clk    south          472
tile_inject_snp_valid  in       1  clk    south          472
tile_inject_snp_ready  out      1  clk    south          472
tile_inject_snp_flit   in      49  clk    south          472
tile_eject_snp_valid   out      1  clk    south          472
tile_eject_snp_ready   in       1  clk    south          472
tile_eject_snp_flit    out     49  clk    south          472
tile_inject_rsp_valid  in       1  clk    south          472
tile_inject_rsp_ready  out      1  clk    south          472
tile_inject_rsp_flit   in      25  clk    south          472
tile_eject_rsp_valid   out      1  clk    south          472
tile_eject_rsp_ready   in       1  clk    south          472
tile_eject_rsp_flit    out     25  clk    south          472
tile_inject_dat_valid  in       1  clk    south          472
tile_inject_dat_ready  out      1  clk    south          472
tile_inject_dat_flit   in     273  clk    south          472
tile_eject_dat_valid   out      1  clk    south          472
tile_eject_dat_ready   in       1  clk    south          472
tile_eject_dat_flit    out    273  clk    south          472
tile_eject_dat_poison  out      4  clk    south          472
=====================  ===  =====  =====  =====  ===========

1.4 APB ports
-------------

The APB ports form an APB3 slave on ``pclk`` with a 12-bit byte address
and 32-bit data.

===========  ===  =====  =====  =====  ===========
Port         Dir  Width  Clock  Edge   Budget (ps)
===========  ===  =====  =====  =====  ===========
apb_psel     in       1  pclk   south        4,973
apb_penable  in       1  pclk   south        4,973
apb_pwrite   in       1  pclk   south        4,973
apb_paddr    in      12  pclk   south        4,973
apb_pwdata   in      32  pclk   south        4,973
apb_prdata   out     32  pclk   south        4,973
apb_pready   out      1  pclk   south        4,973
apb_pslverr  out      1  pclk   south        4,973
===========  ===  =====  =====  =====  ===========

===============
2. Flit formats
===============

2.1 Ring header
---------------

Every ring channel of width W starts with the same 20-bit header. Bits 6:0
belong to the slot and bits 19:7 to the flit it carries.

======  ========  ========================================================================
Bits    Field     Meaning
======  ========  ========================================================================
0       valid     the slot holds a flit
1       rsv       the slot is reserved
6:2     rsv_stop  stop that reserved the slot
9:7     bounce    refusals at the destination, saturating at 7, and 7 marks a starved flit
14:10   src       source stop, 0 to 23
19:15   dst       destination stop, 0 to 23
W-1:20  body      class body
======  ========  ========================================================================

In an empty slot (valid = 0) only ``rsv`` and, when it is set, ``rsv_stop``
are defined. The other bits may hold anything, including the remains of a flit
that was sunk.

2.2 Class bodies
----------------

The request, snoop and response bodies are carried unchanged and have no
check bits. Their positions are listed below.

=====  ============  =========  ==========
Class  Channel bits  Body bits  Body width
=====  ============  =========  ==========
req    91:0          91:20              72
snp    63:0          63:20              44
rsp    39:0          39:20              20
dat    319:0         319:20            300
=====  ============  =========  ==========

2.3 Data body
-------------

The data body holds a tag, four payload words and their check bytes. Check
byte k and word k form one codeword of section 3.

=========  =====  ====================
Ring bits  Width  Field
=========  =====  ====================
31:20         12  tag
95:32         64  word 0
159:96        64  word 1
223:160       64  word 2
287:224       64  word 3
295:288        8  check byte of word 0
303:296        8  check byte of word 1
311:304        8  check byte of word 2
319:312        8  check byte of word 3
=========  =====  ====================

2.4 Tile inject flit
--------------------

A tile inject flit is ``dst`` in bits 4:0 followed by the body without
check bits. The mapping onto the ring is listed below.

=====  =========  ======  =========
Class  Tile bits  Field   Ring bits
=====  =========  ======  =========
all    4:0        dst     19:15
req    76:5       body    91:20
snp    48:5       body    63:20
rsp    24:5       body    39:20
dat    16:5       tag     31:20
dat    80:17      word 0  95:32
dat    144:81     word 1  159:96
dat    208:145    word 2  223:160
dat    272:209    word 3  287:224
=====  =========  ======  =========

An injected flit leaves the stop with valid = 1, rsv = 0, rsv_stop = 0,
bounce = 0 and src = ``STOP_ID``. For data the four check bytes are computed
from the words as in section 3. A tile flit whose ``dst`` is 24 or more is
accepted and dropped (section 9).

2.5 Tile eject flit
-------------------

A tile eject flit is ``src`` in bits 4:0 followed by the body without check
bits, in the layout of section 2.4. For data the words are corrected, and
``tile_eject_dat_poison`` carries one bit per word, qualified by
``tile_eject_dat_valid``.

==========  =========================  =============================================================
Poison bit  Word                       Set when
==========  =========================  =============================================================
0           word 0, tile bits 80:17    the word had an uncorrectable error and is passed as received
1           word 1, tile bits 144:81   as for bit 0
2           word 2, tile bits 208:145  as for bit 0
3           word 3, tile bits 272:209  as for bit 0
==========  =========================  =============================================================

===============
3. SEC-DED code
===============

Each 64-bit data word d[63:0] is protected by an 8-bit check byte c[7:0],
forming a (72,64) code with odd-weight columns (Hsiao). Data bit i has the
column h[i]. The columns are the 56 values of weight 3 in increasing numeric
order, followed by the first 8 values of weight 5 in increasing numeric order.
The check bit of position j has the column 2^j. The columns are listed below
in hexadecimal.

=========  ==============================
Data bits  h[i] for i in increasing order
=========  ==============================
0 to 7     07 0B 0D 0E 13 15 16 19
8 to 15    1A 1C 23 25 26 29 2A 2C
16 to 23   31 32 34 38 43 45 46 49
24 to 31   4A 4C 51 52 54 58 61 62
32 to 39   64 68 70 83 85 86 89 8A
40 to 47   8C 91 92 94 98 A1 A2 A4
48 to 55   A8 B0 C1 C2 C4 C8 D0 E0
56 to 63   1F 2F 37 3B 3D 3E 4F 57
=========  ==============================

Check bit c[j] is the XOR of the data bits d[i] whose column h[i] has bit j
set. The number of data bits in each check bit is listed below.

=========  ==  ==  ==  ==  ==  ==  ==  ==
Check bit  0   1   2   3   4   5   6   7
=========  ==  ==  ==  ==  ==  ==  ==  ==
Data bits  28  28  28  27  27  26  23  21
=========  ==  ==  ==  ==  ==  ==  ==  ==

On decode the syndrome s is the stored check byte XOR the check byte
recomputed from the stored word. The outcomes are listed below.

=============  ============================================  =============
Syndrome       Outcome                                       Counted as
=============  ============================================  =============
0              no error                                      nothing
equal to h[i]  data bit i is flipped back                    corrected
weight 1       a check bit was wrong, data passed unchanged  corrected
any other      data passed as received, poison bit set       uncorrectable
=============  ============================================  =============

The counts are per word, so a flit with two corrected words adds 2 to
``ECC_CORRECTED``. Some check bytes are listed below for testing.

==================  ==========
Data word           Check byte
==================  ==========
0x0000000000000000  0x00
0x0000000000000001  0x07
0x8000000000000000  0x57
0xFFFFFFFFFFFFFFFF  0xD8
0x0123456789ABCDEF  0x42
0xDEADBEEFCAFEF00D  0xD2
==================  ==========

=================
4. Ring behaviour
=================

4.1 Slot timing
---------------

A slot presented at ``ring_cw_in_x`` in cycle t leaves at ``ring_cw_out_x``
in cycle t+2, and likewise for the counterclockwise channels. It is in the
decision stage in cycle t+1, where it is named by its direction and the phase
counter (0 to 47, reset to 0). In a ring of 24 abutted stops the slot that
leaves at an output in cycle t is presented again at the input of the same
direction in cycle t+46, so it returns to the decision stage 48 cycles after
its previous visit. Holds and reservations rely on this return. A test that does not
model the ring may drive any inputs, and the stop then releases holds and
cancels reservations whose slots come back changed.

4.2 Changes to a passing slot
-----------------------------

The stop changes a slot in the decision stage only in the ways listed
below. The rules that select each case are in Ring Stop Specification,
section 4. Changes in different rows can apply together, except that an
injection replaces the whole slot.

================  ========================================
Case              Slot at the output
================  ========================================
no rule applies   unchanged
flit sinks        valid = 0, all other bits unchanged
flit bounces      bounce incremented, saturating at 7
reservation made  rsv = 1, rsv_stop = STOP_ID
own mark cleared  rsv = 0, rsv_stop unchanged
head injected     new flit with the header of section 2.4
core in reset     valid = 0, rsv = 0, other bits undefined
================  ========================================

Until ``STOP_ID`` has been written after a core reset, no flit is for this
stop and every slot passes unchanged. A ring flit whose ``dst`` is 24 or more
is never sunk by any stop and passes unchanged. A flit for an ID that no stop
holds is never sunk either and keeps its slot, and a reservation made on that
slot never ends. Tiles must send only to IDs that a stop holds, so a stop
reset alone is given its ID again.

4.3 Receive room
----------------

The receive capacity C is 32 for ``req``, 24 (QUEUE_DEPTH) for ``snp`` and ``rsp`` and 128
for ``dat``. The stop never holds more than C flits of a class between the
sink and the tile transfer. An entry freed by a tile transfer counts as free
no later than the fourth cycle after the transfer. A flit for this stop may
therefore be refused for lack of room only if it would have no room by the
rules of Ring Stop Specification, section 4.2, counting only the tile
transfers at least 4 cycles old.

================
5. Tile protocol
================

A flit moves at a rising edge of ``clk`` at which ``valid`` and ``ready`` of
the port are both 1. Every ``valid`` and ``ready`` output of the stop comes from
a flop and is gated only by the synchronized core reset, so it does not depend
on any input in the same cycle.

The tile need not hold ``tile_inject_<c>_valid`` or the flit until the
transfer. ``tile_inject_<c>_ready`` is 1 whenever the inject path of the class
has room, whether or not ``CTRL.enable`` is set, except in the two cycles after
an injection (one cycle for ``snp`` and ``rsp``), in which it can still be 0
while the path holds one or two flits fewer than it can (one for ``snp`` and
``rsp``). The inject path holds up to 37, 26, 26 and 69 flits (``req``,
``snp``, ``rsp``, ``dat``), which are the inject queue entries, the three
entries of the head prefetch in the macro queues and the two entries of the
inject skid buffer. Flits of a class are injected in the order of their
transfers. A flit is the head, and can be injected, from the later of the
fourth cycle after its transfer edge (the second for ``snp`` and ``rsp``) and
the cycle after the injection of the flit ahead of it.

Once ``tile_eject_<c>_valid`` is 1, it stays 1 and the flit and poison bits
stay unchanged until the transfer, unless the core enters reset. Flits of a
class are ejected in the order in which they sank. A flit is offered no later
than the fifth cycle after its decision cycle and no later than the cycle
after the transfer of the flit ahead of it, so with ``ready`` held at 1 each
port moves one flit per cycle.

============
6. Registers
============

The registers are 32 bits wide at byte addresses, decoded on
``apb_paddr[11:2]``, so ``apb_paddr[1:0]`` is ignored. Unused bits read as 0
and are ignored on write. The access types are RW (read and write), RO (read
only, a write ends with an error) and RC (read, and any write clears the
register whatever the data, as given in section 6.3). All registers are in
the core domain and take their reset values at a core reset only.

6.1 Map
-------

The full map is listed below. Any other address ends with ``apb_pslverr``,
reads as 0 and has no effect.

======  =================  ======  ==========  ============================================
Offset  Name               Access  Reset       Content
======  =================  ======  ==========  ============================================
0x000   CTRL               RW      0x00000000  bit 0 enable
0x004   STOP_ID            RW      0x00000000  bits 4:0 stop ID
0x008   STATUS             RO      0x00000000  bit 0 id_valid, bit 1 id_locked
0x010   WAIT_LIMIT_0       RW      0x00000040  bits 7:0, head wait limit of req
0x014   WAIT_LIMIT_1       RW      0x00000040  bits 7:0, head wait limit of snp
0x018   WAIT_LIMIT_2       RW      0x00000040  bits 7:0, head wait limit of rsp
0x01C   WAIT_LIMIT_3       RW      0x00000040  bits 7:0, head wait limit of dat
0x100   SINK_COUNT_0       RC      0x00000000  req flits sunk
0x104   BOUNCE_COUNT_0     RC      0x00000000  req flits for this stop bounced
0x108   STARVE_COUNT_0     RC      0x00000000  req starved flits bounced
0x10C   DROP_COUNT_0       RC      0x00000000  req tile flits dropped for dst of 24 or more
0x110   SINK_COUNT_1       RC      0x00000000  snp flits sunk
0x114   BOUNCE_COUNT_1     RC      0x00000000  snp flits for this stop bounced
0x118   STARVE_COUNT_1     RC      0x00000000  snp starved flits bounced
0x11C   DROP_COUNT_1       RC      0x00000000  snp tile flits dropped for dst of 24 or more
0x120   SINK_COUNT_2       RC      0x00000000  rsp flits sunk
0x124   BOUNCE_COUNT_2     RC      0x00000000  rsp flits for this stop bounced
0x128   STARVE_COUNT_2     RC      0x00000000  rsp starved flits bounced
0x12C   DROP_COUNT_2       RC      0x00000000  rsp tile flits dropped for dst of 24 or more
0x130   SINK_COUNT_3       RC      0x00000000  dat flits sunk
0x134   BOUNCE_COUNT_3     RC      0x00000000  dat flits for this stop bounced
0x138   STARVE_COUNT_3     RC      0x00000000  dat starved flits bounced
0x13C   DROP_COUNT_3       RC      0x00000000  dat tile flits dropped for dst of 24 or more
0x140   ECC_CORRECTED      RC      0x00000000  data words corrected
0x144   ECC_UNCORRECTABLE  RC      0x00000000  data words with uncorrectable errors
======  =================  ======  ==========  ============================================

6.2 Configuration and status
----------------------------

``CTRL.enable`` starts and stops injection and new reservations of all
classes. Writing 1 while ``STATUS.id_valid`` is 0 ends with ``apb_pslverr`` and
has no effect. Writing 0 is always accepted. The first write of 1 sets
``STATUS.id_locked``, which stays set until the next core reset even if
``CTRL.enable`` is cleared again.

``STOP_ID`` can be written while ``STATUS.id_locked`` is 0. A write while it
is 1, or a write whose bits 4:0 hold 24 or more, ends with ``apb_pslverr`` and
has no effect. Bits 31:5 of the write data are ignored. A good write sets
``STATUS.id_valid``, and from then on the stop sinks flits for that ID and
clears its own marks. A later good write before the lock replaces the ID.

``WAIT_LIMIT_c`` sets how many cycles the head of class c may wait
before it reserves a slot. A reservation is made once the wait count
exceeds the limit, so 255 disables reservations for the class. The reset
value is 0x40.

A configuration write takes effect in the core before the access completes
at the APB ports. A flit presented at the ring inputs after the completion of
a ``STOP_ID`` write is judged against the new ID.

6.3 Counters
------------

Every counter is 32 bits wide and wraps from 0xFFFFFFFF to 0. The events
are counted as listed below.

=================  ========================================================  ======================================================
Counter            Adds                                                      At
=================  ========================================================  ======================================================
SINK_COUNT_c       1 per flit sunk                                           the decision cycle
BOUNCE_COUNT_c     1 per flit for this stop that bounces, up to 2 per cycle  the decision cycle
STARVE_COUNT_c     1 per bounce of a flit that arrived starved               the decision cycle
DROP_COUNT_c       1 per tile flit dropped for dst of 24 or more             the flit leaving the inject skid buffer
ECC_CORRECTED      1 per corrected word, up to 4 per flit                    the flit leaving the decoders, before the tile sees it
ECC_UNCORRECTABLE  1 per uncorrectable word, up to 4 per flit                the flit leaving the decoders, before the tile sees it
=================  ========================================================  ======================================================

An event is added to its counter no later than the fourth ``clk`` cycle
after the cycle named in the table. Every flit is counted once.

A write to a counter clears it at the core edge of the write (section 10)
and keeps the increment that lands at that edge, so the counter holds that
increment after the edge and later events add to it. The write returns the
count before the edge, so the counts returned by successive clears and a
final read add up to every event counted.

===============
7. APB protocol
===============

7.1 Transfers and wait states
-----------------------------

The slave follows APB3. The bridge takes the access at the end of the setup
phase, when it samples ``apb_psel`` at 1, and the master must hold
``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` until the access completes.
The bridge raises a request to the core, which carries out the access and
acknowledges it, and the access completes in the first access cycle in which
``apb_pready`` is 1. ``apb_pslverr`` can be 1 in that cycle only.
``apb_prdata`` holds the data of the last completed access until the next one
completes, and a write returns what a read of its address would have returned
just before the write, so a counter write returns the count that it clears. A
request is raised only when the acknowledge of the previous one has fallen. If
the bridge finds ``apb_psel`` at 1 with ``apb_penable`` already at 1, as after
an APB reset in mid-transfer, it takes the access at that edge as if it were
the setup phase.

The wait states (access cycles with ``apb_pready`` at 0) at the specified
clocks are listed below. The larger counts occur when a synchronizer resolves
one edge late. An access started after exactly one idle cycle takes 5 only
when both the falling acknowledge of the previous access and its own rising
acknowledge are late.

==============================================================  ===========
Access                                                          Wait states
==============================================================  ===========
started at least one idle pclk cycle after the previous access  3 to 5
setup phase directly after the previous access                  4 to 6
started while the bridge sees the core in reset                 0
==============================================================  ===========

7.2 Error responses
-------------------

An access ends with ``apb_pslverr`` in the cases below. A read that ends
with an error returns 0.

============================================================  ===========  ====================
Case                                                          Wait states  Effect
============================================================  ===========  ====================
read or write of an address outside the map                   3 to 6       none
write to STATUS                                               3 to 6       none
write to STOP_ID while STATUS.id_locked is 1                  3 to 6       none
write to STOP_ID with bits 4:0 of 24 or more                  3 to 6       none
write of 1 to CTRL.enable while STATUS.id_valid is 0          3 to 6       none
access started while the bridge sees the core in reset        0            none
access in progress when the bridge sees the core enter reset  any          none after the reset
============================================================  ===========  ====================

In the last case the access ends in the cycle after the bridge sees the
reset, unless its acknowledge was seen first, in which case it completes
normally. A write that reached the core before the reset is undone by it.

======================
8. Resets at the ports
======================

Each reset must meet the minimum length given in Ring Stop Specification,
section 10.5. ``test_mode`` at 1 holds both resets inactive.

8.1 Core reset
--------------

The core enters reset 3 or 4 ``clk`` edges after ``rst_n`` falls and leaves
it 3 or 4 edges after ``rst_n`` rises. The ports behave as listed below.

==========================  ===========================================  =======================================================================
Ports                       While the core is in reset                   After the core leaves reset
==========================  ===========================================  =======================================================================
tile_inject_<c>_ready       0                                            1 in the first cycle
tile_eject_<c>_valid        0                                            0 until a flit has sunk
tile_eject flit and poison  undefined                                    undefined while valid is 0
ring outputs                valid = 0, rsv = 0, other bits undefined     empty for 2 cycles, then the slots that arrived from the first cycle on
APB                         accesses end with apb_pslverr and no effect  normal once the bridge sees the core running
==========================  ===========================================  =======================================================================

The outputs fall in the cycle in which the core enters reset. A transfer
at an earlier edge completes, and its flit is lost in the reset with every
other flit that the stop holds. Slots that arrive at the ring inputs while the
core is in reset are lost. A tile transfer can complete at the end of the
first cycle after the core leaves reset. Every register returns to its reset
value, so ``STOP_ID`` must be written again before the stop sinks or injects.

The bridge sees a core reset no later than the fourth ``pclk`` edge after
``rst_n`` falls, and its end no later than the fourth ``pclk`` edge after
``rst_n`` rises. An access whose setup phase ends at the fifth edge after
``rst_n`` rises, or later, is carried out normally. An earlier one either
ends with ``apb_pslverr`` and no effect, or is carried out normally if the
bridge already sees the core running.

8.2 APB reset
-------------

The bridge enters reset 3 or 4 ``pclk`` edges after ``presetn`` falls and
leaves it 3 or 4 edges after it rises. While it is in reset ``apb_pready`` and
``apb_pslverr`` are 0, and ``apb_prdata`` is undefined until the next
completion. An access in progress is abandoned and may or may not have taken
effect. The ring and tile ports, configuration and counters are not affected.
An access can start in the first ``pclk`` cycle after ``presetn`` rises. While
the bridge is still in reset it holds ``apb_pready`` at 0, and it then takes
the access as in section 7.1.

8.3 Both resets
---------------

The resets can be asserted and released in any order and at any distance.
Each domain follows its own reset as above. While the bridge is out of reset
and sees the core in reset, accesses end with ``apb_pslverr`` and no
effect.

======================
9. Simultaneous events
======================

Where requests can meet on one resource in the same cycle, the outcome is
listed below. The order is fixed in every case except where the table says it
is free.

+------------------------------------+--------------------------------------------------------------+
| Event                              | Outcome                                                      |
+====================================+==============================================================+
| Flits for this stop arrive in both | At most one sinks. If only one has room, it sinks. If both   |
| directions of one class in one     | have room, a starved flit beats an unstarved one, and        |
| cycle                              | otherwise the round-robin bit decides (reset value prefers   |
|                                    | cw, and after a sink the other direction is preferred). The  |
|                                    | other flit bounces and is counted in BOUNCE_COUNT, and in    |
|                                    | STARVE_COUNT if it arrived starved.                          |
+------------------------------------+--------------------------------------------------------------+
| A flit sinks from the slot into    | Both happen in the same cycle. The slot leaves with the      |
| which the head is to be injected   | injected flit.                                               |
+------------------------------------+--------------------------------------------------------------+
| The head could use a slot in       | Only the slot of the head's direction (the shorter way,      |
| either direction                   | clockwise on a tie or for this stop) is used.                |
+------------------------------------+--------------------------------------------------------------+
| A held entry and a flit that is    | That flit has room only if at least two entries are free.    |
| not the starved flit of the held   | The starved flit of the held slot has room with one.         |
| slot                               |                                                              |
+------------------------------------+--------------------------------------------------------------+
| The held slot arrives without a    | The hold is released in that cycle and passes to the next    |
| starved flit for this stop         | waiting slot, which can use it from the third cycle after    |
|                                    | the release.                                                 |
+------------------------------------+--------------------------------------------------------------+
| Starved flits bounce in both       | The clockwise slot gets the hold.                            |
| directions while no hold is active |                                                              |
+------------------------------------+--------------------------------------------------------------+
| Own mark of the outstanding        | The slot passes marked and the reservation stays             |
| reservation, slot full after the   | outstanding.                                                 |
| sink step                          |                                                              |
+------------------------------------+--------------------------------------------------------------+
| Own mark of the outstanding        | The head is injected if its direction matches and injection  |
| reservation, slot empty after the  | is enabled. Otherwise the mark is cleared. The reservation   |
| sink step                          | ends either way.                                             |
+------------------------------------+--------------------------------------------------------------+
| Own mark that is stale (no         | The mark is cleared. If the slot is empty after the sink     |
| reservation outstanding in that    | step, the head can be injected into it.                      |
| direction, or another phase)       |                                                              |
+------------------------------------+--------------------------------------------------------------+
| Foreign mark                       | The mark passes unchanged and the head cannot use the slot.  |
|                                    | A flit in the slot can still sink here, and the slot then    |
|                                    | leaves empty and marked.                                     |
+------------------------------------+--------------------------------------------------------------+
| The slot of an outstanding         | The reservation is cancelled.                                |
| reservation arrives without the    |                                                              |
| own mark                           |                                                              |
+------------------------------------+--------------------------------------------------------------+
| Reservation due while the slot in  | No reservation is made in that cycle, and the next full,     |
| the head's direction is marked     | unmarked slot in that direction is reserved. An empty slot   |
|                                    | without a foreign mark takes the head instead.               |
+------------------------------------+--------------------------------------------------------------+
| CTRL.enable cleared with a         | No injection and no new reservation. The outstanding         |
| reservation outstanding            | reservation ends when its slot returns.                      |
+------------------------------------+--------------------------------------------------------------+
| Tile eject transfer and a sink of  | Both happen. The entry freed by the transfer counts as free  |
| the same class in one cycle        | as in section 4.3.                                           |
+------------------------------------+--------------------------------------------------------------+
| Tile inject flit with dst of 24 or | Accepted as usual, dropped and counted in DROP_COUNT. It     |
| more                               | never reaches the ring.                                      |
+------------------------------------+--------------------------------------------------------------+
| Tile inject flit with dst equal to | Injected clockwise, it travels the whole ring and is sunk    |
| STOP_ID                            | here by the normal rules, 48 cycles later at the earliest.   |
+------------------------------------+--------------------------------------------------------------+
| Two words of one data flit with    | Each word is decoded on its own, with its own poison bit and |
| errors                             | count.                                                       |
+------------------------------------+--------------------------------------------------------------+
| Counter read while events are      | The read returns the count at one clk edge between the end   |
| counted                            | of the setup phase and the completion. An increment due at   |
|                                    | that edge is not included.                                   |
+------------------------------------+--------------------------------------------------------------+
| Counter write (clear) while events | The counter is cleared at one clk edge of the access and     |
| are counted                        | keeps the increment due at that edge (section 6.3).          |
+------------------------------------+--------------------------------------------------------------+
| STOP_ID written after CTRL.enable  | apb_pslverr and no effect, even if CTRL.enable has been      |
| has been set since the core reset  | cleared again.                                               |
+------------------------------------+--------------------------------------------------------------+
| CTRL.enable set before any STOP_ID | apb_pslverr and no effect.                                   |
| write                              |                                                              |
+------------------------------------+--------------------------------------------------------------+
| STOP_ID rewritten before           | The new ID applies from the completion of the write. Flits   |
| CTRL.enable is set                 | for the old ID then pass unchanged.                          |
+------------------------------------+--------------------------------------------------------------+
| APB access while the bridge sees   | apb_pslverr in the first access cycle and no effect.         |
| the core in reset                  |                                                              |
+------------------------------------+--------------------------------------------------------------+
| Core reset begins during an APB    | apb_pslverr unless the acknowledge was seen first (section   |
| access                             | 7.2).                                                        |
+------------------------------------+--------------------------------------------------------------+
| APB reset during an APB access     | The access is abandoned with apb_pready at 0 and may or may  |
|                                    | not take effect. If apb_psel is still 1 after the reset, the |
|                                    | access is taken afresh.                                      |
+------------------------------------+--------------------------------------------------------------+
| Both resets at once                | Order of assertion and release is free. Each domain follows  |
|                                    | its own reset.                                               |
+------------------------------------+--------------------------------------------------------------+

==========================
10. Conflicts in one cycle
==========================

The cases below are those in which two requests meet on one register, slot or
memory word in the same cycle, with the outcome derived from the RTL. The last
column names the register or signal that decides each case, as module and
signal name. Where section 9 lists the same event, its outcome stands and the
table adds what decides it.

The core edge of an access is the ``clk`` edge at the end of the one cycle in
which ``reg_block.access`` is 1. It lies between the end of the setup phase
and the completion, and the master cannot observe it.

10.1 Registers
--------------

Bus accesses and core events meet at the registers as listed below.

+--------------------------------+----------------------------------------------------------+----------------------------------------+
| Case                           | Outcome                                                  | Decided by                             |
+================================+==========================================================+========================================+
| Counter write (clear) at the   | As in section 6.3, so no event is lost or counted twice. | reg_block.g_counter[k].count, where    |
| core edge at which an          | The increment kept is that of the events two cycles      | rst takes priority over the clear and  |
| increment of that counter is   | before the access cycle.                                 | the clear loads the increment, and     |
| due                            |                                                          | reg_block.ack_rdata, loaded from the   |
|                                |                                                          | count at the same edge                 |
+--------------------------------+----------------------------------------------------------+----------------------------------------+
| Counter read at the core edge  | The count before the edge is returned, and the increment | reg_block.ack_rdata, loaded at the     |
| at which an increment is due   | is kept.                                                 | core edge while the counter adds       |
+--------------------------------+----------------------------------------------------------+----------------------------------------+
| Write or read of STATUS while  | The two never meet. STATUS.id_valid and STATUS.id_locked | reg_block.write_error, which includes  |
| its bits change                | change only at the core edge of a good STOP_ID or CTRL   | hit_status, reg_block.id_valid and     |
|                                | write and at a core reset, and the bridge carries one    | id_locked, loaded only under           |
|                                | access at a time. A STATUS write ends with apb_pslverr   | ctrl_write and stop_id_write, and      |
|                                | and changes nothing. A read returns the bits as they     | apb_bridge.start, which waits for the  |
|                                | stood before its own core edge.                          | previous acknowledge to fall           |
+--------------------------------+----------------------------------------------------------+----------------------------------------+
| Configuration write (CTRL,     | Every cycle up to the core edge uses the old value, and  | reg_block.enable, stop_id, id_valid    |
| STOP_ID, WAIT_LIMIT_c) while   | every later cycle the new one. A flit is judged for this | and g_wait_limit[c].limit, loaded at   |
| the class control uses the     | stop, and a mark as its own, against the STOP_ID of the  | the core edge, ring_channel.in_for_me  |
| value                          | cycle in which the slot was at the ring inputs, one      | and in_own_mark, decoded ahead of the  |
|                                | cycle before its decision cycle. A head injected after   | entry register, and                    |
|                                | the edge carries the new ID as src and takes its         | class_ctrl.inject_ok and wait_over     |
|                                | direction from it. A WAIT_LIMIT_c below the current wait |                                        |
|                                | count makes a reservation due from the next cycle.       |                                        |
|                                | Against sinks, injections and reservations between the   |                                        |
|                                | end of the setup phase and the completion, the order is  |                                        |
|                                | free.                                                    |                                        |
+--------------------------------+----------------------------------------------------------+----------------------------------------+

10.2 Resets and the APB handshake
---------------------------------

A reset meets a transfer as listed below. Both resets together follow
section 9.

+--------------------------------+----------------------------------------------------------+----------------------------------------+
| Case                           | Outcome                                                  | Decided by                             |
+================================+==========================================================+========================================+
| rst_n asserted while the       | One of three orders, set by what each side sees first.   | apb_bridge.refuse over                 |
| bridge waits for the           | If the core carried out the access and the bridge sees   | apb_bridge.finish, since finish needs  |
| acknowledge of an access       | the acknowledge before the core-in-reset flag, the       | core_in_reset_sync at 0,               |
|                                | access completes normally, and a write is then undone by | reg_block.req_seen, reset to 1,        |
|                                | the reset. If the bridge sees the flag first, or both at | reg_block.ack, reset to 0, and         |
|                                | one pclk edge, the access ends with apb_pslverr in the   | reg_block.core_in_reset                |
|                                | next cycle whether or not the core carried it out, and a |                                        |
|                                | write that was carried out is undone by the reset. If    |                                        |
|                                | the core is already in reset when the synchronized       |                                        |
|                                | request arrives, the access is never carried out, not    |                                        |
|                                | even after the reset, because the core ignores a request |                                        |
|                                | that is still high when it leaves reset until that       |                                        |
|                                | request has fallen.                                      |                                        |
+--------------------------------+----------------------------------------------------------+----------------------------------------+
| presetn asserted during an     | apb_pready and apb_pslverr are 0 from the first cycle of | apb_bridge.req at the pclk edge at     |
| access                         | the bridge reset, and the completion is lost. If the     | which apb_bridge.prst reaches the      |
|                                | bridge raised its request before it entered reset, the   | state machine, apb_bridge.pready and   |
|                                | core carries out the access unless the core is in reset, | pslverr, gated by prst, and            |
|                                | because the request stays high for at least one pclk     | apb_bridge.start, which waits for      |
|                                | cycle, which the core synchronizer always catches at the | ack_sync to fall                       |
|                                | specified clocks. Otherwise the access is not carried    |                                        |
|                                | out. If apb_psel is still 1 after the reset, the bridge  |                                        |
|                                | takes the access afresh once the first acknowledge has   |                                        |
|                                | fallen, so an access can be carried out twice. A         |                                        |
|                                | repeated write leaves the same state, except that a      |                                        |
|                                | repeated counter clear also drops the events counted     |                                        |
|                                | between the two clears.                                  |                                        |
+--------------------------------+----------------------------------------------------------+----------------------------------------+
| Tile or ring transfer in the   | None completes. Every valid and ready output is 0 in     | ring_stop.port_rst, loaded from        |
| cycle in which the core enters | that cycle, because its gate rises at the same edge as   | reset_sync.rst_next, which gates       |
| reset                          | the reset of the logic behind it. A transfer at the edge | tx_path.tile_inject_ready,             |
|                                | before completes, and its flit is lost with the others   | rx_path.tile_eject_valid and the valid |
|                                | that the stop holds.                                     | and rsv bits of ring_channel.ring_out  |
+--------------------------------+----------------------------------------------------------+----------------------------------------+

10.3 Ring slots and queues
--------------------------

Ring flits, the injection head, the receive room and the tile ports meet as
listed below, per class.

+--------------------------------+----------------------------------------------------------+----------------------------------------+
| Case                           | Outcome                                                  | Decided by                             |
+================================+==========================================================+========================================+
| Ring flit in the slot that the | The passing flit keeps the slot, whether it passes or    | class_ctrl.pass_empty, which gates     |
| head would take (full after    | bounces, and the head waits. The stop never holds up or  | class_ctrl.inject,                     |
| the sink step)                 | drops a passing flit to inject. The head's wait count    | class_ctrl.wait_count and              |
|                                | rises by 1, and once it exceeds WAIT_LIMIT_c the next    | slot_reserve.mark                      |
|                                | full, unmarked slot in the head's direction is reserved  |                                        |
|                                | as in Ring Stop Specification, section 4.5.              |                                        |
+--------------------------------+----------------------------------------------------------+----------------------------------------+
| Flit for this stop sinks from  | Both happen. The slot leaves with the injected flit      | class_ctrl.pass_empty, which counts a  |
| the slot that the head takes   | (header of section 2.4), and the sunk flit goes to the   | sinking slot as empty,                 |
|                                | sink register and is counted in SINK_COUNT_c. An own     | ring_channel.exit_next, where inject   |
|                                | mark on the slot is cleared by the injection.            | selects the head over the entry        |
|                                |                                                          | register, and ring_class.sink_word,    |
|                                |                                                          | loaded from the entry register         |
+--------------------------------+----------------------------------------------------------+----------------------------------------+
| Sink in one direction and      | Both happen without interaction. The sink updates the    | class_ctrl.sink and class_ctrl.inject, |
| injection in the other         | free count and the round-robin bit, and the injection    | which share no register                |
|                                | the queue head and its wait count.                       |                                        |
+--------------------------------+----------------------------------------------------------+----------------------------------------+
| Reservation due on a slot      | Both apply. The slot leaves with its bounce count        | slot_reserve.mark, which needs only a  |
| whose flit for this stop       | incremented and the own mark set.                        | full, unmarked slot                    |
| bounces                        |                                                          | (class_ctrl.pass_full)                 |
+--------------------------------+----------------------------------------------------------+----------------------------------------+
| Reservation cancelled (its     | No mark is made in that cycle, even on the returning     | slot_reserve.mark, which needs         |
| slot returns without the own   | slot if it is full and unmarked. The next full, unmarked | slot_reserve.outstanding at 0, cleared |
| mark) while another is due in  | slot from the following cycle on is reserved.            | at the end of the cycle                |
| the same direction             |                                                          |                                        |
+--------------------------------+----------------------------------------------------------+----------------------------------------+
| Starved flit bounces while a   | No hold is created. The flit's waiting bit is set for    | slot_hold.hold_create, which needs     |
| hold pass is in flight (the    | one lap, but the pass in flight does not see it, because | search_busy at 0, and                  |
| two cycles after a release)    | it reads the waiting bits as they stood at the end of    | slot_hold.stage_any and stage_first,   |
|                                | the release cycle. A later pass can choose the slot.     | loaded from waiting in the first cycle |
|                                |                                                          | of the pass                            |
+--------------------------------+----------------------------------------------------------+----------------------------------------+
| Tile eject transfer and a sink | Both are counted in the same update, so the free count   | class_ctrl.free_count, loaded from     |
| of the same class in one cycle | stays exact. The entry freed by the transfer can take a  | free_plus (which adds rx_path.rx_free, |
|                                | flit from the second cycle after the transfer edge.      | one cycle after the transfer) less the |
|                                |                                                          | sink, and class_ctrl.free_ge1 and      |
|                                |                                                          | free_ge2                               |
+--------------------------------+----------------------------------------------------------+----------------------------------------+
| Inject queue write and head    | Both happen, since each inject queue takes one write and | flop_fifo.count_next, and              |
| injection in one cycle         | one read in a cycle. The flit written cannot be the head | sram_tx_queue.count_next with          |
|                                | injected in that cycle, because it reaches the queue     | prefetch_count_next                    |
|                                | through the inject skid buffer.                          |                                        |
+--------------------------------+----------------------------------------------------------+----------------------------------------+
| Inject queue write and head    | The write waits, one cycle in a flop queue and two in a  | flop_fifo.not_full_q,                  |
| injection in one cycle with    | macro queue, because the room flags are registered. The  | sram_tx_queue.not_full_q and           |
| the queue full                 | flit stays in the inject skid buffer, and                | prefetch_count_q, and                  |
|                                | tile_inject_<c>_ready falls if a second flit fills the   | skid_buffer.spare_empty_q              |
|                                | buffer's spare entry.                                    |                                        |
+--------------------------------+----------------------------------------------------------+----------------------------------------+
| Tile flit with dst of 24 or    | The flit is dropped and counted without waiting for      | tx_path.skid_ready, which is 1 for a   |
| more while the inject queue is | room.                                                    | dropped flit whatever write_ready      |
| full                           |                                                          | holds                                  |
+--------------------------------+----------------------------------------------------------+----------------------------------------+
| Tile eject transfer while the  | Both happen. tile_eject_<c>_valid stays 1, and the next  | skid_buffer.out_free, which is 1 when  |
| next flit reaches the eject    | flit is offered in the following cycle.                  | the output register is empty or taken  |
| buffer                         |                                                          |                                        |
+--------------------------------+----------------------------------------------------------+----------------------------------------+

10.4 Memories
-------------

The macro queues have one case of their own, listed below.

+--------------------------------+----------------------------------------------------------+----------------------------------------+
| Case                           | Outcome                                                  | Decided by                             |
+================================+==========================================================+========================================+
| Read and write of one macro    | Never happens. In a receive queue a read needs a nonzero | sram_rx_queue.not_empty_q with         |
| word in one cycle              | count, and the class control lets no more flits in than  | class_ctrl.free_count, and             |
|                                | the queue holds, so the two pointers are equal only when | sram_tx_queue.not_full_q and           |
|                                | the queue is empty and no read starts. In an inject      | not_empty_q                            |
|                                | queue a write needs the registered not-full flag and a   |                                        |
|                                | read the not-empty flag, so the pointers differ whenever |                                        |
|                                | both act. The macros are therefore never asked to        |                                        |
|                                | resolve such a collision.                                |                                        |
+--------------------------------+----------------------------------------------------------+----------------------------------------+
