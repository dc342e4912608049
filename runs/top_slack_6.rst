.. ----------------------------------------------------------------------------
.. top_slack_6.rst  Sign-off timing of the repaired top and its hold ECO
.. ----------------------------------------------------------------------------

top_slack_6
===========

The top of commit ef84c91 (top_buffers_2) was timed by sign-off alone before
a whole run, with ``signoff run signoff/pow_top.toml --only slack -j 8``.
The check failed 2 of its 42 items in 1,877 s::

    fail hold/func/FF: -0.004793 ns (at least 0), u_csr_axi.request_wdata[31]$_DFFE_PP_/QN
      to u_top_regs.hash_seed[31]$_DFFE_PP_/D; 2 of 47182 endpoints miss, by 0.005793 ns in all
    fail hold/shift/FF: (the same path)
    figures: period_ns=1.111 setup_slack_ns=0.033544 hold_slack_ns=-0.004793

Cause
-----

Both misses lie on the register bus crossing from csr_clk into clk. The
flow's routed repair had read +15.2 ps on the worst of them, sign-off
-4.8 ps. Timed in the router's session on the same final database, the
capturing clock at u_top_regs.hash_seed[31] arrives at 482.5 ps at FF on the
router's extraction and at 499.0 ps on sign-off's (flat timing, which reads
the parasitics that the extract stage writes), while csr_clk's launch stays
within 2 ps. The 10 ps that the routed repair keeps in hand do not cover
that difference on the long clk branch to the register bus.

Fix
---

``scripts/eco_hold_list.py`` listed the 40 endpoints that the run's six
tables read below 10 ps of hold, with 41 buffers, in round top_slack_6 of
``flow/pow_top/eco_hold.tsv`` (commit 4914c03). None was refused for setup.
The ECO stage put them in and routed them again::

    eco: overflow 0.0 edges 0 violations 0 setup 22.07666015625 hold 5.819438934326172 tns 0.0
    eco: 41 hold buffers ahead of 40 endpoints

=======================================  ==================  ==================
Figure                                   ef84c91             4914c03
=======================================  ==================  ==================
Hold at FF, sign-off's tables            -4.8 ps             not run here
Hold at FF, flat timing                  -4.9 ps             +1.1 ps
Setup at SS, flat timing, all paths      not read            +32.6 ps
Worst hold endpoint, flat timing         hash_seed[31]       bus_wdata[22]
=======================================  ==================  ==================

After the ECO, flat timing reads its worst hold at
u_csr_bridge.bus_wdata[22], also on the register bus crossing, at +1.1 ps,
where sign-off had read +13.0 ps before the ECO. The ECO's placement and
routing near the crossing moved that path by some 12 ps. The margin of 5 ps
that the recovery aims at is therefore not reached on this layout, and a
second round would have to follow a sign-off run of it.
