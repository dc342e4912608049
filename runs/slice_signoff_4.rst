.. ----------------------------------------------------------------------------
.. slice_signoff_4.rst  Whole sign-off of the slice built by the current flow
.. ----------------------------------------------------------------------------

slice_signoff_4
===============

The slice's layout was rebuilt at commit c0056c6 with the flow of 4571edd
(cut resistances in the route stage's extraction, delay cells in hold
repair), and ``signoff run signoff/pow_slice.toml -j 6 --record`` judged it
from a clone of that commit. The clone has no locked limits beside it, so
the lock check read N/A there; every other check ran.

Verdict: SIGNOFF PASS pow_slice, 27 checks passed, in 1,658 s.

Figures (written to runs/signoff.csv by the run)::

    synth_cells=39461 die_area_um2=23796 core_area_um2=23095
    cell_area_um2=9243.4 wire_length_um=4.5608e+05 power_mw=24.156
    period_ns=1.111 setup_slack_ns=0.054706 hold_slack_ns=0.011548
    timed_endpoints=56294 exceptions=1 excepted_endpoints=0

Excerpt of the run's log::

    PASS  lvs          7 of 7 items passed, 272 s
    PASS  slack        36 of 36 items passed, 307 s
    PASS  routing      6 of 6 items passed, 603 s
    PASS  power        3 of 3 items passed, 768 s
    PASS  ir           2 of 2 items passed, 942 s
    PASS  drc          3 of 3 items passed, 1092 s
    PASS  mutants      2 of 2 items passed, 1312 s
        note: survivor 95 (control): rtl/slice/pow_slice_dispatch.sv:197:
        u_dispatch.transport_valid stuck at 1 as the condition of
        '{dsp_entry, dsp_seq, dsp_slot} <= transport_meta;'

Against slice_signoff_3 the setup slack fell from +64.3 to +54.7 ps and the
hold slack rose from +11.1 to +11.5 ps; the cell area fell by 1.4% (delay
cells in place of hold buffers). The layout picture of the slice is that of
slice_signoff_3 (``runs/pow_slice_final.png``); the floorplan and the grid
did not change.
