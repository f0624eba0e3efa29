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
architecture is reviewed the same way. The plan of release 1.3 was reviewed
against the flow and its checks, and its five findings, S1 to S5, are listed
in section 4. The plan of release 1.4, the counter-clear fix in metal only,
gave four findings, E1 to E4, listed in section 5.

Severity is serious when the case breaks function, progress or sign-off,
and minor when it is a wrong figure or a layout detail without functional
effect.

===========
2. Findings
===========

The findings are listed below with their failing case, severity, fix and
the run that covers them.

+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+
| No. | Failing case                                 | Severity | Fix or reason for none                   | Covered by                   |
+=====+==============================================+==========+==========================================+==============================+
| 1   | One free entry is held for source S. S's     | serious  | Room is checked per direction first, the | test=starvation,             |
|     | starved flit arrives clockwise and T's       |          | choice is made among flits with room,    | test=collisions, class       |
|     | starved flit counterclockwise, and the       |          | and the round-robin bit moves only when  | pipeline model               |
|     | round-robin bit favours T. T is chosen       |          | a flit sinks.                            |                              |
|     | before room is checked, has none, and both   |          |                                          |                              |
|     | bounce. This repeats every lap, so S never   |          |                                          |                              |
|     | uses its entry.                              |          |                                          |                              |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+
| 2   | The tile frees a data entry every 4 cycles   | serious  | Only the starved flit of the held slot   | test=starvation, class       |
|     | into a full buffer. A newer, unstarved flit  |          | may use the held entry, and the hold is  | pipeline model               |
|     | from the held source takes the entry held    |          | released one lap after its last bounce.  |                              |
|     | for its starved flit, which returns 48       |          |                                          |                              |
|     | cycles later in the same phase to a full     |          |                                          |                              |
|     | buffer, for ever.                            |          |                                          |                              |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+
| 3   | With 320 ps port delays each stop may spend  | serious  | Both ring port paths inside the stop are | sign-off timing in func at   |
|     | 562 ps on each side of the abutment and      |          | held to 320 ps by 562 ps of input and    | SS (run 17), placed timing   |
|     | still pass its own sign-off. Two abutted     |          | output delay, so an abutment takes at    | of run 3                     |
|     | stops then need up to 1,124 ps from exit to  |          | most 640 ps. The input decode fits       |                              |
|     | entry register, against 882 ps.              |          | within the 320 ps.                       |                              |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+
| 4   | rst_n falls just before an edge and the      | serious  | Assertion and release both pass the      | test=reset_core,             |
|     | synchronizer output reaches                  |          | two-flop synchronizer and a retiming     | test=reset_apb               |
|     | synchronous-reset registers in mid-cycle, so |          | flop. No flop has an asynchronous reset, |                              |
|     | some reset one edge later than others. A     |          | and every valid and ready output is      |                              |
|     | tile ready flop still at 1 accepts a flit at |          | gated by the synchronized reset.         |                              |
|     | the edge at which the skid buffer resets,    |          |                                          |                              |
|     | and the flit is lost.                        |          |                                          |                              |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+
| 5   | A reset of one stop empties a slot that      | serious  | A reservation is cancelled, and a hold   | test=lost_slots, ring        |
|     | carries another stop's reservation mark, or  |          | released, when its slot returns one lap  | protocol model with its      |
|     | the starved flit for which a third stop      |          | later without the mark or the starved    | lossy step                   |
|     | holds an entry. The reservation stays        |          | flit. The specification states the flits |                              |
|     | outstanding and the hold is never released.  |          | lost in the resetting stop.              |                              |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+
| 6   | A disabled stop neither sinks nor bounces    | serious  | From the first STOP_ID write the stop    | test=enable, test=apb, class |
|     | flits for it. At one flit per cycle they     |          | sinks flits for its ID and clears its    | pipeline model               |
|     | fill all 96 slots of the class in about 100  |          | own marks whatever CTRL.enable holds.    |                              |
|     | cycles, and no stop can inject.              |          | CTRL.enable gates injection and new      |                              |
|     |                                              |          | reservations only, and STOP_ID is locked |                              |
|     |                                              |          | once enable has been set.                |                              |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+
| 7   | Every vertical cut is crossed by 1,032 ring  | serious  | The ring bus spans the whole 54 um below | global-route probe of the    |
|     | wires. A middle band of 26 to 31 um gives    |          | the macro row and M6 over the macros. M6 | first placement (run 3)      |
|     | fewer M4 and M6 tracks than that once the    |          | straps are narrow and sparse, and the M5 |                              |
|     | via stacks of the grid are taken out.        |          | strap pitch leaves M4 tracks.            |                              |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+
| 8   | The memory table gives 305 and 77 stored     | minor    | Receive queues store src and the body,   | test=workload, test=ecc      |
|     | bits, while the flit without its slot bits   |          | and inject queues store dst and the      |                              |
|     | is 313 and 85 bits.                          |          | encoded body.                            |                              |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+
| 9   | With seven macros on each side of the        | minor    | Seven facing pairs span the row, with    | floorplan check              |
|     | centre, one macro in each half has no        |          | one request receive and one request      |                              |
|     | partner across a channel.                    |          | inject macro paired on the centre line.  |                              |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+
| 10  | M6 straps at a stock pitch take about 12 of  | minor    | M6 straps stop short of the pin strips,  | floorplan check,             |
|     | every 84 M6 tracks at the edges, so 1,032    |          | the strip is planned at 60 um, and pins  | global-route probe of the    |
|     | pins need about 60 um rather than 57.        |          | beside the macro row turn down inside    | first placement (run 3)      |
|     |                                              |          | the 15 um clear strip.                   |                              |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+
| R1  | A source that keeps sending starved flits    | serious  | The hold is bound to one slot and passes | test=hold_order, class       |
|     | takes the single hold again each time it is  |          | in a fixed cyclic order over the slots   | pipeline model               |
|     | released, because the next hold goes to      |          | whose starved flits bounced, so every    |                              |
|     | whichever starved flit bounces first. A      |          | starved flit gets it within 96 passes.   |                              |
|     | starved flit from another source never gets  |          |                                          |                              |
|     | the held entry.                              |          |                                          |                              |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+
| R2  | The held-source match is decoded before the  | serious  | The match is formed from the hold as it  | test=hold_order,             |
|     | entry register from the hold as it was one   |          | will be in the decision cycle,           | test=starvation, class       |
|     | cycle earlier. In the first decision cycle   |          | registered from next-state values, so no | pipeline model               |
|     | after the hold changes, a flit from the old  |          | flit can take an entry held for another  |                              |
|     | holder takes the entry now held for another  |          | slot.                                    |                              |
|     | slot, or the new holder is refused.          |          |                                          |                              |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+
| T1  | The search for the next waiting slot takes 2 | serious  | The pass takes a fixed 2 cycles with no  | test=hold_order, class       |
|     | cycles. A hold written while its chosen slot |          | hold active. The new hold applies from   | pipeline model               |
|     | is in the decision stage lets that flit be   |          | the third cycle with its match formed    |                              |
|     | decided against a half-written hold.         |          | from next-state values, and a chosen     |                              |
|     | Skipping such slots instead can pass over    |          | slot decided before then uses the hold   |                              |
|     | the slot just after the holder every time    |          | from its next lap. No slot is skipped.   |                              |
|     | and starve it.                               |          |                                          |                              |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+
| T2  | A hold timer of one lap from the last bounce | serious  | No timer is used. A hold is released,    | test=lost_slots,             |
|     | expires in the cycle in which the held flit  |          | and a reservation cancelled, when its    | test=starvation, ring        |
|     | returns. If the release wins, the flit       |          | slot is in the decision stage without    | protocol model               |
|     | bounces with no entry held, and with the     |          | the starved flit or the own mark,        |                              |
|     | tile freeing entries in a fixed phase this   |          | exactly one lap after it was last seen.  |                              |
|     | repeats every lap. A reservation timer has   |          |                                          |                              |
|     | the same race with its mark.                 |          |                                          |                              |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+
| T3  | A stop with a reservation outstanding is     | serious  | rst_n must stay low for at least 64 clk  | test=reset_core, outputs     |
|     | reset for a few cycles and then left         |          | cycles, more than a lap, so every slot   | unmarked through a reset of  |
|     | unconfigured or given another ID. Its old    |          | passes the stop while its outputs carry  | minimum length in            |
|     | mark is foreign at every stop, and its slot  |          | unmarked slots.                          | mid-traffic                  |
|     | can take no injection while the mark lasts,  |          |                                          |                              |
|     | for good if the ID has changed.              |          |                                          |                              |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+
| T4  | With 6 um channels and pairs abutted back to | minor    | The channel width follows the outline,   | floorplan check              |
|     | back the macro row is 149.9 um long, which   |          | from 6 um down to 4.8 um, and the        |                              |
|     | leaves 0.1 um within the 15 um clear strips  |          | floorplan stops with an error below      |                              |
|     | of a 180 um outline. An outline fixed        |          | that, at a width under 171.5 um.         |                              |
|     | narrower at RTL freeze cannot hold the row.  |          |                                          |                              |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+

================
3. Covering runs
================

The last column of the findings table names the runs that cover each case.
They are testbench runs (selected by ``+test=``), the ring protocol model and
the class pipeline model of Ring Stop Protocol Models, flow runs and the
floorplan check. The testbench runs are listed below with what they check and
their result on the RTL, as run by ``signoff run --only bench``. All 12 runs
pass.

=====================  ===============================================================================  =====================================
Run                    Checks                                                                           Result
=====================  ===============================================================================  =====================================
test=workload          sustained traffic in every class, throughput and pass-through                    pass, 1.000 flits per cycle, 2 cycles
test=collisions        flits from both directions in one cycle, sink and injection in one slot, marks   pass
test=starvation        both directions starved at one free held entry, fixed-phase drain against a      pass
                       streaming source on data
test=hold_order        one source cannot keep the hold (case R1), no flit takes an entry held for       pass
                       another slot (case R2), the hold passes into every slot index
test=lost_slots        dropped marked slot and dropped starved flit, hold released and reservation      pass
                       cancelled one lap later
test=ecc               single and double errors in every bit of every data word                         pass
test=apb               every register, reset values, wait states, error responses, counters while       pass
                       counting
test=enable            enable cleared in mid-traffic, late STOP_ID write, enable before STOP_ID,        pass
                       out-of-range destinations
test=reset_core        core reset alone in mid-traffic at minimum length, swept over an APB transfer,   pass
                       access in the first cycle after, held off by test_mode
test=reset_apb         APB reset alone, swept over a transfer, both resets together at minimum length,  pass
                       access in the first cycle after
test=mixed +seed=1     random traffic, stalls, marks, losses and limits                                 pass
test=mixed +seed=2     random traffic, stalls, marks, losses and limits                                 pass
=====================  ===============================================================================  =====================================

The APB run accepts 2 to 5 wait states for an access that meets no reset,
where Ring Stop Interface, section 7.1 gives 3 to 5 after an idle cycle and 4
to 6 directly after the previous access. In simulation no synchronizer
resolves late, so an access takes 3 or 4 and the run passes, but the check
would also pass a 2 and would fail a 6. No testbench run checks the inject
latency or the inject path capacity of Ring Stop Interface, section 5.

Every testbench run named above also passes on the synthesized and on the
final netlist of run 17 (sign-off ``gatesim``, 24 of 24). The other covering
runs and their results are listed below.

=================================  ===============================================================  ======================
Run                                Result                                                           Source
=================================  ===============================================================  ======================
ring protocol model                no error in 3,950,325 states (151 s), and ``BUG=hold_kept``      ``make model``
                                   fails after 14 cycles
class pipeline model               no error in the holds run (973,068 states) and the               ``make model``
                                   reservations run (23,040 states), and ``BUG=stale_match``,
                                   ``BUG=stale_count``, ``BUG=source_hold`` and ``BUG=pass_skip``
                                   each fail
sign-off timing in func at SS      setup +5.2 ps worst at SS with the 562 ps port delays on         run 17
                                   every ring port, on extracted parasitics (sign-off ``slack``)
placed timing of run 3             setup at SS +24.3 ps worst with the 562 ps ring port delays,     run 3
                                   ideal clocks and no extraction
global-route probe of the first    no overflow, M4 at 64% and M6 at 62%                             run 3
placement (run 3)
floorplan check                    passes on the database of run 3, and its negative case with one  run 3
                                   ring pin moved fails
=================================  ===============================================================  ======================

The planted faults show that the model checks catch cases R1, R2, 5, T1 and
T2. Case R1 needs a source with two starved flits in flight, so it is covered
by the class pipeline model alone. Each counterexample that a protocol model
finds becomes a testbench run.

====================================
4. Review of the release 1.3 plan
====================================

The plan of release 1.3 (spare cells, a hold margin for flat timing at the
chip top, and chain ends at their pins) was reviewed once against the flow,
checks and records of run 17. The review gave five findings, S1 to S5, which
are listed below with their fix and the run that covers each.

+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+
| No. | Failing case                                 | Severity | Fix                                      | Covered by                   |
+=====+==============================================+==========+==========================================+==============================+
| S1  | Scan stitching takes every cell with SI and  | serious  | Spare flops are plain flops              | scan shift test, chain       |
|     | QN pins as a scan flop, so a spare SDFHx1    |          | (DFFHQNx1). Stitching, the chain         | figures and floorplan check  |
|     | with tied pins stops the stage. Left off the |          | figures, the shift test and the          | of run 18, spare check       |
|     | chains, it fails the check that every scan   |          | floorplan check skip the ``eco_spare_``  |                              |
|     | flop is on a chain and the shift test's flop |          | prefix by name.                          |                              |
|     | count.                                       |          |                                          |                              |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+
| S2  | Run 17 lost 5 to 7 ps of hold from global    | serious  | Hold is repaired to 13 ps at the tree    | goal on ``hold_slack_ns`` in |
|     | route to the routed extraction. The ECO's    |          | and at global route, and the mend acts   | the sign-off of run 18       |
|     | threshold swaps cannot slow the worst FF     |          | below that target. The ECO aims at 7 ps  |                              |
|     | path, a single RVT port buffer. Hold repair  |          | and times SS, TT and FF.                 |                              |
|     | acts only below 0 ps, and no flow stage      |          |                                          |                              |
|     | times TT, so a 6 ps goal fails.              |          |                                          |                              |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+
| S3  | The pclk flops of the APB chain lie about    | minor    | That chain keeps its pclk segment and    | scan shift test and shift    |
|     | 75 um west of its scan_in pin. Ending near   |          | lockup latch in shift order, and only    | timing of run 18             |
|     | scan_out would need a clk, pclk, clk order   |          | its ends follow the rule. Its long       |                              |
|     | and a second lockup latch, which the         |          | scan_in link has relay buffers.          |                              |
|     | stitching names only once per chain.         |          |                                          |                              |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+
| S4  | A metal-only fix starts from a rebuilt final | serious  | The release record holds checksums of    | rebuild comparison in the    |
|     | database, since none is committed. Run 17    |          | the final DEF, database, netlist and a   | release record               |
|     | matched run 16 only up to global route. If   |          | GDS with its dates zeroed, with the tool |                              |
|     | one hold cell lands elsewhere, the fix's     |          | versions, and a rebuild into another     |                              |
|     | base layers differ from the masks, and the   |          | empty folder is compared with them.      |                              |
|     | frozen check cannot see it. Tags do not      |          | Releases are named by commit in the      |                              |
|     | travel with the main branch.                 |          | README.                                  |                              |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+
| S5  | Five later stages run detailed placement     | serious  | Every spare is LOCKED when it is         | spare check of run 18, with  |
|     | among thousands of new hold cells and may    |          | created.                                 | its negative case            |
|     | move any PLACED cell. Spare flops don't even |          |                                          |                              |
|     | get dont_touch.                              |          |                                          |                              |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+

The results of run 18 for each finding are listed below.

=====  ========================================================================
No.    Result in run 18
=====  ========================================================================
S1     The 76 spare flops are off the chains, which hold 688 to 689 of the
       11,014 scan flops. The shift test passes through every chain in 945
       cycles, its cut chain fails, and the floorplan check skips the spare
       flops.
S2     The goal passes. Sign-off hold is +13.4, +14.2 and +7.4 ps at SS, TT and
       FF in func, and +7.1 ps at FF in shift. Setup at SS keeps +2.4 ps.
S3     The APB chain starts with its pclk flops, then the lockup latch. Its
       scan_in link is 108.1 um with two relays. The shift test passes, and
       shift timing keeps +161.6 ps of setup and +7.1 ps of hold.
S4     The checksums are recorded (Run 18 record, section 8). A rebuild of
       ``170c172`` from a clean checkout into a second empty folder on the
       same machine gave the same DEF, database, netlist and date-zeroed GDS
       sums, with SIGNOFF PASS (30 passed) and MAKE SIGNOFF PASS.
S5     The spare check passes on the final database: all 494 spares are where
       the plan put them, LOCKED and dont_touch. Each of its three bad copies
       fails.
=====  ========================================================================

====================================
5. Review of the release 1.4 plan
====================================

The plan of release 1.4 (a counter clear that keeps its coincident
increment, made in metal only on the spare cells of release 1.3) was
reviewed once against the RTL, netlist, placement and spare check of
release 1.3 and the closing notes of the sign-off command. The review gave
four findings, E1 to E4, which are listed below with their fix and the run
that covers each.

+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+
| No. | Failing case                                 | Severity | Fix                                      | Covered by                   |
+=====+==============================================+==========+==========================================+==============================+
| E1  | The bench already has twelve runs, the most  | serious  | The new check goes into the ``apb`` run  | sign-off of the fix          |
|     | that sign-off's design check accepts. A      |          | of the patched bench. Its negative case  | (design, bench, faults)      |
|     | thirteenth run for the clear in traffic      |          | is a fault of the fix's configuration    |                              |
|     | fails ``design``, so the fix cannot pass.    |          | that restores the release 1.3 rule in    |                              |
|     |                                              |          | the patched copy and must fail bench.    |                              |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+
| E2  | A used spare keeps its name, so "no spares   | serious  | The fix writes a list of used spares.    | spare check and its negative |
|     | off the plan" and "tie nets hold their       |          | The spare check holds every spare to its | case on the fixed database   |
|     | group" fail on the fixed database. The       |          | place, status and dont_touch, and        |                              |
|     | negative case takes its bad copies from      |          | exempts the used ones only from the tie  |                              |
|     | group g0_0, which the fix will likely use,   |          | and open-output items. Bad copies come   |                              |
|     | so it stops catching. A DEF round trip turns |          | only from free spares. LOCKED and        |                              |
|     | LOCKED into FIXED and drops dont_touch.      |          | dont_touch are restored after any DEF    |                              |
|     |                                              |          | step.                                    |                              |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+
| E3  | CI names only ``lock,design,bench`` for the  | minor    | CI runs ``lock,design,bench,coverage,``  | CI on the landing of the fix |
|     | fix, so the patched ``reg_block`` gets no    |          | ``mutants`` for both configurations      |                              |
|     | coverage or mutant run in CI.                |          | after the patch is applied.              |                              |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+
| E4  | The counter flops are SDFHx1 after scan      | minor    | Flops are found by register name and D   | equiv of the fix against the |
|     | replacement, so a query by cell type finds   |          | pin. The clear alone is built as         | resynthesized RTL, reset     |
|     | none. The term at each counter's D gates is  |          | NOR2(term, rst), or its equal, one per   | runs of the patched bench on |
|     | low on reset as well as on clear, so its     |          | counter.                                 | both netlists                |
|     | inverse taken as the clear loads the         |          |                                          |                              |
|     | increment at a reset edge, where the RTL     |          |                                          |                              |
|     | gives 0, and ``equiv`` fails.                |          |                                          |                              |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+

The results of run 19 for each finding are listed below. The fix itself is
not closed (Run 19 record).

=====  ========================================================================
No.    Result in run 19
=====  ========================================================================
E1     The clear-in-traffic check is part of the ``apb`` run of the patched
       bench, which keeps twelve runs. ``design`` and ``bench`` pass on the
       fix, and the fault ``old_counter_rule`` fails ``bench`` on the ``apb``
       run: "BOUNCE_COUNT_3 read 1473 and its clears since the reset returned
       633, sum 2106, against 2108 events counted: 2 events lost".
E2     The fix writes 104 used spares. The spare check passes on the fixed
       database with every spare where the plan put it, LOCKED and
       dont_touch, and its three bad copies, drawn from free spares, each
       fail. No DEF step is used, so no status is restored.
E3     CI runs ``lock,design,bench,coverage,mutants`` for both
       configurations. On this machine the fix's five checks took 187 s of
       a 12.4 minute CI run (bench 33 s, coverage 35 s, mutants 115 s).
E4     Flops are found by register name and D pin. Each clear is NAND2(C,
       rst_n), and ``rtl`` and ``gatesim`` (24 runs on both netlists) pass
       on the fix. ``equiv`` left one point undecided, a macro write-data
       input of the data inject queue outside the fix, and so failed.
=====  ========================================================================
