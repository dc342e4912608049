.. ----------------------------------------------------------------------------
.. signoff_all_8.rst  Sign-off of release 1.3 at dc517f0, from an empty build
.. ----------------------------------------------------------------------------

signoff_all_8
=============

``SIGNOFF_SLICE=release SIGNOFF_TOP=record SIGNOFF_JOBS=8 make signoff`` ran
from a clean clone of commit dc517f0 in an empty build folder on a newly
provided machine, so every layout stage, from synthesis to GDS, ran again
from the committed files. The layout inputs are those of dc2b119: the slice
repair of undispatched_1 and the top's hold ECO round of top_slack_8. The
slice's sign-off was a release run (``signoff run --release``: nothing open,
every main figure within 2% of the rows that signoff_all_7 recorded at
9c5a8b7); the top's recorded its figures, since no earlier run had recorded
the new layout's. Both gave SIGNOFF PASS, and every project step passed. The
run took 3 hours 24 minutes; a ``make ci`` run shared the machine for 15
minutes during the top's sign-off.

.. code-block:: text

   == slice_layout: passed in 169 s
   == top_layout: passed in 468 s
   == slice_signoff: passed in 1529 s
   == top_signoff: passed in 10096 s
   == floorplan: passed in 2 s
   == checks: passed in 58 s
   == flat_timing: passed in 378 s
   == ir_maps: passed in 31 s
   signoff: 8 passed, 0 failed

The slice::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pow_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top::

   PASS  mutants      2 of 2 items passed, 1611 s
   PASS  power        4 of 4 items passed, 4927 s
   PASS  slack        42 of 42 items passed, 6006 s
   PASS  drc          3 of 3 items passed, 6666 s
   PASS  ir           2 of 2 items passed, 7841 s
   PASS  clocks       16 of 16 items passed, 9003 s
   PASS  routing      6 of 6 items passed, 10071 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pow_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's bench ran its 12 runs, ``undispatched`` among them, and all
passed. The slice's figures came out equal to signoff_all_7's, digit for
digit, so the rebuilt slice layout is the one that signoff_all_7 signed off.
The top's setup and hold figures and their worst endpoints are those of
top_slack_8's run after the ECO, and ``scripts/count_buffers.py`` counts the
same cells in this build's final top netlist as in that build's.

Figures
-------

===================================  =====================  =======================
Figure                               Release 1.2            Release 1.3 (this run)
                                     (signoff_all_5)
===================================  =====================  =======================
Slice setup at SS                    +38.4 ps               +37.7 ps
Slice hold at FF / SS                +11.4 / +29.1 ps       +11.6 / +28.7 ps
Top setup at SS                      +16.9 ps               +29.9 ps
Top hold at FF / SS                  +10.6 / +21.0 ps       +10.1 / +10.3 ps
Slice power, workload                23.86 mW               24.04 mW
Top's own power, lock storm          27.88 mW               27.93 mW
Block power, lock storm              218.8 mW               220.2 mW
Slice drop, VDD / VSS                0.33% / 0.32%          0.33% / 0.32%
Top drop, VDD / VSS                  0.61% / 0.70%          0.53% / 0.60%
Top worst drop point                 clkbuf_1_0_0_clk       port_buffer119660 (VDD),
                                                            port_buffer119688 (VSS)
Wire, slice / top                    0.437 m / 1.719 m      0.430 m / 1.665 m
Top cell area                        12,868 um2             12,769 um2
Cells after synthesis, slice / top   39,369 / 45,497        39,542 / 45,497
Top cells placed                     66,542                 67,751
Worst clock-pin slew at TT, top      56.2 ps                28.5 ps
Port skew, top clk at SS             38.9 ps                27.6 ps
Mutants, slice                       26 of 30, 17 of 20     28 of 30, 19 of 20
Mutants, top                         26 of 30, 18 of 20     27 of 30, 18 of 20
===================================  =====================  =======================

The top's worst setup endpoint is u_completion_router.g_slice[2].desc_high[53]
from g_rx[0].u_rx_link.read_onehot[6]; its worst hold at FF is
g_rx[3].u_rx_link.g_entry[7].value[55] (SI, from g_rx[2].u_rx_link.freed[1]),
and at SS u_ingress.g_slice[1].u_queue.g_lane[1].g_entry[1].value[6]. The
top's worst drop lies on both rails at port buffers of the east strip, at
(303.3, 516.5) um on VDD and (303.3, 525.4) um on VSS; the maps are
``img/top_ir_vdd_signoff_all_8.png`` and the like. The slice's lies at its
lock-table SRAM, as before.

``scripts/crossing_skew.py`` on this run's tables gives the csr_clk skew that
the crossings allow at the pins: late by up to 131.2, 88.1 and 66.6 ps and
early by up to 62.4, 35.0 and 10.2 ps at SS, TT and FF, in func and in
shift alike. These equal the figures that the same script gave on
signoff_all_7's tables.

Project steps
-------------

Flat timing, five analyses::

   flat timing func_ss_setup: register-to-register setup worst 24.8 ps at u_completion_router.g_slice[2].desc_high[23]$_DFF_P_/D
   flat timing func_ss_hold: register-to-register hold worst 10.1 ps at u_ingress.g_slice[1].u_queue.g_lane[1].g_entry[1].value[6]$_DFF_P_/D
   flat timing shift_ss_hold: register-to-register hold worst 10.1 ps at u_ingress.g_slice[1].u_queue.g_lane[1].g_entry[1].value[6]$_DFF_P_/D
   flat timing func_ff_hold: register-to-register hold worst 3.0 ps at u_csr_bridge.bus_addr[5]$_DFFE_PP_/D
   flat timing shift_ff_hold: register-to-register hold worst 3.0 ps at u_csr_bridge.bus_addr[5]$_DFFE_PP_/D

Each analysis gave the same worst figure over all paths with ports, and the
bad case failed at -342.2 ps, as it should. The hold at FF lies on the
register-bus crossing, from u_csr_axi.request_addr[7] (csr_clk, clock at
359.6 ps) into u_csr_bridge.bus_addr[5] (clk, 432.6 ps), through an INVx1, an
AO32x1 and two hold buffers. Sign-off's table reads +10.4 ps for that end.
The 7.4 ps between them was not traced here; flat_hold_1 traced a difference
of its kind to the flow's timer, which counts gate inputs on one net as
switching together. The integration notes (section 1) take the flat figure
as the early limit at FF.

The scan shift passed through the slice's 8 chains (1,665 to 1,666 flops)
and the top's 16 (8,050 to 8,052 flops), and its bad case failed. The floorplan,
channel (11.34 um), SLVT (slice 2.5%, top 2.8% in the final netlists),
reset-X, IR-map and ECO-list checks passed, each with its bad case failing
or, for the ECO list, refusing its bad entry. The IR
maps read the same worst points as sign-off.

The final GDS files of this build have MD5 sums
1a4df22d9cdd0a8533e9dd761d42a844 (pow_top) and
ca1b1dfdad5506f9da1bc8c3d201edcb (pow_slice).

.. image:: img/signoff_all_8_top.png
   :width: 160

.. image:: img/signoff_all_8_slice.png
   :width: 480

Unchecked
---------

Sign-off's DRC deck ran on sampled windows (614 of the top's 3,069, 49 of
the slice's 242). The slices' power is counted from their own workload run.
The top was not run as a release run against the figures that this run
recorded.
