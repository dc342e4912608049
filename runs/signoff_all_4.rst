.. ----------------------------------------------------------------------------
.. signoff_all_4.rst  Release 1.1: make signoff with release runs at 0cbdf15
.. ----------------------------------------------------------------------------

signoff_all_4
=============

``SIGNOFF_SLICE=release SIGNOFF_TOP=release SIGNOFF_JOBS=8 make signoff`` ran
from a clean clone of commit 0cbdf15, on a copy of the build folder in which
top_clocks_1 had built that commit's layouts (every stage kept its results by
content). Both levels' sign-off runs were release runs (``signoff run
--release``: nothing open, every main figure within 2% of runs/signoff.csv),
and both gave SIGNOFF PASS. Every project step passed. The whole took
178 minutes 44 seconds.

.. code-block:: text

   == slice_layout: passed in 38 s
   == top_layout: passed in 137 s
   == slice_signoff: passed in 1752 s
   == top_signoff: passed in 8684 s
   == floorplan: passed in 2 s
   == checks: passed in 41 s
   == flat_timing: passed in 183 s
   == ir_maps: passed in 24 s
   signoff: 8 passed, 0 failed

The slice::

   PASS  slack        36 of 36 items passed, 323 s
   PASS  mutants      2 of 2 items passed, 1743 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pow_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top::

   PASS  power        4 of 4 items passed, 3024 s
   PASS  slack        42 of 42 items passed, 4155 s
   PASS  drc          3 of 3 items passed, 6265 s
   PASS  clocks       16 of 16 items passed, 6717 s
   PASS  ir           2 of 2 items passed, 7562 s
   PASS  routing      6 of 6 items passed, 8665 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pow_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

=========================================  ====================  ====================
Figure                                     pow_slice             pow_top
=========================================  ====================  ====================
Setup at SS                                +54.7 ps              +33.9 ps
Hold at FF                                 +11.5 ps              +9.5 ps
Worst clock-pin slew at TT                 25.0 ps               33.7 ps
Port registers' largest offset             42.9 ps               31.3 ps (SS, clk)
Static drop, VDD                           0.33% (2.06 mV)       0.46% (2.89 mV)
Static drop, VSS                           0.32% (2.00 mV)       0.74% (4.64 mV)
Power at SS (workload / lock storm)        24.16 mW              223.4 mW, own 30.14 mW
Cell area                                  9,243 um2             13,241 um2
Wire length                                0.456 m               1.755 m
Line and branch coverage                   100%, 100%            99.3%, 99.3%
Mutants caught, all and control            28 of 30, 17 of 20    27 of 30, 18 of 20
=========================================  ====================  ====================

The top's worst VDD point is at (303.3, 518.7) um, its worst VSS point at
(40.0, 475.2) um; the slice's are at its lock-table SRAM. The IR maps are
``runs/img/top_ir_vdd_signoff_all_4.png`` and the like for each level and
rail. The top's own cells draw 30.14 mW in the lock storm: internal 13.81,
switching 15.33 and leakage 0.99 mW, summed over sign-off's
power/instances.tsv without the slices' rows.

Project steps: scan shift through the slice's 8 chains (1,658 or 1,659 flops,
3,382 cycles) and the top's 16 chains (8,016 to 8,018 flops, 16,100 cycles);
channels between slices 11.34 um (the bad case failed with 10 faults); SLVT
share of the final netlists 5.0% (slice) and 4.0% (top); flat timing setup
+30.4 ps at SS over all paths (+60.5 ps between registers), hold +2.3 ps at
FF at u_csr_bridge.bus_wdata[22] (flat_hold_1 gives why it reads below
sign-off's +14.2 ps there), each bad case failing as it should.

The layouts
-----------

The top's final DEF and GDS are those of top_clocks_1 (same MD5 sums). The
slice's layout is release 1.0's: ``make gds-slice`` at dba0373 in an empty
build folder, at 8 threads, gave a GDS, DEF, netlist and database with the
MD5 sums of this run's build (03e77574... for the GDS).

runs/signoff.csv
----------------

The release runs compared their figures with runs/signoff.csv at 0cbdf15 and
passed (record 16 of 16 and 19 of 19). A release run here takes no
``--record``, so the file was not written by these runs. Its slice rows are
release 1.0's, which this run read again unchanged. Its top rows for cell
area, wire length, setup and hold come from top_clocks_1's ``--only ...
--record`` run on the same layout and equal this run's figures; its power row
was release 1.0's 221.595 mW, since a run of the top alone counts no slice
power. This run read 223.4 mW, 0.8% above it.

After this run, ``signoff run signoff/pow_top.toml --only power --record -j 8``
in the same clone and build folder, with this run's slice report in place,
read the top at 223.381 mW with each slice at its own run's 24.16 mW (power 4
of 4 items, 12 minutes) and wrote that row; it was committed after 0cbdf15.
