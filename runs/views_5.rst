.. ----------------------------------------------------------------------------
.. views_5.rst  The top's views against sign-off on the layout of 7398a14
.. ----------------------------------------------------------------------------

views_5
=======

The comparison of views_4 was repeated on the layout that signoff_all_5
signed off, in that run's build folder. ``make views`` built both levels'
views on the extract stage's SPEF, and the reference tables are the slack
tables of signoff_all_5's top run. The commands are those of views_2, with
``build/views_5`` as the output folder and the tables under
``build/signoff/pow_top/timing/func``.

The reference registers' arrivals, in ps, early and late::

    SS  clk {683.96 784.42}  csr_clk {683.63 770.53}
    FF  clk {411.51 466.10}  csr_clk {398.35 447.17}

Both corners failed on one group arc of the 14::

    port views SS: largest difference at one port -217.1 ps, prs0_desc[14] setup
    port views SS: FAIL, 13 of 14 group arcs within 5.0 ps, 0 ports with negative slack
    port views FF: largest difference at one port -115.8 ps, prs1_desc[8] setup
    port views FF: FAIL, 13 of 14 group arcs within 5.0 ps, 0 ports with negative slack

Sign-off's slack at each group's worst arc and the view's at the same port,
in ps:

=====  =====  ==========  ========  ======  ======  ======
Group  Check  Port        Sign-off  View    Diff.   Result
=====  =====  ==========  ========  ======  ======  ======
prs    setup  SS          16.9      16.8    -0.1    within
clu    hold   SS          45.5      45.4    -0.2    within
axi    hold   SS          46.6      46.7    +0.1    within
scan   setup  SS          227.0     219.2   -7.7    OFF
prs    hold   FF          11.3      11.1    -0.2    within
axi    hold   FF          10.6      10.7    +0.1    within
scan   setup  FF          417.5     411.4   -6.1    OFF
=====  =====  ==========  ========  ======  ======  ======

The other seven group arcs at each corner are within 0.3 ps. The scan
group's setup arc reads 7.7 ps (SS) and 6.1 ps (FF) below sign-off at
scan_in[9], and 12.7 ps at scan_in[8] at SS, against the 5 ps that the
integration notes promise. The view errs on the safe side and those ports
keep over 200 ps of slack, so no chip-level path is at risk, but the target
is missed and stands in signoff/pending. The largest single-port differences
(prs0_desc[14] and prs1_desc[8] setup, -217.1 and -115.8 ps) lie on ports
whose sign-off slack is far above the group's worst, as in views_4, and do
not count against the target.

Unchecked
---------

The cause of the scan_in difference was not traced in this round. views_4
read the same group within 1.4 ps on release 1.1's layout. One possible cause
is the one that views_4 gives for single ports: sign-off's table lists each
endpoint's worst path once, under its own start, so the two may compare
different paths from the same pin. That was not checked.
