# Wainfleet-POW

Wainfleet-POW is the flow-ordered packet scheduler of a 48-core
run-to-completion network processor. Two parser links deliver up to two
128-bit work descriptors a cycle. The top hashes each flow tag, steers the
descriptor to one of eight identical slices, and merges what the slices
release toward four 12-core clusters and two egress links. A slice grants an
atomic flow to one core at a time and releases the completions of an ordered
flow in sequence. It is built in ASAP7 at 900 MHz as two levels: `pow_slice`,
hardened and placed eight times with three SRAMs each, and `pow_top`, a
304.668 x 984.69 um block.

<img src="doc/top_layout.png" alt="pow_top as signed off in release 1.1 (signoff_all_4, commit 0cbdf15)" width="160">

The specification, interface, integration notes, protocol models and review
table are in `doc/` (reStructuredText). The run records are in `runs/`, with
their table in `runs/index.rst`. The tools and their versions are in
`tools/README.rst`.

## Release 1.1

Release 1.1 is commit 0cbdf15. `SIGNOFF_SLICE=release SIGNOFF_TOP=release
make signoff` from a clean clone of that commit (run signoff_all_4) gave
SIGNOFF PASS on `pow_slice` and on `pow_top`, both as release runs (the
release bars: nothing open, every main figure within 2% of runs/signoff.csv),
and every project step after them passed. The slice's layout is release
1.0's (rebuilt at dba0373 byte for byte); the top's is new. Every figure
below is from that run unless the source names another. The release runs
compared their figures with runs/signoff.csv at 0cbdf15 (the top's rows from
sign-off's recorded checks on the same layout in top_clocks_1, its power row
still release 1.0's 221.6 mW) and could not write it. A recorded power check
on the release build at 0cbdf15 then wrote the power row, 223.38 mW, equal to
the release run's (signoff_all_4 gives each row's source).

Release 1.0 is commit dba0373 (layouts signed off at 05f9b69 in signoff_all_2,
top release run top_release_1). To rebuild it: check out dba0373 and run
`SIGNOFF_TOP=release make signoff`. The flow's stages rerun by content and
the GDS carries no time stamps, so an unchanged layout rebuilds byte for byte
(repro_1, at 3a6f1cf); top_buffers_2 rebuilt the 1.0 top and read its repair
counts again (23,353 and 72,490).

What 1.1 changed against 1.0, at the top (the slice is unchanged):

| Figure | Release 1.0 | Release 1.1 | Runs |
|---|---|---|---|
| Timing-repair cells, all | 23,353 | 19,411 | top_buffers_1, top_buffers_2, top_clocks_1 |
| of them setup rebuffering | 8,888 | 0 | top_buffers_2 |
| of them hold (flow and ECO) | 8,661 + 0 | 8,534 + 41 | top_buffers_2, top_slack_6 |
| of them slew and load | 5,721 | 10,737 | top_buffers_2 |
| of them setup remapping | 83 | 99 | top_buffers_2 |
| Top standard cells after layout | 72,490 | 68,742 | top_buffers_2, top_clocks_1 |
| Top cell area | 12,985 um2 | 13,241 um2 | signoff_all_2, signoff_all_4 |
| Top's own power, lock storm at SS | 28.35 mW | 30.14 mW (aim missed) | top_buffers_2, signoff_all_4 |
| Whole block's power, lock storm at SS | 221.6 mW | 223.4 mW (aim missed) | signoff_all_2, signoff_all_4 |
| Setup at SS (sign-off) | +34.6 ps | +33.9 ps | signoff_all_2, signoff_all_4 |
| Hold at FF (sign-off) | +1.9 ps | +9.5 ps | signoff_all_2, signoff_all_4 |
| Static IR drop of the top, VDD / VSS | 0.50% / 0.76% | 0.46% / 0.74% | signoff_all_2, signoff_all_4 |
| Wire length of the top | 1.695 m | 1.755 m | signoff_all_2, signoff_all_4 |
| Hand-off SPEF and views | router's extraction | sign-off's extraction; group arcs within 1.4 ps of sign-off | views_1, views_4 |

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slice | 900 MHz, setup at SS, hold at FF | setup +54.7 ps, hold +11.5 ps | signoff_all_4, 0cbdf15 |
| Core clock, top | 900 MHz, setup at SS, hold at FF | setup +33.9 ps, hold +9.5 ps | signoff_all_4, 0cbdf15 |
| Flat timing across both levels | no negative slack | setup +30.4 ps at SS, hold +2.3 ps at FF (flat_hold_1 gives the cause of the lower hold) | signoff_all_4, 0cbdf15 |
| Free-lock latency | at most 6 cycles | 6 | signoff_all_4 (slice bench, workload) |
| Slice saturated rate | at least 0.5 a cycle | 0.500 | signoff_all_4 (slice bench, saturation) |
| Lock-storm rate | at least 2.0 a cycle | 2.000 | signoff_all_4 (top bench, lock_storm) |
| Static IR drop, slice share | 0.8% at the workload's power | 0.33% VDD, 0.32% VSS (estimate) | signoff_all_4, 0cbdf15 |
| Static IR drop, top share | 1.6% at the workload's power | 0.46% VDD, 0.74% VSS (estimate) | signoff_all_4, 0cbdf15 |
| Static IR drop, both levels at 1.25 times the power | 3% per rail | 0.98% VDD, 1.32% VSS (estimate) | signoff_all_4, specification 5.4 |
| Power at SS, lock storm | (for IR) | 223.4 mW, of which slices 8 x 24.16 mW (estimate) | signoff_all_4, 0cbdf15 |
| Slice cells | 48,000 planned, 72,000 bar | 39,451 | signoff_all_4, 0cbdf15 |
| Top own cells after synthesis | 32,000 planned, 48,000 bar | 45,458 | signoff_all_4, 0cbdf15 |
| Top timing-repair cells after layout | aim of 20,000 | 19,411 | top_clocks_1, 0cbdf15 layout |
| Top's own power in the lock storm | aim: below release 1.0's 28.35 mW | 30.14 mW; best seen 29.28 mW on a layout that misses setup | signoff_all_4, top_power_1 |
| Top hold at FF | aim of +5.0 ps | +9.5 ps | signoff_all_4, 0cbdf15 |
| Top views against sign-off | 5 ps at each port group's worst arc | within 1.4 ps | views_4 |
| Slice utilization | 54% | 55.5% (cells, taps, macros) | slice_signoff_1, e51a78b |
| Slice outline | about 2:1, at least 92 um tall | 214.92 x 107.46 um core | slice_signoff_1, e51a78b |
| Channels between slices | at most 12 um | 11.34 um | signoff_all_4 (check of channels) |
| SLVT share | at most 28% | slice 5.0%, top 4.0% (final netlists) | signoff_all_4 (check-slvt) |
| Line coverage | at least 90% | slice 100%, top 99.3% | signoff_all_4, 0cbdf15 |
| Mutants caught | 85% all, 70% control | slice 28 of 30, 17 of 20; top 27 of 30, 18 of 20 | signoff_all_4 |

The IR maps of that run are in `runs/img/*_ir_*_signoff_all_4.png`.

## Status

Closed in release 1.1 (0cbdf15):

- Both levels signed off by one `make signoff` from a clean clone, with both
  sign-off runs under the release bars (signoff_all_4), and every finding of
  the design review passes its run at that commit (review_2).
- The hand-off SPEF of both levels comes from the flow's extract stage, which
  writes sign-off's own extraction byte for byte but the date line, and the
  Liberty views are built on it. The top's views agree with sign-off within
  1.4 ps at the worst arc of every port group at SS and FF, with no negative
  slack (views_4; integration notes, section 9).
- The top's repair was reworked class by class (top_buffers_2): setup by
  sizing first, hold on estimated wires only beyond -15 ps, scan leaves
  ordered by clock arrival, a hold ECO of 41 buffers from sign-off's slack
  tables (top_slack_6). Timing-repair cells fell from 23,353 to 19,411 (aim
  20,000), standard cells from 72,490 to 68,742, and hold at FF rose from
  +1.9 ps to +9.5 ps (aim +5.0 ps).
- The route stage moves a port register up its clock tree only beyond 45 ps
  late, which ended the clock-pin slew miss of signoff_all_3 (60.5 ps against
  60 ps; now 33.7 ps) (top_clocks_1).
- `make ci` passed from a clean clone with an empty HOME at 0cbdf15 (12 of
  12 steps, 15 minutes 19 seconds; review_2).
- Flat timing reads hold at FF 11.9 ps below sign-off on the register bus
  crossing from csr_clk (+2.3 ps against +14.2 ps at
  u_csr_bridge.bus_wdata[22]) because the flow's tool times the shared-net
  inputs of one OA222x2 as switching together, which sign-off's timer does
  not (flat_hold_1). The flat check keeps the more pessimistic reading.
- signoff/pending is empty.

Open items:

- The top's own power in the lock storm is 30.14 mW against 28.35 mW at
  release 1.0 (223.4 mW against 221.6 mW in all), so the aim of less power
  than release 1.0 is missed after three attempts: sizing first
  (top_buffers_2), power recovery at the route stage, which changed no cell,
  and slack spent for area and power from placement on, which reached
  29.28 mW and 14,661 repair cells but missed setup by 6.7 ps at the
  u_ingress.pair_key inputs (top_power_1). Sign-off's power table puts
  14.4 mW in flip-flops and clock buffers, which sizing does not change, and
  10.2 mW in the slew and load buffers on the long nets between the slices
  and the ports.
- Clocking the top's input registers early did not hold after routing
  (top_buffers_2, H1), and the dispatch queues' entries keep some 3,500 hold
  cells against the skew between their gated branches.
- `dsp_seq` leaves every slice and nothing at the top uses it. The interface
  gives the cluster sideband no sequence field (sections 4.3 and 5.7), so the
  port and the logic that serves only it should be removed from the slice.
  That change needs a new layout and sign-off of both levels and has not been
  made.
- Mutant survivors stay listed: top 2, 6 and 26 were shown equivalent at the
  top's ports (mutants_4), 91 and 94 stand as mutants_3 describes them; the
  slice's survivors 0, 4, 90, 95 and 109 as its runs list them.
- Sign-off's DRC deck runs on sampled windows (614 of the top's 3,069, 49 of
  the slice's 242); a run over the whole GDS has not been done.
- A slice's power is counted from the slice bench's own workload run, not
  from its activity in the lock storm.
- scripts/reference_arrivals.tcl, scripts/flat_timing.tcl and
  scripts/port_reference.tcl each repeat the same input check and LEF and
  Liberty reading, and `pin_clock_arrival`, which flow/lib/scan.tcl calls,
  is defined in the top's setup.tcl; both belong in shared files.

## Use

    make ci          # the test command: the landing checks that CI runs
    make sim         # the project's own simulations of both benches
    make model       # Murphi models, outside CI
    make synth       # both levels
    make route-slice # slice from RTL to routing
    make place       # slice and top through placement
    make gds-top     # every level to GDS
    make signoff     # every level to GDS, then sign-off and the project checks
    make views       # hand-off views of both levels (doc/integration.rst, section 9)
    make checks      # the project's own checks on what is built
    make flat-timing # timing across both levels on the final netlists
    make ir-maps     # IR maps from the sign-off runs' drop results

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on
both levels, the slice flow through placement with its checks, the floorplan
check and its failing case, equivalence of the placed slice netlist with the
RTL, the scan shift, reset-X and SLVT checks, and `signoff run --early` on
both levels. `make signoff` builds every level to GDS and runs the sign-off
command and the remaining project checks. `SIGNOFF_SLICE` and `SIGNOFF_TOP`
set each level's run to `record` (write its figures to runs/signoff.csv) or
`release` (the release bars, compared with those figures), and
`SIGNOFF_RECORD=1` records both. Only SIGNOFF PASS signs a level off.

## Tools

The project needs the machine's `signoff` command (sign-off), the synthesis,
place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures, Verilator, and rumur
for `make model`. The ASAP7 platform comes from the installed flow scripts
(`$FLOW_HOME/platforms/asap7`); no kit file is copied here.
