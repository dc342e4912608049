.. ----------------------------------------------------------------------------
.. slice_signoff_3.rst  Slice signed off again on its rewritten GDS
.. ----------------------------------------------------------------------------

slice_signoff_3
===============

Commit 6b733bf changed ``flow/lib/scan.tcl``, so make ran the slice's stages
again. Their database and DEF came out byte for byte as those of
slice_signoff_2, but the GDS writer stamps the time into the file, and the
top's whole run (top_signoff_4) then failed ``levels``: no run of the slice
had judged the new GDS. This run judged it, in the working build, with
``signoff run signoff/pow_slice.toml -j 8 --record`` at commit 1cfa100. It
ended in 24 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 366 s
   PASS  routing      6 of 6 items passed, 774 s
   PASS  ir           2 of 2 items passed, 955 s
   PASS  drc          3 of 3 items passed, 959 s
           note: the deck ran on 49 of the die's 242 windows; --seed draws others
   PASS  clocks       10 of 10 items passed, 1458 s
   SIGNOFF PASS pow_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals that of slice_signoff_2: setup +64.3 ps at SS, hold
+11.1 ps at FF, port skew 43.2 ps, static drop 0.33% VDD (2.06 mV) and 0.32%
VSS (2.00 mV) at the lock table's SRAM (estimate), 24.24 mW at SS.

A GDS written without time stamps (KLayout's ``gds2_write_timestamps``) would
keep such a rebuild from asking for new runs; the flow does not set it yet.

The layout is that of slice_signoff_1 and slice_signoff_2.

.. image:: img/slice_final_1.png
