.. ----------------------------------------------------------------------------
.. top_buffers_2.rst  Top repair cells by class, second round
.. ----------------------------------------------------------------------------

top_buffers_2
=============

Release 1.0 left 23,353 timing-repair cells in the top beside its 45,458
synthesized cells (top_buffers_1). This round read each class at its cause
on a rebuild of the release-1.0 layout, judged each change at the routed
stage, and kept three. ``scripts/count_buffers.py`` counts the classes and,
from commit 82b50f0 on, all standard cells of a netlist with taps and
fillers left out. The release-1.0 flow rebuilt at commit a8d134f gave the
release's netlists again (23,353 repair cells, 72,490 standard cells in the
final top).

Classes and their causes
------------------------

Setup rebuffering. In the tree stage the first row of setup repair, which
only sizes, took the worst slack from -358.3 ps to +40.2 ps with no
endpoint left failing. The buffering rows that followed put in 8,946
buffers and took out 4,966 on nets that met, and the stage ended at
+15.8 ps. The start lies on the reset distribution (u_reset.east_stage[2]
to u_link_scheduler.enable[0]), whose loads span the column, not on the
parser inputs. The repair reads placed wires, which synthesis does not see,
so the gap between synthesis and the layout is wire delay on nets that run
the length of the column. The tool's options that should hold buffering back
(``-skip_buffering``, a move list without buffering, a negative setup
margin) still let these rows through, and only ``-skip_buffering`` together
with ``-skip_buffer_removal`` stopped them. Setup is now repaired by sizing
first at the tree and route stages, and buffered only where sizing leaves a
miss (``repair_setup_by_sizing``). ``-few_cells`` left the tree stage's
misses untouched and was not taken.

Hold. Hold repair on estimated wires puts cells in against skew that
routing does not keep. On a routed top, a pair of hold cells on the
dispatch input u_slice0/dsp_desc[34] stood 17 ps clear of need at FF and
59 ps at SS without them. The tree stage now mends only misses beyond
-15 ps, and the routed repair, on extracted wires with 10 ps in hand, mends
the rest. Scan links between two clock leaves needed hold cells where the
capturing leaf came later than the launching one. The leaves of each chain
segment are now ordered from the latest clock arrival at FF to the earliest.
On the same placement, in a run that also changed setup repair, hold cells
ending at scan inputs fell from 1,841 to 1,227.

Slew and load. Placement's repair buffers 5,387 nets (10,472 buffers), of
which 3,209 roots carry 1.8 buffers each on average. These are long wires
from the slices' outputs, the dispatch queues and the port pins across the
column, and scan_en (672 buffers), not high-fanout nets in the strips, so no
structure at synthesis was added. With sizing first these buffers stay where
the tree stage's rebuffering used to replace them, and the class grows.

csr_clk's delay chain. The chain at the csr_clk pin balances the two mean
latencies at SS within one buffer. At release 1.0 it held 25 buffers, with
csr_clk 7.0 ps ahead of clk at SS and 1.6 ps at FF on placed wires. With the
slice views of this round it holds 27, 1.5 ps ahead at SS and 2.4 ps at FF.
csr_clk has its own pin, so no branch of clk's tree can carry it, and the
chain stays.

Steps at the routed stage
-------------------------

Each step was built from the same placement with the flow's threads at 8
and read at the end of the route stage (the routed netlist, the flow's own
extraction and timing). Steps from F1 on read the slice's views built on
sign-off's extraction (runs/views_2.rst), and F1 to F5 order the scan
leaves by arrival.

========================================================  ======  =========  =========  ========
Step                                                      Repair  Setup      Hold       Cells
========================================================  ======  =========  =========  ========
Release-1.0 flow, rebuilt                                 23,353  +15.4 ps   +13.2 ps   72,490
Sizing only at the tree and route stages (E1)             20,945  +30.7 ps   +12.6 ps   --
F1: sizing first, input registers a stage earlier (H1)    22,137  +68.4 ps   +11.0 ps   71,579
F2: as F1 without H1                                      21,882  +21.3 ps   +13.4 ps   71,426
F4: as F2 with the route stage's full repair              22,690  +13.1 ps   +13.5 ps   72,197
F5: as F2 with tree-stage hold beyond -15 ps              18,893  +37.3 ps   +13.3 ps   68,245
ef84c91: F5 on the slice views of 5a2e6d4                 19,370  +21.2 ps   +11.1 ps   68,701
========================================================  ======  =========  =========  ========

The cells column counts the routed netlist, except the first row, which
counts the final one. H1 moved 951 input registers, which stood 40.7 to
54.2 ps after the mean at SS, behind leaf buffers of their own one level up.
Routing put some of them 81.6 ps ahead of the mean, and after the route
stage's balancing the port registers spread from -66.4 to +66.6 ps, beyond
the 55.6 ps that sign-off allows, so H1 was dropped.

Classes before and after
------------------------

The table below counts the final netlists of the release-1.0 top and of the
top of commit 4914c03, which adds the hold ECO of top_slack_6 to ef84c91.

=====================  ===========  ==========
Class                  Release 1.0  4914c03
=====================  ===========  ==========
hold                   8,661        8,534
hold ECO               0            41
slew and load          5,721        10,737
setup rebuffering      8,888        0
setup remapping        83           99
timing repair, total   23,353       19,411
clock tree             2,317        2,351
clock delay            53           47
port                   1,396        1,521
standard cells         72,490       68,742
=====================  ===========  ==========

The final top of 4914c03, from its DEF (the flow's picture), is below.

.. image:: img/top_buffers_2.png
   :width: 160

The standard cells' area rose from 12,985 to 13,242 um2, because the slew
buffers that now stay are larger than the inverter pairs that used to
replace them (timing-repair cells 2,132 um2 against 1,939 um2).

Power
-----

Sign-off's power check of the lock storm at SS gave the top's own cells
30.14 mW at 4914c03 (signoff_all_3) against 28.35 mW at release 1.0, whose
figure a run of ``signoff run signoff/pow_top.toml --only power`` at dba0373
on the rebuilt release layout gave again. The table splits both by the
instance names of sign-off's per-instance table.

======================  ===========  ==========
Cells                   Release 1.0  4914c03
======================  ===========  ==========
flip-flops              9.53 mW      9.58 mW
slew and rebuffering    9.19 mW      10.22 mW
synthesized logic       3.87 mW      4.50 mW
clock buffers           4.70 mW      4.85 mW
hold                    0.58 mW      0.49 mW
ports                   0.42 mW      0.42 mW
clock gates             0.07 mW      0.07 mW
total                   28.35 mW     30.14 mW
======================  ===========  ==========

Sizing first keeps the placement's slew buffers on the long nets, where the
tree stage's rebuffering used to put smaller inverter pairs, and it sizes
up logic cells to meet setup without buffers. Both cost switching power, so
the cells saved cost 1.79 mW, and the aim of less power than release 1.0 is
missed by this round.

Not carried forward
-------------------

Moving the flow hash behind the pair register (the tag combined with the
seed on the way in, the xorshift after the register) passed all seven top
bench runs and synthesized to 45,463 cells. A first trial, with setup
repair held to sizing alone, started the tree stage from -654 ps on the
reset distribution and was stopped. On the flow of 4914c03, run with 6
threads beside a sign-off run and so not comparable byte for byte, the same
netlist reached the routed stage with 14,983 timing-repair cells (hold
3,524, slew and load 11,402), 64,434 standard cells, setup +11.1 ps and hold
+10.0 ps. The saving lies almost wholly on the dispatch queues' data pins
(1,046 hold cells against 3,271 at ef84c91) and the egress queues', which the
hash does not touch. It comes from a different placement and tree, and it
shows how far the queues' hold depends on where their gated branches end.
Equivalence, scan shift and sign-off were not run on it, and it is not in
the flow. Clocking the input registers early stays open, as does the
dispatch queues' hold, whose gated branches end up to 59 ps apart at FF.
