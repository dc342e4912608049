.. ----------------------------------------------------------------------------
.. top_release_1.rst  Release run of the top
.. ----------------------------------------------------------------------------

top_release_1
=============

``signoff run signoff/pow_top.toml --release -j 8`` ran from a clean clone of
commit dba0373, which differs from 05f9b69 in the top's figures that
top_signoff_5 recorded in runs/signoff.csv, run records, documents and
scripts/compare_port_views.tcl, none of which the layout reads. The release
bars allow nothing on the pending list and compare every main figure with that
record. The layout is the one that signoff_all_2 signed off. The slice's
release run was the slice's run within signoff_all_2, at 05f9b69.

Lines of the run's log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  ir           2 of 2 items passed, 7479 s
    PASS  drc          3 of 3 items passed, 8180 s
    PASS  routing      6 of 6 items passed, 8722 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pow_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The run took 8722 s. Its figures agree with top_signoff_5 within the
record's tolerance. The layout picture is that of signoff_all_2
(``runs/img/top_signoff_5.png``).
