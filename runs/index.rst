.. ----------------------------------------------------------------------------
.. index.rst  Table of layout and sign-off runs
.. ----------------------------------------------------------------------------

Runs
====

Each run below decided something, and its record gives the cause and the fix.
Timing is at the SS corner (0.63 V, 100 C) with 5% OCV and 33 ps setup
uncertainty, as the flow reports it. Placed figures use estimated parasitics
and ideal clocks, routed figures extracted parasitics and the built tree. The
router's own checker gives the DRC count. Area is standard cells and macros.

=====================  =========  ==========  =================  ========  ========  ========  ========  =====  ===========
Run                    Level      Commit      Stage reached      WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)
=====================  =========  ==========  =================  ========  ========  ========  ========  =====  ===========
trial_synthesis        both       609b358     synthesis          --        --        --        --        --     --
slice_place_1          pow_slice  3e93d08     routing            -19.2     -71.6     +14.7     none      0      12,920
slice_place_2          pow_slice  c310992     routing            0 (+20)   0         +14.5     none      0      12,528
top_place_1            pow_top    c310992     placement          -280.9    -5,990    -6.8      --        --     --
mutants_1              pow_slice  8233d90     function           --        --        --        --        --     --
top_place_2            pow_top    dc738ff     placement          -19.8     -138      -9.6      --        --     --
top_route_1            pow_top    eff5f72     sign-off           0 (+7.3)  0         +7.7      none      0      209,999
top_ir_1               pow_top    eff5f72     power, ir          --        --        --        --        --     --
top_timing_1           pow_top    7acf55a     sign-off timing    0 (+33)   0         +10.0     none      0      209,388
top_ir_2               pow_top    436c74d     grid, power, ir    0 (+10)   0         +6.3      none      0      210,010
mutants_2              pow_top    233956f     function           --        --        --        --        --     --
top_signoff_1          pow_top    a56304f     SIGNOFF FAIL       0 (+18)   0         +10.0     none      0      --
top_signoff_2          pow_top    beb64a0     SIGNOFF FAIL       0 (+14)   0         +10.1     none      0      --
mutants_3              pow_top    ae84efa     function           --        --        --        --        --     --
signoff_all_1          both       ae84efa     GDS, slice PASS    --        --        --        --        --     --
top_signoff_3          pow_top    ae84efa     SIGNOFF PASS       0 (+15)   0         +10.1     none      0      --
top_scan_order_1       pow_top    920df90     sign-off timing    0 (+26)   0         +8.8      none      0      206,661
top_eco_1              pow_top    6b733bf     sign-off timing    0 (+15)   0         +10.2     none      0      206,673
top_signoff_4          pow_top    6b733bf     SIGNOFF FAIL       0 (+15)   0         +10.2     none      0      206,673
slice_route_1          pow_slice  1c1a4b7     sign-off           0 (+50)   0         +11.5     none      0      12,964
slice_signoff_1        pow_slice  e51a78b     SIGNOFF PASS       0 (+60)   0         +11.1     none      0      12,885
slice_signoff_2        pow_slice  357dc02     SIGNOFF PASS       0 (+64)   0         +11.1     none      0      12,885
slice_signoff_3        pow_slice  1cfa100     SIGNOFF PASS       0 (+64)   0         +11.1     none      0      12,885
repro_1                both       3a6f1cf     rebuild            --        --        --        --        --     --
top_buffers_1          pow_top    c0056c6     routing            0 (+15)   0         +13.2     none      0      203,908
slice_signoff_4        pow_slice  c0056c6     SIGNOFF PASS       0 (+55)   0         +11.5     none      0      12,834
top_slack_5            pow_top    c0056c6     sign-off timing    0 (+35)   0         +1.9      none      0      203,908
mutants_4              both       5e612ff     function           --        --        --        --        --     --
views_1                pow_top    05f9b69     views, timing      --        --        --        --        --     --
signoff_all_2          both       05f9b69     SIGNOFF PASS both  0 (+35)   0         +1.9      none      0      203,908
review_1               both       05f9b69     function           --        --        --        --        --     --
top_release_1          pow_top    dba0373     SIGNOFF PASS       0 (+35)   0         +1.9      none      0      203,908
views_2                both       529965d     views, timing      --        --        --        --        --     --
top_buffers_2          pow_top    4914c03     GDS                0 (+23)   0         +11.1     none      0      204,164
top_slack_6            pow_top    ef84c91     sign-off timing    0 (+34)   0         -4.8      none      0      --
views_3                pow_top    4914c03     views, timing      --        --        --        --        --     --
signoff_all_3          both       4914c03     FAIL top (clocks)  0 (+34)   0         +9.5      none      0      204,164
top_clocks_1           pow_top    ef38216     sign-off checks    0 (+34)   0         +9.5      none      0      204,164
top_power_1            pow_top    ef38216     sign-off checks    -6.7      -17.7     +3.0      none      0      203,754
views_4                pow_top    0cbdf15     views, timing      --        --        --        --        --     --
flat_hold_1            both       0cbdf15     flat timing        --        --        +2.3      --        --     --
signoff_all_4          both       0cbdf15     SIGNOFF PASS both  0 (+34)   0         +9.5      none      0      204,164
review_2               both       0cbdf15     function           --        --        --        --        --     --
retire_order_1         pow_slice  aa97364     function           --        --        --        --        --     --
top_repairs_1          pow_top    17f9f8a     function, netlist  --        --        --        --        --     --
top_slack_7            pow_top    17f9f8a     sign-off timing    0 (+43)   0         +3.1      none      0      203,789
signoff_all_5          both       7398a14     SIGNOFF PASS both  0 (+17)   0         +10.6     none      0      203,790
views_5                pow_top    7398a14     views, timing      --        --        --        --        --     --
mutants_5              both       14e2ee5     function           --        --        --        --        --     --
mutants_6              both       2c76496     function           --        --        --        --        --     --
signoff_all_6          both       2c76496     SIGNOFF PASS both  0 (+17)   0         +10.6     none      0      203,790
views_6                pow_top    2c76496     views, timing      --        --        --        --        --     --
undispatched_1         pow_slice  9ebf624     function           --        --        --        --        --     --
top_slack_8            pow_top    dc2b119     sign-off timing    0 (+30)   0         +10.1     none      0      203,140
views_7                pow_top    dc2b119     views, timing      --        --        --        --        --     --
signoff_all_7          both       9c5a8b7     slice PASS, cut    --        --        --        --        --     --
mutants_7              both       358c42d     function           --        --        --        --        --     --
signoff_all_8          both       dc517f0     SIGNOFF PASS both  0 (+30)   0         +10.1     none      0      203,140
=====================  =========  ==========  =================  ========  ========  ========  ========  =====  ===========

The records are in this folder under the run's name. A positive WNS is shown
in parentheses as the worst slack.
