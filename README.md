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

<img src="doc/top_layout.png" alt="pow_top as signed off in release 1.2 (signoff_all_5, commit 7398a14)" width="160">

The specification, interface, integration notes, protocol models and review
table are in `doc/` (reStructuredText). The run records are in `runs/`, with
their table in `runs/index.rst`. The tools and their versions are in
`tools/README.rst`.

## Release 1.2

Release 1.2's design and layouts are those of commit 7398a14.
`SIGNOFF_RECORD=1 make signoff` from a clean clone of that commit (run
signoff_all_5) gave SIGNOFF PASS on `pow_slice` and on `pow_top`, and wrote
their figures to runs/signoff.csv. The project steps passed but one: the
four-state check's failing case still held release 1.1's egress unit and
failed for another reason; it was made again from the repaired unit (14e2ee5),
and `make checks` then passed on the same build. The commits after 7398a14
change no RTL, constraint or flow file: they add the slice bench run
egress_slots, the top bench run core_recorded, that failing case, the
crossing-skew script, a pending row, documents and records. Every figure below
is from signoff_all_5 unless the source names another. `SIGNOFF_SLICE=release
SIGNOFF_TOP=release make signoff` from a clean clone of 2c76496, in an empty
build folder (run signoff_all_6), rebuilt both layouts from the committed
files, gave SIGNOFF PASS on both levels under the release bars (records 16 of
16 and 19 of 19), passed every project step, and repeated every figure of
signoff_all_5.

Release 1.1 is commit 0cbdf15 (signoff_all_4, release runs of both levels),
and release 1.0 is commit dba0373. Each rebuilds from its commit with
`SIGNOFF_SLICE=release SIGNOFF_TOP=release make signoff`; the flow's stages
rerun by content and the GDS carries no time stamps (repro_1). Release 1.1's
hold ECO list is kept as `flow/pow_top/eco_hold_1.1.tsv` outside the build;
at 0cbdf15 it is `flow/pow_top/eco_hold.tsv`.

What 1.2 changed against 1.1, each with a test of the project's testbench of
that level that fails on 1.1's RTL and passes on 1.2's (the records give the
messages):

| Change | Test or check | Record |
|---|---|---|
| An ordered flow retires in the completion slot whose pop empties its reorder list, so write-backs follow the order of retires | slice runs ordered_retire, retire_order | retire_order_1 |
| Link order by arrival stamps compared modulo their range, for any waiting time | top run link_order | top_repairs_1 |
| A cluN_rx_credit pulse counts as held from the cycle in which a beat sent with it can arrive | top runs rx_credit_start, rx_credit_traffic | top_repairs_1 |
| rst_n reaches the AXI4-Lite slave only through bridge_up; each clk synchronizer feeds one plain register | `make reset-fanout` on the final netlist | top_repairs_1 |
| No reset repeats a bridge request | top run csr_reset_write | top_repairs_1 |
| csr_rst_n's wire bounded by the clk period | constraints | top_repairs_1 |
| The slice's clock pin on its west edge, checked there by the floorplan check | `make check-floorplan` | signoff_all_5 |
| Slice unread-input waiver names csr_wdata[31:7] only | sign-off's structure check | signoff_all_5 |
| Flat timing adds hold at SS in func and shift | `make flat-timing` | signoff_all_5 |
| A new hold ECO list for the new layout (15 buffers) | sign-off's slack check | top_slack_7 |

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Slice setup at SS / hold at FF | +54.7 / +11.5 ps | +38.4 / +11.4 ps |
| Top setup at SS / hold at FF | +33.9 / +9.5 ps | +16.9 / +10.6 ps |
| Top's own power, lock storm at SS | 30.14 mW | 27.88 mW |
| Whole block's power, lock storm at SS | 223.4 mW | 218.8 mW |
| Slice power, workload | 24.16 mW | 23.86 mW |
| Static IR drop of the top, VDD / VSS | 0.46% / 0.74% | 0.61% / 0.70% |
| Top wire length | 1.755 m | 1.719 m |
| Top timing-repair cells / standard cells | 19,411 / 68,742 | 17,182 / 66,542 |
| Top's worst clock-pin slew at TT | 33.7 ps | 56.2 ps |

The top's worst setup lies on u_ingress.pair_key[0][14] and [10], two parser
inputs that the ECO buffered for hold (+7.4 and +7.8 ps before it); a round
with a 5 ps target would have kept setup near +43 ps (top_slack_7).

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slice | 900 MHz, setup at SS, hold at SS and FF | setup +38.4 ps, hold +11.4 ps (FF), +29.1 ps (SS) | signoff_all_5, 7398a14 |
| Core clock, top | 900 MHz, setup at SS, hold at SS and FF | setup +16.9 ps, hold +10.6 ps (FF), +21.0 ps (SS) | signoff_all_5, 7398a14 |
| Flat timing across both levels | no negative slack | setup +18.5 ps at SS (+34.1 ps between registers); hold +21.0 ps at SS in func and in shift, +10.5 ps at FF in func and in shift | signoff_all_5, 7398a14 |
| Free-lock latency | at most 6 cycles | 6 | signoff_all_5 (slice bench, workload) |
| Slice saturated rate | at least 0.5 a cycle | 0.500 | signoff_all_5 (slice bench, saturation) |
| Lock-storm rate | at least 2.0 a cycle | 2.000 | signoff_all_5 (top bench, lock_storm) |
| Static IR drop, slice share | 0.8% at the workload's power | 0.33% VDD, 0.32% VSS (estimate) | signoff_all_5, 7398a14 |
| Static IR drop, top share | 1.6% at the workload's power | 0.61% VDD, 0.70% VSS (estimate) | signoff_all_5, 7398a14 |
| Static IR drop, both levels at 1.25 times the power | 3% per rail | 1.18% VDD, 1.27% VSS (estimate) | signoff_all_5, specification 5.4 |
| Power at SS, lock storm | (for IR) | 218.8 mW, of which slices 8 x 23.86 mW (estimate) | signoff_all_5, 7398a14 |
| Slice cells | 48,000 planned, 72,000 bar | 39,369 | signoff_all_5, 7398a14 |
| Top own cells after synthesis | 32,000 planned, 48,000 bar | 45,497 | signoff_all_5, 7398a14 |
| Top timing-repair cells after layout | aim of 20,000 | 17,182 (hold 6,746 and 15 by ECO, slew and load 10,380, setup remapping 41) | scripts/count_buffers.py on signoff_all_5's final netlist |
| Top's own power in the lock storm | aim: below release 1.0's 28.35 mW | 27.88 mW | signoff_all_5 |
| Top hold at FF | aim of +5.0 ps | +10.6 ps | signoff_all_5, 7398a14 |
| Top views against sign-off | 5 ps at each port group's worst arc | 13 of 14 arcs within 0.3 ps; scan setup 7.7 ps (SS), 6.1 ps (FF): missed, at four scan inputs with long pin wires | views_5, views_6 (cause) |
| Slice utilization | 54% | 56.0% (cells, taps, macros) | signoff_all_5 |
| Slice outline | about 2:1, at least 92 um tall | 214.92 x 107.46 um core | signoff_all_5 |
| Slice pins | inputs west, outputs east, register bus south | 700 pins on their sides, clk on the west edge | signoff_all_5 (check-floorplan) |
| Channels between slices | at most 12 um | 11.34 um | signoff_all_5 (check of channels) |
| SLVT share | at most 28% | slice 1.9%, top 2.2% (final netlists) | signoff_all_5 (check-slvt) |
| Line coverage | at least 90% | slice 100%, top 99.3% | signoff_all_5, 7398a14 |
| Mutants caught | 85% all, 70% control | slice 28 of 30, 18 of 20 (with egress_slots; 26 and 17 in signoff_all_5); top 27 of 30, 18 of 20 (with core_recorded; 26 and 18 in signoff_all_5) | make ci at 2c76496 (mutants_6) |

The IR maps of that run are in `runs/img/*_ir_*_signoff_all_5.png`.

## Status

Closed in release 1.2 (7398a14, signoff_all_5):

- Both levels signed off by one `make signoff` from a clean clone, with both
  sign-off runs recording their figures (SIGNOFF PASS, 28 and 29 checks),
  and again as release runs from an empty build folder at 2c76496 (SIGNOFF
  PASS, 29 and 30 checks; signoff_all_6).
- The repairs in the table above, each with its test; the netlist shows
  rst_n's assertion reaching the AXI4-Lite slave only through
  u_reset.core_hold_n and u_csr_bridge.bridge_up (top_repairs_1).
- The slice's clock pin is on the west edge, as the pin tables give it.
- The slice's unread-input waiver covers csr_wdata[31:7] only, and sign-off's
  structure check passes with it.
- Flat timing judges hold at SS in both modes, and passes all five analyses.
- `make ci` passed from a clean clone of 2c76496 with an empty HOME (12 of
  12 steps, 17 minutes 24 seconds beside a sign-off run; mutants_6).
- The top's own power in the lock storm is 27.88 mW, below release 1.0's
  28.35 mW, which meets the aim that release 1.1 missed.
- The csr_clk skew against clk that the block tolerates is given per mode and
  corner in the integration notes, section 1.

Open items:

- The top's views miss the 5 ps target on the scan group's setup arc (7.7 ps
  at SS, 6.1 ps at FF, on the safe side; views_5); it stands in
  signoff/pending. The cause (views_6): four scan inputs have 26 to 36 um of
  wire before their first cell, which a view lumps at the pin; at those
  ports the views also read hold up to 11.2 ps above sign-off, and the
  integration notes (section 9) say so. The mend is a buffer at those pins
  in the route stage, which needs a new top layout and sign-off.
- The hold ECO's target of 10 ps put buffers on two parser inputs whose hold
  was already +7.4 and +7.8 ps, and took top setup from +43.2 to +16.9 ps
  (top_slack_7). A round with a 5 ps target needs a new sign-off run of the
  top.
- The top's worst clock-pin slew at TT rose to 56.2 ps (limit 60 ps) at
  g_rx[0].u_rx_link.in_data[13]. It is one BUFx2 delay buffer that the route
  stage put ahead of 22 early port registers of one leaf net
  (signoff_all_6); sizing that buffer to its load needs a new top layout.
- Mutant survivors stay listed: slice 0, 4, 90 and 97 as in earlier runs
  (the slice run egress_slots, added after signoff_all_5, caught 14, 30 and
  91 in the mutant check of `make ci` at 14e2ee5); top 2, 6 and 26 (shown
  equivalent at the top's ports in mutants_4, on RTL before release 1.1;
  survivor 2 now lies in the rewritten link scheduler, in a reset branch of
  the same form, and was not simulated again) and 91 and 94 (mutants_3). The
  top run core_recorded, added after signoff_all_5, caught top survivor 0 in
  `make ci` at 2c76496 (mutants_6).
- Clocking the top's input registers early did not hold after routing
  (top_buffers_2, H1), and the dispatch queues' entries keep some 3,500 hold
  cells against the skew between their gated branches.
- `dsp_seq` leaves every slice and nothing at the top uses it. The interface
  gives the cluster sideband no sequence field (sections 4.3 and 5.7), so the
  port and the logic that serves only it should be removed from the slice.
  That change needs a new layout and sign-off of both levels and has not been
  made.
- Sign-off's DRC deck runs on sampled windows (614 of the top's 3,069, 49 of
  the slice's 242); a run over the whole GDS has not been done.
- A slice's power is counted from the slice bench's own workload run, not
  from its activity in the lock storm.
- scripts/reference_arrivals.tcl, scripts/flat_timing.tcl and
  scripts/port_reference.tcl each repeat the same input check and LEF and
  Liberty reading, and `pin_clock_arrival`, which flow/lib/scan.tcl calls,
  is defined in the top's setup.tcl; both belong in shared files. The route
  stage's late margin for port registers is the literal 45.0, where it could
  be derived from the period.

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
    make reset-fanout # registers that each asynchronously cleared flop reaches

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
