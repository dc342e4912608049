.. ----------------------------------------------------------------------------
.. flat_hold_1.rst  Why flat timing reads the register bus crossing's hold lower
.. ----------------------------------------------------------------------------

flat_hold_1
===========

Flat timing (``make flat-timing``) read hold at FF 11.9 ps below sign-off at
u_csr_bridge.bus_wdata[22] in signoff_all_3 (+1.1 ps against +13.0 ps). On
the layout of top_clocks_1, ``make flat-timing`` gives::

    flat timing func_ff: register-to-register hold worst 2.3 ps at u_csr_bridge.bus_wdata[22]$_DFFE_PP_/D

and sign-off's slack table of that layout reads +14.2 ps for the same end,
from u_csr_axi.request_wdata[22] (csr_clk) into u_csr_bridge.bus_wdata[22]
(clk).

Sessions
--------

The top was timed with the slices as their Liberty views, sign-off's
constraints (effective.sdc of the slack check's FF run in top_clocks_1) and
the top's hand-off SPEF, which equals sign-off's extraction: the reading part
of ``scripts/reference_arrivals.tcl`` followed by ``report_checks
-path_delay min -to`` that pin with full clock paths. The scripts and logs
lie outside the repository, since they served only this question.

==========================================  ============
Session                                     Hold at FF
==========================================  ============
laypnr, as the flow and flat timing run it  +2.3 ps
laypnr with ``set_joint_inputs 0``          +14.1 ps
openroad (the timer that sign-off runs)     +14.2 ps
sign-off's slack table                      +14.2 ps
==========================================  ============

Both clock paths and the parasitics are the same in every session (launch
clock 410.8 ps, capture clock 498.7 ps at FF); only the OA222x2 in the data
path differs. Its instance ``_060488_`` has A2 and C1 on one net
(``_032539_``) and B2 and C2 on another (``_034357_``). laypnr times inputs
that switch together as one, which makes the falling output faster: 16.4 ps
with joint inputs, 27.5 ps without, and 0.7 ps more on the following hold
buffer from the slower slew. That is 11.8 ps of the 11.9 ps difference.

Result
------

The difference is a timer model, not a layout or a constraint: the flow's
tool counts the shared-net inputs of that gate as switching together, and
sign-off's timer does not. The flat check keeps the tool's default, which is
the more pessimistic reading for hold, and still passes (+2.3 ps). The same
model caused the views' 8.3 ps difference on an OA33x2 in views_2, where the
views' sessions now turn it off to match sign-off.
