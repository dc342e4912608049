.. ----------------------------------------------------------------------------
.. top_signoff_4.rst  Whole sign-off of the top with the hold ECO, SIGNOFF FAIL
..                    on levels alone
.. ----------------------------------------------------------------------------

top_signoff_4
=============

The top of run top_eco_1 (commit 6b733bf: scan chains by clock leaf and the
hold ECO) was signed off alone with ``signoff run signoff/pow_top.toml -j 8
--record``, in the working build rather than a clean clone. The run took
8,653 s to its last check and ended in SIGNOFF FAIL, with 28 checks passed
and one failed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 4492 s
   PASS  electrical   13 of 13 items passed, 4489 s
   PASS  power        4 of 4 items passed, 4907 s
           note: the power of pow_slice is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  drc          3 of 3 items passed, 6768 s
           note: the deck ran on 614 of the die's 3069 windows; --seed draws others
   PASS  clocks       16 of 16 items passed, 7587 s
   PASS  ir           2 of 2 items passed, 8653 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail pow_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL pow_top (not signed off): 28 passed; failed: levels

Why levels failed
-----------------

Commit 6b733bf changed ``flow/lib/scan.tcl``, which every slice stage reads,
so make ran the slice's stages again. They gave the same database and DEF
byte for byte, but the GDS writer stamps the time into the file, so the
slice's GDS got new bytes. No sign-off run of the slice had judged that file,
and the working build had no slice run in ``build/signoff`` at all (the
slice's PASS of signoff_all_1 lies in that run's clean clone).

The same gap took the slices out of the top's power: without a slice run
of its own, each slice drew only what its Liberty states, which is nothing.
This run's 33.2 mW and its static drop of 0.64% VDD and 0.70% VSS
(4.00 and 4.38 mV, worst at the east edge near y = 517 um) are those of the
top's own cells alone, not the workload's full draw, and decide nothing
about the grid.

Figures of the top's own cells
------------------------------

==================================  ===================  ===================  =============
Figure                              top_signoff_3        top_signoff_4        Limit
==================================  ===================  ===================  =============
port skew at SS, clk                33.3 ps              29.8 ps              55.6 ps
setup slack at SS                   +12.7 ps             +19.6 ps             0
hold slack at FF                    +2.3 ps              +9.9 ps              0
hold slack at TT, SS                --                   +17.9, +23.0 ps      0
cell area (sign-off)                19,004 um2           15,750 um2           --
wire length                         2,136,060 um         1,702,132 um         --
placed cells                        --                   104,204              --
==================================  ===================  ===================  =============

The top's own cells drew 33.2 mW at SS here (clock 4.7 mW, leakage
1.6 mW). top_scan_order_1 read 32.9 mW for the layout before the ECO.

Levels, power and IR after slice_signoff_3
------------------------------------------

Once slice_signoff_3 had judged the slice's GDS in ``build/signoff``,
``signoff run signoff/pow_top.toml --only levels,power,ir -j 8`` (own
output folder) ran on the same top files and passed all three:

.. code-block:: text

   PASS  power        4 of 4 items passed, 653 s
           note: each pow_slice counts with the 24.24 mW of its own run
   PASS  ir           2 of 2 items passed, 1861 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=227.12
   SIGNOFF PARTIAL pow_top (not signed off): 3 passed

With the eight slices the workload draws 227.1 mW at SS (229.7 mW in
top_signoff_3). The static drop is 0.65% VDD (4.08 mV) and 0.70% VSS
(4.43 mV), against the top's share of 1.6% (estimate), worst at the east edge
near y = 517 um among the top's own cells, as without the slices: the slices'
current enters the grid over their own area and lifts the drop in the side
strips little. The maps below come from this run's voltage files
(``make ir-maps`` with IR_RESULTS pointing at it).

On the same build, ``make checks`` passed (scan shift through all 16 chains
of 8,016 to 8,018 flip-flops, reset-X, SLVT 9.1% of the final netlist,
channels 11.34 um), and ``make flat-timing`` (both netlists, the flow's final
parasitics) passed between registers: setup +24.2 ps at SS, hold +10.2 ps at
FF. Over paths with ports it read setup -7.1 ps and hold -15.9 ps, with the
port budgets counted from the mean over all registers, the slices' included;
the script reports those and leaves them to sign-off.

No single whole run has signed off this top: the whole run failed levels,
and the follow-up ran three checks. A whole run on the same files is the
next step.

.. image:: img/top_eco_1.png
.. image:: img/top_ir_vdd_5.png
.. image:: img/top_ir_vss_5.png
