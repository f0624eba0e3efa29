#######################
Ring Stop Design Review
#######################

==========
1. Reviews
==========

The plan of the ring stop was reviewed against the requirements before any
design work. The review worked concrete cases through the plan, recomputed its
budgets, and reported only faults that it could show with a failing case. It
gave ten findings, numbered 1 to 10 below. A second review of the plan found
two cases in the hold rules, numbered R1 and R2. Cases T1 to T4 were found
while the rules were settled for the RTL, by the same kind of analysis. Every
fix is now part of Ring Stop Specification, and any later change to the
architecture is reviewed the same way.

Severity is serious when the case breaks function, progress or sign-off,
and minor when it is a wrong figure or a layout detail without functional
effect.

===========
2. Findings
===========

The findings are listed below with their failing case, severity, fix and
the run that covers them.

+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| No. | Failing case                                 | Severity | Fix or reason for none                   | Covered by               |
+=====+==============================================+==========+==========================================+==========================+
| 1   | One free entry is held for source S. S's     | serious  | Room is checked per direction first, the | test=collisions,         |
|     | starved flit arrives clockwise and T's       |          | choice is made among flits with room,    | test=starvation, class   |
|     | starved flit counterclockwise, and the       |          | and the round-robin bit moves only when  | pipeline model           |
|     | round-robin bit favours T. T is chosen       |          | a flit sinks.                            |                          |
|     | before room is checked, has none, and both   |          |                                          |                          |
|     | bounce. This repeats every lap, so S never   |          |                                          |                          |
|     | uses its entry.                              |          |                                          |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| 2   | The tile frees a data entry every 4 cycles   | serious  | Only the starved flit of the held slot   | test=phase_drain, ring   |
|     | into a full buffer. A newer, unstarved flit  |          | may use the held entry, and the hold is  | protocol model           |
|     | from the held source takes the entry held    |          | released one lap after its last bounce.  |                          |
|     | for its starved flit, which returns 48       |          |                                          |                          |
|     | cycles later in the same phase to a full     |          |                                          |                          |
|     | buffer, for ever.                            |          |                                          |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| 3   | With 320 ps port delays each stop may spend  | serious  | Both ring port paths inside the stop are | sign-off timing in func  |
|     | 562 ps on each side of the abutment and      |          | held to 320 ps by 562 ps of input and    | at SS, with ring port    |
|     | still pass its own sign-off. Two abutted     |          | output delay, so an abutment takes at    | slacks and inside path   |
|     | stops then need up to 1,124 ps from exit to  |          | most 640 ps. The input decode fits       | times in the run record  |
|     | entry register, against 882 ps.              |          | within the 320 ps.                       |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| 4   | rst_n falls just before an edge and the      | serious  | Assertion and release both pass the      | test=resets,             |
|     | synchronizer output reaches                  |          | two-flop synchronizer, no flop has an    | test=reset_sweep, on RTL |
|     | synchronous-reset registers in mid-cycle, so |          | asynchronous reset, and every valid and  | and netlist              |
|     | some reset one edge later than others. A     |          | ready output is gated by the             |                          |
|     | tile ready flop still at 1 accepts a flit at |          | synchronized reset.                      |                          |
|     | the edge at which the skid buffer resets,    |          |                                          |                          |
|     | and the flit is lost.                        |          |                                          |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| 5   | A reset of one stop empties a slot that      | serious  | A reservation is cancelled, and a hold   | test=lost_marks, ring    |
|     | carries another stop's reservation mark, or  |          | released, when its slot returns one lap  | protocol model with its  |
|     | the starved flit for which a third stop      |          | later without the mark or the starved    | lossy step               |
|     | holds an entry. The reservation stays        |          | flit. The specification states the flits |                          |
|     | outstanding and the hold is never released.  |          | lost in the resetting stop.              |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| 6   | A disabled stop neither sinks nor bounces    | serious  | From the first STOP_ID write the stop    | test=enable, test=apb    |
|     | flits for it. At one flit per cycle they     |          | sinks flits for its ID and clears its    |                          |
|     | fill all 96 slots of the class in about 100  |          | own marks whatever CTRL.enable holds.    |                          |
|     | cycles, and no stop can inject.              |          | CTRL.enable gates injection and new      |                          |
|     |                                              |          | reservations only, and STOP_ID is locked |                          |
|     |                                              |          | once enable has been set.                |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| 7   | Every vertical cut is crossed by 1,032 ring  | serious  | The ring bus spans the whole 54 um below | global route of the      |
|     | wires. A middle band of 26 to 31 um gives    |          | the macro row and M6 over the macros. M6 | first floorplan, with M4 |
|     | fewer M4 and M6 tracks than that once the    |          | straps are narrow and sparse, and the M5 | and M6 use and the       |
|     | via stacks of the grid are taken out.        |          | strap pitch leaves M4 tracks.            | congestion map           |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| 8   | The memory table gives 305 and 77 stored     | minor    | Receive queues store src and the body,   | test=workload, test=ecc  |
|     | bits, while the flit without its slot bits   |          | and inject queues store dst and the      |                          |
|     | is 313 and 85 bits.                          |          | encoded body.                            |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| 9   | With seven macros on each side of the        | minor    | Seven facing pairs span the row, with    | floorplan check script,  |
|     | centre, one macro in each half has no        |          | one request receive and one request      | macro orientation and    |
|     | partner across a channel.                    |          | inject macro paired on the centre line.  | channels                 |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| 10  | M6 straps at a stock pitch take about 12 of  | minor    | M6 straps stop short of the pin strips,  | floorplan check script,  |
|     | every 84 M6 tracks at the edges, so 1,032    |          | the strip is planned at 60 um, and pins  | pin sides and bit        |
|     | pins need about 60 um rather than 57.        |          | beside the macro row turn down inside    | alignment, and global    |
|     |                                              |          | the 15 um clear strip.                   | route of the first       |
|     |                                              |          |                                          | floorplan                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R1  | A source that keeps sending starved flits    | serious  | The hold is bound to one slot and passes | test=hold_order, class   |
|     | takes the single hold again each time it is  |          | in a fixed cyclic order over the slots   | pipeline model           |
|     | released, because the next hold goes to      |          | whose starved flits bounced, so every    |                          |
|     | whichever starved flit bounces first. A      |          | starved flit gets it within 96 passes.   |                          |
|     | starved flit from another source never gets  |          |                                          |                          |
|     | the held entry.                              |          |                                          |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R2  | The held-source match is decoded before the  | serious  | The match is formed from the hold as it  | class pipeline model,    |
|     | entry register from the hold as it was one   |          | will be in the decision cycle,           | test=starvation          |
|     | cycle earlier. In the first decision cycle   |          | registered from next-state values, so no |                          |
|     | after the hold changes, a flit from the old  |          | flit can take an entry held for another  |                          |
|     | holder takes the entry now held for another  |          | slot.                                    |                          |
|     | slot, or the new holder is refused.          |          |                                          |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| T1  | The search for the next waiting slot takes 2 | serious  | The pass takes a fixed 2 cycles with no  | class pipeline model,    |
|     | cycles. A hold written while its chosen slot |          | hold active. The new hold applies from   | test=starvation          |
|     | is in the decision stage lets that flit be   |          | the third cycle with its match formed    |                          |
|     | decided against a half-written hold.         |          | from next-state values, and a chosen     |                          |
|     | Skipping such slots instead can pass over    |          | slot decided before then uses the hold   |                          |
|     | the slot just after the holder every time    |          | from its next lap. No slot is skipped.   |                          |
|     | and starve it.                               |          |                                          |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| T2  | A hold timer of one lap from the last bounce | serious  | No timer is used. A hold is released,    | test=lost_marks,         |
|     | expires in the cycle in which the held flit  |          | and a reservation cancelled, when its    | test=phase_drain, ring   |
|     | returns. If the release wins, the flit       |          | slot is in the decision stage without    | protocol model           |
|     | bounces with no entry held, and with the     |          | the starved flit or the own mark,        |                          |
|     | tile freeing entries in a fixed phase this   |          | exactly one lap after it was last seen.  |                          |
|     | repeats every lap. A reservation timer has   |          |                                          |                          |
|     | the same race with its mark.                 |          |                                          |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| T3  | A stop with a reservation outstanding is     | serious  | rst_n must stay low for at least 64 clk  | test=resets, with a      |
|     | reset for a few cycles and then left         |          | cycles, more than a lap, so every slot   | reservation outstanding  |
|     | unconfigured or given another ID. Its old    |          | passes the stop while its outputs carry  | at a reset of minimum    |
|     | mark is foreign at every stop, and its slot  |          | unmarked slots.                          | length                   |
|     | can take no injection while the mark lasts,  |          |                                          |                          |
|     | for good if the ID has changed.              |          |                                          |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| T4  | With 6 um channels and pairs abutted back to | minor    | The channel width follows the outline,   | floorplan check script,  |
|     | back the macro row is 149.9 um long, which   |          | from 6 um down to 4.8 um, and the        | keep-outs and macro row  |
|     | leaves 0.1 um within the 15 um clear strips  |          | floorplan stops with an error below      |                          |
|     | of a 180 um outline. An outline fixed        |          | that, at a width under 171.5 um.         |                          |
|     | narrower at RTL freeze cannot hold the row.  |          |                                          |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+

================
3. Covering runs
================

The last column of the table gives the run that covers each case: a
testbench run (selected by ``+test=``), a protocol model, a flow run or the
floorplan check script. The runs are planned under these names, and their
results are in the run records. The testbench runs check the following.

================  ============================================================================================================
Run               Checks
================  ============================================================================================================
test=workload     sustained traffic in every class, throughput and pass-through
test=collisions   flits from both directions in one cycle, sink and injection in one slot
test=starvation   holds and reservations with starved traffic from several sources
test=phase_drain  tile freeing entries in a fixed phase while one source streams
test=lost_marks   marked slots and starved flits dropped at the ring inputs
test=ecc          single and double errors in every data word, through both data queues
test=apb          register map, wait states and error responses
test=enable       enable cleared in mid-traffic, late STOP_ID write, enable before STOP_ID
test=resets       each reset alone in mid-traffic, at minimum length and together, and an access in the first cycle after each
test=reset_sweep  reset asserted in every cycle of a transfer between the clocks and at every port
================  ============================================================================================================

Each counterexample that a protocol model finds becomes a testbench run.
