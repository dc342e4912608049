.. ----------------------------------------------------------------------------
.. top_buffers_1.rst  The top's timing-repair buffers by class
.. ----------------------------------------------------------------------------

top_buffers_1
=============

The top of commit 6b733bf carried 55,267 timing-repair cells among its own
standard cells. ``scripts/count_buffers.py`` counts the buffers and inverters
of a netlist by the prefix that each repair step gives its instances, and the
classes were traced to four causes. Each was fixed where it arose, and each
fix was judged at the routed stage of the top before it went in. Commit
4571edd holds all four, and the layout below was built at c0056c6, whose
stages run the same flow.

Classes before and after
------------------------

The table below counts the final netlists of the top at 6b733bf
(top_signoff_4's layout) and at c0056c6 (the layout of slice_signoff_4 and
top_signoff_5).

=====================  ==========  ==========
Class                  6b733bf     c0056c6
=====================  ==========  ==========
hold                   16,705      8,661
hold ECO               167         0
slew and load          26,984      5,721
long wire              139         0
setup rebuffering      11,230      8,888
setup remapping        42          83
timing repair, total   55,267      23,353
clock tree             2,365       2,317
clock delay            31          53
port                   1,082       1,396
=====================  ==========  ==========

Of the 8,888 setup rebuffering cells at c0056c6, 8,103 are inverters, and of
the 8,661 hold cells 8,059 are the kit's delay cells (HB1xp67 to HB4xp67).

Causes and fixes
----------------

Slew and load. The router's own repair buffers nets into and over hardened
blocks against crosstalk unless told otherwise. In the route stage it
reported 20,497 such nets (RSZ-9972) and put 22,896 buffers on them, and
1,346 more in the second repair. Sign-off sets no noise limit, so the tool's
hook turns these cures off (``tools/pnr_hooks.tcl``). Only the slew, load and
wire-length repairs stay, which put 55 buffers on 39 nets in the route stage.

Hold between the slices and the top. With the hold buffers taken out of the
tree stage's database, 5,971 endpoints missed hold at FF. The slices' output
registers launched up to 43 ps before the dispatch and egress queues
captured (3,643 dispatch and 608 egress endpoints, 21 ps short on average),
while every path into a slice kept at least 48 ps of hold at FF and every
path out of one at least 230 ps of setup at SS. The tree stage now delays
each slice's clock pin by 30 ps at FF behind two buffers (29.7 to 31.9 ps,
specification, section 6.3).

Hold at the inputs. The port registers clock up to 100 ps after the
reference register at SS, because the tree reaches the strips late and
their gated branches later still, and the inputs' minimum delay is 0. An
input such as clu1_rx_data[7] needed 84 ps of hold at SS before repair,
which took nine BUFx2. Hold repair now pads with the kit's delay cells:
repeated on the same tree stage database, it put in 4,414 cells where it had
put 9,491 buffers, for the same worst hold slack (+6.5 and +6.4 ps).

Setup rebuffering. The timing-driven pass of global placement buffered and
sized for the ideal clocks on a rough placement (18,284 buffers), and the
tree stage's setup repair took 8,133 of them out again. The pass now weights
nets by slack and changes no cell.

Steps at the routed stage
-------------------------

Each step below was routed from the same tree or placement databases with
the changes named, and read at the end of the route stage (extracted wires,
the flow's own timing). The last row is the full build.

============================================  ==========  ============  ===========
Step                                          Repair      Setup at SS   Hold at FF
============================================  ==========  ============  ===========
6b733bf (route stage)                         56,140      +23.4 ps      +10.0 ps
crosstalk cures off                           32,603      +57.0 ps      +10.3 ps
and slice clock pins later by 30 to 45 ps     32,042      +36.9 ps      +10.5 ps
and placement without cell changes            28,935      +12.2 ps      +10.1 ps
and delay cells for hold (c0056c6)            23,353      +15.4 ps      +13.2 ps
============================================  ==========  ============  ===========

The first step's repair figure is the tool's own count of the stage, the
others count the routed netlist with ``scripts/count_buffers.py``. The slice
clock delay was first set by whole buffers (30 to 45 ps), then to within half
a buffer of 30 ps. No step left a router violation or a port register more
than 30 ps from the mean at SS.

What was left
-------------

The aim is at most 20,000 timing-repair cells. 23,353 remain, and three
classes hold them.

- Setup rebuffering (8,888): the tree stage's setup repair starts from
  -302 ps at SS (the parser inputs into the hash and pair_key registers and
  the CSR request paths) and inserts 7,727 buffers and inverters.
- Hold (8,661): the inputs' registers stand late against the reference
  register (above), and scan links between registers of different gated
  branches take about 2,200.
- Slew and load (5,721): high-fanout nets in the strips, repaired at
  placement.

The next attempt is to clock the hold-limited input registers early, which
the port registers' skew limit at sign-off (5% of the period around their
mean) bounds.
