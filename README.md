# Adularia-GEMV

Adularia-GEMV is the lookup-table INT4 GEMV tile of an LLM decode accelerator,
built in ASAP7 for 1.1 GHz (909 ps at SS, 0.63 V, 100 C). It multiplies rows of
signed INT4 weights by a 4,096-element activation vector that arrives in BF16,
is quantized to INT8 per 1,024-element slice, and is turned into lookup tables
of signed group sums. The tile is a top level (`gemv_tile`) with two hardened
partitions: the front end (`gemv_front`, one instance) and the lookup slice
(`gemv_slice`, four instances), with 20 SRAMs in all.

![routed tile](runs/route_tile_14.png)

*The routed base tile of route_tile_14, before its ECO. The narrow revision
is in runs/narrow_07.png, the routed slice in runs/route_slice_08.png and the
front end in runs/route_front_02.png.*

The tile's figures below come from route_tile_14 (base) and narrow_07
(narrow), built by make at 4 threads from commit 0fa7d13 (placement and tree)
and cd5c97b (route and ECO) with the partitions of release_01 and
route_slice_07, and from their sign-off runs signoff_10 and signoff_11. Both
partitions are signed off: `SIGNOFF PASS` with `--release` for the front end
(release_01) and the slice (route_slice_08, now within one point of its 46%
utilization). Neither revision of the tile is signed off. The base passes 23
of sign-off's checks and misses setup at SS by 180.4 ps (TT and FF pass),
with 31 router markers at `u_slice0`'s west edge failing routing, drc and lvs,
a clock slew at TT and one slew at SS. The narrow revision passes 26 checks,
drc and lvs among them, and misses setup at SS by 110.5 ps. Flat insertion
delay at SS is over its limit on both (625.7 and 620.2 ps against 595).
Every miss is a row of `signoff/pending` with its cause. Release 1.0 is not
named, since no `make signoff` from a clean checkout has given SIGNOFF PASS
at every level.

## Rows per slice

The sizing parameter `ROWS` is 12, chosen from the trial synthesis as the value
nearest the slice estimate of 21,000 cells (12: 28,172 cells, 14: 31,174,
16: 34,466; record `runs/synth_trial.rst`). The weight stream is therefore 768
bits wide with a 24-bit scale sideband, and the tile returns 12 rows every 256
cycles at K = 4,096 (one row block per 256 cycles, as planned).

## Targets and measured results

Figures come from the run named beside them. Runs are recorded in `runs/`
(`runs/runs.csv` and one `.rst` each). Figures that rest on the fakeram
timing views, which are typical only, are estimates.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Sign-off | `SIGNOFF PASS` at every level | front end and slice PASS with `--release` (28 checks each); base tile not signed off: 23 checks pass, setup open at SS, routing, drc, lvs, clocks and electrical fail (signoff_10); narrow not signed off: 26 pass, setup open at SS, routing and electrical fail (signoff_11) | release_01; route_slice_08; signoff_10 (runs/route_tile_14.rst); signoff_11 (runs/narrow_07.rst) |
| Core clock, setup at SS | 909 ps | front end +2.3 ps, slice +14.8 ps, base tile -180.4 ps (126 endpoints: release-stage gate enables, release logic, strip 2's far valid, each detoured round the congested west end of the middle channel), narrow -110.5 ps; both tiles pass at TT and FF | release_01; route_slice_08; signoff_10; signoff_11 |
| Hold at FF | 0 ps or more | front end +6.7 ps, slice +4.7 ps, base tile +2.0 ps, narrow +2.5 ps; flat +2.0 ps with route_slice_07's slice, -5.9 ps with route_slice_08's (a miss) | release_01; route_slice_08; signoff_10; signoff_11; signoff_12 |
| Sustained throughput | 256 cycles per row block or less | 256.00 | bench `+test=workload`, signoff_02 |
| Bench on RTL | every run passes | 12 of 12 (`tb/run.sh`); the bench check passes in every level's run | signoff_02 |
| Gate-level bench | every run passes | 24 of 24 items on each level (synthesized and final netlists) | signoff_02 |
| Mutants caught | 85% of 30, 70% of 20 | slice 29 of 30 and 17 of 20, front end 29 of 30 and 20 of 20, tile 27 of 30 and 16 of 20 | signoff_02, runs/bench_mutants.rst |
| Coverage | 90% of lines and branches | slice 100% and 100%, front end 100% and 99.7%, tile 100% and 99.8% | signoff_02 |
| Utilization, slice | 46% | 46.10% placed, 46.91% routed and final (164 clock buffers and smaller hold cells; 47.29% in route_slice_07); floorplan check passes | route_slice_08 (runs/route_slice_08.rst) |
| Utilization, front end | 53% | 52.41% placed, 53.08% routed | front_08 |
| Tile aspect | 1.6 : 1 | 412.02 x 257.52 um (1.60) | cts_tile_02 (floorplan check) |
| Channels between partitions | 12 um at most | 12 um | cts_tile_02 (floorplan check) |
| SLVT share per level | 35% at most | 0% at every level (final databases) | tests/slvt_share.py on route_tile_14 |
| Cells, slice / front end / top | 21,000 / 19,000 / 12,000 (estimates) | 28,305 / 34,036 / 25,455 synthesized | synth_cells of route_slice_08, release_01 and signoff_10 |
| Insertion delay, flat | 595 ps at most | base 625.7 ps at SS (a miss; 416.4 ps at FF), narrow 620.2 ps at SS (391.7 ps at FF); the tree stage read 581.6 ps, and the tree's nets, routed at the default rule through the congested strips, came about 45 ps later | route_tile_14, narrow_07 (tests/flat_timing.sh) |
| Skew, flat | 100 ps at most | base 101.4 ps at SS (a miss), 85.9 ps at FF; narrow 96.4 and 64.3 ps; flat setup -267.6 ps (base) and -246.8 ps (narrow) at SS, flat hold +2.0 and +2.5 ps at FF, no driver without parasitics | route_tile_14, narrow_07 (tests/flat_timing.sh) |
| Static IR drop per rail | 3% (1.5% per level) | slice 0.72%, front end 0.73%, tile VDD 1.087% and VSS 1.265%; summed VDD 1.805%, VSS 1.998% | signoff_10 and the partitions' runs on the same GDS (tests/ir_sum.py) |
| DRC, LVS | clean | slice and front end pass; base tile: 31 router markers at `u_slice0`'s west edge (x 12 to 13 um, y 226 to 236 um) fail routing, drc and lvs; narrow: 2 markers fail routing, drc and lvs pass | release_01, route_slice_08; signoff_10; signoff_11 |
| Scan shift, final netlists | every chain passes | slice 2 of 2 (route_slice_08), front end 2 of 2, base tile 12 of 12 and narrow 12 of 12 with the partitions' netlists | tests/scan/run.py on route_tile_14 and narrow_07 |
| Four-state reset run | no control output unknown | 11 of 11 | tests/reset_x/run.py at commit cd5c97b (RTL of bc383e9) |
| Narrow revision | east edge at 94% of the base width, same netlists, west, north and south pins kept | 387.288 x 257.52 um (99,734 um2), from route_tile_14's placement, routed by make; setup -110.5 ps at SS, hold +2.5 ps at FF, port-register skew passes (the spine feed of cts_narrow_06), clock slew at TT on 2 pins; pins pass (1,505 signal pins) | narrow_07, signoff_11 |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC per mode, every hardened level | written by make for both revisions and every level from route_tile_09, narrow_05 and the partitions of release_01; one extraction serves all three corners; the tiles' FF models gave clock tree paths (base 176.3 to 182.3 ps) 130 ps under flat timing, because write_timing_model stops a path at the partition's clock pin; flow/views.tcl now writes them from the latency report, within 3.7 ps of flat timing at SS, TT and FF, and tests/flat_timing.sh holds the views to it (`--views`); `make views` has not been run since | views_04, views_05 |
| Power (TT, bench activity) | reported | slice 32.7 mW (route_slice_08), front end 36.8 mW, tile 199.6 mW with the partitions of route_slice_07 (estimates, typical-only SRAM views) | route_slice_08; signoff_10 |

## Using it

The project needs the EDA tools installed on its machines: Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
OpenROAD-flow-scripts' ASAP7 platform at `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` is signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, mutants, model and FP32 checks, the slice through placement, early sign-off checks of every level, floorplan check. Ends on `N passed, N failed`. |
| `make synth` | Synthesis of every level to `build/<level>/1_synth.v` |
| `make place` | Floorplan, power grid and placement of every level, partition abstracts |
| `make gds` | Every level through its tree, route, ECO and finish stages to `build/<level>/final.gds`, with the partitions' routed views |
| `make signoff` | `make gds`, then the `signoff` command on every level and the project's own checks (flat timing, summed IR drop, SLVT share, scan shift, four-state reset, floorplan). Ends on `N passed, N failed`; logs in `build/signoff/steps` |
| `make views` | The hand-off views of every level in `build/views/<revision>/<level>` |
| `make narrow` | The narrow revision, from the base's placed tile, to `build/gemv_tile_narrow/gemv_tile/final.gds`; `make pins-narrow` compares its pins with the base's |
| `bash tb/run.sh [test]` | The tile bench in Verilator |
| `signoff run signoff/gemv_tile.toml` | Sign-off of the tile (partitions: `signoff/gemv_slice.toml`, `signoff/gemv_front.toml`) |

Make a `build/` link to a folder outside the checkout before a long run. Every
stage is redone only when the content of its inputs changes. `THREADS` (8 by
default) sets the stages' thread count and enters their digests; the tile's
detailed router always runs at 12 threads. A level's sign-off run takes
`SIGNOFF_THREADS_<level>` threads where that is set. The runs of record used
`make -j4 THREADS=5 SIGNOFF_THREADS_gemv_tile=12 signoff` (runs/signoff_02.rst).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking tile testbench |
| `model/` | Bit-exact Python model, FP32 rules, case generator |
| `tests/` | Bench cases (`tests/cases`, generated), FP32 unit bench, scan-shift and four-state reset runs, CI script |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts by stage, level settings and pin tables |
| `signoff/` | Sign-off configurations and locked limits |
| `doc/` | Specification (`plan.rst`), interface, design review, chip integration (`integration.rst`) |
| `eco/` | The narrow revision's stage scripts, a change on the frozen base |
| `runs/` | Run table and records with layout pictures |

## Status

Closed: specification, model, RTL of every unit, testbench (12 runs, all
passing on RTL and on every level's netlists), mutants and coverage above
their bars, constraints by mode, both partitions signed off with the
release bars (front end release_01, slice route_slice_08), and both
revisions of the tile routed to GDS by make on the current netlist
(route_tile_14, narrow_07).

The RTL was frozen at commit 8f84fd9 ("Declare the RTL freeze") and is frozen
again at commit bc383e9. A later RTL change needs a reason from a sign-off or
tree-stage report, named in its commit.

Changed since signoff_07 and signoff_08, each at the cause that a report
names:

- RTL: a release stage ahead of the near and far strip stages, each stage of
  each strip with its own valid register and reset copy; the release delay
  follows the depth (250 cycles). The release logic compares tags and counts
  credits a cycle ahead, checked by assertions in every bench run. The bench
  checks that no first weight beat reaches a slice before its table is
  complete (margin 0 cycles in every run), and a release one cycle early
  fails every run. `tb/run.sh` 12 of 12 at 256.00 cycles per block, the
  four-state reset run 11 of 11.
- Tile flow: scan chains that start and end beside their ports, unloaded
  spine ends removed, placement anchors for the strip and port registers,
  setup repair and a 15 ps boundary hold margin in the ECO
  (runs/cts_tile_09.rst, runs/flat_tile_01.rst), the narrow revision's spine
  feed (runs/cts_narrow_06.rst), and then the reset feed along the south
  strip, buffers for nets across the front end, hold repair kept off
  clock-gate enable paths, a tap trim aimed no later than 565 ps, the tree's
  nets routed at the default rule and incremental routes allowed the first
  route's overflows (runs/cts_tile_10.rst, runs/route_tile_14.rst). Design
  review findings D34 to D68.
- Slice: leaves of up to 30 flops, merged gated leaves, a port reference
  taken on global routes and the smallest delay cell for hold
  (runs/route_slice_08.rst): 46.91% routed.
- Views: the tiles' clock tree paths now agree with flat timing
  (runs/views_05.rst).

Open, with the runs that show them (each miss is a row of
`signoff/pending`). Neither revision of the tile is signed off.

- Setup at SS: base -180.4 ps, narrow -110.5 ps (signoff_10, signoff_11),
  down from -205.0 and -247.6 ps; TT and FF pass. Every class left runs
  through the west end of the middle channel or the north-west corner,
  where the global route overflows (42 and 43) and took timing-critical
  nets round the partitions; the tree stage had timed them on straight
  estimates (-10.5 ps). A placement with the release decision's registers
  together at the channel's west end and spine stops every 60 um
  (runs/route_tile_15.rst) cleared both junctions (0 overflows) and routed
  at -351.0 ps before the ECO against -802.1 ps, but the ECO's setup repair
  rerouted some 1,500 nets round the full channel and ended at -967.2 ps
  (narrow -1,258.0 ps), so the tile flow stays that of route_tile_14. With
  setup repaired on that placement's global routes before the detailed
  route instead, the base routed at -158.6 ps with hold -20.2 ps at FF, and
  a hold-only ECO mended hold but left 218 router markers, most at the
  north-west corner; that route is the basis of the next attempt.
- Base: 31 router markers at `u_slice0`'s west edge fail routing, drc and
  lvs; the narrow's 2 fail routing only. A clock slew at TT on the result
  FIFO's read pointer (both) and one slew at SS on each.
- Flat insertion delay at SS, 625.7 ps (base) and 620.2 ps (narrow) against
  595, and flat skew 101.4 ps on the base, since routing added about 45 ps
  to the tree stage's 581.6 ps.
- The tile was routed and ECO'd on the slice of route_slice_07. With the
  slice of route_slice_08, which main now builds, its sign-off reads the
  same (signoff_12), but flat hold at FF falls to -5.9 ps into the adder
  tree's operand registers, since that slice's clock comes 7 ps earlier; the
  tile's ECO has not run on those views.
- Five mutants of the partition draws survive with no difference at the
  tile's ports, each with its reason in runs/bench_mutants.rst.
- No `make signoff` of both revisions has run from a clean checkout since
  signoff_03, `make views` has not run since views_04, and neither tile
  revision has been through `signoff run --release`. Release 1.0 is not
  named.
