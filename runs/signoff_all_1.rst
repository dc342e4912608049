.. ----------------------------------------------------------------------------
.. signoff_all_1.rst  make signoff from a clean checkout
.. ----------------------------------------------------------------------------

signoff_all_1
=============

A fresh clone of commit ae84efa, with an empty build folder, ran ``make
signoff`` with ``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8``. Both levels were built
from the RTL to GDS, and the slice was signed off. The top's sign-off was
stopped after 6,988 s by the kernel's out-of-memory killer, so the run ended
with 7 steps passed and 1 failed, and the top has no verdict from it.

.. code-block:: text

   == slice_layout: passed in 137 s
   == top_layout: passed in 434 s
   == slice_signoff: passed in 1579 s
   == top_signoff: FAILED in 6988 s
      | scripts/signoff_all.sh: line 34: 12372 Killed   signoff run "${record[@]}" "$@"
   == floorplan: passed in 1 s
   == checks: passed in 52 s
   == flat_timing: passed in 136 s
   == ir_maps: passed in 11 s
   signoff: 7 passed, 1 failed

The sign-off process held 19.6 GB when it was stopped. Two runs of ``signoff
run --only`` on trial layouts (top_scan_order_1) and a layout build had been
started beside it on the same 47 GB machine, against the rule of one large
run at a time. Before it stopped, the top's run had passed 23 checks, slack,
clocks (port skew among them), electrical, power, lvs and sdc included. The
checks that had not reported were drc, ir, routing, levels, goals, faults
and record. The whole top sign-off was started again alone on the same layout
(top_signoff_3).

Results
-------

The slice reproduced slice_signoff_2 exactly. The layouts are the ones that
commit 58bf936 builds too, whose routed and final DEF, database, SPEF and GDS
were compared byte for byte.

==================================  ===========================  =============
Figure                              Result                       Limit
==================================  ===========================  =============
slice verdict                       SIGNOFF PASS, 27 passed      PASS
slice setup slack at SS             +64.3 ps                     0
slice hold slack at FF              +11.1 ps                     0
slice power at SS                   24.24 mW                     --
top port registers from the mean    -25.9..+18.7 ps at SS        55.6 ps
top, flat setup at SS               pass                         0
top, flat hold at FF                +10.1 ps between registers   0
==================================  ===========================  =============

The lock check was not applicable in the clone, because its folder has no
specification lock beside it. The ir-maps step passed with the top's VDD map
alone, which the stopped run had written before its VSS analysis. The step
now requires both nets of each level.
