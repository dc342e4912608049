.. ----------------------------------------------------------------------------
.. top_repairs_1.rst  Link order, receive credits and the register port's resets
.. ----------------------------------------------------------------------------

top_repairs_1
=============

Four faults of release 1.1's top were mended at their causes, and the
constraint on csr_rst_n was corrected. Each fault has a directed run in the
top testbench (commit 17f9f8a) that fails on release 1.1's RTL and passes on
the repaired RTL. ``make sim-top`` passed all eleven runs at 17f9f8a.

Link order
----------

The link scheduler kept a saturating 6-bit age for each dispatch-queue entry,
so every head that had waited 63 cycles or more read the same age and the
lowest slice won (Interface 5.3 and 8.5). Each entry now keeps a stamp of a
counter that advances once in each cycle with an arrival, and heads are
compared by the sign of the stamp difference, ties to the lower slice. The
oldest descriptor present is always a head, and a younger one leaves before it
only beside one of the three ahead of it in its own queue, so the descriptors
present span at most 8 x 4 + 3 x 3 = 41 stamps; 7 bits give a half range of
64. Run link_order accepts 24 atomic descriptors over all slices with the
clusters disabled and replays every start against Interface 5.3, after 60
and after 1,200 cycles of waiting. Before::

    cluster 0 alone after 60 cycles: clu0 took slice 0's head accepted in cycle 88,
      expected slice 2's accepted in cycle 62

Receive credits
---------------

pow_rx_link counted a cluN_rx_credit pulse as held from the edge that raised
it, while a cluster can send with it only from the next cycle and its beat
reaches in_valid a cycle later still. A beat sent in the pulse's cycle or the
one before was taken and later credited (Interface 1.1, 5.5, 7.2, 9.3). The
pulse now passes one register (credit_usable) before it enters held_credits.
Run rx_credit_start sends release beats on every link up to the first pulse
and expects 8 credits a link, ERROR = 0x4 and nothing forwarded; before, each
link returned 10 credits (``clu0 holds 9 rx credits, the top has 8 beat
buffers``). Run rx_credit_traffic sends a stray beat while a pulse is up and
the cluster holds no credit; before, two completions were merged into one
descriptor (``egr0 descriptor 5 is ...0c, the cluster completed it as
...6e``).

rst_n at the AXI4-Lite slave
----------------------------

The slave used core_in_csr_n, the output of a csr_clk synchronizer that rst_n
clears asynchronously, as data in the next state of its state machine, ready
and valid outputs, request_toggle, response_seen and response payload, none
of which rst_n resets. The fall could therefore split the state machine. That
synchronizer is removed. Each clk synchronizer's output is sampled by one
plain register (core_hold_n, csr_hold_n), which alone feeds logic, and the
slave's core_up is bridge_up. Simulation cannot show this fault, so its test
is the netlist's structure: ``make reset-fanout`` lists the registers that
each asynchronously cleared flop reaches through logic.

===========================  ============================  ============================
Synchronizer output          Release 1.1 RTL               Repaired RTL (final netlist)
===========================  ============================  ============================
u_core_in_csr_sync.stage[1]  46 slave registers            (removed)
u_core_sync.stage[1]         18: bridge_up, request_seen,  core_hold_n only
                             waiting, response_toggle,
                             the reset chains' first
                             stages and more
u_csr_in_core_sync.stage[1]  7 bridge registers            csr_hold_n only
u_csr_sync.stage[1]          50 slave registers            48 slave registers, all
                                                           reset by it
===========================  ============================  ============================

The path that now carries rst_n's assertion to the slave is rst_n,
u_reset.u_core_sync.stage[0] and stage[1] (asynchronous clear),
u_reset.core_hold_n (clk, no clear), bridge_rst_n (with
u_reset.bridge_stage[1] and u_reset.csr_hold_n, all registers), the
synchronous reset of u_csr_bridge.bridge_up (clk), and u_csr_axi.core_up into
the next state of the slave's registers on csr_clk. That last step is a
timed clk to csr_clk path. The release 1.1 column comes from the top netlist
of a trial layout of 4597a67's RTL; the repaired column from the final netlist
of signoff_all_5.

csr_rst_n and the bridge's requests
-----------------------------------

csr_rst_n alone reset the bridge's clk half a clk edge before the slave
cleared request_toggle, so request_new rose for a cycle and the held request
was issued again: a W1C write to ERROR cleared the errors recorded since. The
bridge now takes a request only while its reset is off and bridge_up is high,
and only bridge_up low clears the slave's handshake toggles, so a reset of
either side can no longer look like a new request. Run csr_reset_write plays
csr_rst_n alone after a W1C write to ERROR in all four parities and expects
0x2; before, the odd-numbered write with csr_rst_n falling before a clk-only
edge read 0x0. A throwaway stress bench with about 300 resets a run at random
points of the cycle found about 90 repeated requests a run before and none in
seven seeds after.

Constraint
----------

csr_rst_n reaches a synchronizer on csr_clk and one on clk, but its wire was
bounded by the csr_clk period. Both reset pins are now bounded by the clk
period.

Unchecked
---------

link_order takes the acceptance cycle for the cycle in which a descriptor
enters its dispatch queue, which holds for new atomic flows in an idle block.
Of csr_reset_write's four parities only one fails on release 1.1's RTL. The
slave's registers can take csr_rst_n one csr_clk edge apart; every one of them
is cleared by it, and nothing repeats.
