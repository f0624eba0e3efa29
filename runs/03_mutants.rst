###########################
Run 4: mutants and coverage
###########################

1. Results
==========

Sign-off's mutant check (``signoff run --only mutants``) draws 30 mutants over
all modules and 20 more in control logic. Before the bench was extended, the
first draw left four survivors: the reset value of ``req_seen`` in the
register block, the reset of a reservation's ``here`` flag, the reset value of
the hold search's ``search_go``, and the clear decode of counter 2. The bench
then gained checks of ``apb_prdata`` in every cycle, counter clears by index
bit, reservations in both directions of every class, a hold sweep over every
16-slot group, and all 256 syndromes in the ECC run.

The table below gives the results after those changes, for three draws.

======  ===============  ==============  =============================
Draw    All modules      Control logic   Survivors
======  ===============  ==============  =============================
seed 1  29 of 30 caught  20 of 20        22
seed 2  30 of 30         20 of 20        none
seed 3  28 of 30         20 of 20        3, 9
======  ===============  ==============  =============================

Coverage is 100% of 418 lines and 185 branches over the 12 runs, which take
1.5 s of simulation together.

2. Survivors left
=================

Three mutants survive, and no test is added for them.

* Seed 1, number 22 (``search_go`` reset to 1 in ``slot_hold``): the waiting
  bits are 0 in the two cycles after reset, so the spurious search finds no
  slot, and no starved bounce can happen before ``STOP_ID`` has been written.
  No output can differ.
* Seed 3, number 3 (``corrected_q`` without reset in the data receive path): a
  stale count reaches ``ECC_CORRECTED`` only if the internal reset lasts one
  cycle, which the minimum ``rst_n`` length of 64 cycles rules out.
* Seed 3, number 9 (write clock of a data receive macro inverted): write
  enable, address and data come from flops, so the word is stored half a
  cycle early. That shows only if an address is read on the edge that writes
  it, which the free count never allows.

These are arguments from the RTL, not proofs by the tool, which left them
undecided.
