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

<img src="doc/top_layout.png" alt="pow_top as signed off in signoff_all_2, commit 05f9b69" width="160">

The specification, interface, integration notes, protocol models and review
table are in `doc/` (reStructuredText). The run records are in `runs/`, with
their table in `runs/index.rst`. The tools and their versions are in
`tools/README.rst`.

## Targets and results

Both levels were signed off at commit 05f9b69 by `make signoff` from a clean
clone (run signoff_all_2): SIGNOFF PASS on `pow_slice` in a release run and
on `pow_top` in a recorded run, with the project's own checks passing. The
layouts are those built at c0056c6, unchanged by content since. Every figure
below is from that run unless the source names another.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slice | 900 MHz, setup at SS, hold at FF | setup +54.7 ps, hold +11.5 ps | signoff_all_2, 05f9b69 |
| Core clock, top | 900 MHz, setup at SS, hold at FF | setup +34.6 ps, hold +1.9 ps | signoff_all_2, 05f9b69 |
| Flat timing across both levels | no negative slack | setup +28.6 ps at SS, hold +3.1 ps at FF (+11.9 ps between registers) | signoff_all_2, 05f9b69 |
| Free-lock latency | at most 6 cycles | 6 | signoff_all_2 (slice bench, workload) |
| Slice saturated rate | at least 0.5 a cycle | 0.500 | signoff_all_2 (slice bench, saturation) |
| Lock-storm rate | at least 2.0 a cycle | 2.000 | signoff_all_2 (top bench, lock_storm) |
| Static IR drop, slice share | 0.8% at the workload's power | 0.33% VDD, 0.32% VSS (estimate) | signoff_all_2, 05f9b69 |
| Static IR drop, top share | 1.6% at the workload's power | 0.50% VDD, 0.76% VSS (estimate) | signoff_all_2, 05f9b69 |
| Static IR drop, both levels at 1.25 times the power | 3% per rail | 1.03% VDD, 1.34% VSS (estimate) | signoff_all_2, specification 5.4 |
| Power at SS, lock storm | (for IR) | 221.6 mW, of which slices 8 x 24.16 mW (estimate) | signoff_all_2, 05f9b69 |
| Slice cells | 48,000 planned, 72,000 bar | 39,451 | signoff_all_2, 05f9b69 |
| Top own cells after synthesis | 32,000 planned, 48,000 bar | 45,458 | signoff_all_2, 05f9b69 |
| Top timing-repair cells after layout | aim of 20,000 | 23,353 (55,267 before) | top_buffers_1, c0056c6 |
| Top timing-repair cells, main branch | aim of 20,000 | 19,411 (sign-off fails clocks by 0.5 ps) | top_buffers_2, signoff_all_3, 4914c03 |
| Slice utilization | 54% | 55.5% (cells, taps, macros) | slice_signoff_1, e51a78b |
| Slice outline | about 2:1, at least 92 um tall | 214.92 x 107.46 um core | slice_signoff_1, e51a78b |
| Channels between slices | at most 12 um | 11.34 um | signoff_all_2 (check of channels) |
| SLVT share | at most 28% | slice 5.0%, top 1.9% (final netlists) | signoff_all_2 (check-slvt) |
| Line coverage | at least 90% | slice 100%, top 99.3% | signoff_all_2, 05f9b69 |
| Mutants caught | 85% all, 70% control | slice 28 of 30, 17 of 20; top 27 of 30, 18 of 20 | signoff_all_2, mutants_4 |

The IR maps of that run are in `runs/img/*_ir_*_signoff_all_2.png`.

## Status

Closed at 05f9b69 and recorded since:

- Both levels signed off by one `make signoff` from a clean clone, and every
  finding of the design review passes its run at that commit (review_1).
- Layouts rebuild byte for byte from the committed files (repro_1); the GDS
  carries no time stamps.
- The top's timing-repair cells fell from 55,267 to 23,353, each class traced
  to its cause (top_buffers_1).
- Flat timing counts port budgets from the same reference registers as
  sign-off and passes on every path.
- The reference model is as exact as the interface, and the top bench checks
  the ready list's order for atomic descriptors (mutants_4).
- `make ci` passed from a clean clone with an empty HOME at 05f9b69 (12 of 12
  steps, 14 minutes 49 seconds).

Work toward release 1.1, on the main branch since release 1.0:

- The hand-off SPEF of both levels comes from the flow's extract stage, which
  writes sign-off's own extraction byte for byte but the date line, and the
  Liberty views are built on it. On the release-1.0 top the views agreed with
  sign-off within 1.2 ps at the worst arc of every port group at SS and FF
  (views_2).
- The top's repair was reworked class by class (top_buffers_2): setup by
  sizing first, hold on estimated wires only beyond -15 ps, scan leaves
  ordered by clock arrival. At commit 4914c03 the final top carries 19,411
  timing-repair cells (23,353 at release 1.0) and 68,742 standard cells
  (72,490), with setup rebuffering gone and slew buffers nearly doubled.
- Sign-off's slack check on that top before its hold ECO failed only hold at
  FF, -4.8 ps on the register bus crossing from csr_clk, which the router's
  extraction had read at +15.2 ps. The ECO of 41 buffers listed from that run
  is in the flow (top_slack_6).
- `make signoff` from a clean clone of 4914c03 (signoff_all_3): SIGNOFF PASS
  on `pow_slice`, and on `pow_top` 28 checks passed with setup +33.5 ps at
  SS, hold +9.5 ps at FF, static drop 0.46% VDD and 0.74% VSS, but clocks
  failed (below). The top's views agree with that run within 1.5 ps at the
  worst arc of every port group at SS and FF (views_3).
- `make ci` passed from a clean clone with an empty HOME at 4914c03 (12 of 12
  steps, 892 s).

Release 1.0 is commit dba0373: the layouts that signoff_all_2 signed off at
05f9b69, with the top's recorded figures. The top's release run
(`signoff run signoff/pow_top.toml --release`, top_release_1) gave SIGNOFF
PASS at dba0373, and the slice's release run was its run in signoff_all_2 at
05f9b69; the two commits differ only in records, documents and the script
that compares the top's views with sign-off (views_1).
`signoff/pending` holds one row, the top's clock-pin slew at TT of
signoff_all_3 (60.5 ps against 60 ps). The items below are open.

Open items:

- The top of 4914c03 fails sign-off's clocks check: the clock-pin slew at TT
  reads 60.5 ps against 60 ps at u_csr_bus.down_addr[36], a scan chain's head
  that the route stage's port-register balancing moved onto a branch net of
  the tree (signoff_all_3). The fix is in the balancing step, then a new
  layout and sign-off. Release 1.1 also needs release runs of both levels at
  one commit.
- The top's own power in the lock storm rose from 28.35 mW to 30.14 mW
  (223.4 mW in all), because sizing first keeps slew buffers and sizes up
  logic (top_buffers_2). The aim of less power than release 1.0 is missed.
- Flat timing reads hold at FF 11.9 ps below sign-off on the register bus
  crossing (+1.1 ps at u_csr_bridge.bus_wdata[22]); the cause was not traced
  (top_slack_6).
- Clocking the top's input registers early did not hold after routing
  (top_buffers_2, H1), and the dispatch queues' entries keep some 3,500 hold
  cells against the skew between their gated branches.
- `dsp_seq` leaves every slice and nothing at the top uses it. The interface
  gives the cluster sideband no sequence field (sections 4.3 and 5.7), so the
  port and the logic that serves only it should be removed from the slice.
  That change needs a new layout and sign-off of both levels and has not been
  made.
- Hold at FF on the release-1.0 top is +1.9 ps at sign-off (prs1_valid), a
  thin margin.
- Mutant survivors stay listed: top 2, 6 and 26 were shown equivalent at the
  top's ports (mutants_4), 91 and 94 stand as mutants_3 describes them; the
  slice's survivors 0, 4, 90, 95 and 109 as its runs list them.
- Sign-off's DRC deck runs on sampled windows (614 of the top's 3,069, 49 of
  the slice's 242); a run over the whole GDS has not been done.
- A slice's power is counted from the slice bench's own workload run, not
  from its activity in the lock storm.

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
