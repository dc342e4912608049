.. ----------------------------------------------------------------------------
.. mutants_4.rst  Exact reference model, ready-list order, top survivors
.. ----------------------------------------------------------------------------

mutants_4
=========

The reference model accepted either of two values where a flow's first
sequence number depended on a write-back in the same cycle, and the top bench
gave it a made-up entry for each flow and the descriptor's serial as its slot.
The bench's checks of a wrong entry in a release or a completion asked the
model about entry -1 and could not fire. Commit 5e612ff makes the model as
exact as the interface (sections 6.3 and 8.2) and removes the work-round.

Changes
-------

The model now steps the slice's lookups cycle by cycle. An arrival's lookup is
the cycle of its req_credit, a completion's the cycle before its cpl_credit.
A miss reads the lock-table row as every retire decided before that cycle left
it, including a write-back in the same cycle. An entry is given back at its
write-back, and a new flow can take it only from two cycles later. Sequence
numbers and entries are compared exactly at the slice. Behind the top, where
dsp_seq is not connected, the model checks the sideband's entry and slot
against flows that still hold them, and that an atomic descriptor's slot is 0.

The top bench's full_tables run ends with a phase that checks the ready list's
order for atomic descriptors in all eight slices at once, as the slice bench
does: two held flows with a waiter each, four ordered fillers that take the
dispatch credits, then six descriptors that become ready 80 cycles apart and
one arrival after the clusters return. Each slice must dispatch them in the
order in which they became ready.

The top bench's fail() printed BENCH FAIL but raised no error, so the
simulator exited 0 and ``make sim-top`` could not fail on a check of the
bench. It now raises one, and on a broken copy of the RTL the exit code went
from 0 to 1. Earlier records that give ``make sim-top`` as passing were read
from its printed lines, not from its exit code.

Seen failing
------------

Each new check was run on a broken copy (never committed) and failed.

=============================================  ===========================================
Broken copy                                    Result
=============================================  ===========================================
model ignores the stored row                   7 of 8 slice runs fail
model without the write-back bypass            collisions and model_cases fail
model gives entries back 5 cycles late         slice runs fail on the entry taken
model never retires a release in its lookup    8 of 8 slice runs fail
model retires the highest idle entry first     4 slice runs fail
RTL without the lock-table row bypass          collisions fails (seq 11, expected 0),
                                               where the old model passed it
top bench passes a wrong entry, a wrong slot,  lock_storm fails on each
or slot 3 for an atomic descriptor
RTL links a woken waiter at the ready list's   full_tables fails in all 8 slices
head
=============================================  ===========================================

Results
-------

Sign-off's lock, design, bench, coverage and mutants checks passed at both
levels with the new files (``signoff run ... --only
lock,design,bench,coverage,mutants -j 4``), and ``make sim-top`` (7 runs) and
``make sim-slice`` (8 runs) passed.

========================  ================  ================
Figure                    pow_slice         pow_top
========================  ================  ================
mutants, all (of 30)      28                27
mutants, control (of 20)  17                18
line coverage             100% (461)        99.3% (1,196 of 1,204)
branch coverage           100% (200)        99.3% (454 of 457)
RTL simulation            5.7 s             29.1 s
========================  ================  ================

The figures equal those before the change, on the same draw.

Top survivors
-------------

Survivors 2, 6 and 26 were each applied by hand to a copy of the top and
simulated beside the RTL through the bench's seven runs, comparing every
output in every clk cycle.

- 2 (u_link_scheduler.count cleared by its reset branch in every cycle): the
  next assignment, enabled by the synchronized rst_n, overrides it whenever
  the reset is released, so the next state is the RTL's in every cycle once
  the reset is known. No output differed. Equivalent.
- 6 (bit 23 of u_slice4's retire key inverted into the lock table): this is
  the kind bit of the stored tag. It changes only the sequence number with
  which a returning flow starts, which reaches dsp_seq alone, and the top
  leaves dsp_seq unconnected. No output differed, while slice 4's dsp_seq
  differed 714 times in lock_storm. The slice bench kills the same fault
  (7 of 8 runs fail). Equivalent at the top's ports.
- 26 (u_slice7's work-queue read enable held at 1): the extra reads change
  neither the memory nor the data in the one cycle that uses it. No output
  differed where both copies were known. In four-state simulation the bench's
  RAM model turns its array to X when enabled with an unknown address, and
  the mutant then shows X on tx_data (98 samples in lock_storm); sign-off's
  mutant simulation is two-state and does not see it. Equivalent for a real
  RAM.

Survivors 91 and 94 stand as runs/mutants_3.rst describes them. All five stay
listed as survivors.

Weaknesses
----------

- The model's order of retires (the lowest idle entry, one in each
  completion slot, a retiring release first) is the RTL's choice, which the
  interface does not fix.
- At the top, sequence numbers cannot be checked, and the model cannot tell
  whether an entry was given back a few cycles early or late.
- The csr run's checks of a bad release and a bad completion now use real
  entries, but they were not seen to fail.
- The new full_tables phase was not run in gate simulation by the project;
  sign-off's gatesim check runs the bench on the netlists.
- Slice survivor 109 (a hit held at 1) may yield to an exact count of CAM
  entries; this was not tried.
