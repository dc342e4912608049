.. ----------------------------------------------------------------------------
.. views_4.rst  The top's views against sign-off on the release-1.1 layout
.. ----------------------------------------------------------------------------

views_4
=======

The comparison of views_2 and views_3 was repeated on the top of
top_clocks_1, the layout that release 1.1 signs off (its final DEF and GDS
have the MD5 sums of the release run's build). ``make views`` built both
levels' views in that build folder with the flow files of commit 0cbdf15
(the top's views took 39 s; the slice's were kept by content), on the
extract stage's SPEF. The reference tables are those of the slack check in
top_clocks_1 (``--out .../only``, sign-off 1.6d), whose timing of the top is
sign-off's on the same layout. The commands are those of views_2, with
``build/views_4`` as the output folder.

The reference registers' arrivals, in ps, early and late::

    SS  clk {702.92 793.98}  csr_clk {704.66 793.77}
    FF  clk {412.04 467.69}  csr_clk {410.09 460.19}

Both corners passed::

    port views SS: PASS, 14 of 14 group arcs within 5.0 ps, 0 ports with negative slack
    port views FF: PASS, 14 of 14 group arcs within 5.0 ps, 0 ports with negative slack

Sign-off's slack at each group's worst arc and the view's at the same port,
in ps. The clk domain rows repeat the worst of prs, egr, clu and scan, and the
csr_clk domain rows repeat axi.

==============  ======  ======  ================  ========  ======  ==========
Group           Check   Corner  Port              Sign-off  View    Difference
==============  ======  ======  ================  ========  ======  ==========
prs             setup   SS      prs1_desc[23]     33.9      34.9    +1.0
prs             hold    SS      prs1_valid        52.5      51.3    -1.2
egr             setup   SS      egr1_ready        96.8      97.9    +1.1
egr             hold    SS      egr0_ready        66.1      65.2    -0.9
clu             setup   SS      clu3_rx_data[42]  37.6      38.6    +1.1
clu             hold    SS      clu2_rx_data[2]   43.5      42.2    -1.3
axi             setup   SS      axi_wdata[19]     722.0     722.0   -0.1
axi             hold    SS      axi_araddr[2]     58.2      58.3    +0.1
scan            setup   SS      scan_in[15]       114.0     115.1   +1.1
scan            hold    SS      scan_in[14]       57.2      55.8    -1.4
clk domain      setup   SS      prs1_desc[23]     33.9      34.9    +1.0
clk domain      hold    SS      clu2_rx_data[2]   43.5      42.2    -1.3
csr_clk domain  setup   SS      axi_wdata[19]     722.0     722.0   -0.1
csr_clk domain  hold    SS      axi_araddr[2]     58.2      58.3    +0.1
prs             setup   FF      prs0_desc[18]     321.0     322.1   +1.0
prs             hold    FF      prs1_valid        10.4      9.0     -1.3
egr             setup   FF      egr0_ready        336.5     337.1   +0.7
egr             hold    FF      egr0_ready        13.6      12.6    -1.0
clu             setup   FF      clu0_rx_valid     247.3     246.0   -1.3
clu             hold    FF      clu2_rx_data[49]  11.0      9.7     -1.4
axi             setup   FF      axi_wdata[15]     906.3     906.1   -0.2
axi             hold    FF      axi_araddr[2]     15.6      15.6    +0.0
scan            setup   FF      scan_in[15]       388.5     389.6   +1.1
scan            hold    FF      scan_in[14]       12.6      11.3    -1.4
clk domain      setup   FF      clu0_rx_valid     247.3     246.0   -1.3
clk domain      hold    FF      prs1_valid        10.4      9.0     -1.3
csr_clk domain  setup   FF      axi_wdata[15]     906.3     906.1   -0.2
csr_clk domain  hold    FF      axi_araddr[2]     15.6      15.6    +0.0
==============  ======  ======  ================  ========  ======  ==========

Every group arc agrees within 1.4 ps, the view reading at most 1.4 ps below
sign-off. Against views_3 (the layout of signoff_all_3) the figures moved by
at most 0.9 ps, and the scan group's worst setup arc is now scan_in[15]
(114.0 ps) where it was scan_in[0] (135.8 ps). scan_in[15] feeds chain 15,
whose head u_csr_bus.down_addr[36] the route stage no longer moves up the
tree; how that move gives this figure was not traced.

The script also prints the largest difference at a single port:
-210.5 ps at prs1_desc[18] (setup, SS) and -115.5 ps at prs0_desc[17]
(setup, FF). Sign-off's per-endpoint table lists each endpoint's worst path
once, under its own start: for prs1_desc[18] it holds only the paths to
u_ingress.pair_desc[1][18] (+278.7 ps) and hold_desc[1][18], while the view's
worst arc from that pin (+68.3 ps) runs into a u_ingress.pair_key register
whose worst path sign-off lists under another input. These rows compare
different paths, which is why the check judges each group's worst arc. Not
checked: mode shift, the TT corner, the slice's Liberty views against
sign-off and the views' own SDC files.
