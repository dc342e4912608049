.. ----------------------------------------------------------------------------
.. signoff_all_3.rst  make signoff of the repaired top at 4914c03
.. ----------------------------------------------------------------------------

signoff_all_3
=============

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` ran from a clean clone of
commit 4914c03, on a copy of the build folder in which that commit's
layouts had been built (every stage kept its results by content, and the
layout steps took 42 s and 124 s). The slice passed. The top failed one
check, the clock-pin slew at TT, by 0.5 ps at one register.

.. code-block:: text

   == slice_layout: passed in 42 s
   == top_layout: passed in 124 s
   == slice_signoff: passed in 1383 s
   SIGNOFF PASS pow_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice's figures equal those of runs/signoff.csv, so the record left the
file unchanged (setup +54.7 ps, hold +11.5 ps, 24.16 mW).

The top's run took 7,927 s. Every check passed but clocks:

.. code-block:: text

   PASS  lock, size, structure, design, equiv, bench, rtl, crossings, coverage,
         gatesim, mutants, placement, parasitics, electrical, slack (42 of 42),
         corners, power, drc (sampled windows), exceptions, constrained, sdc,
         lvs, grid, macros, ir, routing, levels, goals
   FAIL  clocks       14 of 16 items passed, 5632 s
   SIGNOFF FAIL pow_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: 7 passed, 1 failed

The project's steps after it passed: floorplan, checks (scan shift through
8 slice chains in 3,382 cycles and 16 top chains in 16,100), flat timing
(setup +32.6 ps at SS, hold +1.1 ps at FF at u_csr_bridge.bus_wdata[22]) and
IR maps.

The failing items:

.. code-block:: text

   fail slew/func/TT: 60.525 ps (at most 60), u_csr_bus.down_addr[36]$_DFF_P_/CLK; 1 of 22167 pins over
   fail slew/shift/TT: 60.525 ps (at most 60), u_csr_bus.down_addr[36]$_DFF_P_/CLK; 1 of 22167 pins over

Cause
-----

u_csr_bus.down_addr[36] is the first register of scan chain 15, so it is a
port register. The route stage's balancing of port registers found it
30.6 ps after the mean at SS, beyond its 30 ps margin, and moved its clock
pin onto the net ahead of its leaf buffer::

    clock: u_csr_bus.down_addr[36]$_DFF_P_/CLK from +30.6 ps onto clknet_18_13__f_clk (-19.4 ps at its buffer's input)

That net is a branch of the tree, not a leaf, and its slew at the pin is
60.5 ps at TT. The flow loads SS and FF only, so it never read the TT
limit. The move was not needed for sign-off's band of 55.6 ps around the
mean. The fix, not made in this run, is to take no such move where the
register stays inside the band, or to give a moved register a buffer of its
own. The miss stands in signoff/pending with its figure.

Figures
-------

Sign-off's timing of the top: setup +33.5 ps at SS (u_ingress.pair_key[1][6]),
hold +9.5 ps at FF (g_dispatch[5].u_queue.g_entry[2].value[79] from
u_slice5/dsp_desc[79]), slack 42 of 42 items. Power in the lock storm at
SS: the top's own cells 30.14 mW, with the slices 223.4 mW (8 x 24.16 mW).
Release 1.0 read +34.6 ps, +1.9 ps, 28.35 mW and 221.6 mW.

Static drop of the top, from sign-off's ir check: VDD 0.46% (2.89 mV worst),
VSS 0.74% (4.64 mV worst), against 0.50% and 0.76% at release 1.0. Wire
length 1.755 m (1.695 m), cell area 13,241 um2 (12,985 um2).

The record step wrote the failing top's figures into the clone's
runs/signoff.csv. They were not taken over, so the file keeps release 1.0's
figures, against which a release run compares. The IR maps of the run were
not committed, since the top is not signed off. The layout's picture is
that of top_buffers_2 (runs/img/top_buffers_2.png), the same final DEF.
