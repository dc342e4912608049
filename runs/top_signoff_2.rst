.. ----------------------------------------------------------------------------
.. top_signoff_2.rst  Second whole sign-off of the top
.. ----------------------------------------------------------------------------

top_signoff_2
=============

The two misses of top_signoff_1 were mended and the top built again at commit
beb64a0 (``make gds-top``): the slices' SRAM via pads are 120 nm tall
(slice_signoff_2), and the routing stage moves port registers that come more
than 30 ps after their mean one level up their clock tree. The pending list
was emptied and the whole sign-off run (``signoff run signoff/pow_top.toml -j
8 --record``). It took about 163 minutes and ended in SIGNOFF FAIL, with 28 checks
passed and one failed. The miss now stands in signoff/pending.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6399 s
           note: the deck ran on 614 of the die's 3069 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 7296 s
   FAIL  clocks       15 of 16 items passed, 8405 s
           fail port_skew/func/SS/clk: 0.059789 ns (at most 0.05555), g_rx[2].u_rx_link.in_data[38]$_DFF_P_/CLK at 0.69, mean 0.7498; 26 of 1580 port registers over
   PASS  routing      6 of 6 items passed, 9763 s
   SIGNOFF FAIL pow_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ===================  =============
Figure                              Result               Limit
==================================  ===================  =============
setup slack at SS                   +25.2 ps             0
hold slack at FF                    +2.4 ps              0
static drop, VDD (estimate)         3.59 mV (0.57%)      1.6%
static drop, VSS (estimate)         4.09 mV (0.65%)      1.6%
power at SS, lock storm             229.8 mW             --
port skew at SS, clk                59.8 ps (26 regs)    55.6 ps
port skew at TT and FF, clk         47.4 and 41.6 ps     55.6 ps
M4.W.3 and all other deck rules     none                 0
==================================  ===================  =============

Every other check passed, the levels check among them on the slice's new GDS.

The routing stage's own report (flow extraction, with the constraints' 5%
derate) read the 1,584 port registers from -51.3 to +38.4 ps of their mean at
SS before its moves and -51.3 to +22.0 ps after routing; six registers moved,
the head of scan chain 0 (u_ingress.g_slice[1].u_queue.g_lane[1].g_entry[1]
.value[25]) among them. The late side is mended. The early side was left
alone, and sign-off read it 59.8 ps ahead, on the parser-link input registers
g_rx[2] and g_rx[3] near the west edge.

Next step, not signed off
-------------------------

The routing stage now also puts the early port registers of each leaf net
behind one BUFx2 delay buffer. A routing stage of that script, run from the
same tree stage outside the build folder, put 135 registers on 11 leaf nets
behind buffers, and read the port registers from -25.9 to +18.7 ps of their
mean after routing and repair, with setup +15.3 ps and hold +10.2 ps (flow
extraction). That layout has not been finished or signed off.

Flat timing
-----------

``make flat-timing`` on this layout: register-to-register setup +12.6 ps at
SS (u_slice7/u_input.g_slot[1].desc_q[8]), hold +10.1 ps at FF in both modes;
the bad case failed as it must (-354.4 ps). The fast corner reads the same
extraction as the slow one.

.. image:: img/top_signoff_2.png
