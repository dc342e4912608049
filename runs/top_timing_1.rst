.. ----------------------------------------------------------------------------
.. top_timing_1.rst  Top repair on the cluster inputs, scan enable and hold
.. ----------------------------------------------------------------------------

top_timing_1
============

The top of top_route_1 was taken again from its placement through the
clock tree, routing, fill and GDS, with a changed routing stage, to clear
the setup miss on the cluster receive inputs and the slew miss on scan_en,
and to cut the hold buffers. The placement, the clock tree stage and the
slice are those of top_route_1. The run used commit 7acf55a, on the grid of
top_route_1, with the flow/pow_top/route.tcl that was then committed as
bcec986. Sign-off was run on the result with
``--only timing`` and ``--only rtl``.

Cluster inputs
--------------

The port budgets count from the register nearest the mean clock arrival,
and an input delay with a reference pin gets no credit for the clock path
that it shares with the capture register. Hold then sets the early arrival
of the reference against the late arrival of the receive register, so the
5% derates on both latencies, the 8 ps of uncertainty and the hold time
must be met by the input path alone, behind a minimum input delay of 0.
The receive registers are not late. That of ``clu3_rx_data[52]`` sits at
the FF mean (401 ps), and its path asks for about 65 ps at FF and 112 ps at
SS. The table gives that path through the stages of top_route_1, on the
flow's own parasitics.

=====================================  =========  =========  ==========  =======
Step                                   Hold FF    Hold SS    Setup SS    Buffers
=====================================  =========  =========  ==========  =======
tree built, before repair              -59.5      -107.5     +350.3      0
after hold repair at the tree          +39.3      +94.9      +110.8      8
routed, after all repair               +74.5      --         +17.4       11
sign-off                               +88.5      --         -3.7        11
=====================================  =========  =========  ==========  =======

The repair at the tree put in 8 buffers where each corner asks for about
6, and left about 110 ps of setup. The routing stage added 3 more. On
global routes the clock tree reads much later than it does on placed or
extracted wires (the mean latency at SS is 719 ps placed, 790 ps on global
routes and 692 ps extracted, at FF 417, 466 and 401 ps), and the receive
registers move later against the reference with it. Hold repair on those
routes put in 17,746 buffers over the design, against skew that the routed
tree does not have, and kept only the flow's setup limit of 0 on the
inputs. Sign-off, which picks the reference nearest the mean of each corner
alone, read these paths 21 ps later than the flow did.

The routing stage now counts the port budgets again on placed wires when it
opens, so that its reference is the tree stage's and not one taken before
any wire was estimated. Hold before detailed routing is repaired on placed
wires, with 30 ps of setup in hand. The repairs of the routing stage keep
10 ps of setup beyond the constraints' 33 ps of uncertainty, and the
routed repair aims at 10 ps of hold, 5 ps more than before, because
sign-off read hold on paths from the slices' outputs up to 8 ps below the
flow at FF on a trial layout.

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 25.645, total 0.000, hold slack -8.953, pins at or over limits 100.
   [INFO RCX-0911] Round 2 kept: setup slack 23.298, total 0.000, hold slack 10.019, pins at or over limits 0.

Both lines count setup against 43 ps of uncertainty. ``clu3_rx_data[52]``
keeps the 8 buffers of the tree stage, and the flow reads it at +99.9 ps of
setup at SS and +48.3 ps of hold at FF. The worst cluster input is
``clu0_rx_data[46]`` at +59.0 ps.

Scan enable
-----------

repair_design leaves the nets of a port under case analysis as they are,
and both modes hold scan_en constant, so its tree was never repaired for
slew. The routing stage now lifts the case analysis for one more
repair_design after the first, which rebuilt the tree with 1,614 buffers on
1,491 nets, and sets it again for timing repair. The flow then reads no
slew miss at SS, with scan_en held or free.

Free-core counts
----------------

The rtl check on this layout stops before it compares anything, because
``u_slice*/scan_in*`` under [[inserted]] ports names no port of the final
netlist:

.. code-block:: text

   OPEN  rtl          0 of 1 items passed, 92 s
           error run: [[inserted]] ports: u_slice*/scan_in* matches no port of the final netlist

To see whether the 16 ``u_top_regs.free_count`` registers stay undecided,
the check was also run from a copy of the configuration under build/ that
lists only ``scan_in*`` and ``scan_out*``, as top_route_1 did. They stay
undecided, on this layout and on the placed netlist, before any timing
repair:

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 198 s
           error registers: 16 of 22172 registers' next states are undecided, with differences elsewhere: u_top_regs.free_count[0], ...
           fail macros: 64 of 2920 macro inputs differ from the RTL: u_slice7/scan_in[0], ...

The tree stage does rebuild those cones (two of the 125 synthesized gates
become five new ones). A trial that kept every gate of the cones through
all repair gave the same 16 undecided registers, so that change was not
kept. The registers sum twelve free flags of a cluster into four bits, and
synthesis maps the sum to full adders, which the proof leaves undecided
against the RTL's loop. The check escalates them to an error because the
64 slice scan inputs differ, and those differ on purpose, since the top's
chains run through the slices.

The configuration was then changed to hold ``u_slice*/scan_in*`` at 0
under [[inserted]] hold, as the RTL ties them, in place of listing them as
ports (commit 0678f9b). With no difference left at the slices, the check
rests the 16 registers on its random runs. On the rebuilt top 6 of its 7
items passed in 110 s, and the seventh failed only because the pending row
was still listed, which was then removed.

Hold buffers
------------

The tree stage inserts 21,837 hold buffers as before, most on the scan
path from one flop's QN to the next one's SI. Before detailed routing the
routing stage now inserts 1,012 (404 within setup repair on global routes
and 608 on placed wires) in place of 18,126, and the routed repair 11,169
in place of 2,363, for its higher margin.

Results
-------

``signoff run signoff/pow_top.toml --only timing`` passed slack at every
corner of both modes. Its one slack failure is the pending row, under which
nothing fails any more. Electrical failed on one item that this run did not
touch (below), and sdc on the scan ports' budgets in the functional mode.

.. code-block:: text

   OPEN  electrical   12 of 13 items passed, 1813 s
           fail port_buffers: 68 ports meet logic with no buffer or pad between: axi_arvalid, axi_awvalid, axi_bready, axi_rready, axi_wvalid and 63 more
   FAIL  slack        42 of 43 items passed, 1817 s
           fail pending/*: nothing fails under the pending row pow_top:slack: remove the row
   PASS  clocks       16 of 16 items passed, 3651 s
   FAIL  sdc          19 of 21 items passed, 3651 s
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.4444] ns against the mean clock arrival at SS)
           fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: no [[timing.port]] gives output_ns (the SDC has [0, 0.4444] ns against the mean clock arrival at SS)
   figures: period_ns=1.111 setup_slack_ns=0.034883 hold_slack_ns=0.009408 timed_endpoints=95726

The table gives the figures of top_route_1 and of this run. Flow figures
are the routing stage's on its own extraction, sign-off figures those of
the functional mode.

====================================  ============  ============
Figure                                top_route_1   top_timing_1
====================================  ============  ============
setup WNS at SS, flow (ps)            +7.3          +33.3
setup WNS at SS, sign-off (ps)        -3.7          +34.9
worst cluster input at SS (ps)        -3.7          +46.5
hold at FF, flow (ps)                 +7.7          +10.0
hold at FF, sign-off (ps)             +6.8          +9.4
worst slew at SS, sign-off (ps)       341           140
pins over the slew limit              133           0
hold buffers inserted                 42,326        34,018
cell area (um2)                       209,999       209,388
rtl                                   error         error
====================================  ============  ============

The worst setup end at SS is ``u_slice7/req_desc[17]``, and the worst
hold end at FF is ``g_rx[1].u_rx_link.g_entry[2].value[0]`` on its scan
input. ``clu3_rx_data[52]`` reads +86.4 ps. In the shift mode setup is
+5.37 ns at SS and hold +9.4 ps at FF. The router ended with no violation.

Not checked
-----------

Only timing and rtl were run at sign-off, and electrical only as part of
the timing group. The 68 ports without a buffer meet an AND2 directly
already in the placed netlist of top_route_1, and the scan ports' budgets
come from the constraints, neither of which this run changed, so both
failures stand as they were. Equivalence, gate-level simulation,
crossings, IR, DRC and LVS were not run on this layout, and its GDS was
streamed but not checked. The clock tree stage, and with it the 21,837
hold buffers on the scan chains, was left as it was.
