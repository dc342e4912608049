.. ----------------------------------------------------------------------------
.. top_slack_7.rst  Sign-off timing of the repaired top and its hold ECO
.. ----------------------------------------------------------------------------

top_slack_7
===========

The repaired RTL (slice retires, link order, receive credits, resets) and the
slice's clock pin on its west edge gave a new layout of both levels. Its top,
with an empty ECO list (the commit tree of 17f9f8a), was timed by sign-off
alone with ``signoff run signoff/pow_top.toml --only slack,electrical -j 4``
before a whole run. Both checks passed, in 1,784 s::

    PASS  electrical   13 of 13 items passed, 1783 s
    PASS  slack        42 of 42 items passed, 1784 s
    figures: period_ns=1.111 setup_slack_ns=0.043248 hold_slack_ns=0.003121

The worst hold lay on the register-bus crossing from csr_clk, at
u_csr_bridge.bus_wdata[12] (+3.1 ps at FF), which also limited how early
csr_clk may arrive against clk at the pins to 3.1 ps (scripts/crossing_skew.py
on the same tables).

ECO
---

``scripts/eco_hold_list.py`` listed the 15 endpoints below 10 ps of hold in
the run's six tables, with one BUFx2_ASAP7_75t_R each, as round top_slack_7 of
``flow/pow_top/eco_hold.tsv`` (commit 7398a14). None was refused for setup:
the tightest, u_ingress.pair_key[0][14] and [10] from the parser inputs, had
44.1 and 59.7 ps of setup against the 40 ps that a buffer must leave. The ECO
stage took two minutes::

    eco: overflow 0.0 edges 0 violations 0 setup 19.90234375 hold 10.59368896484375 tns 0.0
    eco: 15 hold buffers ahead of 15 endpoints

The whole sign-off of 7398a14 (signoff_all_5) gives the figures after it.

=============================  ================================  =========================
Figure (sign-off)              17f9f8a, no ECO                   7398a14, ECO
=============================  ================================  =========================
Setup at SS                    +43.2 ps                          +16.9 ps
Worst setup endpoint           g_rx[3].u_rx_link.stored_side[8]  u_ingress.pair_key[0][14]
Hold at FF                     +3.1 ps                           +10.6 ps
bus_wdata[12] D at FF          +3.1 ps                           +14.8 ps
csr_clk early against clk, FF  3.1 ps                            14.5 ps
=============================  ================================  =========================

The buffers ahead of u_ingress.pair_key[0][14] and [10] cost 27 ps of setup
each at SS, within the 30 ps that the generator allows a buffer, and those
two inputs now hold the top's worst setup.
Their hold (+7.4 and +7.8 ps) was above the 5 ps that release 1.1 aimed at. A
round with a 5 ps target would have buffered only the two bus_wdata
endpoints and kept setup at +43 ps; it was not run, because a second whole
sign-off of the top would not have finished in this round.
