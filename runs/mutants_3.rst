.. ----------------------------------------------------------------------------
.. mutants_3.rst  Top survivors 91 and 94 examined
.. ----------------------------------------------------------------------------

mutants_3
=========

After mutants_2 the top's mutant check still left two survivors in control
logic, 91 and 94. ``signoff run signoff/pow_top.toml --only
lock,design,bench,coverage,mutants -j 3`` at commit ae84efa placed them as
below.

.. code-block:: text

   note: survivor 91 (control): rtl/slice/pow_slice_csr.sv:111: u_slice0.u_csr.completions[17] stuck at 0 (Yosys's $dff, pin Q, bit 17 of 32)
   note: survivor 94 (control): rtl/slice/pow_slice_lists.sv:268: u_slice7.u_dispatch.ready_go stuck at 1 as the condition of 'if (ready_go) begin', in the logic of u_slice7.u_lists.ready_tag_q

No check was added to the bench. Survivor 94 changes no output of the top,
and survivor 91 needs a run several times longer than the whole bench. The
figures below are therefore those of mutants_2, measured again on the same
draw, RTL and bench.

==========================  ============  ============
Figure                      mutants_2     mutants_3
==========================  ============  ============
all modules (of 30)         27            27
control logic (of 20)       18            18
line coverage               99.3%         99.3%
branch coverage             99.3%         99.3%
RTL simulation              28.2 s        26.2 s
simulated cycles            39,595        39,595
mutant check                634 s         1,157 s
==========================  ============  ============

The mutant check ran with three jobs beside other long runs on the machine,
which explains its longer time.

Survivors examined
------------------

==========  =====================================  ==========================================
Survivor    Change                                 Outcome
==========  =====================================  ==========================================
94          u_slice7's ready-list dispatch tag     no output changes, so no test can catch it
            register loads in every cycle
91          bit 17 of slice 0's COMPLETIONS        needs 131,072 ordered completions in one
            counter held at 0                      slice, at least 262,144 clk cycles
==========  =====================================  ==========================================

Survivor 94 loads the tag of the descriptor leaving the ready list in every
cycle, where the RTL loads it only when a ready-list dispatch starts in an
even cycle. The register is read only in the odd cycle that follows such a
start, for the reorder slot that the descriptor carries on dsp\_ and for
freeing its work-queue tag. In that cycle it holds the same value with or
without the mutant, and its value in any other cycle is not used. The mutant
is therefore equivalent from any start that both designs share. The check's
proof did not finish on a design of this size, so the mutant counts as a
survivor.

To confirm this, a copy of the RTL with the mutant applied by hand in
u_slice7 was simulated in lockstep beside the RTL under the bench's seven
runs, and every output of the two tops was compared in every clk cycle. The
register differed in 15,052 cycles and no output differed.

====================  ======================  =====================  ================
Run                   Ready-list dispatches   Cycles with the tag    Output samples
                      in u_slice7             register different     different
====================  ======================  =====================  ================
lock_storm            421                     4,728                  0
hot_slice             0                       0                      0
egress_backpressure   50                      309                    0
csr                   32                      3,827                  0
full_tables           624                     4,730                  0
resets                55                      1,033                  0
random_start          19                      425                    0
====================  ======================  =====================  ================

The draw may take the CAM-entry register of the same block as part of the
mutant, so a second copy loaded both registers in every cycle. It gave the
same result. The comparison was seen to fail on a third copy whose ready-list
entry had bit 0 inverted, with 53,964 differing output samples in lock_storm
and 1,964 in full_tables.

Survivor 91 holds bit 17 of slice 0's COMPLETIONS counter at 0, so the
counter reads correctly until it reaches 131,072. A slice takes completions
only in odd cycles, which puts the count at least 262,144 clk cycles away. A
trial run outside the bench sent 20,000 ordered descriptors to slice 0 with
service times of 1 to 3 cycles. It took 60,067 cycles and 22.0 s, which is
0.33 completions a cycle at 2,725 cycles a second. A check for bit 17 would
then add about 96 s at the slice's full completion rate and about 144 s at
the rate reached, against 26 s for all seven runs now. The mutant runs and
the netlist simulations would repeat it, and the bench's descriptor records
hold only 65,536 entries. The check was left out.

Survivors
---------

These survivors remain and are listed, not hidden:

- 2, the link scheduler's count reset stuck at 1, unchanged from mutants_2.
- 6, the lock table's write data bit 23 inverted in u_slice4, unchanged from
  mutants_2.
- 26, u_slice7's work-queue chip enable stuck at 1, unchanged from mutants_2.
- control 91, bit 17 of slice 0's completion counter, too long to reach.
- control 94, the ready-list tag register's enable in u_slice7, which no
  output shows.

A gap was seen and not closed. The top bench checks the dispatch order of
each slice for ordered descriptors only. The order of the ready list for
atomic descriptors, and the rule that a returned credit serves the head of
the ready list before a new arrival, are not checked at the top. Such a
check would not catch survivor 94. The mutant check was not run again after
this record, because no file that it reads was changed.
