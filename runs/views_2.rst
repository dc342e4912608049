.. ----------------------------------------------------------------------------
.. views_2.rst  Hand-off views on sign-off's extraction
.. ----------------------------------------------------------------------------

views_2
=======

The hand-off views carried the router's SPEF of the finish stage, which
holds more wire capacitance than sign-off's extraction of the same layout
(views_1). A run of ``signoff run signoff/pow_slice.toml --only slack`` shows
how sign-off extracts. Its layout step reads the final DEF with the kit's
technology, cell and SRAM LEFs in OpenROAD and writes a database, and its
parasitics step reads that database in OpenROAD on one thread, sets the cut
resistances (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7,
6.3 for V8 and V9), defines one process corner of model index 0 and runs
``extract_parasitics`` with the kit's ``rcx_patterns.rules``. One SPEF serves
SS, TT and FF.

The flow now has a stage of its own for this (``flow/extract.tcl``, stage
``extract`` with a content stamp). It reads the LEFs and the final DEF in
OpenROAD, gives the cuts the platform's values through
``set_cut_resistances``, and extracts with sign-off's corner and rules. V9
carries no signal via at either level, so the platform's lack of a V9 value
changes nothing. At both levels the SPEF equals sign-off's byte for byte
except for the date line. The Liberty views, the views' SPEF and the flat
timing read it. The router's SPEF stays in the finish stage for its reports.

================  ===============  ==========  ===========  =================
Level             SPEF             Nets        Wire (pF)    Resistors
================  ===============  ==========  ===========  =================
pow_slice         router           55,287      81.851       613,665
pow_slice         sign-off         55,262      75.101       551,222
pow_slice         flow, extract    55,262      75.101       551,222
pow_top           router           75,946      318.559      1,366,213
pow_top           sign-off         75,926      301.519      897,210
pow_top           flow, extract    75,926      301.519      897,210
================  ===============  ==========  ===========  =================

Single nets agree as the whole files do. The slice's clk holds 7.087 fF in 8
resistors on sign-off's SPEF and on the flow's, and 7.495 fF in 27 on the
router's. The top's largest net, net109618, holds 52.115 fF in 41 resistors
on both, and 49.199 fF in 75 on the router's.

``scripts/compare_port_views.tcl`` now takes each port group (prs, egr, clu,
axi, scan, and all the ports of each clock), finds sign-off's worst arc of the
group for setup and for hold in its per-endpoint tables, and reads the top's
Liberty view at that port, with sign-off's constraints and the reference
registers' early and late clock arrivals. ``scripts/reference_arrivals.tcl``
gives those arrivals from the top timed alone on sign-off's SPEF. They met
sign-off's midway arrivals within 0.05 ps (clk 649.1 and 740.4 ps at SS, 382.5
and 432.3 ps at FF). On the first views built on the new SPEF, 26 of 28 arcs
agreed within 1.2 ps, but egr0_ready setup at FF read 3.8 ps low and
egr1_ready setup at SS 105.4 ps against sign-off's 113.9 ps. The router's
timer takes the inputs of a gate that share a net as switching together. Its
OA33x2 ``_054413_``, whose A1, A2 and A3 share one net, gave 78.1 ps on that
path where OpenROAD's timer gave 69.8 ps. With ``set_joint_inputs 0`` a
session of the router gave sign-off's 113.9 ps. The views' sessions now load
``tools/view_hooks.tcl`` with that setting, and all 28 arcs agree within 1.2
ps.

.. code-block:: text

   signoff run signoff/pow_slice.toml --only slack -j 4 --out build/signoff_probe/pow_slice
   make PNR_THREADS=4 -o build/pow_slice/final/pow_slice.odb -o build/pow_top/final/pow_top.odb views
   signoff run signoff/pow_top.toml --only slack -j 4 --out build/signoff_probe/pow_top
   P=$PLATFORM_DIR  L=$P/lib/NLDM  C=SS (then FF)
   REFERENCE_SIGNOFF=build/signoff_probe/pow_top/timing/func/$C REFERENCE_OUT=build/views_2/reference_$C.txt \
     REFERENCE_LEFS="$P/lef/asap7_tech_1x_201209.lef <R, L, SL cell LEFs> $P/lef/fakeram_256x64.lef $P/lef/fakeram_256x128.lef build/pow_slice/views/pow_slice.lef" \
     REFERENCE_LIBS="<the kit's SEQ, INVBUF, SIMPLE, AO and OA libraries of LVT, SLVT and RVT at $C> $L/fakeram_256x64.lib $L/fakeram_256x128.lib build/pow_slice/views/pow_slice_$C.lib" \
     REFERENCE_NETLIST=build/pow_top/final/pow_top.v REFERENCE_SPEF=build/pow_top/views/pow_top.spef \
     $PNR -no_init -threads 4 -exit scripts/reference_arrivals.tcl
   COMPARE_VIEWS=build/pow_top/views COMPARE_SIGNOFF=build/signoff_probe/pow_top/timing/func/$C COMPARE_CORNER=$C \
     COMPARE_LIBS=$L/asap7sc7p5t_INVBUF_RVT_${C}_nldm_220122.lib.gz \
     COMPARE_REFERENCE="$(cat build/views_2/reference_$C.txt)" COMPARE_OUT=build/views_2/after_$C \
     $PNR -no_init -threads 1 -exit scripts/compare_port_views.tcl

.. code-block:: text

   port views SS: PASS, 14 of 14 group arcs within 5.0 ps, 0 ports with negative slack
   port views FF: PASS, 14 of 14 group arcs within 5.0 ps, 0 ports with negative slack

The table gives sign-off's slack at each group's worst arc and the view's at
the same port, in ps. Before is the top's views on the router's SPEF with
the slice's former views, built by hand with ``flow/pow_top/views.tcl`` as
``make views`` built them before this change. First is the first
views on sign-off's SPEF, and after is the delivered views. The clk domain
rows repeat the worst of prs, egr, clu and scan, and the csr_clk domain rows
repeat axi.

==============  ======  ======  ================  ========  ======  =====  =====
Group           Check   Corner  Port              Sign-off  Before  First  After
==============  ======  ======  ================  ========  ======  =====  =====
prs             setup   SS      prs0_desc[18]     34.6      19.8    35.2   35.2
prs             hold    SS      prs0_valid        46.0      58.8    44.8   44.8
egr             setup   SS      egr1_ready        113.9     89.3    105.4  114.2
egr             hold    SS      egr1_ready        50.5      63.0    49.8   49.8
clu             setup   SS      clu2_rx_side[21]  109.3     96.1    110.0  110.0
clu             hold    SS      clu0_rx_valid     29.4      31.6    28.9   28.9
axi             setup   SS      axi_awaddr[4]     733.4     733.8   733.4  733.4
axi             hold    SS      axi_awaddr[11]    52.6      50.7    52.7   52.7
scan            setup   SS      scan_in[0]        150.1     151.8   150.1  150.1
scan            hold    SS      scan_in[4]        61.9      74.0    60.9   60.9
clk domain      setup   SS      prs0_desc[18]     34.6      19.8    35.2   35.2
clk domain      hold    SS      clu0_rx_valid     29.4      31.6    28.9   28.9
csr_clk domain  setup   SS      axi_awaddr[4]     733.4     733.8   733.4  733.4
csr_clk domain  hold    SS      axi_awaddr[11]    52.6      50.7    52.7   52.7
prs             setup   FF      prs0_desc[17]     334.8     326.1   335.6  335.6
prs             hold    FF      prs1_valid        1.9       12.9    0.8    0.8
egr             setup   FF      egr0_ready        347.4     333.3   343.6  347.9
egr             hold    FF      egr1_ready        7.6       18.0    7.0    7.0
clu             setup   FF      clu1_rx_valid     259.0     259.7   259.6  259.6
clu             hold    FF      clu0_rx_data[52]  2.5       11.8    1.5    1.5
axi             setup   FF      axi_awaddr[4]     913.0     913.0   912.9  912.9
axi             hold    FF      axi_awaddr[11]    16.2      15.2    16.3   16.3
scan            setup   FF      scan_in[0]        401.0     401.6   400.9  400.9
scan            hold    FF      scan_in[4]        12.3      21.3    11.3   11.3
clk domain      setup   FF      clu1_rx_valid     259.0     259.7   259.6  259.6
clk domain      hold    FF      prs1_valid        1.9       12.9    0.8    0.8
csr_clk domain  setup   FF      axi_awaddr[4]     913.0     913.0   912.9  912.9
csr_clk domain  hold    FF      axi_awaddr[11]    16.2      15.2    16.3   16.3
==============  ======  ======  ================  ========  ======  =====  =====

Before failed 14 of the 28 arcs, by up to 24.6 ps. After, the largest
difference is 1.2 ps (prs0_valid hold at SS), and the view is never more than
1.2 ps below sign-off. Sign-off's tables keep each endpoint's worst path
only, so an input whose endpoints have worse paths from elsewhere has no
figure of its own there. The view's own worst setup of the axi group is
axi_bready, 460.1 ps at SS and 779.4 ps at FF, which the tables do not show,
and a session of the router on sign-off's SPEF and constraints gave 460.2 ps
and 779.5 ps there. For the same reason a single port can read far from the
tables, such as prs0_desc[30], whose worst setup the view gives as 50.8 ps at
SS where the tables name a path of 279.4 ps from it. With sign-off's
parasitics, ``make flat-timing`` passed with setup +34.5 ps at SS (+42.8 ps
between registers) and hold +1.8 ps at FF (+10.6 ps between registers).

Sign-off's slack check passed on the slice (36 of 36 items, setup +54.7 ps,
hold +11.5 ps) and on the top with the delivered slice views (42 of 42 items,
setup +34.6 ps, hold +1.9 ps), as in top_slack_5.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1918 s
           note: timed by the project's Liberty views as given, not flat: pow_slice
   figures: period_ns=1.111 setup_slack_ns=0.034571 hold_slack_ns=0.001864

Not checked were mode shift, the TT corner, the slice's Liberty views against
sign-off, the views' own SDC files, and the views built with the default 8
threads. The views were built with ``PNR_THREADS=4``, with the final
databases held old (``-o``) so that the layout stages' stamps, which name 8
threads, stayed as they were. The top's layout came from a rebuild made with
the slice's views of the router's SPEF. The slice's views have changed since,
so the next ``make`` of the top's clock tree, routing, ECO or finish stage
builds the top again, and the top's sign-off figures above are of the
former layout with the new slice views. The flat timing's own reference registers
differ from sign-off's for clk (u_ingress.hold_desc[0][75] against
u_ingress.hold_desc[0][46] at SS, g_dispatch[1].u_queue.head_beat[47] against
g_dispatch[0].u_queue.head_beat[30] at FF), which was not looked into.
