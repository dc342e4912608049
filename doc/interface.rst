=======================
Wainfleet-POW Interface
=======================

1 Conventions
=============

1.1 Transfers
-------------

Each port is sampled and driven on the rising edge of its clock. A
valid/ready transfer takes place at an edge where both are 1. The sender then
holds valid and data unchanged until the transfer, as in AXI4-Stream, and never
withdraws valid except in reset. A credit is a one-cycle pulse worth one
credit. A transfer on a credit port is one cycle with valid at 1, and the
sender must hold a credit for it. A field not stated for a transfer is ignored
by the receiver. A bound of N cycles after an edge is met by an event in one of
the N cycles that follow that edge.

1.2 Slice cycles
----------------

Let E0 be the first rising edge of clk at which a slice samples its rst_n at 1.
Cycle n is the period after edge E\ :sub:`n`, so the slice is out of reset from
cycle 0. Even cycles are arrival slots and odd cycles completion slots. The
top's logic that sends to the slices leaves reset at the same edge as every
slice (Wainfleet-POW Specification, section 3.1), so the top and the slices
count the same cycles. A request presented in cycle n is sampled at edge
E\ :sub:`n+1`.

2 Ports of pow_top
==================

The clock, reset and scan ports of the top are listed below.

=========  ===  =====  ==============  =====  ===============================================
Port       Dir  Width  Clock           Edge   Meaning
=========  ===  =====  ==============  =====  ===============================================
clk        in   1      (clock)         west   core clock, 900 MHz in func
rst_n      in   1      clk, async      west   core reset, active low, asserted asynchronously
csr_clk    in   1      (clock)         south  CSR clock, clk divided by two, 450 MHz in func
csr_rst_n  in   1      csr_clk, async  south  CSR reset, active low, asserted asynchronously
scan_en    in   1      clk, csr_clk    west   1 in shift, 0 in func
scan_in    in   16     clk, csr_clk    west   scan chain inputs
scan_out   out  16     clk, csr_clk    east   scan chain outputs
=========  ===  =====  ==============  =====  ===============================================

Each of the two parser links has the ports below, with N equal to 0 or 1.

==========  ===  =====  =====  ====  ==============================================================
Port        Dir  Width  Clock  Edge  Meaning
==========  ===  =====  =====  ====  ==============================================================
prsN_valid  in   1      clk    west  descriptor valid
prsN_ready  out  1      clk    west  descriptor accepted at this edge if valid, equal on both links
prsN_desc   in   128    clk    west  descriptor (section 4.1)
==========  ===  =====  =====  ====  ==============================================================

Each of the two egress links has the ports below, with N equal to 0 or 1.

==========  ===  =====  =====  ====  ===============================================
Port        Dir  Width  Clock  Edge  Meaning
==========  ===  =====  =====  ====  ===============================================
egrN_valid  out  1      clk    east  completed ordered descriptor valid
egrN_ready  in   1      clk    east  descriptor taken at this edge if valid
egrN_desc   out  128    clk    east  completed descriptor as returned by the cluster
==========  ===  =====  =====  ====  ===============================================

Each of the four cluster links has the ports below, with N from 0 to 3.

=================  ===  =====  =====  ====  ===============================================
Port               Dir  Width  Clock  Edge  Meaning
=================  ===  =====  =====  ====  ===============================================
cluN_tx_valid      out  1      clk    east  beat valid toward cluster N
cluN_tx_data       out  64     clk    east  beat 0 (desc[63:0]) or beat 1 (desc[127:64])
cluN_tx_side       out  23     clk    east  transmit sideband (section 4.3)
cluN_rx_valid      in   1      clk    east  beat valid from cluster N
cluN_rx_data       in   64     clk    east  completed descriptor beat, 0 for a lock release
cluN_rx_side       in   24     clk    east  receive sideband (section 4.4)
cluN_rx_credit     out  1      clk    east  one receive beat credit returned to the cluster
cluN_rx_free       in   1      clk    east  one core of cluster N reported free
cluN_rx_free_core  in   4      clk    east  index of that core, 0 to 11
=================  ===  =====  =====  ====  ===============================================

The AXI4-Lite slave has the ports below.

===========  ===  =====  =======  =====  =========================================================
Port         Dir  Width  Clock    Edge   Meaning
===========  ===  =====  =======  =====  =========================================================
axi_awvalid  in   1      csr_clk  south  write address valid
axi_awready  out  1      csr_clk  south  write address accepted, asserted together with axi_wready
axi_awaddr   in   12     csr_clk  south  write byte address (section 7.1)
axi_wvalid   in   1      csr_clk  south  write data valid
axi_wready   out  1      csr_clk  south  write data accepted
axi_wdata    in   32     csr_clk  south  write data
axi_wstrb    in   4      csr_clk  south  write strobes, 4'hF required
axi_bvalid   out  1      csr_clk  south  write response valid
axi_bready   in   1      csr_clk  south  write response taken
axi_bresp    out  2      csr_clk  south  write response (00 OKAY, 10 SLVERR, 11 DECERR)
axi_arvalid  in   1      csr_clk  south  read address valid
axi_arready  out  1      csr_clk  south  read address accepted
axi_araddr   in   12     csr_clk  south  read byte address (section 7.1)
axi_rvalid   out  1      csr_clk  south  read data valid
axi_rready   in   1      csr_clk  south  read data taken
axi_rdata    out  32     csr_clk  south  read data, 0 unless the response is OKAY
axi_rresp    out  2      csr_clk  south  read response (00 OKAY, 10 SLVERR, 11 DECERR)
===========  ===  =====  =======  =====  =========================================================

3 Ports of pow_slice
====================

The slice's inputs are on the west edge, its outputs on the east edge and its
register bus on the south edge, as listed below.

===========  ===  =====  =======  =====  ===========================================================
Port         Dir  Width  Clock    Edge   Meaning
===========  ===  =====  =======  =====  ===========================================================
clk          in   1      (clock)  west   core clock
rst_n        in   1      clk      west   synchronous reset, active low
scan_en      in   1      clk      west   1 in shift
scan_in      in   8      clk      west   scan chain inputs
scan_out     out  8      clk      east   scan chain outputs
req_valid    in   1      clk      west   arrival valid, one cycle, with a credit
req_key      in   24     clk      west   flow key (section 4.2)
req_desc     in   128    clk      west   descriptor
req_credit   out  1      clk      east   one arrival credit returned
cpl_valid    in   1      clk      west   completion valid, one cycle, with a credit
cpl_release  in   1      clk      west   1 for a lock release, 0 for an ordered completion
cpl_entry    in   7      clk      west   CAM entry of the flow, from the sideband
cpl_slot     in   8      clk      west   reorder slot, from the sideband, ignored for a release
cpl_desc     in   128    clk      west   completed descriptor, 0 for a release
cpl_credit   out  1      clk      east   one completion credit returned
asg_valid    in   1      clk      west   core assignment valid, one cycle, no credit
asg_entry    in   7      clk      west   CAM entry of the dispatched descriptor
asg_core     in   6      clk      west   core, {cluster[1:0], index[3:0]}
dsp_valid    out  1      clk      east   dispatch valid, one cycle, with a credit
dsp_desc     out  128    clk      east   descriptor
dsp_entry    out  7      clk      east   CAM entry of the flow
dsp_seq      out  16     clk      east   sequence number of the descriptor within its flow
dsp_slot     out  8      clk      east   reorder slot for an ordered descriptor, 0 for an atomic one
dsp_credit   in   1      clk      west   one dispatch credit returned by the top
egr_valid    out  1      clk      east   egress valid, one cycle, with a credit
egr_link     out  1      clk      east   egress link of the flow, key[0]
egr_desc     out  128    clk      east   completed descriptor
egr_credit   in   1      clk      west   one egress credit returned by the top
csr_valid    in   1      clk      south  register bus request, one cycle
csr_write    in   1      clk      south  1 for a write
csr_addr     in   6      clk      south  word index, 0 to 63
csr_wdata    in   32     clk      south  write data
csr_ack      out  1      clk      south  acknowledgement, two cycles after the request
csr_rdata    out  32     clk      south  read data with the acknowledgement, 0 for a write
===========  ===  =====  =======  =====  ===========================================================

4 Formats
=========

4.1 Descriptor
--------------

A descriptor has 128 bits, laid out as below. The scheduler reads only the tag
and the kind and passes the whole descriptor through unchanged.

========  =======  ===================
Bits      Field    Meaning
========  =======  ===================
[31:0]    tag      flow tag
[32]      kind     0 atomic, 1 ordered
[127:33]  payload  passed through
========  =======  ===================

4.2 Hash and key
----------------

The ingress hashes the tag with the seed in HASH_SEED (reset 0). All values
have 32 bits and shifts fill with 0.

.. code-block:: text

   x = tag ^ seed
   x = x ^ (x << 13)
   x = x ^ (x >> 17)
   x = x ^ (x << 5)
   h[26:0] = x[26:0] ^ {22'b0, x[31:27]}

   slice    = h[26:24]
   key      = {kind, h[22:0]}
   row      = key[7:0]
   row tag  = key[23:8]
   egress   = key[0]

The kind bit replaces h[23], so the two kinds of one tag are separate flows in
the same slice. The top sends key on req_key and the descriptor unchanged on
req_desc. The values below can be used to check an implementation.

==========  ==========  ====  =========  =====  ========  ====  ======
Tag         Seed        Kind  h          Slice  Key       Row   Egress
==========  ==========  ====  =========  =====  ========  ====  ======
0x00000000  0x00000000  0     0x0000000  0      0x000000  0x00  0
0x00000001  0x00000000  0     0x0042021  0      0x042021  0x21  1
0x00000001  0x00000000  1     0x0042021  0      0x842021  0x21  1
0xDEADBEEF  0x00000000  0     0x77D20BF  7      0x7D20BF  0xBF  1
0x12345678  0x9E3779B9  1     0x6941CA6  6      0x941CA6  0xA6  0
==========  ==========  ====  =========  =====  ========  ====  ======

HASH_SEED may be changed only while the block is idle, with no descriptor in
the block or at a core. A change at any other time leaves flow order
unguaranteed.

4.3 Transmit sideband
---------------------

Each beat toward a cluster carries the sideband below. Beat 1 repeats the
fields of beat 0 with first at 0.

=======  =====  ===================================================
Bits     Field  Meaning
=======  =====  ===================================================
[22]     first  1 on beat 0, 0 on beat 1
[21:19]  slice  slice of the flow
[18:12]  entry  CAM entry of the flow (dsp_entry)
[11:4]   slot   reorder slot (dsp_slot), 0 for an atomic descriptor
[3:0]    core   index of the core within the cluster, 0 to 11
=======  =====  ===================================================

4.4 Receive sideband
--------------------

Each beat from a cluster carries the sideband below. The cluster echoes slice,
entry, slot and core from the descriptor's transmit sideband.

=======  =======  ====================================
Bits     Field    Meaning
=======  =======  ====================================
[23]     first    1 on the first beat of a message
[22]     release  1 on a lock release
[21:19]  slice    slice of the flow
[18:12]  entry    CAM entry of the flow
[11:4]   slot     reorder slot
[3:0]    core     index of the core within the cluster
=======  =======  ====================================

The first and release bits give the kind of each beat, as below.

=====  =======  =============================================
first  release  Beat
=====  =======  =============================================
1      1        lock release, one beat, data 0
1      0        beat 0 of an ordered completion, desc[63:0]
0      0        beat 1 of an ordered completion, desc[127:64]
0      1        invalid, dropped as a framing error
=====  =======  =============================================

The top takes slice, entry and slot of an ordered completion from its beat 0.
The fields of beat 1 are ignored.

5 Protocols
===========

5.1 Parser links
----------------

prs0 and prs1 are valid/ready links. prs0_ready and prs1_ready are equal in
every cycle and are driven from a register, so neither depends on a valid in
the same cycle. A descriptor on one link is accepted alone when the other link
is idle. Flow order is the order of acceptance, and within one cycle prs0 is
older than prs1.

The ingress advances the two links as a pair. When both descriptors of a cycle
are accepted, both enter their slice queues before any later descriptor. When
either of them cannot enter its slice queue, both wait and ready is 0 on both
links. A younger descriptor therefore never passes an older one of the same
flow. The timing of ready is otherwise free.

5.2 Egress links
----------------

egr0 and egr1 are valid/ready links. A flow is tied to the egress link given by
key[0], and its completed descriptors leave on that link in flow order. No
order holds between the two links or between flows. egrN_ready may be 0 for any
time. Atomic descriptors never leave on egress.

The egress merge holds one queue of EGR_CREDITS (4) places for each slice and
one output register for each link. A link's register takes a queue head
whenever it is empty or its descriptor is taken. It serves, in turn, the slices
whose queue head is for that link, starting after the slice it served last on
that link. A head for a stalled link holds back the queue behind it once that
link's register is full.

5.3 Cluster transmit
--------------------

A cluster link has no back-pressure on transmit. A descriptor is sent in two
beats in consecutive cycles, beat 0 with desc[63:0] and first at 1, then beat 1
with desc[127:64]. The top sends a descriptor only to a core that cluster has
reported free (section 5.4), and only when the cluster is enabled in
CLUSTER_ENABLE. The core is then busy until it is reported free again.

Each link that can start a descriptor in a cycle takes the oldest descriptor at
the head of any slice's dispatch queue, where age is the cycle in which the
descriptor entered its dispatch queue and a tie goes to the lower slice. At
most one descriptor leaves each slice's dispatch queue in a cycle, so when
several links start in one cycle, the lowest-numbered link takes the oldest
head, the next link the next oldest head, and so on. Each link takes the
lowest-numbered free core of its cluster. A core reported free in cycle n can
be taken by a beat 0 from cycle n+6. A link starts its next descriptor in the
cycle after beat 1, so it sends a descriptor every two cycles while it has
work.

When a link sends beat 0, the top presents asg\_ to the slice of the descriptor
with asg_entry equal to its entry and asg_core equal to {N, core}. The asg\_
for a descriptor reaches its slice before any cpl\_ for it.

5.4 Core credits
----------------

The top holds no free core after reset. A cluster reports a free core with a
one-cycle pulse on cluN_rx_free and its index on cluN_rx_free_core, at most
one report a cycle on each link. After reset each cluster reports all 12 cores,
and later it reports a core when that core has finished its descriptor. A
report for a core that is already free, or for an index above 11, is ignored
and sets ERROR[1] of the top. The free cores of each cluster are counted in
FREE_CORES.

5.5 Cluster receive
-------------------

A cluster sends a beat only while it holds a receive credit, at most one beat a
cycle. It counts its credits from zero after reset. The top has RX_CREDITS (8)
beat buffers for each link. After reset it returns eight credits as
cluN_rx_credit pulses, one a cycle, and later one pulse for each buffer that it
frees. A beat that arrives with no buffer free is dropped and sets ERROR[2] of
the top.

A lock release is one beat with first and release at 1 and data 0. An ordered
completion is two beats, beat 0 then beat 1, consecutive on the link. Idle
cycles may separate them, and no other beat. The following beats are dropped
and set ERROR[0] of the top:

- a beat 1 with no completion half received,
- a beat with first at 1 while a completion is half received (the half
  received completion then waits for its beat 1),
- a beat with first at 0 and release at 1.

A beat dropped with ERROR[0] returns its credit.

The completion router forwards each release and each whole completion to the
slice named in its sideband, through a per-slice completion queue, on cpl\_
with CPL credits. A release is sent with cpl_release at 1 and cpl_desc at 0.
Completions from one link reach their slice in the order of that link. The
order between links is free.

5.6 Slice credits
-----------------

The credit loops between the top and a slice, and those of the cluster links,
are given below. Each sender starts with the count shown after reset.

==============  =======  ================  ==================  =============================================
Transfer        Sender   Credits at reset  Credit returned on  Returned when
==============  =======  ================  ==================  =============================================
req\_           top      REQ_CREDITS (4)   req_credit          an arrival leaves the input buffer for lookup
cpl\_           top      CPL_CREDITS (4)   cpl_credit          a completion leaves the completion buffer
dsp\_           slice    DSP_CREDITS (4)   dsp_credit          the top's dispatch queue of the slice frees a
                                                               place
egr\_           slice    EGR_CREDITS (4)   egr_credit          the top's egress queue of the slice frees a
                                                               place
cluster beats   cluster  0, then 8         cluN_rx_credit      a receive beat buffer frees
descriptors to  top      0, then 12        cluN_rx_free        a core finishes
cores
==============  =======  ================  ==================  =============================================

asg\_ has no flow control, and the slice takes one assignment a cycle. dsp\_
and egr\_ carry at most one transfer a cycle each.

5.7 Slice transfers
-------------------

The top presents req\_ only in even cycles. The slice also accepts a request
in an odd cycle, into its input buffer, and processes it in the next arrival
slot. A request carries the key of section 4.2 and the descriptor.

A cpl\_ transfer with cpl_release at 1 is a lock release for the atomic flow in
cpl_entry. With cpl_release at 0 it is an ordered completion of cpl_slot in the
ordered flow in cpl_entry, and cpl_desc is the completed descriptor that will
leave on egr\_.

An asg\_ transfer records asg_core as the holder core of an atomic entry. It is
ignored for an ordered entry and for an atomic entry with no holder (section
6.5). An asg\_ to a free entry sets ERROR[2] of the slice.

A dsp\_ transfer carries the descriptor as it arrived, its entry, its sequence
number and its reorder slot. The top does not forward dsp_seq, which no field
of the cluster link carries. An egr\_ transfer carries the completed descriptor
and the flow's egress link.

5.8 Register bus
----------------

The top's CSR bridge reaches each slice through its csr\_ port. A request is
one cycle with csr_valid at 1, csr_write, csr_addr and csr_wdata. The slice
answers with csr_ack at 1 for one cycle exactly two cycles later (request in
cycle n, acknowledgement in cycle n+2), with csr_rdata valid in that cycle and
0 for a write. A write changes the register at edge E\ :sub:`n+1`. A read
returns the value that the register holds in cycle n+1. The bridge issues one
request at a time, and the next one no earlier than the cycle after the
acknowledgement. Words that hold no register read 0, and writes to them are
ignored. Each request is acknowledged.

5.9 AXI4-Lite
-------------

The slave on csr_clk serves one access at a time. It accepts the next access
only after the response of the previous one has been taken. A write needs both
axi_awvalid and axi_wvalid, and axi_awready and axi_wready are asserted
together. When a write and a read are both waiting in the same cycle, the read
goes first. A master that presents a new read whenever a write waits can hold
the write off.

A write with axi_wstrb other than 4'hF returns SLVERR and writes nothing. An
address with addr[11:8] from 9 to 15 returns DECERR and reaches no register.
For such an address DECERR takes precedence over SLVERR.
Read data is 0 for each response other than OKAY. Each response is given
within 16 csr_clk cycles after the access is accepted, outside reset.

6 Flow rules
============

6.1 Atomic and ordered flows
----------------------------

At most one descriptor of an atomic flow is dispatched and not released at any
time. It is the holder. The descriptors of an atomic flow are granted in flow
order. A holder ends with a lock release addressed to its entry, and the head
waiter then becomes the holder. Atomic descriptors never go to egress.

The descriptors of an ordered flow dispatch without waiting on each other.
Their completions leave on the egress link key[0] in flow order, whatever the
order in which they complete. Between flows the slice's egress order is free,
and a flow whose head is done and whose egress credit is free is served
within a bounded time. Ordered descriptors never hold a lock.

6.2 Kinds sharing a tag
-----------------------

One tag can carry both kinds, and the hash puts many tags on one key. The kind
bit replaces h[23] in the key, so an atomic and an ordered descriptor never
share a CAM entry. A holder is recorded only for an atomic entry. The atomic
and the ordered descriptors of one tag are two separate flows, with no order
between them. Tags that share a key and a kind share one flow and keep one
order.

6.3 Sequence numbers
--------------------

Each descriptor of a flow gets dsp_seq equal to the flow's next sequence
number, which then increments by one (16 bits, wrapping). The next sequence
number is written to the lock-table row when the flow retires. A fresh flow,
whose row is invalid or holds another key, starts at 0. Release order is kept
by the reorder list, not by sequence numbers. Section 8.2 states which value a
returning flow gets.

6.4 Dispatch order
------------------

A descriptor is ready when it is granted (atomic) or decided (ordered). A ready
descriptor that finds no dispatch credit joins the slice's ready list, which is
first in, first out. A returned credit goes to the head of the ready list
first. A new arrival or a woken waiter takes a credit only while the ready list
is empty, and otherwise joins its tail. A slice therefore dispatches in the
order in which its descriptors became ready.

6.5 Errors
----------

A release addressed to an entry with no holder, to an ordered entry or to a
free entry is dropped and sets ERROR[0] of the slice. An atomic entry has a
holder from the dispatch of its granted descriptor until a release to it is
accepted, so a granted descriptor that waits in the ready list is not yet a
holder. An ordered completion to a slot that is not outstanding for its entry,
or to an atomic entry, is dropped and sets ERROR[1]. A slot is outstanding from
the dispatch of its descriptor until its completion is accepted. An entry of
IN_FLIGHT or above on cpl\_ or on asg\_ counts as a free entry.

7 Registers
===========

7.1 Address map
---------------

The AXI4-Lite byte address is decoded as below. addr[7:2] is the word index
within a window, and addr[1:0] is ignored.

==========  =============  ========================================
addr[11:8]  Window         Byte addresses
==========  =============  ========================================
0           top registers  0x000 to 0x0FF
1 to 8      slice 0 to 7   0x100 to 0x8FF, slice k at 0x100 (k + 1)
9 to 15     none, DECERR   0x900 to 0xFFF
==========  =============  ========================================

7.2 Top registers
-----------------

The top registers are in the clk domain and are reset by rst_n.

======  ==============  ======  ==========  ==================================================================
Offset  Name            Access  Reset       Contents
======  ==============  ======  ==========  ==================================================================
0x00    ID              RO      0x504F5701  identification
0x04    HASH_SEED       RW      0x00000000  [31:0] seed of the hash (section 4.2)
0x08    CLUSTER_ENABLE  RW      0x0000000F  [3:0] cluster N enabled for new descriptors
0x0C    FREE_CORES      RO      0x00000000  [3:0] free cores of cluster 0, [7:4] cluster 1, [11:8] cluster 2,
                                            [15:12] cluster 3
0x10    ERROR           W1C     0x00000000  [0] receive framing error, [1] free report for a core already free
                                            or above 11, [2] receive beat without credit
0x14    DESC_IN         RO      0x00000000  descriptors accepted on prs0 and prs1, wrapping
0x18    DESC_OUT        RO      0x00000000  descriptors sent on egr0 and egr1, wrapping
other   (none)          RO      0x00000000  reads 0
======  ==============  ======  ==========  ==================================================================

A disabled cluster gets no new descriptor. Its busy cores finish and report
free as usual.

7.3 Slice registers
-------------------

Each slice window holds the registers below. The word index is csr_addr at the
slice, and the offset is the byte offset within the window.

=====  ======  ===========  ======  ==========  ================================================================
Word   Offset  Name         Access  Reset       Contents
=====  ======  ===========  ======  ==========  ================================================================
0x00   0x00    ARRIVALS     RO      0x00000000  descriptors accepted on req\_, wrapping
0x01   0x04    DISPATCHES   RO      0x00000000  dsp\_ transfers, wrapping
0x02   0x08    RELEASES     RO      0x00000000  lock releases applied (not those dropped), wrapping
0x03   0x0C    COMPLETIONS  RO      0x00000000  ordered completions applied (not those dropped), wrapping
0x04   0x10    EGRESS       RO      0x00000000  egr\_ transfers, wrapping
0x05   0x14    CAM          RO      0x00000000  [6:0] entries in use, [22:16] peak entries in use since the last
                                                clear
0x06   0x18    WQ           RO      0x00000000  [8:0] work-queue entries in use
0x07   0x1C    ROB          RO      0x00000000  [8:0] reorder slots in use
0x08   0x20    ERROR        W1C     0x00000000  [0] release without holder, to an ordered entry or to a free
                                                entry, [1] completion to a slot not outstanding for its entry or
                                                to an atomic entry, [2] asg\_ to a free entry
0x09   0x24    CLEAR        WO      0x00000000  writing 1 to bit 0 clears ARRIVALS to EGRESS and the CAM peak
0x0A   0x28    HOLDER       RW      0x00000000  [6:0] entry selector (written), [13:8] holder core recorded for
                                                the selected entry, [16] the entry is valid, atomic and has a
                                                holder, [17] asg\_ has recorded a core for the current holder
other  other   (none)       RO      0x00000000  reads 0
=====  ======  ===========  ======  ==========  ================================================================

ARRIVALS counts a req\_ transfer of cycle n at edge E\ :sub:`n+2`. DISPATCHES
and EGRESS count at the edge that ends the cycle of their transfer, and
RELEASES and COMPLETIONS at the edge that raises the message's cpl_credit
pulse.

7.4 Access types
----------------

Writes to RO registers and to words that hold no register are ignored and
return OKAY. Bits that the register tables do not list read 0, and writes to
them are ignored. A read of CLEAR returns 0. Writing 1 to a W1C bit clears it,
and writing 0 leaves it. Counters have 32 bits and wrap. The CAM peak follows
the entries in use one cycle later, so a read can return it one below them,
and it restarts after a clear from the entries then in use.

HOLDER shows the holder of one CAM entry. A write sets the selector from
bits 6:0 and ignores the other bits. A read returns the selector with the
holder fields of that entry. Bit 17 and the core field read 0 until asg\_
records a core for the current holder, and again once the lock passes to
the next holder or is freed. A selector of IN_FLIGHT or more reads all holder
fields as 0. An asg\_ in cycle n changes HOLDER at edge E\ :sub:`n+2`, so a
HOLDER read in cycle n returns the value before the asg\_ and a read in cycle
n+1 returns the new value.

8 Requests that meet
====================

8.1 A release and an arrival for one flow
-----------------------------------------

A release and an arrival for one atomic flow are applied in the order of their
lookups (section 8.2), and each sees the other's update. The order is free when
they reach the slice within two cycles of each other. With the release first,
the lock passes to the head waiter, or the arrival is granted when there is no
waiter. With the arrival first, it joins the wait list and is granted after the
waiters ahead of it. In both orders the arrival is granted exactly once, after
every older descriptor of the flow. An arrival that meets the flow's retire
continues the flow, so its dsp_seq is one above that of the previous descriptor
of the flow.

8.2 Two keys in one lock-table row
----------------------------------

Keys with the same key[7:0] share a lock-table row, but each has its own CAM
entry while it is in flight, so they can be in flight at once. A retiring flow
overwrites the row, and the last write-back wins. An arrival for a key that is
not in flight starts at the sequence number stored in the row when the row is
valid and holds its key[23:8], and at 0 otherwise. The first descriptor of a
flow that returns after retiring therefore gets its stored number when no
other key of the row has retired since, and 0 when another key of the row has.
The row is taken as it stands after every retire decided before the arrival's
lookup cycle, because a lookup whose row is being written back in that cycle
takes the write-back data in place of the SRAM's (Wainfleet-POW Protocol
Models, section 5).

At the ports, an arrival is looked up in the cycle of its req_credit pulse,
and a release or a completion in the cycle before its cpl_credit pulse. An
ordered flow retires in the lookup that pops its last descriptor, two cycles
before that descriptor's egr_valid.

8.3 Both parser links to one slice
----------------------------------

When both descriptors of a cycle are steered to one slice, prs0's descriptor
enters that slice's queue before prs1's, and the slice receives them in that
order. The pair is accepted only when both can enter their queues (section
5.1).

8.4 One flow on both parser links
---------------------------------

A flow may use both links. Its descriptors keep acceptance order, prs0 first
within a cycle, because the ingress advances the links as a pair. One link's
descriptor that waits behind a full slice queue holds back the other link's
later descriptor.

8.5 Several slices to one cluster link
--------------------------------------

When descriptors of several slices wait for one link, the link takes the
oldest queue head, with ties to the lower slice (section 5.3). The order
between flows is free, and descriptors of one flow stay in order because one
slice's dispatch queue is first in, first out.

8.6 Several slices to one egress link
-------------------------------------

The egress merge serves the slices in turn for each link (section 5.2). The
order between flows is free. A flow's completions come from one slice's queue
in sequence and keep their order.

8.7 Several cluster links to one slice
--------------------------------------

Releases and completions for one slice from several links enter its completion
queue in a free order between links, and in link order within a link. No
outcome depends on this order, because an atomic flow has one holder and an
ordered flow's reorder list fixes its release order.

8.8 A completion and a release for one CAM entry
------------------------------------------------

A release and an ordered completion for one entry reach the slice through cpl\_
one at a time, in the order of section 8.7. An entry is either atomic or
ordered while it is valid, so the one that matches its kind and state is
applied and the other is dropped with ERROR[0] or ERROR[1]. When the entry is
free, both are dropped with their error bits. A second release to one atomic
entry finds no holder and is dropped with ERROR[0]. A second completion of one
slot is dropped with ERROR[1].

8.9 Returned credits and new arrivals
-------------------------------------

A returned dispatch credit goes to the head of the ready list before any
arrival or woken waiter in the same cycle (section 6.4). Queued descriptors
therefore cannot be starved by new arrivals.

8.10 CSR accesses to one register
---------------------------------

Accesses are served one at a time, so two accesses do not meet at one register.
When a write and a read wait in the same cycle, the read goes first and returns
the value from before the write. Internal updates meet an access as below.

==============================================  =============================================================
Requests in one cycle                           Outcome
==============================================  =============================================================
Counter clear (CLEAR) and an increment          the clear wins, the counter reads 0 and the increment is lost
W1C write to ERROR and a new error of that bit  the new error stays set
W1C write and a new error of another bit        the written bits clear and the new error is set
Read of a counter and an increment              the read returns the value held in cycle n+1 (section 5.8)
Write to HASH_SEED and traffic                  the new value applies from the cycle after the write
Write to CLUSTER_ENABLE and traffic             a link choice reads the new value from the fourth cycle
                                                after the write, so a descriptor can still start on a
                                                cluster just disabled until 8 clk cycles after the
                                                write's response
==============================================  =============================================================

9 Resets during transfers
=========================

9.1 Parser links
----------------

A descriptor that is valid but not yet accepted when rst_n is asserted is not
accepted, because ready is 0 in reset. The parser may keep it valid, and it is
accepted after reset as a new descriptor. Descriptors accepted before the reset
are lost.

9.2 Cluster transmit
--------------------

When rst_n is asserted between the two beats of a descriptor, cluN_tx_valid
falls and beat 1 is not sent. The cluster, reset with rst_n, discards the
half-received descriptor. After reset each descriptor starts again with first
at 1. The core credits are lost and are reported again after reset.

9.3 Cluster receive
-------------------

When rst_n is asserted between the two beats of a completion, the top discards
the half-received completion. Beats that arrive in reset are ignored. After
reset the cluster holds no credit, so a beat sent before it has received the
first cluN_rx_credit pulse is dropped. One sent in that pulse's cycle or in the
cycle before it sets ERROR[2], and an earlier one is ignored without an error.
A beat 1 that arrives after reset with a credit is dropped with ERROR[0].

9.4 Egress links
----------------

A descriptor that is valid on egr0 or egr1 and not yet taken when rst_n is
asserted is withdrawn, since egrN_valid falls in reset. It is lost with the
rest of the block's work.

9.5 AXI4-Lite
-------------

With rst_n asserted alone, an access already accepted whose response has not
been presented ends with SLVERR, and read data 0. A response already presented
stays unchanged until it is taken. No new access is accepted until the core
domain is out of reset.

With csr_rst_n asserted alone, the slave's state is cleared and a response not
yet taken is lost. A write whose register bus request, or top register write,
was issued before the bridge's clk half entered reset takes effect, and any
other write does not. The register then holds either its old or its new value.
A reset of either domain never issues a request a second time.

With both asserted, the whole block is cleared and no response is given.

9.6 Register bus
----------------

A slice that samples its rst_n at 0 at edge E\ :sub:`n+1` or E\ :sub:`n+2`
after a request in cycle n gives no acknowledgement. The bridge's clk half is
reset with it and ignores an acknowledgement that arrives with no request
outstanding. The AXI4-Lite access then ends with SLVERR (section 9.5). With
csr_rst_n alone, the slice completes the access and the cleared bridge ignores
its acknowledgement.

9.7 Slice ports
---------------

A slice ignores req\_, cpl\_, asg\_, dsp_credit, egr_credit and csr\_ at each
edge at which it samples rst_n at 0, and returns no credit for them. The top's
counters of the slice's credits are reset at the same edge. The slice accepts a
transfer in cycle 0. At the top each port accepts a transfer in its first
ready cycle after reset, within the bounds of the Wainfleet-POW
Specification, section 3.4.
