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

The whole sign-off of 4914c03 in signoff_all_3 passed its slack check, 42 of
42 items. Its tables and flat timing, which reads the same parasitics with
the slices' netlists in place of their views, give the figures below.

=======================================  ==================  ==================
Figure                                   ef84c91             4914c03
=======================================  ==================  ==================
Hold at FF, sign-off                     -4.8 ps             +9.5 ps
Worst hold endpoint, sign-off            hash_seed[31]       dispatch entry
hash_seed[31] D at FF, sign-off          -4.8 ps             +18.1 ps
bus_wdata[22] D at FF, sign-off          +13.0 ps            +13.0 ps
Setup at SS, sign-off                    +33.5 ps            +33.5 ps
Hold at FF, flat timing                  -4.9 ps             +1.1 ps
Worst hold endpoint, flat timing         hash_seed[31]       bus_wdata[22]
=======================================  ==================  ==================

Sign-off's worst hold after the ECO lies at
g_dispatch[5].u_queue.g_entry[2].value[79], fed from u_slice5/dsp_desc[79].
Flat timing reads u_csr_bridge.bus_wdata[22] 11.9 ps lower than sign-off
does, with the capturing clk at 499.9 ps and the launching csr_clk at
410.8 ps at FF. The two time the same top netlist on the same SPEF. Where
they differ is the slices, which flat timing loads as netlists and sign-off
as views, so the clk tree's shared branches may carry a different load in
each. That was not traced, and the difference stays open.
