.. ----------------------------------------------------------------------------
.. views_1.rst  The top's Liberty views against sign-off at ports
.. ----------------------------------------------------------------------------

views_1
=======

The top's Liberty views, built by ``make views`` at commit 05f9b69 from the
layout of commit c0056c6, were set against the sign-off timing of that layout
(top_slack_5) at eleven port arcs of mode func. Both read the same DEF byte
for byte but not the same SPEF, since the views carry the router's extraction
of the finish stage and sign-off extracts the layout afresh.
``scripts/compare_port_views.tcl`` times each corner's view alone in a shell
netlist, in one STA session a corner, with the constraints that sign-off read
at that corner (its ``effective.sdc``). Sign-off counts each port budget from
a reference register inside the top, so the script counts it from a virtual
clock whose latency is that register's clock arrival in sign-off, the late
one for a -max budget and the early one for a -min budget, as sign-off does at
inputs and outputs alike. The arrivals come from sign-off's own paths and the
mean in its tables. Sign-off's slacks at SS and TT are those of its
per-endpoint tables, and those at FF come from one run of its own FF script,
copied with per-port paths added, which gave the run's worst slacks and
constraints again unchanged.

.. code-block:: text

   OUT=<output folder of top_slack_5>  PLATFORM=$PLATFORM_DIR/lib/NLDM
   COMPARE_VIEWS=build/pow_top/views COMPARE_SIGNOFF=$OUT/timing/func/SS COMPARE_CORNER=SS \
     COMPARE_LIBS=$PLATFORM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
     COMPARE_REFERENCE="clk {649.1 740.4} csr_clk {660.1 743.7}" COMPARE_OUT=build/views_1/views_SS \
     COMPARE_ARCS="input_setup prs0_desc[18] input_setup prs1_desc[10] input_setup axi_awaddr[4] output_setup clu0_rx_credit output_setup egr0_valid" \
     $PNR -no_init -threads 1 -exit scripts/compare_port_views.tcl
   COMPARE_VIEWS=build/pow_top/views COMPARE_SIGNOFF=$OUT/timing/func/FF COMPARE_CORNER=FF \
     COMPARE_LIBS=$PLATFORM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
     COMPARE_REFERENCE="clk {382.5 432.2} csr_clk {384.2 431.1}" COMPARE_OUT=build/views_1/views_FF \
     COMPARE_FACTS=build/views_1/signoff_FF/sta.tsv \
     COMPARE_ARCS="input_hold prs1_valid input_hold clu0_rx_data[52] input_hold prs0_desc[112] output_hold axi_wready output_hold egr1_desc[25]" \
     $PNR -no_init -threads 1 -exit scripts/compare_port_views.tcl
   COMPARE_VIEWS=build/pow_top/views COMPARE_SIGNOFF=$OUT/timing/func/TT COMPARE_CORNER=TT \
     COMPARE_LIBS=$PLATFORM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
     COMPARE_REFERENCE="clk {479.8 542.3} csr_clk {487.4 548.1}" COMPARE_OUT=build/views_1/views_TT \
     COMPARE_ARCS="input_hold clu0_rx_data[52]" \
     $PNR -no_init -threads 1 -exit scripts/compare_port_views.tcl

================  ============  ======  =============  =================  ==========
Port              Check         Corner  View (ps)      Sign-off (ps)      Difference
================  ============  ======  =============  =================  ==========
prs0_desc[18]     input setup   SS      +19.9          +34.6              -14.7
prs1_desc[10]     input setup   SS      +34.6          +47.1              -12.6
axi_awaddr[4]     input setup   SS      +733.8         +733.4             +0.3
clu0_rx_credit    output setup  SS      +252.4         +249.7             +2.6
egr0_valid        output setup  SS      +311.1         +310.6             +0.6
prs1_valid        input hold    FF      +12.9          +1.9               +11.1
clu0_rx_data[52]  input hold    FF      +11.8          +2.5               +9.3
prs0_desc[112]    input hold    FF      +32.0          +22.9              +9.2
axi_wready        output hold   FF      +48.9          +47.3              +1.7
egr1_desc[25]     output hold   FF      +47.9          +54.7              -6.9
clu0_rx_data[52]  input hold    TT      +27.9          +17.4              +10.5
================  ============  ======  =============  =================  ==========

The outputs agree within 6.9 ps and the csr_clk input within 0.3 ps, but
every clk input is off by 9 to 15 ps one way, as if the view's clock tree
arrived about 12 ps early. The cause is the extraction. Timed in the STA
session with sign-off's reference registers, the layout itself gave
sign-off's input slacks within 0.3 ps on sign-off's SPEF, while on the views'
SPEF the reference register's clock came 12.5 to 13.9 ps earlier (727.9
against 740.4 ps late at SS, 368.6 against 382.5 ps early at FF) and the
capturing registers' 8 to 11 ps earlier. That SPEF holds 318.6 pF of wire
capacitance against sign-off's 301.5 pF. The view is true to its own SPEF,
with a hold constraint of 352.87 ps for prs1_valid at FF and zero slews where
the layout without port drivers gives 352.9 ps. So at FF the views show
about 10 ps more input hold slack than sign-off, and on their SPEF the layout
misses hold by 0.9 ps at clu0_rx_data[52], where sign-off gives +2.5 ps.
Sign-off also counts output budgets more generously than an ordinary virtual
clock, which takes the early arrival for setup and the late one for hold.
Timed that way, output setup at SS is 91.3 ps lower and output hold at FF
49.7 ps (clk) or 46.9 ps (csr_clk) lower, and a first pass so timed gave
egr1_desc[25] -1.8 ps of hold.

Not checked were mode shift, setup at TT and FF, hold at SS, outputs at TT,
the slice's views, and the views' own SDC files, whose reference registers
differ from sign-off's (clk at SS counts from a register of
u_ingress.g_slice[7] there, from u_ingress.hold_desc[0][46] in sign-off).
Sign-off's per-endpoint tables keep only each endpoint's worst path, so a
port's slack at SS and TT could be worse than the table shows where its worst
endpoint's worst path starts elsewhere, though for prs0_desc[18],
prs1_desc[10] and clu0_rx_data[52] at TT the layout timed on sign-off's SPEF
gave the same figures within 0.1 ps. The extraction was repeated afterwards in
the router's session on the flow's final database with sign-off's own settings
(the same rules, the same cut resistances, with and without its process
corner). Both gave one SPEF of 318.6 pF and 1,366,207 resistors, as the flow's
(318.6 pF, 1,366,213 resistors), where sign-off's holds 301.5 pF and 897,210
resistors from its own extraction of a database read from the DEF. The
difference lies between the two extractors, not in the settings, and which of
them is closer to the layout was not judged.
