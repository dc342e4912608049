.. ----------------------------------------------------------------------------
.. signoff_all_7.rst  Sign-off of the repaired layout at 9c5a8b7, cut off
.. ----------------------------------------------------------------------------

signoff_all_7
=============

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` ran from a clean clone of
commit 9c5a8b7, whose layout inputs equal those of dc2b119 (the slice repair
of undispatched_1 and the hold ECO round of top_slack_8), in a build folder
that held that commit's layouts. The machine was shut down while the top's
sign-off was still running, so the run has no end, its logs are lost, and
this record holds only what was read from it while it ran.

The slice's sign-off ended with SIGNOFF PASS (28 passed; the record check
not applicable, since the run recorded its figures) and wrote the slice's
rows of ``runs/signoff.csv``, which commit dc517f0 holds: setup +37.7 ps at
SS, hold +11.6 ps at FF and +28.7 ps at SS, 24.04 mW in the workload run,
static drop 0.33% (VDD) and 0.32% (VSS) at u_lookup.u_lock_table.u_ram,
0.430 m of wire, 39,542 cells after synthesis. Its mutant check caught 27
of 30 and 19 of 20 (survivors 0, 25, 27 and 90; mutants_7).

The top's sign-off had passed these checks when the machine stopped: slack
(42 of 42, after 4,367 s), power (4 of 4, each slice counted at 24.04 mW)
and drc (3 of 3, after 6,229 s). Its slack rows at SS and FF were equal,
line for line, to those of top_slack_8's ``--only slack`` run on the same
layout. clocks, ir, routing and record had not reported, and neither had
the project steps.

The whole sign-off of the release was run again from an empty build folder
on the new machine as signoff_all_8.
