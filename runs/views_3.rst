.. ----------------------------------------------------------------------------
.. views_3.rst  The top's views against sign-off on the repaired top
.. ----------------------------------------------------------------------------

views_3
=======

The comparison of views_2 was repeated on the top of commit 4914c03
(top_buffers_2, top_slack_6), whose views ``make views`` built at that
commit on the extract stage's SPEF, against the timing tables of that
layout's sign-off run in signoff_all_3. The commands are those of views_2,
with ``build/views_3`` as the output folder and sign-off's run folder as
``REFERENCE_SIGNOFF`` and ``COMPARE_SIGNOFF``. The reference registers'
arrivals came out as follows, in ps, early and late::

    SS  clk {702.66 794.36}  csr_clk {704.63 793.74}
    FF  clk {412.90 466.85}  csr_clk {410.07 460.17}

Both corners passed::

    port views SS: PASS, 14 of 14 group arcs within 5.0 ps, 0 ports with negative slack
    port views FF: PASS, 14 of 14 group arcs within 5.0 ps, 0 ports with negative slack

The table gives sign-off's slack at each group's worst arc and the view's at
the same port, in ps. The clk domain rows repeat the worst of prs, egr, clu
and scan, and the csr_clk domain rows repeat axi.

==============  ======  ======  ================  ========  ======  ==========
Group           Check   Corner  Port              Sign-off  View    Difference
==============  ======  ======  ================  ========  ======  ==========
prs             setup   SS      prs1_desc[23]     33.5      34.5    +1.0
prs             hold    SS      prs1_valid        52.2      51.0    -1.2
egr             setup   SS      egr1_ready        96.3      97.4    +1.1
egr             hold    SS      egr0_ready        65.9      64.9    -0.9
clu             setup   SS      clu3_rx_data[42]  37.2      38.2    +1.0
clu             hold    SS      clu2_rx_data[2]   43.2      42.0    -1.3
axi             setup   SS      axi_wdata[19]     722.5     722.4   -0.1
axi             hold    SS      axi_araddr[2]     58.1      58.2    +0.1
scan            setup   SS      scan_in[0]        135.8     134.3   -1.5
scan            hold    SS      scan_in[14]       56.9      55.5    -1.4
clk domain      setup   SS      prs1_desc[23]     33.5      34.5    +1.0
clk domain      hold    SS      clu2_rx_data[2]   43.2      42.0    -1.3
csr_clk domain  setup   SS      axi_wdata[19]     722.5     722.4   -0.1
csr_clk domain  hold    SS      axi_araddr[2]     58.1      58.2    +0.1
prs             setup   FF      prs0_desc[18]     321.8     322.9   +1.1
prs             hold    FF      prs1_valid        11.2      9.9     -1.3
egr             setup   FF      egr0_ready        337.3     338.0   +0.7
egr             hold    FF      egr0_ready        14.5      13.4    -1.0
clu             setup   FF      clu0_rx_valid     248.1     246.8   -1.3
clu             hold    FF      clu2_rx_data[49]  11.9      10.5    -1.3
axi             setup   FF      axi_wdata[15]     906.7     906.5   -0.2
axi             hold    FF      axi_araddr[2]     15.5      15.6    +0.0
scan            setup   FF      scan_in[0]        403.3     402.1   -1.2
scan            hold    FF      scan_in[14]       13.5      12.1    -1.3
clk domain      setup   FF      clu0_rx_valid     248.1     246.8   -1.3
clk domain      hold    FF      prs1_valid        11.2      9.9     -1.3
csr_clk domain  setup   FF      axi_wdata[15]     906.7     906.5   -0.2
csr_clk domain  hold    FF      axi_araddr[2]     15.5      15.6    +0.0
==============  ======  ======  ================  ========  ======  ==========

Every arc agrees within 1.5 ps, and the view reads at most 1.5 ps below
sign-off. The axi group's own worst setup in the view is axi_bready, 566.0 ps
at SS and 827.8 ps at FF, a port that sign-off's per-endpoint tables do not
show. Input hold at FF, +1.9 ps at prs1_valid on the release-1.0 top, is
+11.2 ps here. Not checked were mode shift, the TT corner, the slice's
Liberty views against sign-off and the views' own SDC files.
