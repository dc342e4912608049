.. ----------------------------------------------------------------------------
.. top_power_1.rst  Two more attempts at the top's own power
.. ----------------------------------------------------------------------------

top_power_1
===========

The aim: the top's own cells below release 1.0's 28.35 mW in the lock storm
(whole below 221.6 mW). The first attempt was sizing first in the repair
(top_buffers_2), which cut cells but raised the top's own power to
30.14 mW. Two more attempts were tried on the layout of top_clocks_1
(commit ef38216), each in a clone with the build folder copied, at 8
threads. Neither is in the flow.

Power in sign-off's lock storm at SS splits as follows on the layout of
top_clocks_1 (sums over sign-off's power/instances.tsv, the slices' rows left
out): internal 13.81 mW, switching 15.33 mW, leakage 0.99 mW, total
30.14 mW. Leakage is 3% of it, so a change of threshold voltage can give
little; the flip-flops (9.58 mW) and the clock buffers (4.85 mW) draw about
half, and neither changes with sizing (top_buffers_2's split).

Attempt 2: power recovery at the route stage
--------------------------------------------

In ``flow/pow_top/route.tcl``, after setup repair by sizing and before hold
repair on placed wires::

    repair_timing -recover_power 100 -setup_margin 20.0

The tool's table showed 0 removed, 0 resized and 0 inserted cells; worst
setup stayed +0.2 ps (against the stage's 10 ps added uncertainty) before and
after. The later hold repair then put in 8,249 hold cells (8,534 without the
call), and the final netlist held 19,128 timing-repair cells. With no cell
changed for power, sign-off was not run on it.

Attempt 3: slack spent for area and power from placement on
------------------------------------------------------------

In ``flow/pow_top/place.tcl``, right after the floorplan is opened, and so
stored in the database for the tree and route stages::

    set_opt_config -spend_slack 1

Timing-driven placement and setup repair then give slack beyond their target
for area and power. The tree stage resized 23,457 cells (11,131 up, 6,323
down, 6,003 to another threshold), against 36,798 (16,688 up, 10,409 down,
9,701) without it, and its clock tree came out 99 ps shorter at SS (mean
port-register arrival 676.3 ps against 775.2 ps). ``scripts/count_buffers.py``
on the final netlist:

======================  ============  ===========
Class                   top_clocks_1  Attempt 3
======================  ============  ===========
hold                    8,534         3,794
hold ECO                41            41
slew and load           10,737        10,687
setup remapping         99            139
timing repair           19,411        14,661
standard cells          68,742        64,430
======================  ============  ===========

``signoff run signoff/pow_top.toml --only placement,routing,power,slack,clocks,electrical -j 7``
on it (stopped after these checks had ended, before routing's)::

    PASS  placement    4 of 4 items passed, 246 s
    PASS  electrical   13 of 13 items passed, 2184 s
    FAIL  slack        41 of 42 items passed, 2186 s
            fail setup/func/SS: -0.006738 ns (at least 0), prs0_desc[15] to u_ingress.pair_key[0][11]$_DFF_P_/D; 6 of 47182 endpoints miss, by 0.01766 ns in all
    PASS  power        4 of 4 items passed, 2482 s
    FAIL  clocks       16 of 17 items passed, 4733 s
            fail pending/slew/*/TT: nothing fails under the pending row pow_top:clocks:slew/*/TT: remove the row

The top's own cells drew 29.28 mW (internal 13.12, switching 15.19, leakage
0.97), 0.86 mW less than top_clocks_1 and still 0.93 mW over the aim. Setup
failed at SS by 6.7 ps on six paths from the parser inputs into the
u_ingress.pair_key registers: those registers clock some 54 ps before the
port reference register (627.5 ps against 681.4 ps at SS in the flow's final
report), and the input path carries hold cells (hold99941, an HB4xp67, 103.7
ps), whose cause was not traced. The flow's own final report read -7.6 ps
there. Hold at FF read +3.0 ps (+9.5 ps on top_clocks_1), with 4,740 fewer
hold cells.

.. image:: img/top_power_1.png
   :alt: pow_top with slack spent for area and power (attempt 3)
   :height: 454

Outcome
-------

Three attempts missed the aim. The best figure with timing met is the
release layout's 30.14 mW (top_clocks_1); the lowest figure seen is
29.28 mW, on a layout that misses setup. What limits it: sign-off's power
table puts 14.4 mW in flip-flops and clock buffers, which sizing does not
change, and 10.2 mW in the slew and load buffers on the long nets between
the slices and the ports. Attempt 3 is the lead for a next round: it cut
4,750 timing-repair cells and 0.86 mW, and needs the input registers of
u_ingress clocked with the port reference, not 54 ps ahead of it.
