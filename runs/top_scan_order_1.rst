.. ----------------------------------------------------------------------------
.. top_scan_order_1.rst  Top scan chains ordered by clock leaf, a trial
.. ----------------------------------------------------------------------------

top_scan_order_1
================

The top as built at commit ae84efa carries 96,476 timing-repair buffers
among 144,024 standard cells of its own (fill, taps and slices left out). A
count of each buffer's loads in the final netlist found 23,951 hold buffers
and 9,778 load and slew buffers that end at a flip-flop's scan input. The
chains were ordered by x alone inside a band 61 um tall, so that 19,907 of
the 22,159 links joined flip-flops on different clock leaf nets. Such a link
carries the derate of two separate clock paths, and 17,640 of them had at
least one buffer. Of the 2,220 links inside one leaf, 139 had one.

The trial at commit 920df90 walked each band beside the slices in strips of
12 rows, back and forth, and once the tree was built regrouped the
flip-flops between two fixed points of a chain by the leaf net of their
clock. Setup repair in the clock stage then took out the buffers of 17
ports, which sign-off requires, so a step put them back after each setup
repair. The flow's extraction also took the platform's cut resistances. The
commit after it reverts the trial, because sign-off timing failed on its
layout.

Results
-------

The figures come from the flow's own reports and from counts in the final
netlist. The last two rows come from ``signoff run signoff/pow_top.toml
--only slack,clocks,electrical,equiv,structure,power -j 6``.

=====================================  ================  ======================  ======================
Figure                                 ae84efa           trial, regroup only     trial, 920df90
=====================================  ================  ======================  ======================
links inside one clock leaf            2,220             19,880                  19,880
hold buffers, clock stage              26,731            12,073                  12,069
buffers of the routed repair_design    33,654            22,963                  22,896
timing-repair buffers, final           96,476            56,254                  56,140
their area                             8,036.7 um2       4,712.0 um2             4,739.3 um2
standard cells of the top's own        144,024           104,139                 104,037
design area                            209,927 um2       206,629 um2             206,661 um2
setup and hold, finish stage           +15.3, +10.1 ps   +16.1, +7.7 ps          +25.5, +8.8 ps
port registers from their mean, SS     -25.9..+18.7 ps   -28.3..+24.1 ps         -29.1..+28.5 ps
sign-off slack                         top_signoff_3     hold -0.5 ps, 1 end     hold -7.1 ps, 12 ends
sign-off electrical                    top_signoff_3     3 ports unbuffered      pass
=====================================  ================  ======================  ======================

The strips alone, before the regrouping was written, raised the links inside
one leaf to 5,047 and cut the clock stage's hold buffers only to 24,369.

The regrouped layout drew 32.9 mW in its own cells at SS (the slices were not
counted in that run). A whole run of ae84efa counts each slice at 24.24 mW,
which leaves about 35.9 mW of the 229.8 mW of top_signoff_2 to the top's own
cells.

Sign-off misses
---------------

Every hold miss runs from a parser input to a register behind the clock gate
u_ingress.u_pair_gate:

.. code-block:: text

   fail hold/func/FF: -0.007132 ns (at least 0), prs0_desc[9] to u_ingress.pair_key[0][14]$_DFF_P_/D; 12 of 47182 endpoints miss, by 0.03186 ns in all

The flow timed the same path at +26.1 ps. Sign-off chose another reference
register for the port budgets at FF, whose clock it read at 408.8 ps where
the flow's reference came at 426.9 ps, and read the gated register's clock
at 480.8 ps where the flow read 466.6 ps. The cut resistances did not close
that gap. A third trial took the parser, egress and cluster inputs 30 ps
early in the routing stage's hold repair, and stopped at the stage check,
because it also gave a budget to the cluster inputs that have no load.

What stays open
---------------

The regrouping removes about 40,000 buffers from the top, but it is not in
the flow until the input-port hold gap between the flow and sign-off is
closed. The whole sign-off of ae84efa (top_signoff_3) shows how much hold
that layout keeps on the same paths. The buffers that repair_design adds
after global routing (22,896 in the trial) were not traced to their cause.

The same flow came back at commit 6b733bf with a hold ECO stage from this
run's slack tables (run top_eco_1).
