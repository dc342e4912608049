.. ----------------------------------------------------------------------------
.. signoff_all_2.rst  make signoff from a clean clone of 05f9b69
.. ----------------------------------------------------------------------------

signoff_all_2
=============

``make signoff`` ran from a fresh clone of commit 05f9b69, beside the
locked limits, with the build folder of the layouts of c0056c6 linked in.
Every stage found its inputs unchanged by content and kept its results, so
the layouts judged are those of top_buffers_1, top_slack_5 and
slice_signoff_4. The top's synthesis ran again, because its constraints had
changed since the stamp, and wrote the same netlist. The slice's run was a
release run (``SIGNOFF_SLICE=release``), compared with the slice's figures
that slice_signoff_4 recorded. The top's run recorded its figures
(``SIGNOFF_TOP=record``, ``SIGNOFF_JOBS=12``) and is called top_signoff_5
in the other records.

    SIGNOFF_SLICE=release SIGNOFF_TOP=record SIGNOFF_JOBS=12 make signoff

Results
-------

Each step of ``scripts/signoff_all.sh`` passed.

==============  ========  ====================================================
Step            Time (s)  Result
==============  ========  ====================================================
slice_layout    44        stages unchanged, views and picture written
top_layout      182       stages unchanged, GDS and picture written again
slice_signoff   1,450     SIGNOFF PASS pow_slice, release run, 29 passed
top_signoff     9,682     SIGNOFF PASS pow_top, 29 passed (top_signoff_5)
floorplan       2         pass, and its bad case failed
checks          37        scan shift, reset-X, SLVT share, channels pass
flat_timing     147       pass, and its bad case failed
ir_maps         22        four maps written, and the bad input failed
==============  ========  ====================================================

The last lines of the two sign-off runs::

    SIGNOFF PASS pow_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS pow_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

Figures of the top::

    setup_slack_ns=0.034571 hold_slack_ns=0.001864 power_mw=221.6
    cell_area_um2=12985 wire_length_um=1.6954e+06 synth_cells=45477
    timed_endpoints=95726 exceptions=5 excepted_endpoints=32

Items of the top's run:

=============================  ================================================
Item                           Result
=============================  ================================================
setup/func/SS                  +34.6 ps, prs0_desc[18] to u_ingress.pair_key
hold/func/FF                   +1.9 ps, prs1_valid to u_ingress.pair_valid[1]
port_skew/func/SS/clk          27.2 ps (at most 55.6), mean 694.8 ps
power total                    221.6 mW, lock_storm, 462.7 to 3,795.7 ns
ir drop/VDD                    0.50% (3.12 mV) at clkbuf_0_clk
ir drop/VSS                    0.76% (4.77 mV) at clkbuf_0_clk
routing                        0 opens of 76,172 nets, 0 shorts, 0 violations
drc                            deck on 614 of 3,069 windows
size cells                     45,458 (at most 48,000)
levels pow_slice               the slice's report says PASS
=============================  ================================================

The project's checks on the same layouts: the scan shift passed through the
slice's 8 chains (1,658 to 1,659 flip-flops) and the top's 16 chains (8,016 to
8,018), the SLVT share is 5.0% in the final slice and 1.9% in the final top,
the channels are 11.34 um, and flat timing across both levels reads setup
+28.6 ps at SS and hold +3.1 ps at FF over all paths (+11.9 ps between
registers). Each check's bad case failed as it must.

The static IR maps of this run, estimates like the power that they rest on,
are ``runs/img/slice_ir_vdd_signoff_all_2.png``, ``..._vss_...`` and the
same for the top. The top's worst drop on both rails now lies at the clock
root buffer in the west strip (39.8, 476.0 um), where top_signoff_4's lay at
the east edge.

What was not checked
--------------------

The DRC deck ran on sampled windows only (614 of the top's 3,069, 49 of the
slice's 242). The kit has no LVS deck, so LVS traced metal to cell pins and
extracted no device. The figures of power and drop are estimates (typical
SRAM views, assumed SRAM power, activity without cell delays).
