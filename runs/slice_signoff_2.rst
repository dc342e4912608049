.. ----------------------------------------------------------------------------
.. slice_signoff_2.rst  Slice signed off again with its SRAM via pads grown
.. ----------------------------------------------------------------------------

slice_signoff_2
===============

The top's first whole sign-off (top_signoff_1) found 3,773 markers of rule
M4.W.3 inside the slices. Each lay on the M4 pad of a via from an M5 strap of
the slice's macro grid down to an SRAM supply stripe. The kit's SRAMs draw
those stripes 96 nm wide, an even multiple of M4's minimum width, and the via
pad takes the stripe's size; with the SRAMs as black boxes the pad stands
alone in the GDS. The slice's own run (slice_signoff_1) had not sampled a
window over an SRAM.

The slice's finish stage now grows each of the 4,055 pads by one 24 nm step
to 120 nm, as a strap shape of its own net (commit 423034b). Grown downwards,
the five pads on the SRAMs' lowest VSS stripes reached past the macro's edge,
and the first sign-off of that layout failed ``routing`` on five M4 spacing
markers between those pads and the wires along the edge (run stopped after
the failure was seen). Such a pad now grows upwards (commit 357dc02).
Only the finish stage, the GDS and the views were built again; placement,
tree and routing are those of slice_signoff_1.

The whole run (``signoff run signoff/pow_slice.toml -j 8 --record``) at the
second commit ended as below, in 23 minutes.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 758 s
   PASS  drc          3 of 3 items passed, 845 s
           note: the deck ran on 49 of the die's 242 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 872 s
   PASS  clocks       10 of 10 items passed, 1264 s
   SIGNOFF PASS pow_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================  ============
Figure                    Value
========================  ============
setup slack (SS)          +64.3 ps
hold slack (FF)           +11.1 ps
power at SS, lock storm   24.2 mW
IR drop VDD (estimate)    2.06 mV, 0.33%
IR drop VSS (estimate)    2.00 mV, 0.32%
cell area                 9,374 um2
========================  ============

The picture shows the lower-left corner of the lock-table SRAM in the slice's
GDS: M5 straps (red) with their V4 cuts (black) on the grown M4 pads (blue);
the lowest pad, on the stripe at the macro's edge, is grown upwards.

.. image:: img/slice_signoff_2_pads.png

Made by ``$PYTHON_EXE scripts/gds_zoom.py build/pow_slice/final/pow_slice.gds
runs/img/slice_signoff_2_pads.png 41.5 31.9 46.5 34.4 40/0:3366cc 45/0:000000
50/0:cc3333``.
