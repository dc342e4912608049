.. ----------------------------------------------------------------------------
.. top_slack_8.rst  Sign-off timing of the new top and its hold ECO
.. ----------------------------------------------------------------------------

top_slack_8
===========

The slice repair of undispatched_1 gave a new layout of both levels, built
from an empty build folder with an empty ECO list (commit 4e50fb6; the
RTL, constraints and flow are those of 11824bb). The slice's router read
+35.2 ps of setup and +12.2 ps of hold, the top's +39.8 ps and +11.6 ps. The
top was then timed by sign-off alone with ``signoff run signoff/pow_top.toml
--only slack,electrical -j 4`` before a whole run::

    PASS  electrical   13 of 13 items passed, 1777 s
    FAIL  slack        40 of 42 items passed, 1779 s
          fail hold/func/FF: -0.004106 ns (at least 0), u_csr_axi.request_write$_DFFE_PP_/QN to u_csr_bridge.response_code[1]$_DFFE_PP_/D; 7 of 47265 endpoints miss, by 0.01375 ns in all
    figures: period_ns=1.111 setup_slack_ns=0.029931 hold_slack_ns=-0.004106

The seven misses, at FF only, all start at csr_clk registers of
u_csr_axi (request_write, request_wdata) and end at clk registers of
u_csr_bridge (response_code, bus_wdata) and u_top_regs (hash_seed). The router's extraction read them above +11 ps, as
it did on earlier layouts (flat_hold_1 gives the reason). Setup was worst at
u_completion_router.g_slice[2].desc_high[53] (+29.9 ps at SS), and hold at SS
was +10.3 ps.

ECO
---

``scripts/eco_hold_list.py`` with its 10 ps target, as for release 1.2,
listed 43 endpoints and 46 BUFx2_ASAP7_75t_R buffers as round top_slack_8 of
``flow/pow_top/eco_hold.tsv``. None was refused for setup: the least setup
at a listed endpoint was +294.1 ps (g_dispatch[4].u_queue.head_beat[54]),
far above the 40 ps that one buffer must leave, so the round costs no setup
on the worst paths. A 5 ps target would have listed 21 endpoints; the 10 ps
target keeps the csr_clk early-skew tolerance of release 1.2 for the
integration notes. The ECO stage took about three minutes::

    eco: overflow 0.0 edges 0 violations 0 setup 38.6624755859375 hold -2.1759414672851562 tns 0.0
    eco: 46 hold buffers ahead of 43 endpoints

The hold figure of that line is the router's, read before the stage counts
the port budgets again on the extracted wires; the finished stage's report
gives +11.6 ps. Sign-off's reading after the ECO is in the next section.

After the ECO
-------------

``signoff run signoff/pow_top.toml --only slack -j 8`` on the layout with
the ECO (commit dc2b119) passed, in 1,782 s::

    PASS  slack        42 of 42 items passed, 1782 s
    figures: period_ns=1.111 setup_slack_ns=0.02993 hold_slack_ns=0.010123

=============================  =================================  =================================
Figure (sign-off)              4e50fb6, no ECO                    dc2b119, ECO
=============================  =================================  =================================
Setup at SS                    +29.9 ps                           +29.9 ps
Worst setup endpoint           g_slice[2].desc_high[53]           g_slice[2].desc_high[53]
Hold at FF                     -4.1 ps (7 endpoints miss)         +10.1 ps
Worst hold endpoint at FF      u_csr_bridge.response_code[1]      g_rx[3].u_rx_link.g_entry[7].value[55] (SI)
Hold at SS                     +10.3 ps                           +10.3 ps
=============================  =================================  =================================

The worst setup endpoint is u_completion_router.g_slice[2].desc_high[53],
fed from g_rx[0].u_rx_link.read_onehot[6]. ``scripts/crossing_skew.py`` on
the tables after the ECO gives the csr_clk skew that the crossings allow at
the pins: late by up to 66.6 ps and early by up to 10.2 ps at FF, the
tightest corner for both. The whole sign-off of dc2b119 (signoff_all_7)
gives the figures of the release.
