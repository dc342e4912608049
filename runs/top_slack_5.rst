.. ----------------------------------------------------------------------------
.. top_slack_5.rst  Sign-off timing of the top with fewer repair buffers
.. ----------------------------------------------------------------------------

top_slack_5
===========

The top's layout of commit c0056c6 (top_buffers_1: 23,353 timing-repair
cells in place of 55,267) was judged by sign-off's timing and electrical
checks alone, ``signoff run signoff/pow_top.toml --only slack,electrical``,
before a whole run was spent on it. The verdict of such a run is PARTIAL
and signs nothing off.

Both checks passed (42 and 13 items) in 1,999 s. Worst slacks, mode func:

==========  ==========  ==========  ============================================
Corner      Setup (ps)  Hold (ps)   Worst hold path
==========  ==========  ==========  ============================================
SS          +34.6       +24.9       u_ingress.pair_desc[1][72] to a queue entry
TT          +221.4      +17.4       clu0_rx_data[52] to g_rx[0] in_data[52]
FF          +259.0      +1.9        prs1_valid to u_ingress.pair_valid[1]
==========  ==========  ==========  ============================================

The worst setup path at SS runs from prs0_desc[18] to
u_ingress.pair_key[0][14]. The worst slew is 0.3191 ns at SS against the
limit of 0.32 ns, on the scan enable pin of a queue entry's clock gate in
the strip of slice 6. The hold slack at FF is small but met, and the
run left the ECO hold list (``flow/pow_top/eco_hold.tsv``) empty.
