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

<img src="doc/top_layout.png" alt="pow_top as signed off in release 1.3 (signoff_all_8, commit dc517f0)" width="160">

The specification, interface, integration notes, protocol models and review
table are in `doc/` (reStructuredText). The run records are in `runs/`, with
their table in `runs/index.rst`. The tools and their versions are in
`tools/README.rst`.

## Release 1.3

Release 1.3 is commit fc8cf38. Its RTL, constraints, flow and layout inputs
are those of commit dc517f0, from which signoff_all_8 built and signed off
both levels; the commits between them change records and documents only, the
last of them Interface 7.4, which now states that the CAM peak follows the
entries in use one cycle later. Release 1.3 repairs the slice's check of
completions, releases and asg\_ against the dispatch (Interface 5.7 and 6.5):
a reorder slot counts as outstanding, and a granted atomic descriptor as the
holder, only from the dsp\_ transfer that carries it. In release 1.2 a
completion to the slot of an ordered descriptor that still waited in the ready
list for a dispatch credit was applied, and a release to a granted but
undispatched holder passed the lock to the next waiter (undispatched_1). The
slice run `undispatched` fails on release 1.2's RTL and passes on 1.3's.

Both levels have a new layout, with a new hold ECO round of the top (46
buffers ahead of 43 endpoints below 10 ps of hold, most of them on the
csr_clk-to-clk crossing; top_slack_8). `SIGNOFF_SLICE=release
SIGNOFF_TOP=record make signoff` from a clean clone of dc517f0, in an empty
build folder on a newly provided machine (run signoff_all_8), rebuilt both
layouts from the committed files and gave SIGNOFF PASS on both levels:
`pow_slice` as a release run (29 passed, record 16 of 16 against the figures
that signoff_all_7 recorded at 9c5a8b7, all of which came out the same),
`pow_top` recording its figures to runs/signoff.csv (29 passed). Every
project step passed (floorplan, checks, flat timing, IR maps). Every figure
below is from signoff_all_8 unless its source names another run.

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Slice setup at SS / hold at FF | +38.4 / +11.4 ps | +37.7 / +11.6 ps |
| Top setup at SS / hold at FF | +16.9 / +10.6 ps | +29.9 / +10.1 ps |
| Flat timing, hold at FF | +10.5 ps | +3.0 ps (u_csr_bridge.bus_addr[5], on the csr_clk-to-clk crossing) |
| Top's own power, lock storm at SS | 27.88 mW | 27.93 mW |
| Whole block's power, lock storm at SS | 218.8 mW | 220.2 mW |
| Slice power, workload | 23.86 mW | 24.04 mW |
| Static IR drop of the top, VDD / VSS | 0.61% / 0.70% | 0.53% / 0.60% |
| Top wire length | 1.719 m | 1.665 m |
| Slice cells after synthesis | 39,369 | 39,542 |
| Top timing-repair cells / standard cells | 17,182 / 66,542 | 17,701 / 67,751 |
| Top's worst clock-pin slew at TT | 56.2 ps | 28.5 ps |

The free-lock latency (6 cycles), the slice rate (0.500 a cycle) and the
lock storm (2.000 a cycle) are unchanged.

Release 1.2 is commit 7398a14 (signoff_all_5, and release runs of both
levels at 2c76496 in signoff_all_6), release 1.1 is commit 0cbdf15
(signoff_all_4), and release 1.0 is commit dba0373. Each rebuilds from its
commit with `SIGNOFF_SLICE=release SIGNOFF_TOP=release make signoff`; the
flow's stages rerun by content and the GDS carries no time stamps (repro_1).
The hold ECO lists of the earlier layouts stay in the tree outside the build:
`flow/pow_top/eco_hold_1.2.tsv` runs at 7398a14 and
`flow/pow_top/eco_hold_1.1.tsv` at 0cbdf15, where each is
`flow/pow_top/eco_hold.tsv`. The changes of each release and their tests are
in the run records (release 1.2: retire_order_1, top_repairs_1,
signoff_all_5).

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slice | 900 MHz, setup at SS, hold at SS and FF | setup +37.7 ps, hold +11.6 ps (FF), +28.7 ps (SS) | signoff_all_8, dc517f0 |
| Core clock, top | 900 MHz, setup at SS, hold at SS and FF | setup +29.9 ps, hold +10.1 ps (FF), +10.3 ps (SS) | signoff_all_8, dc517f0 |
| Flat timing across both levels | no negative slack | setup +24.8 ps at SS (between registers and with ports); hold +10.1 ps at SS in func and in shift, +3.0 ps at FF in func and in shift | signoff_all_8, dc517f0 |
| Free-lock latency | at most 6 cycles | 6 | signoff_all_8 (slice bench, workload) |
| Slice saturated rate | at least 0.5 a cycle | 0.500 | signoff_all_8 (slice bench, saturation) |
| Lock-storm rate | at least 2.0 a cycle | 2.000 | signoff_all_8 (top bench, lock_storm) |
| Static IR drop, slice share | 0.8% at the workload's power | 0.33% VDD, 0.32% VSS (estimate) | signoff_all_8, dc517f0 |
| Static IR drop, top share | 1.6% at the workload's power | 0.53% VDD, 0.60% VSS (estimate) | signoff_all_8, dc517f0 |
| Static IR drop, both levels at 1.25 times the power | 3% per rail | 1.07% VDD, 1.14% VSS (estimate) | signoff_all_8, specification 5.4 |
| Power at SS, lock storm | (for IR) | 220.2 mW, of which slices 8 x 24.04 mW (estimate) | signoff_all_8, dc517f0 |
| Slice cells | 48,000 planned, 72,000 bar | 39,542 | signoff_all_8, dc517f0 |
| Top own cells after synthesis | 32,000 planned, 48,000 bar | 45,497 | signoff_all_8, dc517f0 |
| Top timing-repair cells after layout | aim of 20,000 | 17,701 (hold 4,273 and 46 by ECO, slew and load 7,928, setup rebuffering 5,377, setup remapping 77) | scripts/count_buffers.py on signoff_all_8's final netlist |
| Top's own power in the lock storm | aim: below release 1.0's 28.35 mW | 27.93 mW | signoff_all_8 |
| Top hold at FF | aim of +5.0 ps | +10.1 ps | signoff_all_8, dc517f0 |
| Top views against sign-off | 5 ps at each port group's worst arc | 14 of 14 arcs within 0.5 ps at SS and FF | views_7 (layout of dc2b119, equal to dc517f0's) |
| Slice utilization | 54% | 55.7% (cells, taps, macros) | signoff_all_8 |
| Slice outline | about 2:1, at least 92 um tall | 214.92 x 107.46 um core | signoff_all_8 |
| Slice pins | inputs west, outputs east, register bus south | 700 pins on their sides, clk on the west edge | signoff_all_8 (check-floorplan) |
| Channels between slices | at most 12 um | 11.34 um | signoff_all_8 (check of channels) |
| SLVT share | at most 28% | slice 2.5%, top 2.8% (final netlists) | signoff_all_8 (check-slvt) |
| Line coverage | at least 90% | slice 100%, top 99.3% | signoff_all_8, dc517f0 |
| Mutants caught | 85% all, 70% control | slice 28 of 30, 19 of 20; top 27 of 30, 18 of 20 | signoff_all_8; `make ci` at dc517f0 gave the same |

The IR maps of that run are in `runs/img/*_ir_*_signoff_all_8.png`.

## Status

Closed in release 1.3 (fc8cf38; signed off at dc517f0 in signoff_all_8):

- A reorder slot is outstanding, and a granted descriptor the holder of its
  atomic entry, only from its dsp\_ transfer; the slice run `undispatched`
  shows both (undispatched_1).
- Both levels signed off by one `make signoff` from a clean clone in an
  empty build folder: the slice as a release run (SIGNOFF PASS, 29 checks,
  record 16 of 16 against signoff_all_7's figures), the top recording its
  figures (SIGNOFF PASS, 29 checks, 17 figures written).
- The top's views agree with sign-off within 0.5 ps at every port group's
  worst arc at SS and FF (views_7), which release 1.2 missed on the scan
  group.
- The hold ECO round of the new layout costs no setup: the least setup at
  a buffered endpoint was +294.1 ps (top_slack_8).
- `make ci` passed from a clean clone of dc517f0 with an empty HOME (12 of
  12 steps, 929 s beside the top's sign-off; the slice's mutant check
  catches 28 of 30 and 19 of 20, with survivor 25 of signoff_all_7 caught
  by the reworked holder case; mutants_7), and again, with the same mutant
  figures, from a clean clone of 2336be4 (records and documents after
  dc517f0) in 823 s on an idle machine, and from a clean clone of the
  release commit fc8cf38 in 966 s.
- The csr_clk skew against clk that the block tolerates is given per mode and
  corner in the integration notes, section 1.

Open items:

- The top's sign-off of release 1.3 recorded its figures; a release run of
  the top (`SIGNOFF_TOP=release`, compared with those figures) has not been
  made. The slice's has (signoff_all_8). The top's rows of runs/signoff.csv
  are committed in 0996c79, so such a run starts from that commit or a
  later one.
- The route stage still puts no buffer at the scan inputs, so their pins
  keep wire before the first cell, which a view lumps at the pin. On this
  layout the largest difference that this gives is 3.6 ps at scan_in[9]
  (views_7), inside the 5 ps target; a later layout can miss it again, as
  release 1.2's did (views_6).
- Flat timing reads the register-bus crossing's hold at FF at +3.0 ps
  (u_csr_bridge.bus_addr[5] from u_csr_axi.request_addr[7]), where sign-off
  reads +10.4 ps at that end; the difference was not traced on this layout
  (flat_hold_1 traced one of its kind to the flow's timer model). The hold
  ECO's target counts sign-off's reading, so the chip must keep csr_clk
  within 3.0 ps early of clk at the pins (integration notes, section 1).
- The route stage still gives each group of early port registers one BUFx2
  delay buffer, whatever its load: release 1.2's layout read 56.2 ps of
  clock-pin slew at TT from one such buffer (signoff_all_6); this layout's
  worst is 28.5 ps, at u_reset.g_slice_chain[6].stage[0], under the 60 ps
  limit, but the stage was not changed.
- Mutant survivors stay listed: slice 0, 27 and 90 (read against the RTL
  in mutants_7, where no test was found that tells them apart from the
  design; no tool proved them equivalent); top 2, 6 and 26
  (shown equivalent at the top's ports in mutants_4, on RTL before release
  1.1; survivor 2 now lies in the rewritten link scheduler, in a reset
  branch of the same form, and was not simulated again) and 91 and 94
  (mutants_3).
- The top's timing repair now holds 5,377 setup-rebuffering cells, which
  release 1.2's layout did not have; their cause has not been traced.
- Clocking the top's input registers early did not hold after routing
  (top_buffers_2, H1), and the dispatch queues' entries keep hold cells
  against the skew between their gated branches.
- `dsp_seq` leaves every slice and nothing at the top uses it. The interface
  gives the cluster sideband no sequence field (sections 4.3 and 5.7), so the
  port and the logic that serves only it should be removed from the slice.
  That change needs a new layout and sign-off of both levels and has not been
  made.
- Sign-off's DRC deck runs on sampled windows (614 of the top's 3,069 windows,
  49 of the slice's 242); a run over the whole GDS has not been done.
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
