# Wainfleet-POW

Wainfleet-POW is the flow-ordered packet scheduler of a 48-core
run-to-completion network processor. Two parser links deliver up to two
128-bit work descriptors a cycle. The top hashes each flow tag, steers the
descriptor to one of eight identical slices, and merges what the slices
release toward four 12-core clusters and two egress links. A slice grants an
atomic flow to one core at a time and releases the completions of an ordered
flow in sequence. It is built in ASAP7 at 900 MHz as two levels: `pow_slice`,
hardened and placed eight times with three SRAMs each, and `pow_top`.

![pow_slice as signed off, run slice_signoff_1](doc/slice_layout.png)

The specification, interface, integration notes, protocol models and review
table are in `doc/` (reStructuredText). The run records are in `runs/`. The
tools and their versions are in `tools/README.rst`.

## Status

RTL freeze is declared (specification, section 4): slice die 217.08 x
109.62 um (23,796.3 um2), top die 304.668 x 984.69 um (300,003.5 um2).
Both levels are signed off on the layouts that `make signoff` built from a
clean clone of commit ae84efa: `pow_slice` by SIGNOFF PASS in signoff_all_1
(the figures of slice_signoff_2), and `pow_top` by SIGNOFF PASS in
top_signoff_3, a whole run started alone after the top's run inside
signoff_all_1 had been stopped by the machine's out-of-memory killer.
`signoff/pending` is empty. The flow at this commit builds the same slice
byte for byte, but a new top: its scan chains follow the clock leaves (about
40,000 fewer buffers) and a hold ECO stage from sign-off's slack tables
(specification, section 6.4). On that top, `signoff run --only
slack,electrical` passed (setup +19.6 ps, hold +9.9 ps; run top_eco_1); its
whole sign-off has not run yet, so the top's signed-off layout is still that
of ae84efa.

| Item | State |
|---|---|
| Specification, interface, integration notes, review table | written |
| Murphi models of the protocol and the slice pipeline (`make model`) | pass, 2 minutes |
| Slice bench (8 runs), top bench (7 runs) | pass on RTL and in gate simulation |
| Coverage of lines and branches | 100% slice, 99.3% top (CI) |
| Mutants | slice 28 of 30, 17 of 20 (mutants_1); top 27 of 30, 18 of 20 (mutants_2, mutants_3, top_signoff_3) |
| Slice layout and sign-off | SIGNOFF PASS (slice_signoff_2, again in signoff_all_1) |
| Top layout | routed, no router violation, GDS written, DRC clean on the sampled windows (top_signoff_3) |
| Top sign-off | SIGNOFF PASS, 28 checks passed (top_signoff_3) |
| Power grid and IR | dense M8/M9 mesh (top_ir_2): 0.57% VDD, 0.65% VSS against 1.6% (top_signoff_3) |
| Scan shift through every chain, reset-X simulation, SLVT share, channels | pass (`make checks`, signoff_all_1) |
| Flat timing across the hierarchy | pass: hold +10.1 ps at FF between registers, 0.2 ps on port paths (signoff_all_1) |
| IR maps | slice and top, VDD and VSS (runs/img, top_signoff_3) |

Open items:

- Hold at FF keeps only +2.3 ps at the top, on the paths from a slice's
  outputs (u_slice2/dsp_desc) into the top's dispatch queue, which sign-off
  times with the slice's FF view. The input-port paths keep +10.0 ps or more
  (axi_wdata), the parser inputs +26.5 ps (top_signoff_3, func/FF).
- The top carries 96,476 timing-repair buffers among its 144,024 cells.
  Most end at scan inputs, because its chains link flip-flops on different
  clock leaves. A trial that regrouped the chains by clock leaf cut them to
  56,140, but sign-off then missed hold by 7.1 ps on 12 input-port paths, and
  it was reverted (top_scan_order_1). On those paths the flow read +26.1 ps
  where sign-off read -7.1 ps, from another reference register and later
  gated clocks. That gap is not closed.
- The flow's extraction gives vias no resistance, since the kit's
  technology LEF has none, where sign-off sets one. This holds at both
  levels.
- About 23,000 to 34,000 buffers that repair_design adds after the top's
  global route were not traced to a cause.
- The two finish scripts are near copies. The mutant survivors in
  runs/mutants_3.rst stay, and the top bench does not check the ready
  list's order for atomic descriptors (the slice bench does).

A clean clone with an empty HOME passed `make ci` (11 passed, 11.3 minutes)
at commit 3dee1f3.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slice | 900 MHz at SS, hold at FF | setup +64.3 ps, hold +11.1 ps | slice_signoff_2 |
| Core clock, top | 900 MHz at SS, hold at FF | setup +12.7 ps, hold +2.3 ps (sign-off) | top_signoff_3 |
| Free-lock latency | at most 6 cycles | 6 | slice bench, workload |
| Slice saturated rate | at least 0.5 a cycle | 0.500 | slice bench, saturation |
| Lock-storm rate | at least 2.0 a cycle | 2.000 | top bench, lock_storm |
| Static IR drop, slice share | 0.8% at the workload's power | 0.33% VDD, 0.32% VSS (estimate) | slice_signoff_2 |
| Static IR drop, top share | 1.6% at the workload's power | 0.57% VDD, 0.65% VSS (3.58 and 4.09 mV, estimate) | top_signoff_3 |
| Slice utilization | 54% | 55.5% at sign-off (cells, taps, macros) | slice_signoff_1 |
| Slice outline | about 2:1, at least 92 um tall | 214.92 x 107.46 um core | slice_signoff_1 |
| Channels | at most 12 um | 11.34 um | check-channels |
| Slice cells | 48,000 planned, 72,000 bar | 39,461 | slice_signoff_1 |
| Top own cells after synthesis | 32,000 planned, 48,000 bar | 45,466 | top_place_2 |
| Top own cells after layout | (not bounded) | 144,024, of which 96,476 timing-repair buffers | signoff_all_1 |
| SLVT share | at most 28% | slice 4.6%, top 6.5% placed | check-slvt |
| Power at SS | (for IR) | slice 24.2 mW, top with slices 229.7 mW | slice_signoff_2, top_signoff_3 |

The figures come from commit ae84efa for the top (top_signoff_3, signoff_all_1)
and 357dc02 for the slice (slice_signoff_2, reproduced at ae84efa), as each
run record states; rows that name an older run come from that run's commit.

## Use

    make ci          # the test command: the landing checks that CI runs
    make sim         # the project's own simulations of both benches
    make model       # Murphi models, outside CI
    make synth       # both levels
    make route-slice # slice from RTL to routing
    make place       # slice and top through placement
    make gds-top     # every level to GDS
    make signoff     # every level to GDS, then sign-off and the project checks
    make checks      # the project's own checks on what is built

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on
both levels, the slice flow through placement with its checks, the floorplan
check and its failing case, equivalence of the placed slice netlist with the
RTL, the scan shift, reset-X and SLVT checks, and `signoff run --early` on
both levels. `make signoff` builds every level to GDS and runs the sign-off
command and the remaining project checks.

## Tools

The project needs the machine's `signoff` command (sign-off), the synthesis,
place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures, Verilator, and rumur
for `make model`. The ASAP7 platform comes from the installed flow scripts
(`$FLOW_HOME/platforms/asap7`); no kit file is copied here.
