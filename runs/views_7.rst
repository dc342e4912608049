.. ----------------------------------------------------------------------------
.. views_7.rst  The top's views against sign-off on the layout of release 1.3
.. ----------------------------------------------------------------------------

views_7
=======

The comparison of views_5 was repeated on the layout of commit dc2b119, the
layout that signoff_all_7 signs off. ``make views`` built both levels' views
in that layout's build folder, and the reference tables are the slack tables
of top_slack_8's run after the ECO (``--only slack`` on the same layout).
The commands are those of views_2 and views_6, with the reference arrivals
read by ``scripts/reference_arrivals.tcl`` and the comparison made by
``scripts/compare_port_views.tcl`` at SS and FF.

The reference registers' arrivals, in ps, early and late, each within 0.1 ps
of sign-off's midway::

    SS  clk {615.8 708.3}  csr_clk {618.1 697.0}
    FF  clk {366.7 413.1}  csr_clk {359.9 404.3}

Both corners passed::

    port views SS: largest difference at one port -202.0 ps, prs1_desc[12] setup
    port views SS: PASS, 14 of 14 group arcs within 5.0 ps, 0 ports with negative slack
    port views FF: largest difference at one port -115.5 ps, prs0_desc[8] setup
    port views FF: PASS, 14 of 14 group arcs within 5.0 ps, 0 ports with negative slack

Sign-off's slack at each port group's worst arc and the view's at the same
port, in ps (the two clock-domain rows repeat the groups' worst):

=====  =====  ======  ===============  ========  ======  ======
Group  Check  Corner  Port             Sign-off  View    Diff.
=====  =====  ======  ===============  ========  ======  ======
prs    setup  SS      prs0_desc[17]    68.9      69.1    +0.3
prs    hold   SS      prs0_desc[8]     44.9      44.6    -0.3
egr    setup  SS      egr1_ready       113.0     113.3   +0.2
egr    hold   SS      egr1_ready       56.9      56.6    -0.3
clu    setup  SS      clu3_rx_valid    48.8      49.3    +0.5
clu    hold   SS      clu1_rx_valid    66.0      65.7    -0.4
axi    setup  SS      axi_arvalid      749.1     749.0   -0.1
axi    hold   SS      axi_awaddr[4]    43.3      43.3    +0.0
scan   setup  SS      scan_in[10]      156.1     156.5   +0.4
scan   hold   SS      scan_in[13]      63.3      62.8    -0.4
prs    setup  FF      prs0_desc[17]    339.0     339.2   +0.2
prs    hold   FF      prs0_desc[8]     15.1      14.8    -0.3
egr    setup  FF      egr1_ready       331.0     331.2   +0.2
egr    hold   FF      egr0_ready       24.3      24.1    -0.2
clu    setup  FF      clu3_rx_valid    249.8     250.1   +0.3
clu    hold   FF      clu1_rx_data[5]  25.0      24.7    -0.3
axi    setup  FF      axi_arvalid      920.3     920.3   -0.1
axi    hold   FF      axi_awaddr[4]    11.4      11.5    +0.0
scan   setup  FF      scan_in[10]      411.2     411.4   +0.2
scan   hold   FF      scan_in[13]      16.4      16.2    -0.3
=====  =====  ======  ===============  ========  ======  ======

Every group arc is within 0.5 ps. The scan inputs that views_6 traced no
longer stand apart: the largest difference at any scan input is at
scan_in[9], where the view reads setup 3.6 ps below and hold 3.6 ps above
sign-off at SS (3.7 and 3.2 ps at FF). The view's hold error there is on the
unsafe side, and sign-off gives that port 122.0 ps of hold at SS and 45.2 ps
at FF. The largest single-port differences (prs1_desc[12] and prs0_desc[8]
setup, -202.0 and -115.5 ps) lie on ports whose sign-off slack is far above
their group's worst, as in views_4 and views_5, and do not count against the
target.

The project's pending row for the views (views_5, views_6) was removed with
this run, since the miss does not occur on this layout. Its cause is not
mended: the route stage's buffer_bare_ports still counts a port as buffered
whenever its net drives only buffers, wherever they sit, so a later layout
can leave a long wire before a port's first cell again.

Unchecked
---------

The wire length between each scan input's pin and its first cell was not
measured on this layout. The comparison was made against the slack tables of
the ``--only slack`` run of top_slack_8. Their slack rows at SS and FF are
equal, line for line, to those of signoff_all_7's top run on the same layout.
