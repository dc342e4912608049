.. ----------------------------------------------------------------------------
.. top_eco_1.rst  Scan chains by clock leaf, with a hold ECO from sign-off
.. ----------------------------------------------------------------------------

top_eco_1
=========

The trial of top_scan_order_1 (commit 920df90) ordered the top's scan chains
by clock leaf and took some 40,000 buffers out of the top, but sign-off then
missed hold at FF by up to 7.1 ps. Commit 6b733bf takes that flow again and
adds a hold ECO stage on the routed database (specification, section 6.4).

Rebuilt at 6b733bf with 8 threads, the routed DEF and netlist are
byte-identical to those of 920df90, which sign-off had timed in
top_scan_order_1. So that run's slack tables serve as the ECO's input:
``scripts/eco_hold_list.py`` asked for 167 BUFx2_ASAP7_75t_R ahead of 161
endpoints whose worst hold slack lay below 10 ps, each of whose setup slack
paid for its buffers (the tightest, u_ingress.pair_key[0][14], had 89.8 ps of
setup for two). The ECO stage placed and routed them with no overflow and no
router violation. The slice was rebuilt byte for byte (its DEF and database
equal those that were signed off).

A first attempt before this one, not committed, kept the trial's flow and
took every input 35 ps early for hold in the repair stages, with a hold
margin of 10 ps. The clock stage's hold repair then broke the parser inputs'
setup (down to -269 ps before setup repair, -9.7 ps after), and the finish
stage read setup -20.9 ps and output hold -21.3 ps. It was dropped at that
point, without a sign-off run.

Results
-------

=====================================  ================  ================  ================
Figure                                 ae84efa           920df90           6b733bf
=====================================  ================  ================  ================
standard cells of the top's own        144,024           104,037           104,204
timing-repair buffers                  96,476            56,140            56,307
of which ECO hold buffers              --                --                167
design area (flow report)              209,927 um2       206,661 um2       206,673 um2
flow finish, setup and hold            +15.3, +10.1 ps   +25.5, +8.8 ps    +15.0, +10.2 ps
sign-off setup at SS                   +12.7 ps          +23.9 ps          +19.6 ps
sign-off hold at FF                    +2.3 ps           -7.1 ps           +9.9 ps
sign-off electrical                    pass              pass              pass
=====================================  ================  ================  ================

The flow's finish figures of ae84efa and 920df90 were read with the port
budgets counted before extraction (see below), those of 6b733bf after it.
The sign-off rows of 6b733bf come from ``signoff run signoff/pow_top.toml
--only slack,electrical -j 8`` (both passed, 42 and 13 items); those of
920df90 from top_scan_order_1 and those of ae84efa from top_signoff_3.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2037 s
   PASS  slack        42 of 42 items passed, 2039 s
   figures: period_ns=1.111 setup_slack_ns=0.019576 hold_slack_ns=0.009879

The worst hold is now u_ingress.hold_desc[0][112] from prs0_desc[112] at FF
(+9.9 ps), then u_csr_axi.awaddr_in[4] (+10.0 ps); the worst setup is the
ECO's own endpoint u_ingress.pair_key[0][14] (+19.6 ps at SS), whose two
buffers took 63.4 ps there.

The flow's finish report of 6b733bf first read setup -31.1 ps on that path,
because the stage reads the constraints before it has wires, and the port
budgets then counted from a register that came 117 ps after the capturing
clock at SS once the wires were extracted. The finish stage now reads the
constraints again after extraction, which leaves the layout byte for byte
as it was and gives the figures in the table.

.. image:: img/top_eco_1.png
