.. ----------------------------------------------------------------------------
.. signoff_all_6.rst  Release runs of both levels at 2c76496, from an empty build
.. ----------------------------------------------------------------------------

signoff_all_6
=============

``SIGNOFF_SLICE=release SIGNOFF_TOP=release make signoff`` ran from a clean
clone of commit 2c76496 in an empty build folder on a newly provided machine,
so every layout stage, from synthesis to GDS, ran again from the committed
files. The RTL, constraints and flow are release 1.2's (7398a14); the commits
between change benches, scripts and documents only. Both sign-off runs were
release runs (``signoff run --release``: nothing open, every main figure
within 2% of runs/signoff.csv), and both gave SIGNOFF PASS. Every project step
passed. The run took 3 hours 54 minutes; it shared the machine with a ``make
ci`` run (mutants_6) for its first 17 minutes and with the view comparisons
of views_6 later, so its step times are longer than signoff_all_5's.

.. code-block:: text

   == slice_layout: passed in 268 s
   == top_layout: passed in 674 s
   == slice_signoff: passed in 2096 s
   == top_signoff: passed in 11281 s
   == floorplan: passed in 2 s
   == checks: passed in 39 s
   == flat_timing: passed in 334 s
   == ir_maps: passed in 24 s
   signoff: 8 passed, 0 failed

The slice::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pow_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top::

   PASS  mutants      2 of 2 items passed, 1701 s
   PASS  slack        42 of 42 items passed, 5764 s
   PASS  power        4 of 4 items passed, 7733 s
   PASS  drc          3 of 3 items passed, 7934 s
   PASS  clocks       16 of 16 items passed, 9662 s
   PASS  ir           2 of 2 items passed, 10401 s
   PASS  routing      6 of 6 items passed, 11258 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pow_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's pending list held one row of its own key (``views``, the
views' scan arc); the release runs judge the sign-off checks, and none of
those was open.

Figures
-------

Every figure of signoff_all_5's table came out the same: setup +38.4 ps
(slice) and +16.9 ps (top) at SS, hold +11.4 and +10.6 ps at FF and +29.1
and +21.0 ps at SS, power 23.86 mW (slice, workload) and 218.8 mW (whole
block, lock storm), static drop 0.33% / 0.32% (slice) and 0.61% / 0.70%
(top, VDD / VSS, at clkbuf_1_0_0_clk), wire 0.437 m and 1.719 m, top cell
area 12,868 um2, 45,497 cells after synthesis and 66,542 placed, worst
clock-pin slew at TT 56.2 ps (top) and 31.6 ps (slice), port skew 38.9 ps.
Flat timing gave the same five analyses: setup +34.1 ps between registers
(+18.5 ps with ports) at SS, hold +21.0 ps at SS and +10.5 ps at FF in func
and in shift. The scan shift check passed through the slice's 8 chains and
the top's 16. The top's mutant check now catches 27 of 30 (the bench run
core_recorded catches survivor 0; mutants_6) and 18 of 20 in control; the
slice's, 28 of 30 and 18 of 20. The layout pictures are byte for byte those
of signoff_all_5.

The final GDS files of this build have MD5 sums 7767df58d276ec853fedb155467a96aa
(pow_top) and ce00170260d605729f1ad07fa7b689b0 (pow_slice).

The top's worst clock-pin slew
------------------------------

The 56.2 ps at g_rx[0].u_rx_link.in_data[13] (limit 60 ps) was traced on
this build's final database. That register's clock net,
clk_port_delay100959, is driven by one BUFx2_ASAP7_75t_L,
clk_port_delay101171, which the route stage's port-register balancing put
ahead of 22 port registers of leaf net clknet_leaf_141_clk that lay more than
its margin early; the net holds 15 um of wire and in_data[13] is its farthest
load. The stage gives every such group a BUFx2, whatever its size. Sizing the
delay buffer to its load, or splitting a group, would lower it; that changes
the route stage and needs a new top layout and sign-off, which this run does
not make.

.. image:: img/signoff_all_6_top.png
   :width: 160

.. image:: img/signoff_all_6_slice.png
   :width: 480

Unchecked
---------

Sign-off's DRC deck ran on sampled windows, as in signoff_all_5. The slices'
power is counted from their own workload run.
