.. ----------------------------------------------------------------------------
.. signoff_all_5.rst  Release 1.2: make signoff of the repaired design at 7398a14
.. ----------------------------------------------------------------------------

signoff_all_5
=============

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` ran from a clean clone of
commit 7398a14, on a copy of the build folder in which the layouts of
17f9f8a and the ECO of top_slack_7 had been built (the layout stages kept
their results by content; the top's GDS was streamed again). The layouts
carry the repairs of retire_order_1 and top_repairs_1 and the slice's clock
pin on its west edge. Both sign-off runs recorded their figures in
runs/signoff.csv and gave SIGNOFF PASS. One project step failed, for a cause
outside the design, and passed once that cause was mended (below).

.. code-block:: text

   == slice_layout: passed in 40 s
   == top_layout: passed in 175 s
   == slice_signoff: passed in 1493 s
   == top_signoff: passed in 8756 s
   == floorplan: passed in 2 s
   == checks: FAILED in 16 s
   == flat_timing: passed in 267 s
   == ir_maps: passed in 23 s
   signoff: 7 passed, 1 failed

The slice::

   PASS  slack        36 of 36 items passed, 372 s
   PASS  mutants      2 of 2 items passed, 1390 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pow_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top::

   PASS  mutants      2 of 2 items passed, 1418 s
   PASS  slack        42 of 42 items passed, 3403 s
   PASS  power        4 of 4 items passed, 4823 s
   PASS  drc          3 of 3 items passed, 6029 s
   PASS  clocks       16 of 16 items passed, 6775 s
   PASS  ir           2 of 2 items passed, 7788 s
   PASS  routing      6 of 6 items passed, 8738 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pow_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The failed step
---------------

``make checks`` failed in its four-state failing case, which must fail on a
slice whose egress unit leaves egr_link out of reset. The case's unit was a
copy of release 1.1's, whose ports the ordered-retire repair changed, so the
case failed for another reason::

   rtl/slice/pow_slice.sv:359: error: pow_slice_egress has no port rob_write
   xprop_bad failed for another reason

The copy was made again from the repaired unit with the same line taken out
(commit 14e2ee5). ``make checks`` in the same clone and build, with that file,
then passed, the case failing as intended (``unknown egr_link = x from cycle 0
after reset``). Every other check of the step had passed in the failed run.

Figures
-------

=========================================  ====================  ==========================
Figure                                     pow_slice             pow_top
=========================================  ====================  ==========================
Setup at SS                                +38.4 ps              +16.9 ps
Hold at FF                                 +11.4 ps              +10.6 ps
Hold at SS                                 +29.1 ps              +21.0 ps
Worst clock-pin slew at TT                 31.6 ps               56.2 ps
Port registers' largest offset             34.7 ps               38.9 ps (SS, clk)
Static drop, VDD                           0.33% (2.07 mV)       0.61% (3.86 mV)
Static drop, VSS                           0.32% (2.00 mV)       0.70% (4.38 mV)
Power at SS (workload / lock storm)        23.86 mW              218.8 mW, own 27.88 mW
Cell area                                  9,344 um2             12,868 um2
Wire length                                0.437 m               1.719 m
Line and branch coverage                   100%, 100%            99.3%, 99.4%
Mutants caught, all and control            26 of 30, 17 of 20    26 of 30, 18 of 20
=========================================  ====================  ==========================

The top's worst setup lies on u_ingress.pair_key[0][14], one of the two
parser inputs that the hold ECO buffered (top_slack_7). Its worst hold is
u_csr_axi.awaddr_in[5] from axi_awaddr[5]; the register-bus crossing reads
+14.5 ps. Both rails' worst points lie at the clock root buffer
clkbuf_1_0_0_clk near (39.8, 418.8) um, the slice's at its lock-table SRAM.
The top's own cells draw 27.88 mW in the lock storm: internal 12.79,
switching 14.25 and leakage 0.84 mW (sign-off's figures without the slices).
The worst clock-pin slew, 56.2 ps at g_rx[0].u_rx_link.in_data[13], is
within 60 ps but 22.5 ps above release 1.1's. The IR maps are
``runs/img/top_ir_vdd_signoff_all_5.png`` and the like for each level and
rail.

Project steps: scan shift through the slice's 8 chains (1,659 or 1,660 flops,
3,384 cycles) and the top's 16 chains (8,025 or 8,026 flops, 16,116 cycles);
channels between slices 11.34 um; SLVT share of the final netlists 1.9%
(slice) and 2.2% (top); flat timing, now with hold at SS as well, passed in
all five analyses, each bad case failing as it should:

=====================  =================  ==========================
Flat analysis          Worst, registers   Worst, with ports
=====================  =================  ==========================
setup, func, SS        +34.1 ps           +18.5 ps
hold, func, SS         +21.0 ps           +21.0 ps
hold, shift, SS        +21.0 ps           +21.0 ps
hold, func, FF         +10.5 ps           +10.5 ps
hold, shift, FF        +10.5 ps           +10.5 ps
=====================  =================  ==========================

Flat timing's 20 worst hold endpoints at FF end at +11.5 ps and hold none of
the register-bus crossing, so flat timing reads that crossing no lower than
+11.5 ps.

The layouts
-----------

.. image:: img/signoff_all_5_top.png
   :width: 160

.. image:: img/signoff_all_5_slice.png
   :width: 480

Unchecked
---------

Sign-off's DRC deck ran on 614 of the top's 3,069 windows and 49 of the
slice's 242. The slices' power is counted from their own workload run. The
mutant survivors are listed in the README; the slice's egress_slots run,
added after this run (eace4c7), was judged by the mutant check of ``make ci``
only.
