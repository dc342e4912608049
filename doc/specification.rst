===========================
Wainfleet-POW Specification
===========================

1 Design
========

Wainfleet-POW schedules work descriptors for a run-to-completion array of 48
cores in four clusters of 12. Two parser links deliver up to two 128-bit
descriptors a cycle. The top hashes each descriptor's flow tag, steers the
descriptor to one of eight identical slices, and merges what the slices release
toward the four cluster links and the two egress links. A slice grants an
atomic flow to one core at a time. It dispatches the descriptors of an ordered
flow in parallel and releases their completions in sequence. The block is built
in ASAP7 at 900 MHz as the two levels below.

=====  =========  ========================  ================  =========================
Level  Module     Instances                 Cells (estimate)  Macros
=====  =========  ========================  ================  =========================
Slice  pow_slice  8 (u_slice0 to u_slice7)  24,000 each       3 SRAMs each
Top    pow_top    1                         16,000 own        8 slices, 24 SRAMs in all
=====  =========  ========================  ================  =========================

The whole block holds about 208,000 cells, 40,000 of them unique. Ports,
formats, protocols and registers are specified in the Wainfleet-POW Interface.

1.1 Flows
---------

The top hashes the 32-bit flow tag of each descriptor into 27 bits. Three bits
choose the slice and 23 bits, joined by the descriptor's kind bit, form the
24-bit flow key within the slice (Wainfleet-POW Interface, section 4.2). A flow
is one key within one slice. Its lock, its sequence numbers and its egress link
belong to the key. The atomic and ordered descriptors of one tag therefore form
two separate flows, and several tags can share one flow.

Flow order is the order in which the parser links accept the descriptors, with
prs0 older than prs1 within a cycle. Atomic descriptors of a flow are granted
in that order, one holder at a time. Completed ordered descriptors of a flow
leave on one egress link in that order. No order holds between flows.

1.2 Units
---------

The top contains the units below. The strips are described in section 4.3.

=================  ====================  ==============================================================
Unit               Place                 Work
=================  ====================  ==============================================================
Ingress            west strip            parser link registers, two hash units, steering into per-slice
                                         ingress queues, sending on each slice's req\_ port
Link scheduler     east strip            a dispatch queue for each slice, choice of descriptor and core
                                         for each cluster link, core assignment on asg\_
Dispatch crossbar  east strip            eight dispatch queues to four cluster links, two beats a
                                         descriptor
Completion router  east strip, channels  four cluster receive links to eight slice completion queues by
                                         the sideband's slice number
Egress merge       east strip            eight egress queues to two egress links
CSR                south-west            AXI4-Lite slave on csr_clk, bridge to the clk domain, register
                                         bus to the slices
=================  ====================  ==============================================================

Each slice contains a flow CAM, a lock table, a work queue, a reorder buffer,
an input buffer for arrivals and a completion buffer (section 1.4). A slice
never holds a core. The link scheduler chooses the cluster and the core when a
link is free, takes the oldest descriptor at the head of any slice's dispatch
queue, and returns the core to that slice on asg\_.

1.3 Slice pipeline
------------------

The slice works in a two-cycle cadence. Arrival slots are the even cycles of
the slice's cycle count (Wainfleet-POW Interface, section 1.2) and completion
slots the odd cycles. The lock-table SRAM carries one read for an arrival and
one write-back for a retiring flow every two cycles, so a slice takes one
descriptor every two cycles. The top presents req\_ only in even cycles, so an
arrival never waits for its slot.

The table below follows an arrival presented on req\_ in an even cycle c whose
lock is free (section 1.6).

=====  =========  =========================================================================================
Cycle  Stage      Work
=====  =========  =========================================================================================
c      (port)     the top drives req_valid, req_key and req_desc from its own registers
c+1    input      west-edge registers hold the request, the lock-table address is driven from them
c+2    lookup     lock-table read data, 24-bit key compare across all CAM entries, CAM data selected over
                  lock-table data, state modified and written to the CAM at the end of the cycle
c+3    decide     grant, wait or sequence number registered, dispatch credit reserved, work-queue write for
                  a waiter or a descriptor without credit, reorder slot taken for an ordered descriptor
c+4    dispatch   a new grant dispatches with its reserved credit (woken waiters dispatch in odd cycles)
c+5    transport  descriptor and tag carried toward the east edge
c+6    output     east-edge registers drive dsp_valid, dsp_desc, dsp_entry, dsp_seq and dsp_slot
=====  =========  =========================================================================================

The compare, select, modify and CAM write of cycle c+2 form one loop, which is
not split. A completion in one slot and an arrival for the same key in the next
slot must each see the other's update. The 128-bit descriptor does not pass
through the lookup. It moves in parallel registers and meets its decision in
cycle c+3 or c+4.

A completion waits in the completion buffer for the next odd cycle. It uses
the same lookup stage, indexed directly by its CAM entry without a compare.
Any lock-table write-back of a retiring flow uses the SRAM in the cycle that
carries no arrival read.

An arrival presented in an odd cycle is accepted but waits one cycle for its
slot, so its latency is 7 cycles. The top does not present requests in odd
cycles.

1.4 Tables and sizes
--------------------

The slice holds the tables below. IN_FLIGHT is a parameter of pow_slice. The
plan allows 48 to 96, and 48 is built, because trial synthesis gave 41,018 cells
at 64 and 37,172 at 48, against an estimate of 24,000 (section 8.3).

=================  ===========================================  =========  ====  =======================================
Table              Implementation                               Entries    Bits  Contents
=================  ===========================================  =========  ====  =======================================
Flow CAM           flip-flops                                   IN_FLIGHT  68    state of each flow in flight (below)
Lock table         fakeram_256x64, row-valid bit per row in     256        64    [15:0] key[23:8], [31:16] next sequence
                   flip-flops                                                    number, [63:32] written 0
Descriptor tags    one 256-bit free bitmap, next pointers       256        --    one tag for each descriptor from
                   (8 bits), owner entry, done and head bits                     decide until dispatch (atomic) or
                   in flip-flops                                                 egress (ordered)
Work queue         fakeram_256x128, addressed by tag            256        128   descriptors of waiters and of the ready
                                                                                 list
Reorder buffer     fakeram_256x128, addressed by tag            256        128   completed ordered descriptors
Input buffer       flip-flops                                   4          152   key and descriptor of each arrival
Completion buffer  flip-flops                                   4          144   release bit, entry, slot and descriptor
=================  ===========================================  =========  ====  =======================================

A descriptor's work-queue address and its reorder slot are one tag, so the
two SRAMs share one free bitmap. An ordered descriptor's tag is its dsp_slot.
The WQ and ROB registers count the tags used for each purpose.

Each CAM entry holds the fields below.

================================  =====
Field                             Bits
================================  =====
valid and kind                    2
key                               24
lock granted and holder sent      2
holder core and core recorded     7
descriptors not yet dispatched    9
next sequence number              16
list head and tail                2 x 8
================================  =====

A flow has one kind, so one list serves it. The list of an atomic flow is its
wait list, and that of an ordered flow its reorder list. One next-pointer
array serves the wait lists, the reorder lists and the slice's ready list.
A queued descriptor's dsp_seq is derived at dispatch from the flow's next
sequence number and its count of descriptors not yet dispatched. The row-valid
bits are cleared by reset, because reset cannot clear the SRAM and scan shift
writes it at random.

1.5 Flow lifetime
-----------------

A flow is in flight from its first arrival until its lock is free, it has no
waiter and its reorder list is empty. While it is in flight its CAM entry is
its only live copy, so releases and completions update the CAM without an SRAM
access. The flow then retires. Its CAM entry is freed and its tag and next sequence number
are written to its lock-table row, whose valid bit is set.

A retire is decided in a completion slot and written back in the next cycle.
An atomic flow retires in the lookup of the release that leaves it idle, and
an ordered flow in the slot whose egress pop empties its reorder list. Such a
pop waits while the slot holds a release, so a slot decides at most one
retire, and the write-backs follow the order of the retires.

Each arrival reads the lock table. The row's data is used only when the CAM
misses, the row is valid and its stored tag equals key[23:8]. Any other row
gives a fresh flow, which starts at sequence number 0. The old flow of that row
has nothing outstanding, so nothing is reordered.

An arrival for a key whose lookup falls in the cycle after that key's retire
decision must see the retiring state. The entry stays valid until its
write-back cycle, and an arrival that hits it cancels the retire.

1.6 Admission and dispatch
--------------------------

An arrival leaves the input buffer for the lookup only when a CAM entry and a
descriptor tag are free. Both are reserved at admission. The entry is used only
when the lookup misses, and the tag is returned at decide by an atomic
descriptor that dispatches at once. An arrival that cannot be admitted stalls
in the input buffer, and the arrivals behind it wait. The decide stage never
stalls.

In the lookup an atomic arrival is granted when its flow's lock is free.
Otherwise it is linked into the flow's wait list in the same cycle. An ordered
arrival is always ready, and its tag is linked into the flow's reorder list in
the lookup, so that a release or a pop in the next slot sees the list as it
is (Wainfleet-POW Protocol Models, section 5). Each descriptor takes the flow's
next sequence number. Decide then writes a waiting descriptor, or one without
a credit, into the work queue.

A ready descriptor dispatches only with a dispatch credit. Descriptors that are
ready but found no credit wait in the ready list in the order in which they
became ready. A returned credit goes to the head of the ready list first. A new
arrival or a woken waiter takes a credit only while the ready list is empty,
and otherwise joins its tail. A descriptor whose lock is free, with a dispatch
credit free, an empty ready list and an empty input buffer, and presented in an
even cycle, leaves the east edge 6 cycles after it is presented (section 1.3).
This is the free-lock latency that the slice testbench measures.

A release for an atomic flow with waiters grants the lock to the head waiter,
which dispatches in an odd cycle when a credit is free and the ready list is
empty, and otherwise joins the ready list. A granted descriptor becomes the
holder when it leaves on dsp\_, and only a holder's release, asg\_ and HOLDER
fields count (Wainfleet-POW Interface, section 6.5). A reorder slot likewise
counts as outstanding from its dsp\_ transfer, so a completion cannot reach a
descriptor that still waits in the ready list. An ordered completion writes
its descriptor to its reorder slot and sets the slot's done bit. The slice
sends the head of each flow's reorder list on egr\_ when its done bit is set and
an egress credit is free, then frees the slot and advances the head.

1.7 Credits
-----------

All flow control between the top and a slice uses credits. A credit or ready
for a west-edge input would leave on the east edge and would have to reach the
top's west strip through a channel within one cycle, which the floorplan cannot
give. The credit counts and pulses are specified in the Wainfleet-POW
Interface, section 5.6, and the round trips are derived in section 8.2.

A slice reserves its dispatch credit in the slot that decides the lock (an
arrival's decide or a waiter's wake, which use alternate slots), so a granted
descriptor always has a place.

2 Clocks and modes
==================

Two clocks enter the top as ports. csr_clk is divided from clk by two outside
the block, so its rising edges coincide with every other rising edge of clk.
The two clocks are timed as synchronous clocks.

=======  ========  =============================================  =========  ==========
Clock    Period    Reaches                                        Mode func  Mode shift
=======  ========  =============================================  =========  ==========
clk      1.111 ns  top logic, bridge clk half, every slice        900 MHz    100 MHz
csr_clk  2.222 ns  AXI4-Lite slave and the bridge's csr_clk half  450 MHz    100 MHz
=======  ========  =============================================  =========  ==========

The block has two modes. In func, scan_en is 0 and both clocks run at the
rates above. In shift, scan_en is 1 and both clocks run at 100 MHz with
coincident rising edges. Capture cycles at 100 MHz are covered by the func
analysis, because setup at 10 ns is looser and hold does not depend on the
period.

3 Resets
========

3.1 Structure
-------------

rst_n resets the clk domain, and csr_rst_n the csr_clk domain and the bridge's
clk half. Each reset is asserted asynchronously into a synchronizer on each
clock that it resets and released through two flip-flops: rst_n into one on
clk, csr_rst_n into one on csr_clk and one on clk. The synchronizers hold the
only asynchronous flip-flops of the design. All other flip-flops use
synchronous reset, because the ASAP7 scan flip-flops have no asynchronous
reset, or no reset for pure datapath registers.

A synchronizer's output falls at any point of its clock's cycle. The output of
each clk synchronizer is therefore sampled by one plain register (core_hold_n,
csr_hold_n), and only that register feeds logic, so every flip-flop that it
resets enters reset at the same edge. The csr_clk synchronizer resets only
flip-flops of the AXI4-Lite slave. The slave learns of the core reset through
bridge_up alone, a clk register that the bridge's synchronous reset clears.

The synchronized core reset passes through RESET_DEPTH (3) registers, the
hold register and two more, to the rst_n port of each slice, with the same
depth for each slice. The top's logic that sends to the slices (ingress send,
completion router, dispatch and egress queue credits and the phase register)
is reset from a copy of the same depth. No slice therefore leaves reset after
the logic that feeds it, and the top and the slices count the same even and
odd cycles.

3.2 Each reset alone
--------------------

The table below states what each reset clears and what it leaves unchanged
when it is asserted alone.

=========  ============================================================  ===========================================
Reset      Clears                                                        Leaves unchanged
=========  ============================================================  ===========================================
rst_n      the clk domain (ingress, link scheduler, completion router,   the AXI4-Lite slave, which ends an accepted
           egress merge, top registers, the bridge's clk half and every  transfer with SLVERR and holds its ready
           slice with its flows, row-valid bits, queues and counters),   outputs low until the core domain is out of
           credits to their reset values and free cores to none          reset
csr_rst_n  the AXI4-Lite slave and the bridge's clk half                 traffic, flows, credits and every register
=========  ============================================================  ===========================================

Descriptors in the block when rst_n is asserted are lost. The clusters are
reset with rst_n (Wainfleet-POW Integration Notes, section 2). The top
registers, HASH_SEED and CLUSTER_ENABLE included, are in the clk domain, so
csr_rst_n alone does not change them. Both resets together clear the whole
block.

3.3 Minimum lengths
-------------------

A reset is asserted asynchronously through its synchronizer, so the
synchronizer adds nothing to the time a reset must be held. The two
synchronizer flip-flops delay only the release. The minimum length of rst_n is
derived in the table below in clk cycles.

=================================================================================  ======
Contribution to the rst_n minimum                                                  Cycles
=================================================================================  ======
Reset pipeline from the synchronizer to the slices and the top's sending logic     3
One edge with all flip-flops of the clk domain in reset at once                    1
Two csr_clk edges for the bridge's csr_clk half to see the core domain in reset    4
and end an accepted AXI4-Lite transfer with SLVERR
Block total (the two-beat cluster transfers and the two-cycle register bus access  8
are cleared within the same window)
The clusters, which share rst_n, the same again for their own synchronizer and     8
reset pipeline
Minimum length of rst_n                                                            16
=================================================================================  ======

The minimum length of csr_rst_n is derived in the table below in csr_clk
cycles.

============================================================================  ======
Contribution to the csr_rst_n minimum                                         Cycles
============================================================================  ======
One csr_clk edge for the AXI4-Lite slave to take its synchronous reset        1
The bridge's clk half takes the reset at the second clk edge                  1
A register bus access already issued ends within two clk cycles, so its       1
acknowledgement falls inside the reset and is discarded
Block total                                                                   3
Minimum length of csr_rst_n, rounded up to the rst_n minimum (16 clk cycles)  8
so that one reset pulse meets both
============================================================================  ======

The rst_n port of a slice is synchronous. The slice clears at one edge that
samples it low. At the slice port the minimum is 4 cycles, twice its longest
handshake (the two-cycle register bus access). The top always delivers a reset
of at least 16 cycles.

3.4 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset. A port stops
accepting no later than that logic enters reset and starts again no earlier
than that logic leaves reset. While in reset the block drives the outputs
below.

=============================  ==================================================================
Port                           In reset
=============================  ==================================================================
prs0_ready, prs1_ready         0
egr0_valid, egr1_valid         0
clu*_tx_valid                  0
clu*_rx_credit                 0, and no credit is returned
clu*_rx_valid, clu*_rx_free    ignored, and no error is recorded
axi_awready, axi_wready,       0 while either domain is in reset
axi_arready
axi_bvalid, axi_rvalid         0 while the csr_clk domain is in reset
slice req_credit, cpl_credit,  0 at the slice, whose inputs are ignored at each edge that samples
dsp_valid, egr_valid, csr_ack  its rst_n low
=============================  ==================================================================

The bounds below hold at the top's pins. Cycle counts start at the first clk
edge that samples rst_n high, or at the first csr_clk edge that samples the
later of the two resets high.

==========================================================  =======================
Event                                                       Bound
==========================================================  =======================
Outputs of the clk domain in their reset state after rst_n  by the 4th clk edge
falls
prs0_ready and prs1_ready are 1                             within 10 clk cycles
First clu*_rx_credit pulse after reset                      within 10 clk cycles
All eight clu*_rx_credit pulses after reset returned        within 20 clk cycles
An access presented to the AXI4-Lite slave is accepted      within 8 csr_clk cycles
==========================================================  =======================

A slice accepts a transfer in cycle 0, the first cycle after its reset.

4 Floorplan
===========

RTL freeze is declared with the RTL of the slice's first SIGNOFF PASS (run
slice_signoff_1) and the top's pipelined RTL (run top_place_2). The outlines
below are derived from the area that the slice layout measured at IN_FLIGHT 48
and are fixed from then on. Later RTL changes need a reason from a report, a
review or a failing test.

4.1 Slice outline
-----------------

The slice is a rectangle of about 2:1, wider than tall, at 54% utilization
(standard cells and macros over the core). The fakeram_256x128 is 16.72 x 84 um
with all 267 signal pins on one long edge (M4), so it stands across nearly the
full height of the slice. The core is therefore at least 92 um tall, and the
aspect moves within about 2:1 to keep that. The plan's estimate of 5,400 um2 of
cells was made for 24,000 cells. The slice has 39,464, so the outline is
derived from the measured area below.

========================================================================  ============
Item                                                                      Value
========================================================================  ============
Standard cells after scan, clock tree and repair (routed, slice_place_2)  8,960 um2
Work queue and reorder buffer, two fakeram_256x128 at 16.72 x 84 um       2,809 um2
Lock table, one fakeram_256x64 at 16.72 x 42 um                           702 um2
Cells and macros                                                          12,471 um2
Core area at 54% utilization                                              23,094 um2
Core at 2:1                                                               214.92 x 107.46 um
Die, with a margin of 1.08 um on each side for the pins                   217.08 x 109.62 um
========================================================================  ============

The core height of 107.46 um leaves the SRAM walls 11.7 um of rows above and
below them.

4.2 Slice placement and pins
----------------------------

The SRAMs are placed as vertical walls in R0 or MY with their pins facing the
logic that uses them. The lock table sits near the west edge beside the CAM,
because the loop of cycle c+2 runs through both. The work queue and the reorder
buffer sit toward the east, near the dispatch and egress outputs. West-to-east
wires cross the SRAMs on M6 between the power straps. Macro placement, halos
and pins are set by script from this data flow.

The slice's pins are placed on its edges as below.

=====  =======================================================================  ====  =====
Edge   Ports                                                                    Pins  Layer
=====  =======================================================================  ====  =====
West   clk, rst_n, scan_en, scan_in, req\_ inputs, cpl\_ inputs, asg\_ inputs,  325   M4
       dsp_credit, egr_credit
East   scan_out, req_credit, cpl_credit, dsp\_ outputs, egr\_ outputs           300   M4
South  csr\_ inputs and outputs                                                 73    M5
=====  =======================================================================  ====  =====

The 325 west pins take 0.33 um each of the 109.62 um edge, so pins are placed
at least four M4 tracks apart. The slice routes on M1 to M6.

4.3 Top die
-----------

The eight slices stand in one column, u_slice0 at the south, all in R0. A west
strip holds the ingress, with the CSR at its south end. An east strip holds the
link scheduler, the dispatch crossbar, the completion router and the egress
merge. The die is derived from the column as below, for the slice die of
section 4.1.

===================================  =======  ============  ======
Height                               um       Width         um
===================================  =======  ============  ======
South margin and end lane            15.12    West strip    41.47
Eight slices at 109.62 um            876.96   Slice column  217.08
Seven channels at 11.34 um           79.38    East strip    46.12
North end lane and margin            13.23
Die height                           984.69   Die width     304.67
===================================  =======  ============  ======

Slice k is placed with its lower-left corner at (41.472, 15.12 + 120.96k) um.
The channels and end lanes are whole multiples of the row height and of the M8
mesh grid. The slice die of 23,796.3 um2 and the top die of 300,003.5 um2 are
the frozen outlines.

4.4 Top pins and routing layers
-------------------------------

The top's pins are placed on its edges as below.

=====  ======================================================  =====  ======
Edge   Ports                                                   Pins   Layers
=====  ======================================================  =====  ======
West   clk, rst_n, scan_en, scan_in, prs0\_, prs1\_ (centred)  279    M4, M6
East   egr0\_, egr1\_, clu0\_ to clu3\_ (centred), scan_out    1,008  M4, M6
South  csr_clk, csr_rst_n, axi\_ (toward the west end)         108    M5, M7
=====  ======================================================  =====  ======

Top signals use M1 to M7. M8 and M9 carry power only. Over a slice only M7 is
free, and it runs north to south, so east-to-west traffic (completions, core
assignments, credits and the register bus) uses the channels and the end lanes.
The channel south of each slice carries that slice's traffic, and the south end
lane serves u_slice0. Paths that cross the column are registered in the strips,
with a pipeline stage where a run is longer than about 300 um. The
specification does not bound the top's latency, so stages are added where
timing needs them.

5 Power grid
============

5.1 Structure
-------------

The block has one supply pair, VDD and VSS, fed from bumps over the top. Each
rail's bumps stand on a 50 um grid, VDD at (25 + 50i, 25 + 50j) um and VSS at
(50 + 50i, 50 + 50j) um from the die's lower-left corner. This gives 120 VDD
bumps (6 columns of 20) and 114 VSS bumps (6 columns of 19) on the
304.67 x 984.69 um die. The east column of VSS bumps stands at the die's edge,
and its pads reach the straps on the die. Each 16 um pad covers two or three
M9 straps of its net, and the top's drop analysis feeds those straps at points
2 um apart under the pad (2,560 points on VDD and 2,432 on VSS in
signoff_all_8).

Every layer of the grid carries one VDD and one VSS strap in each pitch, as
given below.

========  ==========  =====  ========  =======  ===========================================
Layer     Direction   Level  Width     Pitch    Extent
========  ==========  =====  ========  =======  ===========================================
M9        vertical    top    1.8 um    5.6 um   whole die, power only, the top's power pins
M8        horizontal  top    1.8 um    10 um    whole die, power only
M7        vertical    top    0.544 um  10.8 um  whole die, over the slices and the strips
M6        horizontal  both   0.416 um  8.1 um   slice core (the slice's power pins), top
                                                strips and channels
M5        vertical    both   0.216 um  5.4 um   slice core, top strips and channels
M5        vertical    slice  0.120 um  2.16 um  over each SRAM, across its M4 supply stripes
M2, M1    horizontal  both   0.018 um  0.54 um  rails along the cell rows
========  ==========  =====  ========  =======  ===========================================

M8 and M9 straps are 1.8 um wide because the rule deck allows no metal wider
than 2 um on those layers. Every fifth M8 strap of a net runs under a row of its
bumps, and a VDD M9 strap is centred on each column of VDD bumps. The top's M5 and M6
straps repeat the slice's pitches.

Vias join the layers wherever straps of one net cross, as listed below. The
cut pitches above M6 are set in the floorplan, because the default via arrays
break the cut spacing of V6 to V8.

===========  ==============================================  ==========
Layers       Where                                           Cut pitch
===========  ==============================================  ==========
M8 to M9     top, whole die                                  0.114 um
M7 to M8     top, whole die                                  0.078 um
M6 to M7     top strips and channels, and each slice's M6    0.078 um
             pins
M5 to M6     both levels                                     default
M4 to M5     slice, onto the SRAMs' M4 supply stripes        default
M2 to M5     both levels, stacked from the rails             default
M1 to M2     both levels, along the rails                    default
===========  ==============================================  ==========

A slice is supplied only where the top's M7 straps cross its M6 straps. Over
each slice the top places 20 M7 straps of each net, which meet the slice's 13
VDD and 14 VSS M6 straps at 260 VDD and 280 VSS points. The slice's own drop
analysis is fed at exactly these points, which are computed from the top's
floorplan. The slice's LEF cuts each M6 supply strap into segments that end
half-way between the top's M7 straps of its net, so the top's analysis draws
the slice's current where the M7 straps land, as the slice's own grid
delivers it. The metal of the pins is unchanged. At its 24.04 mW a slice draws
38.2 mA at 0.63 V (signoff_all_8).

The kit's SRAMs carry their M4 supply stripes 96 nm wide, an even multiple of
M4's minimum width, which rule M4.W.3 forbids, and the SRAMs are black boxes
in the GDS. The via from each M5 strap over an SRAM lands on a pad of the
stripe's size, so the slice's flow grows every such pad by one 24 nm step to
120 nm, inside the macro, and the slice's own metal keeps the rule.

5.2 IR-drop limit
-----------------

The static drop on each rail is at most 3% at 1.25 times the peak workload's
power. Static drop is linear in current, so this is 2.4% at the workload's own
power, which is what sign-off simulates. The levels' drops add, so the limit is
shared out as below. The slice's own run is fed at the points where the top's
M7 straps land on its M6 pins (section 5.1), so the drop along the slice's M6
straps between those points falls in the slice's share.

=========  ================================  =======================  =============  =========
Level      Fed from                          At the workload's power  At 1.25 times  At 0.63 V
=========  ================================  =======================  =============  =========
pow_top    bump points on M9                 1.6%                     2.0%           10.1 mV
pow_slice  the top's M7 vias on its M6 pins  0.8%                     1.0%           5.0 mV
Total                                        2.4%                     3.0%           15.1 mV
=========  ================================  =======================  =============  =========

The last column gives the share at the workload's power in millivolts.

5.3 Peak workload and power
---------------------------

The drop is analysed at the SS corner (0.63 V, 100 C) with the activity of the
peak workload, the lock storm. It is the lock_storm run of the top testbench
(``tb/top/pow_top_tb.sv``). Both parser links offer a descriptor in every
cycle. Half of the descriptors are atomic, on four hot tags in each slice, and
half are ordered, on eight tags in each slice. The descriptors are dealt to the
slices in shuffled turns, so each slice receives 0.25 descriptors a cycle.
Payload bits are random, the clusters serve each descriptor in 1 to 11 cycles
and the egress links are always ready. After 400 cycles of warm-up the run
counts 3,000 cycles, in which sign-off requires at least two descriptors a
cycle. It prints the window's bounds as the figures storm_window_start_ns and
storm_window_end_ns. At
the 1.111 ns period these are 462.7 ns and 3,795.7 ns, a window of 3,333 ns
(signoff_all_2).

``make sim-top`` runs lock_storm on the RTL, with the top's other runs, and
prints the window, but the testbench writes no activity file. The activity is
counted by the power check of sign-off, which runs the same testbench run on
the final netlist (``+test=lock_storm +period_ns=1.111``) and counts the
toggles between the two printed times. The ``[power]`` table of
``signoff/pow_top.toml`` selects it, with mode func, workload
``test=lock_storm``, from_ns ``storm_window_start_ns`` and to_ns
``storm_window_end_ns``. The check runs within
``signoff run signoff/pow_top.toml``, or alone with the checks that depend on
it as ``signoff run signoff/pow_top.toml --only levels,power,ir``.

A slice's power and drop come from the slice testbench's workload run
(``signoff/pow_slice.toml``, workload ``test=workload``, no window). It offers
a descriptor in each arrival slot with a probability of one half, which is
0.25 descriptors a cycle as in the lock storm, half of them atomic on 6 flows
and half ordered on 16 flows, with services of 4 to 48 cycles. It runs 4,000
slots and then drains, and its activity is counted over the whole run
(9,095 ns in signoff_all_8). The top counts each slice at the power of that
run, not at the slices' activity in the lock storm.

The kit's SRAM views are typical only. Sign-off counts the power that they
state and adds an assumed 3.2 mW for each fakeram_256x128 and 1.8 mW for each
fakeram_256x64 (power.macro_mw in ``signoff/pow_slice.limits.toml``), which is
8.2 mW for a slice and 65.6 mW for the block. The workload's power at SS is
made up as below.

=================================================  ========  =============================
Part                                               Power     Run
=================================================  ========  =============================
Top's own cells in the lock-storm window           27.93 mW  signoff_all_8
(leakage 0.85 mW)
One slice in its workload run                      24.04 mW  signoff_all_8
Of that, standard cells                            8.11 mW   signoff_all_8
Of that, three SRAMs as their views state          7.73 mW   signoff_all_8
Of that, assumed SRAM power                        8.2 mW    signoff_all_8
Eight slices                                       192.3 mW  signoff_all_8
Block                                              220.2 mW  signoff_all_8
=================================================  ========  =============================

The block draws 350 mA at 0.63 V (release 1.2: 218.8 mW with the top's own
cells at 27.88 mW, in signoff_all_5; release 1.0: 221.6 mW and 28.35 mW, in
signoff_all_2). The power, and every drop derived from it,
is an estimate, because part of the SRAM power is assumed, the SRAM views are
typical only, and the activity comes from a simulation without cell delays,
which leaves glitch power out.

5.4 Static drop
---------------

The static drop of each level is given below for each rail, at the workload's
power and at 1.25 times it. The analysis is static, with ideal supplies at the
feed points, so the drop scales linearly with the current. The column at 1.25
times is therefore the simulated drop multiplied by 1.25. The sum adds the
worst point of each level, although the two do not coincide (the top's lie
at port buffers of the east strip, port_buffer119660 near (303.3, 516.5) um
on VDD and port_buffer119688 near (303.3, 525.4) um on VSS; the slice's at
its lock-table SRAM), so it bounds the drop seen by a cell inside a slice.
All drops are estimates (section 5.3). The maps of this run are
``runs/img/top_ir_vdd_signoff_all_8.png`` and the like for each level and
rail.

=========  ====  ==============  ===============  ===============  ==============
Level      Rail  Run             At the           At 1.25 times    Limit at 1.25
                                 workload's                        times
                                 power
=========  ====  ==============  ===============  ===============  ==============
pow_top    VDD   signoff_all_8   0.53% (3.34 mV)  0.66% (4.18 mV)  2.0%
pow_top    VSS   signoff_all_8   0.60% (3.77 mV)  0.75% (4.71 mV)  2.0%
pow_slice  VDD   signoff_all_8   0.33% (2.07 mV)  0.41% (2.59 mV)  1.0%
pow_slice  VSS   signoff_all_8   0.32% (2.00 mV)  0.40% (2.50 mV)  1.0%
Sum        VDD                   0.86% (5.41 mV)  1.07% (6.76 mV)  3.0% (18.9 mV)
Sum        VSS                   0.91% (5.77 mV)  1.14% (7.21 mV)  3.0% (18.9 mV)
=========  ====  ==============  ===============  ===============  ==============

At 1.25 times the workload's power the larger sum, 1.14% on VSS, leaves
11.7 mV of the 18.9 mV limit.

5.5 Tracks under the slice's straps
-----------------------------------

The slice routes on M1 to M6, so its M5 and M6 straps take signal tracks. The
share below is computed from the widths and pitches in the slice's floorplan
script and the slice core of 214.92 x 107.46 um (slice_signoff_3). The number
of straps follows from the pitch, the offset and the core, and matches the
layout. A strap takes every track whose minimum-width wire would come within
the 72 nm that the kit requires beside wide metal. On M5 (48 nm tracks, 24 nm
wires) that is a span of 0.216 + 2 x 0.072 + 0.024 = 0.384 um, or 8 tracks a
strap. On M6 (64 nm tracks, 32 nm wires) it is 0.416 + 2 x 0.072 + 0.032 =
0.592 um, or 9.25 tracks, so a strap takes 9 or 10 tracks according to where
it falls on the track grid (22 straps take 9 and 5 take 10). The metal column
gives the straps' own width over the core.

=====  ==========  ==============  ==============================  ======  =====  =====
Layer  Direction   Tracks in core  Straps                          Tracks  Share  Metal
                                                                   taken
=====  ==========  ==============  ==============================  ======  =====  =====
M5     vertical    4,477           80 (40 pairs in 214.92 um)      640     14.3%  8.0%
M6     horizontal  1,679           27 (14 VSS and 13 VDD in        248     14.8%  10.5%
                                   107.46 um)
=====  ==========  ==============  ==============================  ======  =====  =====

West-to-east signals cross the SRAMs on M6. Over each 84 um SRAM 1,113 of the
1,313 M6 tracks stay free (84.8%), and over the 42 um lock table 565 of 657
(86.0%). Over the SRAMs the core's M5 straps give way to the SRAM grid's
0.120 um straps, which take about a quarter of the M5 tracks there (24% over
the work queue and reorder buffer, 28% over the lock table), counted in the
same way. The routed
slice has no router violation with these shares (slice_signoff_3).

6 Timing
========

6.1 Targets
-----------

Setup and hold are met at SS (0.63 V, 100 C), and hold also at FF, with 5% OCV
in both modes. The clocks are given below, with the clock uncertainty as the
setup and hold margin.

=======  =====  ========  =============  ============
Clock    Mode   Period    Setup uncert.  Hold uncert.
=======  =====  ========  =============  ============
clk      func   1.111 ns  33 ps          8 ps
csr_clk  func   2.222 ns  33 ps          8 ps
both     shift  10 ns     33 ps          8 ps
=======  =====  ========  =============  ============

The SRAMs have typical timing only, so their arcs carry a further 10% derate.
Paths between clk and csr_clk are timed as synchronous, one clk period in each
direction, without exceptions. Each timing exception has a written reason
next to it.

6.2 Top port budgets
--------------------

Every top port is registered next to its pin. Budgets count from the clock
arrival at one reference register of the top at each corner: the top's own
register nearest the mean arrival over all of the top's registers, with the
slices read as blocks. Sign-off reads the top that way, and the chip sees
the block's ports against the top's tree, not against the slices' own trees
behind their clock pins. Flat timing across both levels therefore finds the
reference on the top alone first and keeps it, because read flat the mean
would take in the slices' registers too. The input and output delays are
given below, with a minimum of 0 ns in each case.

================  ============  ============  ============
Ports             Clock         Input delay   Output delay
================  ============  ============  ============
prs0\_, prs1\_    clk           445 ps        445 ps
egr0\_, egr1\_    clk           500 ps        500 ps
clu0\_ to clu3\_  clk           610 ps        610 ps
axi\_             csr_clk       1,110 ps      1,110 ps
all, mode shift   clk, csr_clk  4.0 ns (40%)  4.0 ns (40%)
================  ============  ============  ============

Each port is driven by a BUFx4_ASAP7_75t_R and loaded with 5 fF in both
modes.

The port registers, the scan chains' first and last registers included, reach
their clock within 5% of the period (55.6 ps) of their mean arrival at every
corner. The clock tree balances its gated branches only coarsely, and on
extracted wires a chain head behind an ingress entry's clock gate came 72 ps
after the mean at SS. The top's routing stage therefore extracts the routed
design, reports every port register's offset from the mean at SS
(``build/pow_top/route/reports/port_registers_clk*.rpt``), and moves each
register more than 30 ps late onto the net ahead of its leaf buffer, where that
is nearer the mean, and puts the port registers of a leaf net that are more
than 30 ps early behind one delay buffer; the changed clock nets are then
routed again.

6.3 Slice port budgets
----------------------

The slice's port budgets are derived from the top floorplan. Each slice port
is registered at the slice edge. On the top's side each path to or from a slice
starts or ends at a register in a strip or in a channel stage, within about
300 um of the slice pin (section 4.4). All paths between the top and a slice
therefore run register to register, and the period is split evenly between
the two sides. Each slice port gets an input and output delay of 0.555 ns
(half the period) in func, and 4.0 ns (40%) in shift, with a minimum of 0 ns.
The slice ports use the same driver and load as the top's. The top's clock
tree balances the slices' internal insertion delay, read from the slice's
timing views, against its own registers, and flat timing across both levels
confirms each path.

The slices' trees and the top's scale unlike with the corner. Balanced in
this way, the slices' output registers launched at FF up to 43 ps before the
top's dispatch and egress queues captured, and some 8,000 hold buffers made
up for it at about 4,250 endpoints, while every path into a slice kept at
least 48 ps of hold at FF and every path out of one 230 ps of setup at SS.
Each slice's clock pin is therefore delayed by 30 ps at FF, to within half a
buffer, behind buffers of its own once the tree is built.

6.4 Hold closure at the top
---------------------------

The top's flow repairs hold at SS and FF together, with both corners loaded,
and keeps 5 ps of hold in hand (10 ps after detailed routing). Hold repair on
both levels pads with the kit's delay cells (HB1xp67 to HB4xp67), which the
flow otherwise keeps out with every weak cell. At the top's inputs, where the
port registers clock up to 100 ps after the reference register at SS, one
delay cell took the place of three or four buffers. Sign-off times
each corner alone: it counts the port budgets from the register nearest that
corner's mean, and it read some paths into gated registers and into the CSR
registers up to 33 ps tighter than the flow did (run top_scan_order_1). The
last hold misses are therefore mended on the routed database by a scripted
ECO stage (``flow/pow_top/eco.tcl``). Its list, ``flow/pow_top/eco_hold.tsv``,
is generated by ``scripts/eco_hold_list.py`` from the slack tables of a
sign-off run: each register endpoint whose worst hold slack over both modes
and all corners lies below 10 ps gets enough BUFx2_ASAP7_75t_R ahead of its
pin to reach 10 ps at 12 ps a buffer, provided its worst setup slack pays
30 ps a buffer and 10 ps more. An endpoint that can't pay, or an output port,
stops the script. Each round of the list names the run that it came from, and
the rounds add up. A list belongs to one layout. Release 1.1's list, kept as
``flow/pow_top/eco_hold_1.1.tsv`` outside the build, runs only at its commit
0cbdf15, where it is ``flow/pow_top/eco_hold.tsv``.

6.5 Vt mix
----------

SLVT cells are at most 28% of the cells at each level, counted by instance.
LVT and RVT are unrestricted.

7 Test
======

Every flip-flop outside the reset synchronizers is a scan flip-flop. The SRAMs
are outside the chains. Clock gates take scan_en on their test_enable pin. The
chains are stitched by location after the first global placement, and a scan
shift simulation runs through each chain. The chains are given below.

=========  ======  ========================  =========================
Level      Chains  Inputs                    Outputs
=========  ======  ========================  =========================
pow_slice  8       scan_in[7:0], west edge   scan_out[7:0], east edge
pow_top    16      scan_in[15:0], west edge  scan_out[15:0], east edge
=========  ======  ========================  =========================

The top stitches the 64 slice chains and its own flip-flops into 16 chains,
each with four slice chains and a sixteenth of the top's flip-flops. The
longest chain at each level is at most 10% longer than the mean. In shift both
clocks have coincident rising edges, so a chain may pass between the clk and
csr_clk flip-flops. The RTL ties scan_out to 0, and the chains exist in the
netlist only.

At the top, each chain walks its band beside the slices in strips of 12 rows,
back and forth. Once the clock tree is built, the flip-flops between two fixed
points of a chain (a scan pin or a slice chain) are grouped by the leaf net of
their clock, in the order in which each leaf first appears. A link inside one
leaf shares its whole clock path and seldom needs a hold buffer, while a link
between leaves carries the derate of two separate clock paths and nearly
always needed one (run top_scan_order_1).

8 Sizes and margins
===================

8.1 Throughput
--------------

The capacity of each path is compared below with its load in the lock storm.

============================  ==============================  ====================  =================
Path                          Capacity (descriptors a cycle)  Lock storm            Margin
============================  ==============================  ====================  =================
Parser links                  2 x 1 = 2                       2                     the requirement
Ingress to one slice          0.5 (even cycles only)          0.25                  2 times
Slices                        8 x 0.5 = 4                     2                     2 times, for hash
                                                                                    imbalance
Completions into one slice    0.5 (odd cycles only)           0.25                  2 times
Cluster transmit links        4 x 1 beat / 2 beats = 2        2                     none
Cluster receive links, beats  4 x 1                           4 x 0.75              1.33 times
Cores                         48 / occupancy                  2                     occupancy at most
                                                                                    24 cycles
Egress links                  2 x 1 = 2                       1 (the ordered half)  2 times
============================  ==============================  ====================  =================

The four cluster links carry exactly two descriptors a cycle, because each
descriptor takes exactly two 64-bit beats. A third beat would limit them to
1.33 descriptors a cycle. At the lock storm the links are fully used and a lost
beat is never recovered, so each link sends back to back whenever its cluster
has a free core, and it takes a descriptor from any slice's queue. On each
receive link the lock storm brings 0.25 releases (one beat) and 0.25 ordered
completions (two beats) a cycle.

A core is occupied from its descriptor's first beat until the top can send it
another. Twelve cores serve each link's 0.5 descriptors a cycle, so the average
occupancy must be at most 24 cycles for the lock storm to run at two
descriptors a cycle.

8.2 Credit round trips
----------------------

A credit loop runs at full rate while its round trip, from the use of a credit
to its reuse, is no longer than the credit count times the interval between
transfers. The loops are compared below with their expected length, which
assumes a register at each port and one pipeline stage in the channel.

=========================  =======  ==============  ============  ================
Loop                       Credits  Fastest rate    Loop covered  Expected loop
=========================  =======  ==============  ============  ================
req\_, top to slice        4        1 per 2 cycles  8 cycles      4 cycles
cpl\_, top to slice        4        1 per 2 cycles  8 cycles      6 cycles
dsp\_, slice to top        4        1 per 2 cycles  8 cycles      6 cycles
egr\_, slice to top        4        1 per 2 cycles  8 cycles      6 cycles
Receive beats, cluster to  8        1 beat a cycle  8 cycles      top 4, cluster 4
top
Cores of one cluster       12       1 per 2 cycles  24 cycles     cluster service
=========================  =======  ==============  ============  ================

A slice can dispatch in both phases for a while (arrivals in even cycles and
woken waiters in odd cycles), but it sustains one descriptor every two cycles.
At the lock storm's 0.75 beats a cycle the receive loop may take 10 cycles, so
the cluster's part may take 6.

8.3 CAM and queue sizes
-----------------------

A flow holds its CAM entry while any descriptor of it is dispatched, queued or
parked. With 48 entries all 48 cores can work on distinct flows of one slice.
Admission reserves an entry for every arrival, because the lookup that finds
an existing flow comes after it (section 1.6). With the CAM full, arrivals
therefore wait in the input buffer, in order, until a flow retires. Releases
and completions need no new entry, so a full CAM cannot deadlock the slice. The CAM is the smallest that
the plan allows, because the 256 work-queue and reorder tags and their lists
(about 7,000 flip-flops) already keep the slice well above the 24,000-cell
estimate.

The work queue and the reorder buffer have 256 entries, the depth of the
fakeram_256x128. The work queue holds waiters and the ready list. One hot
atomic flow fills it, and the arrivals then stall at admission and back up to
the parser links without loss. A reorder slot is held from decide until egress,
so the 256 slots cover all 48 cores, the top's dispatch and egress queues, and
a slow descriptor with about 200 completed successors behind it.

The lock table has 256 rows, selected by key[7:0], and stores the other 16
bits of the key, so a row is matched on the whole key. Sequence numbers have 16
bits and wrap. Release order is kept by the reorder lists, not by comparing
sequence numbers, so the wrap is harmless. The CAM entry index has 7 bits for
up to 96 entries, and the reorder slot 8 bits for 256 slots.

8.4 Wiring
----------

The wiring estimates below use the kit's track pitches (M4 and M5 48 nm, M6
and M7 64 nm, M3 36 nm).

==================================  =====================  =================  ===
Place                               Signals                Tracks             Use
==================================  =====================  =================  ===
Slice west edge, 109.6 um of M4     325 pins               2,283              14%
Top east edge, 984.7 um of M4       1,008 pins             20,500             5%
Channel, 11.34 um of M4 and M6      about 235 (cpl\_,      413                57%
                                    asg\_, credits,
                                    register bus)
East strip at mid-column, 45 um of  about 1,800 (buses of  about 2,600 after  70%
M3, M5 and M7                       four slices)           power straps
==================================  =====================  =================  ===

The east strip is the densest region. Its figure assumes that each slice's
buses run to the middle of the strip, and it falls to about 1,000 signals when
the cluster and egress links run along the strip instead.
