.. ----------------------------------------------------------------------------
.. top_signoff_1.rst  First complete whole sign-off of the top
.. ----------------------------------------------------------------------------

top_signoff_1
=============

The top was placed, routed and finished at commit a56304f on the grid of
top_ir_2, with a buffer on every signal port and the routing stage of
top_timing_1, and the whole sign-off was run on it (``signoff run
signoff/pow_top.toml -j 8 --record``, with the pending list empty). It took
133 minutes and ended in SIGNOFF FAIL, with 27 checks passed and two
failed. Both misses now stand in signoff/pending.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4986 s
           fail rule/M4.W.3: 3773 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (86.54, 47.57) in pow_top, ...
           note: the deck ran on 614 of the die's 3069 windows; --seed draws others
   FAIL  clocks       14 of 16 items passed, 6552 s
           fail port_skew/func/SS/clk: 0.071697 ns (at most 0.05555), u_ingress.g_slice[1].u_queue.g_lane[1].g_entry[1].value[25]$_DFF_P_/CLK at 0.8227, mean 0.751; 7 of 1580 port registers over
           fail port_skew/func/TT/clk: 0.056669 ns (at most 0.05555), ...; 1 of 1580 port registers over
   PASS  slack        42 of 42 items passed, 4519 s
   PASS  electrical   13 of 13 items passed, 4511 s
   PASS  ir           2 of 2 items passed, 6939 s
   figures: power_mw=229.79 period_ns=1.111 setup_slack_ns=0.006933 hold_slack_ns=0.00221

The table gives the main figures.

==================================  ===================  =============
Figure                              Result               Limit
==================================  ===================  =============
setup slack at SS                   +6.9 ps              0
hold slack at FF                    +2.2 ps              0
static drop, VDD (estimate)         3.58 mV (0.57%)      1.6%
static drop, VSS (estimate)         4.08 mV (0.65%)      1.6%
power at SS, lock storm             229.8 mW             --
mutants, all and control            27 of 30, 18 of 20   26, 14
equiv, rtl, lvs, gatesim, bench     pass                 --
port skew at SS                     71.7 ps (7 regs)     55.6 ps
M4.W.3 markers                      3773                 0
==================================  ===================  =============

Every other check passed: lock, size, design, structure, equiv, bench,
rtl, coverage, placement, gatesim, mutants, lvs, power, crossings, grid,
macros, routing, parasitics, corners, electrical, slack, exceptions,
constrained, sdc, ir, levels and goals.

Misses
------

The first M4.W.3 markers lie at (86.5, 47.6) um, within u_slice0's
outline, and are counted in the top's own shapes. Stock blocks have none. They were not read further in this run. Wide
M4 wires of the clock tree's non-default rule, or the new port buffers'
wires, are the likely source, and the check ran on a sample of 614 windows,
so the full count may be higher.

The port-skew miss is on ingress registers of u_slice1's queue, clocked
72 ps after the mean at SS. A likely cause, not yet checked, is that the port
buffers of this run move each port register with its buffer to the pin,
which can put a few of them on late leaves of the tree. Neither miss was mended before this record.

Flat timing
-----------

``make flat-timing`` on the same layout, with each slice's parasitics read
with -path and the flow's one SPEF a level, gave the figures below. Its bad
case (400 ps of setup uncertainty) failed as it must.

.. code-block:: text

   flat timing func_ss: register-to-register setup worst 18.4 ps at u_top_regs.hash_seed[31]$_DFFE_PP_/D
   flat timing func_ff: register-to-register hold worst 10.0 ps at g_rx[2].u_rx_link.in_data[25]$_DFF_P_/SI
   flat timing shift_ff: register-to-register hold worst 10.0 ps at g_rx[2].u_rx_link.in_data[25]$_DFF_P_/SI

Port paths are left to sign-off, because the flat mean clock arrival takes
in the slices' registers. The fast corner reads the same extraction as the
slow one.

IR maps
-------

.. image:: img/top_ir_vdd_3.png

.. image:: img/top_ir_vss_3.png

.. image:: img/top_signoff_1.png

Not run: ``make signoff`` from a clean checkout, which rebuilds both levels
and signs off the slice again.
