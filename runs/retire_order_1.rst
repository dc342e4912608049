.. ----------------------------------------------------------------------------
.. retire_order_1.rst  Ordered retires at the pop that empties the list
.. ----------------------------------------------------------------------------

retire_order_1
==============

An ordered flow retired late, and several ordered flows retired in entry
order. The slice's retire section had no lookup that decided an ordered
flow's retire: the flow's entry became idle when egress popped its last
reorder slot, and an idle picker retired idle entries lowest entry first,
after any release that retired in the same slot. The write-back therefore came
at least three cycles after the pop, after an arrival that the pop should
precede, and waiting retires landed in entry order (egress pops run up to one
a cycle, write-backs one every two). The reference model mirrored the same
rule. The rules are in Specification section 1.5, Interface section 8.2 and
Protocol Models section 4 (decision 2) and section 5.5.

Cause and fix
-------------

The pop that empties an ordered flow's reorder list now happens only in an
odd cycle whose completion slot holds no release. It decides the flow's retire
in that slot, as a release that leaves its flow idle does, and the write-back
follows in the next even cycle, where the existing bypass shows it to the
arrival looked up then. The idle picker is removed: a release with no waiter
and a last pop are the only ways an entry becomes idle. The last slot is found
by comparing the popped slot with every open list's tail at once. Completion
writes to the single-port reorder SRAM move to the even cycle after their
slot, which leaves the odd cycles free for last pops; without that move the
saturated rate fell to 0.456 a cycle. Other pops still run up to one a cycle.

The reference model retires an ordered flow in the completion slot of the pop
that empties its list, which it sees on egress two cycles later, and fails a
last pop in an arrival slot or in a slot whose release retires.

Tests
-----

Two slice runs were added (commit aa97364). ordered_retire plays the three
cases below with exact sequence numbers. retire_order is a random run (seed
1905, about 4,300 cycles) with four ordered and two atomic keys on each of
three lock-table rows and egress credits withheld for 60 to 200 cycles at a
time, so that several ordered flows empty their lists while others wait.

================================================  ======================  =====================
Case (keys Q = 0x001233, P = 0x804433)            RTL before              Repaired
================================================  ======================  =====================
A: Q released at 8, P completed at 40, Q at 42    Q dsp_seq 1             Q dsp_seq 0
B: Q released at 43, both return 30 cycles later  P 1, Q 0                P 0, Q 1
B: Q released at 44                               P 1, Q 0                P 0, Q 1
retire_order                                      196 errors, 12 of them  0 errors, 222 retires
                                                  sequence errors         at a pop
================================================  ======================  =====================

The first lines on the RTL before the repair::

    ordered retire A, Q looked up after P's retire: sequence 1, expected 0
    ordered retire B, release in 43, P returning: sequence 1, expected 0
    flow 8d03e7 emptied its reorder list in arrival slot 32

After the repair ``make sim-slice`` passed all ten runs at aa97364, with a
free-lock latency of 6 cycles and a saturated rate of 0.500 a cycle; the top's
lock storm ran at 2.000 a cycle. A throwaway bench also swept Protocol Models
case 5.5 (release of B over cycles 10 to 16): B retires in 13 and C's pop
waits to 15, as the models give.

Unchecked
---------

The model's slot check flags a last pop only where the slot's release also
retires a flow; the RTL holds the pop for any release, as Protocol Models 5.5
says, and no test fails a pop that shares a slot with a release that does not
retire. The model assumes that egr_valid follows the pop by exactly two
cycles.
