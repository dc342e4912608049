===============================
Wainfleet-POW Integration Notes
===============================

pow_top is delivered as a hard block of 304.668 x 984.69 um in ASAP7, with the
eight pow_slice instances and their 24 SRAMs inside it. It has one supply pair,
a 900 MHz core clock and a 450 MHz CSR clock. The figures below come from the
layouts that ``make signoff`` signed off at commit dc517f0 (run
signoff_all_8, release 1.3), unless a figure names another run.

1 Clocks
========

clk (900 MHz) and csr_clk (450 MHz) enter the top as separate pins. csr_clk is
clk divided by two outside the block, so each rising edge of csr_clk coincides
with a rising edge of clk. Which clk edges these are is not fixed by the
block. The block contains no divider and no synchronizer on data between the
two clocks, and it times all paths between them as synchronous with aligned
edges at its pins, one clk period in each direction. Skew between the two pins
therefore counts against those paths and must be covered in the chip's timing.

In shift both clocks run at 100 MHz with coincident rising edges and scan_en
at 1, so the divider is bypassed in that mode. The slices take clk from the top
and have no clock of their own.

The port budgets (section 3) count from the clock arrival at a reference
register of the top's own, the one nearest the mean arrival over the top's
registers with the slices read as blocks (Wainfleet-POW Specification, section
6.2). The chip's registers that exchange data with the block must therefore be
clocked as if the block's port registers sat at the reference register's
arrival, and the chip's clock tree should treat it as the block's insertion
delay. The mean arrival over the port registers of each clock, and the largest
offset of one from it, are given below for each corner (signoff_all_8). The
limit on the offset is 5% of the clock's period.

=======  ==========================  ============  ==============  ==============  ========
Clock    Corner                      Mean arrival  Port registers  Largest offset  Limit
=======  ==========================  ============  ==============  ==============  ========
clk      SS (0.63 V, 100 C)          662.1 ps      1,589           27.6 ps         55.6 ps
clk      TT (0.70 V, 25 C)           488.5 ps      1,589           25.3 ps         55.6 ps
clk      FF (0.77 V, 0 C)            389.9 ps      1,589           27.3 ps         55.6 ps
csr_clk  SS                          657.6 ps      103             2.7 ps          111.1 ps
csr_clk  TT                          485.2 ps      103             2.2 ps          111.1 ps
csr_clk  FF                          382.2 ps      103             2.0 ps          111.1 ps
=======  ==========================  ============  ==============  ==============  ========

The csr_clk port registers' mean lies within 7.7 ps of the clk port
registers' mean at every corner (4.5 ps at SS, 3.3 ps at TT, 7.7 ps at FF).
That offset is inside the block and is covered by its own timing. The worst
clock slew at a register pin is 28.5 ps at TT (signoff_all_8).

The block times the crossings between clk and csr_clk as if the two pins were
aligned, and its Liberty views hold no check between its internal registers
of the two clocks, so the chip's timing cannot find the limit itself. The
table below gives how far csr_clk may arrive at its pin later or earlier than
the coinciding clk edge at the clk pin before a crossing fails. Each figure is
the smaller of the two slacks that the skew takes from: for csr_clk late, the
hold of paths from clk into csr_clk and the setup of paths from csr_clk into
clk, and for csr_clk early the other two. They come from sign-off's slack
tables in signoff_all_8 (``scripts/crossing_skew.py``), which hold the worst
path of each endpoint.

=====  ==========================  ======================  =======================
Mode   Corner                      csr_clk late, at most   csr_clk early, at most
=====  ==========================  ======================  =======================
func   SS (0.63 V, 100 C)          131.2 ps                62.4 ps
func   TT (0.70 V, 25 C)           88.1 ps                 35.0 ps
func   FF (0.77 V, 0 C)            66.6 ps                 10.2 ps
shift  SS                          131.2 ps                62.4 ps
shift  TT                          88.1 ps                 35.0 ps
shift  FF                          66.6 ps                 10.2 ps
=====  ==========================  ======================  =======================

The early limit at FF is set by the hold of the register-bus crossing from
csr_clk (u_csr_axi.request_wdata[28] into u_csr_bridge.bus_wdata[28]),
+10.2 ps in sign-off. Flat timing of the same layout with the slices'
netlists (``make flat-timing``, the flow's timer) reads that crossing lower,
+3.0 ps at FF at u_csr_bridge.bus_addr[5] from u_csr_axi.request_addr[7],
where sign-off reads +10.4 ps. That difference was not traced on this
layout; flat_hold_1 traced one of its kind on release 1.1's layout to the
flow's timer model. The two pins should therefore be driven with their
rising edges aligned, and the chip should keep csr_clk within 3.0 ps early
and 66.6 ps late of clk at the pins.

2 Resets
========

rst_n resets the clk domain and csr_rst_n the csr_clk domain. Both are active
low, can be asserted and released at any time, and are synchronized inside
the block. Each is asserted asynchronously and released through two-flop
synchronizers, one on clk for rst_n and one on each clock for csr_rst_n, so no
timing is required at the pin with respect to the clocks. The constraints
bound only the wire from each pin to the first stages of its synchronizers,
to one clk period for both pins, because each pin reaches a synchronizer on
clk. Each reset must be
held for its minimum length, with its clock running, as below (derived in the
Wainfleet-POW Specification, section 3.3).

=========  ====================  ===========================================
Reset      Minimum length        Note
=========  ====================  ===========================================
rst_n      16 clk cycles         includes 8 cycles for the clusters' own
                                 reset, which shares rst_n
csr_rst_n  8 csr_clk cycles      equal to the rst_n minimum, so that one
                                 pulse meets both
=========  ====================  ===========================================

The clusters are reset with rst_n. A cluster must complete its own reset
within the minimum rst_n pulse. After reset it holds no receive credit and
sends nothing until the top's first cluN_rx_credit pulse, which shows that
the top's receive side is out of reset. It then reports all 12 of its cores
free. Descriptors, releases and completions in flight at the reset are lost on
both sides.

The AXI4-Lite master should be reset with csr_rst_n, because a response not
yet taken is lost when csr_rst_n is asserted. The parser and the egress
receiver need not share rst_n. A descriptor held valid on a parser link across
the reset is accepted afterwards as a new descriptor, and a descriptor valid on
an egress link is withdrawn at the reset. Both resets are held high in shift.

3 Pins and budgets
==================

The pins are placed on three edges, as below, in the layout of signoff_all_2.
Positions are measured along the edge from the die's lower-left corner. The
north edge has no signal pins.

=====  ==============================  =====  =====  ==========================
Edge   Ports                           Pins   Layer  Position along the edge
=====  ==============================  =====  =====  ==========================
West   clk                             1      M4     491.4 um
West   rst_n                           1      M4     71.5 um
West   scan_en                         1      M4     486.0 um
West   scan_in[15:0]                   16     M4     2.0 to 728.5 um
West   prs0\_, prs1\_                  260    M4     257.3 to 424.3 um
East   egr0\_, egr1\_                  260    M4     408.4 to 457.6 um
East   clu0\_ to clu3\_                732    M4     2.0 to 982.6 um
East   scan_out[15:0]                  16     M4     180.5 to 822.2 um
South  csr_clk, csr_rst_n              2      M5     31.9 and 34.1 um
South  axi\_                           106    M5     2.0 to 42.1 um
=====  ==============================  =====  =====  ==========================

Every port except the clocks, the resets and scan_en is registered next to its
pin. In func each interface has the budget below, counted from the reference
register's clock arrival of section 1, with a minimum of 0 ns. The budget is
the time allowed outside the block, so the chip's path to an input pin, or
from an output pin, must fit within it.

================  =======  ============  ============
Ports             Clock    Input delay   Output delay
================  =======  ============  ============
prs0\_, prs1\_    clk      445 ps        445 ps
egr0\_, egr1\_    clk      500 ps        500 ps
clu0\_ to clu3\_  clk      610 ps        610 ps
scan_in,          clk      444 ps (40%)  444 ps (40%)
scan_out
axi\_             csr_clk  1,110 ps      1,110 ps
================  =======  ============  ============

In shift every port has 4.0 ns (40% of the 10 ns period). The budgets assume a
BUFx4_ASAP7_75t_R driving each input and 5 fF on each output. At sign-off the
block's side closes with setup +48.8 ps at SS (clu3_rx_valid) and hold
+11.4 ps at FF (axi_awaddr[4]) on input paths, and with setup +234.8 ps at SS
(clu3_rx_credit) and hold +47.8 ps at FF (egr0_desc[91]) on output paths
(signoff_all_8).

4 Cluster links
===============

Each cluster link has a transmit side without back-pressure, so the cluster
must take a beat in every cycle. A descriptor arrives as two beats in
consecutive cycles. The core index in its sideband names a core that the
cluster reported free, and the cluster runs the descriptor on that core.

The cluster reports a core free on cluN_rx_free once after reset and once each
time the core finishes a descriptor, never twice for one finish. A report may
come before or after the release or completion of that core's descriptor.

For each descriptor the cluster returns exactly one message on its receive
side, chosen by the descriptor's kind bit (desc[32]). An atomic descriptor
returns a lock release of one beat. An ordered descriptor returns its
completed descriptor in two beats, and that descriptor leaves on egress. The
cluster echoes slice, entry, slot and core from the transmit sideband and sends
a beat only while it holds a receive credit.

The lock storm runs at two descriptors a cycle only if the clusters keep up.
The limits on the average core occupancy and on the cluster's part of the
receive credit loop, from a credit at its pin to a beat that uses it, are
derived in the Wainfleet-POW Specification, sections 8.1 and 8.2.

5 Parser and egress links
=========================

The parser links follow AXI4-Stream rules. prs0_ready and prs1_ready are always
equal. Flow order is the order of acceptance with prs0 older than prs1 in one
cycle, so a parser that needs two descriptors of one flow kept in order must
present them in that order. Only the tag (desc[31:0]) and the kind (desc[32])
are read. The rest of the descriptor passes through.

The egress links also follow AXI4-Stream rules and may be held off for any
time. Order holds only between descriptors of one flow, which always leave on
one link. The receiver must not expect order between the two links. Atomic
descriptors never appear on egress.

6 AXI4-Lite
===========

The slave runs on csr_clk and serves one access at a time. Writes need all four
strobes. The address map and registers are given in the Wainfleet-POW
Interface, section 7. HASH_SEED may be written only while the block is idle.

7 Power and bumps
=================

The block has one supply pair, VDD and VSS. It expects the bumps of each rail
on a 50 um grid, 120 VDD bumps at (25 + 50i, 25 + 50j) um and 114 VSS bumps at
(50 + 50i, 50 + 50j) um from the die's lower-left corner, with pads of about
16 um (Wainfleet-POW Specification, section 5.1). The top's power pins are its
M9 straps, 1.8 um wide and running nearly the full height of the die, 53 on VDD and
54 on VSS, a VDD and VSS pair every 5.6 um (signoff_all_2). A bump array on
another grid needs the top's grid and drop analysis to be redone.

In the lock storm the block draws 220.2 mW at SS, which is 350 mA at 0.63 V,
or about 2.9 mA a VDD bump (signoff_all_8). The
static drop is limited to 3% of the supply on each rail at 1.25 times that
power, measured from the bumps, so the package and the bumps themselves are
outside it. The block's own share and its results are given in the
Wainfleet-POW Specification, sections 5.2 and 5.4.

8 Scan
======

The top has 16 scan chains, scan_in[15:0] on the west edge and scan_out[15:0]
on the east edge, and one scan_en on the west edge. Shift runs at 100 MHz on
both clocks with scan_en at 1, and rst_n and csr_rst_n held high. A chain may
pass between clk and csr_clk flip-flops, so the two clocks must have coincident
rising edges in shift, within the skew that section 1 gives for shift. Clock
gates take scan_en on their test enable.

Each chain holds four of the slices' 64 chains and a sixteenth of the top's
own flip-flops. The chains hold 8,050 to 8,052 flip-flops each (scan shift
simulation of ``make checks`` in signoff_all_8), so a full load takes 8,052
shift cycles, 80.5 us at 100 MHz. The slice chains hold 1,665 or 1,666
flip-flops each. The reset synchronizers and the SRAMs are outside the
chains. The chain order is fixed by the flow after placement and is read from
the netlist. A reset is required after scan before functional use.

9 Hand-off views
================

``make views`` writes the views of both levels from their finished layouts,
into build/pow_slice/views and build/pow_top/views. Every view of one level
comes from one layout, and the top's views are written with the slice's views
of the same slice layout. Each Liberty view is written in a session of its
own corner, from constraints without port drivers.

=============================  ==============================  ==============================
View                           pow_slice                       pow_top
=============================  ==============================  ==============================
GDS                            pow_slice.gds                   pow_top.gds
LEF abstract                   pow_slice.lef                   pow_top.lef
Liberty, SS (0.63 V, 100 C)    pow_slice_SS.lib                pow_top_SS.lib
Liberty, TT (0.70 V, 25 C)     pow_slice_TT.lib                pow_top_TT.lib
Liberty, FF (0.77 V, 0 C)      pow_slice_FF.lib                pow_top_FF.lib
Netlist                        pow_slice.v                     pow_top.v
SPEF, every corner             pow_slice.spef                  pow_top.spef
SDC, mode func                 pow_slice_func_{SS,TT,FF}.sdc   pow_top_func_{SS,TT,FF}.sdc
SDC, mode shift                pow_slice_shift_{SS,TT,FF}.sdc  pow_top_shift_{SS,TT,FF}.sdc
=============================  ==============================  ==============================

The top's LEF gives its M9 bump straps as the VDD and VSS pins and leaves M9
open above the die for the bumps. The slice's LEF gives its M6 supply pins as
segments cut between the top's M7 straps (Wainfleet-POW Specification,
section 5.1).

The SPEF of each level, and the parasitics under its Liberty views and under
the flat timing, were written by OpenROAD's extractor from a database read
from the final DEF, as sign-off extracts them, while the GDS, netlist, LEF,
Liberty and SDC views come from the router's own sessions. Each SPEF equals
sign-off's own extraction of the same layout except for its date line (run
views_2). The router's extraction of its own database, which the views
carried before, holds 9.0% more wire capacitance at the slice and 5.7% more
at the top.

The top's Liberty views were timed alone against sign-off's timing of the same
layout at the worst arc of each port group, setup and hold, at SS and FF (run
views_7, on the layout of release 1.3). All 14 group arcs agree within 0.5 ps
at each corner, and no port of the views has negative slack with the budgets
of section 3. Single ports can differ more where a view gives a pin's wire as
one capacitance, so that the driving cell of section 3 is slower into it than
into the wire itself. Among the scan inputs the largest such difference is at
scan_in[9], where the view reads hold 3.6 ps above sign-off at SS and 3.2 ps
at FF, with 122.0 ps and 45.2 ps of hold in sign-off. Input hold at FF is the
thinnest figure, with +11.4 ps at axi_awaddr[4] in sign-off and +11.5 ps in
the view.

The SRAMs have no layout in the kit, so both GDS files hold them as empty
cells named fakeram_256x128 and fakeram_256x64, which must be merged with the
SRAMs' own layout. The top's GDS takes the slices from the slice's GDS. The
kit has one set of extraction rules, so a single extraction serves the SS, TT
and FF corners at both levels.

Sign-off runs its DRC deck on sampled windows of the GDS, 614 of the top's
3,069 and 49 of the slice's 242 (signoff_all_8), so a DRC run over the whole
GDS remains to be done. Both levels gave SIGNOFF PASS in signoff_all_8
(commit dc517f0, release 1.3).

10 Estimates
============

The figures below rest on estimates.

- The kit's SRAM views are typical only (0.7 V, 25 C). Timing at SS and FF uses
  them with a further 10% derate on the SRAM arcs (Wainfleet-POW
  Specification, section 6.1), so every path through an SRAM is estimated at
  those corners.
- The SRAM power is partly assumed. Sign-off adds 3.2 mW for each
  fakeram_256x128 and 1.8 mW for each fakeram_256x64 to the power that the
  typical views state, 65.6 mW of the block's 220.2 mW (Wainfleet-POW
  Specification, section 5.3).
- The power comes from a simulation without cell delays, so glitch power is
  left out, and each slice is counted at the power of the slice testbench's
  own workload run rather than at its activity in the lock storm.
- The static drops rest on that power, so they are estimates too.
