.. ----------------------------------------------------------------------------
.. top_signoff_3.rst  Third whole sign-off of the top, SIGNOFF PASS
.. ----------------------------------------------------------------------------

top_signoff_3
=============

The top as built by ``make signoff`` from a clean clone of commit ae84efa
(signoff_all_1) was signed off alone with ``signoff run
signoff/pow_top.toml -j 8 --record``. Against top_signoff_2 the routing
stage also puts the port registers of a leaf net that come more than 30 ps
early behind one delay buffer. The run took 8,548 s and ended in SIGNOFF
PASS with 28 checks passed. The commits up to c635294 build the same layout
byte for byte, and the pending list is empty.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 3836 s
   PASS  drc          3 of 3 items passed, 5965 s
           note: the deck ran on 614 of the die's 3069 windows; --seed draws others
   PASS  clocks       16 of 16 items passed, 5980 s
   PASS  ir           2 of 2 items passed, 7560 s
   PASS  routing      6 of 6 items passed, 8548 s
   SIGNOFF PASS pow_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check was not applicable, because the clone has no specification
lock beside it. The project's copy equals it (``make ci``).

==================================  ===================  ===================  =============
Figure                              top_signoff_2        top_signoff_3        Limit
==================================  ===================  ===================  =============
port skew at SS, clk                59.8 ps (26 regs)    33.3 ps (0 regs)     55.6 ps
setup slack at SS                   +25.2 ps             +12.7 ps             0
hold slack at FF                    +2.4 ps              +2.3 ps              0
static drop, VDD (estimate)         3.59 mV (0.57%)      3.58 mV (0.57%)      1.6%
static drop, VSS (estimate)         4.09 mV (0.65%)      4.09 mV (0.65%)      1.6%
power at SS, lock storm             229.8 mW             229.7 mW             --
cell area                           19,103 um2           19,004 um2           --
==================================  ===================  ===================  =============

The earliest port register at SS is still g_rx[2].u_rx_link.in_data[38], now
at 0.717 ns against a mean of 0.750 ns. The routing stage's own report read
the 1,584 port registers from -25.9 to +18.7 ps of their mean. Setup slack
fell by 12.5 ps. Hold at FF keeps only 2.3 ps, on the paths from
u_slice2/dsp_desc[44] into the dispatch queue g_dispatch[2] (timed with the
slice's FF view). Of the input ports, axi_wdata keeps the least, +10.0 ps, and
the parser inputs keep +26.5 ps; those are where the flow and sign-off read
hold most differently (top_scan_order_1). The worst hold paths come from
timing/func/FF/sta.tsv of this run.

Flat timing (``make flat-timing``, in signoff_all_1) passed: register to
register hold +10.1 ps at FF in both modes, and 0.2 ps over paths with ports,
which sign-off judges. The IR maps below come from this run's voltage files
(``make ir-maps``).

.. image:: img/top_signoff_3.png
.. image:: img/top_ir_vdd_4.png
.. image:: img/top_ir_vss_4.png
