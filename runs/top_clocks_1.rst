.. ----------------------------------------------------------------------------
.. top_clocks_1.rst  Port-register balancing without the branch-net moves
.. ----------------------------------------------------------------------------

top_clocks_1
============

signoff_all_3 failed the top's clock-pin slew at TT by 0.5 ps at
u_csr_bus.down_addr[36], a scan chain's head that the route stage's
port-register balancing had moved onto a branch net of the tree at +30.6 ps
after the mean. Sign-off read every port register of that layout within
31.4 ps of its mean, against a band of 55.6 ps (5% of the period). The move
was not needed.

Change (commit ef38216): ``balance_port_registers`` in
``flow/pow_top/route.tcl`` takes a late margin of its own, 45 ps, 10 ps
inside sign-off's band for the difference between the flow's extraction and
sign-off's (the earliest register read 8.5 ps further out at sign-off than in
the flow). Early registers still get a delay buffer beyond 30 ps.

Layout
------

The top was built from the build folder of signoff_all_3 (commit 4914c03)
with the change, at the default of 8 threads. Every stage before the route
stage kept its results by content; the route stage's detailed routing is that
of signoff_all_3, and the balancing step now moved no register (two had moved
before: u_csr_bus.down_addr[36] at +30.6 ps and u_reset.u_core_sync.stage[1]
at +32.2 ps) and put the same five early registers behind delay buffers. The
layout stages took 5 minutes 19 seconds. ``scripts/count_buffers.py`` on the
final netlist gives the figures of top_buffers_2 unchanged: 19,411
timing-repair cells, 68,742 standard cells. The final DEF and GDS are those
that the release run below read (same MD5 sums in both build folders).

.. image:: img/top_clocks_1.png
   :alt: pow_top after the balancing change
   :height: 454

Sign-off checks
---------------

``signoff run signoff/pow_top.toml --only placement,routing,power,slack,clocks,electrical --record -j 7``
on that layout, beside a trial layout's run of the same checks (top_power_1):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 237 s
   PASS  electrical   13 of 13 items passed, 2460 s
   PASS  slack        42 of 42 items passed, 2462 s
   FAIL  clocks       16 of 17 items passed, 4832 s
           fail pending/slew/*/TT: nothing fails under the pending row pow_top:clocks:slew/*/TT: remove the row
   PASS  power        4 of 4 items passed, 5195 s
   FAIL  routing      error rules: openroad exited with -9

- clocks: the worst clock-pin slew at TT is 33.7 ps at
  u_ingress.pair_desc[0][28] (60 ps allowed; 60.5 ps before), the port
  registers of clk lie within 31.3 ps of their mean at SS, 27.6 ps at TT and
  28.9 ps at FF (55.6 ps allowed). The only failing item is the pending row,
  which no longer has a failure under it; it was removed (commit c38cccb).
- slack: setup +33.9 ps at SS, hold +9.5 ps at FF
  (g_dispatch[5].u_queue.g_entry[2].value[79], as in signoff_all_3).
- routing: the rules item's router process was killed (-9) while the two
  runs held most of the machine's memory; the other five items passed. The
  whole release run (signoff_all_4) judged routing on the same layout alone.
- power: the top's own cells draw 30.14 mW in the lock storm. A run of the
  top alone counts no slice power, so its power figure (30.136 mW) is not
  the whole's.

The record wrote eight figures into the clone's runs/signoff.csv. Cell area
(13,241.3 um2), wire length (1.7551 m), setup (+33.9 ps) and hold (+9.5 ps)
were taken into runs/signoff.csv (commit 0cbdf15); the power row keeps
release 1.0's 221.595 mW for the reason above, within the record's 2% of the
223.4 mW that signoff_all_3 read with the slices.
