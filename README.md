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
Both levels were signed off on the layouts that `make signoff` built from a
clean clone of commit ae84efa: `pow_slice` by SIGNOFF PASS in signoff_all_1
(the figures of slice_signoff_2), and `pow_top` by SIGNOFF PASS in
top_signoff_3. `signoff/pending` is empty.

The flow at this commit builds the same slice, signed off again on its
rewritten GDS (slice_signoff_3, SIGNOFF PASS), and a new top: its scan chains
follow the clock leaves, which takes about 40,000 buffers out of it, and a
scripted hold ECO stage mends the last hold misses from sign-off's slack
tables (specification, section 6.4; runs top_eco_1, top_signoff_4). The
whole sign-off of that top (top_signoff_4, commit 6b733bf) passed 28 checks
and failed one, levels, because the slice's GDS had been rewritten with new
time stamps after the slice's last run; that also left the slices out of its
power and drop. After slice_signoff_3, `--only levels,power,ir` on the same
top passed all three. No single whole run has yet given this top SIGNOFF
PASS; that run is the first open item.

| Item | State |
|---|---|
| Specification, interface, integration notes, review table | written |
| Murphi models of the protocol and the slice pipeline (`make model`) | pass, 2 minutes |
| Slice bench (8 runs), top bench (7 runs) | pass on RTL and in gate simulation |
| Coverage of lines and branches | 100% slice, 99.3% top (CI) |
| Mutants | slice 28 of 30, 17 of 20 (mutants_1); top 27 of 30, 18 of 20 (mutants_2, mutants_3, top_signoff_3) |
| Slice layout and sign-off | SIGNOFF PASS (slice_signoff_2, again in signoff_all_1 and slice_signoff_3) |
| Top layout | scan by clock leaf and hold ECO: routed, no router violation, GDS written, DRC clean on the sampled windows (top_signoff_4) |
| Top sign-off | SIGNOFF PASS on the layout of ae84efa (top_signoff_3); on this commit's layout 28 checks passed and levels failed (top_signoff_4), then levels, power and ir passed |
| Power grid and IR | dense M8/M9 mesh (top_ir_2): 0.65% VDD, 0.70% VSS against 1.6% with the slices' 24.24 mW each (top_signoff_4, levels, power and ir run) |
| Scan shift through every chain, reset-X simulation, SLVT share, channels | pass (`make checks` on this commit's top) |
| Flat timing across the hierarchy | pass: setup +24.2 ps at SS and hold +10.2 ps at FF between registers (`make flat-timing` on this commit's top, with the flow's final parasitics); see the open items for port paths |
| IR maps | slice and top, VDD and VSS (runs/img, slice_signoff_2, top_signoff_4) |

Open items:

- A whole sign-off run of this commit's top, alone. top_signoff_4 failed
  levels only, and the run after slice_signoff_3 covered levels, power and
  ir alone.
- The GDS writer stamps the time into each file (flow/lib/stream_gds.py
  sets no `gds2_write_timestamps = false`), so rebuilding an unchanged
  layout asks for new sign-off runs of it and of the levels above.
- The flow reads hold more kindly than sign-off: up to 33 ps on parser
  inputs into gated registers and 6 ps on CSR paths (top_scan_order_1). The
  ECO from sign-off's slack tables closes it on each layout, not the flow's
  own estimate. Hold at FF is +9.9 ps at sign-off.
- Flat timing, which counts the port budgets from the mean over every
  register including those inside the slices, reads the port paths at
  -7.1 ps of setup and -15.9 ps of hold; sign-off, which counts from the
  top's own registers, passes them (+19.6 and +9.9 ps).
- The top still carries 56,307 timing-repair buffers among 104,204 cells.
  In the route stage repair_design buffers 20,497 nets that run into or over
  the slices for sharper edges (RSZ-9972) and 3,626 long wires: 22,896
  buffers.
- The slice's flow extraction gives vias no resistance, since the kit's
  technology LEF has none; the top's stages set the platform's cut
  resistances.
- runs/signoff.csv holds top_signoff_4's figures, whose power_mw (33.2) is
  the top's own cells alone; with the slices the workload draws 227.1 mW.
- The two finish scripts are near copies. The mutant survivors in
  runs/mutants_3.rst stay, and the top bench does not check the ready
  list's order for atomic descriptors (the slice bench does).

A clean clone with an empty HOME passed `make ci` (12 passed, 15 minutes,
beside a slice sign-off run) at commit 1cfa100.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slice | 900 MHz at SS, hold at FF | setup +64.3 ps, hold +11.1 ps | slice_signoff_2 |
| Core clock, top | 900 MHz at SS, hold at FF | setup +19.6 ps, hold +9.9 ps (sign-off) | top_signoff_4 |
| Free-lock latency | at most 6 cycles | 6 | slice bench, workload |
| Slice saturated rate | at least 0.5 a cycle | 0.500 | slice bench, saturation |
| Lock-storm rate | at least 2.0 a cycle | 2.000 | top bench, lock_storm |
| Static IR drop, slice share | 0.8% at the workload's power | 0.33% VDD, 0.32% VSS (estimate) | slice_signoff_2 |
| Static IR drop, top share | 1.6% at the workload's power | 0.65% VDD, 0.70% VSS (4.08 and 4.43 mV, estimate) | top_signoff_4 (levels, power and ir run) |
| Slice utilization | 54% | 55.5% at sign-off (cells, taps, macros) | slice_signoff_1 |
| Slice outline | about 2:1, at least 92 um tall | 214.92 x 107.46 um core | slice_signoff_1 |
| Channels | at most 12 um | 11.34 um | check-channels |
| Slice cells | 48,000 planned, 72,000 bar | 39,461 | slice_signoff_1 |
| Top own cells after synthesis | 32,000 planned, 48,000 bar | 45,466 | top_place_2 |
| Top own cells after layout | (not bounded) | 104,204, of which 56,307 timing-repair buffers | top_eco_1 |
| SLVT share | at most 28% | slice 4.6%, top 9.1% final (2.4% placed) | check-slvt, this commit's top |
| Power at SS | (for IR) | slice 24.2 mW, top with slices 227.1 mW | slice_signoff_3, top_signoff_4 (levels, power and ir run) |

The top's figures come from the layout of commit 6b733bf (top_eco_1,
top_signoff_4; the records and the flow are unchanged since), the slice's from
357dc02 (slice_signoff_2, reproduced at ae84efa and 1cfa100), as each run
record states; rows that name an older run come from that run's commit.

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
