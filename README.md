# Adularia-GEMV

Adularia-GEMV is the lookup-table INT4 GEMV tile of an LLM decode accelerator,
built in ASAP7 for 1.1 GHz (909 ps at SS, 0.63 V, 100 C). It multiplies rows of
signed INT4 weights by a 4,096-element activation vector that arrives in BF16,
is quantized to INT8 per 1,024-element slice, and is turned into lookup tables
of signed group sums. The tile is a top level (`gemv_tile`) with two hardened
partitions: the front end (`gemv_front`, one instance) and the lookup slice
(`gemv_slice`, four instances), with 20 SRAMs in all.

![routed tile](runs/route_tile_09.png)

*The routed tile of route_tile_09 after its ECO, as checked in signoff_07.
The routed slice and front end are in runs/route_slice_04.png and
runs/route_front_02.png, the narrow revision in runs/narrow_05.png.*

The figures below come from main at commit 5ea82d1 and the runs named beside
them, all built by make at 4 threads from an empty build folder (release_01,
route_tile_09, narrow_05), except where a row names an older run. Both
partitions are signed off: `SIGNOFF PASS` with `--release` (release_01).
The tile is not signed off. In its full sign-off run (signoff_07) it passes
26 checks, among them the DRC deck, lvs, ir and clocks, and its hold and
slew misses are gone, with flat insertion delay (570.9 ps) and skew
(82.9 ps) inside their limits. It still misses setup by 205.0 ps at SS,
which `signoff/pending` lists with its cause. The narrow revision is not
signed off either: setup -247.6 ps, hold -2.2 ps at FF and port-register
skew at TT and FF (signoff_08). Release 1.0 is not named, since no
`make signoff` from a clean checkout has given SIGNOFF PASS at every level.

Main has since changed the tile's RTL and flow at the causes of those misses
(commits 6e3ac84 to b855e16): a release stage ahead of the strip stages,
release decisions from a registered tag comparison and credit count, reset
copies for every strip stage and skid buffer, scan chains that start and end
beside their ports, placement anchors for the strip and port registers, and a
boundary hold margin in the tile's ECO. On the tree stage the worst setup
at SS went from -56.5 ps (cts_tile_08, whose routed tile read -205.0 ps) to
+1.0 ps in the best trial (runs/cts_tile_09.rst) and -99.5 ps on the
placement that is being routed, whose anchors differ. No
tile on this RTL has been routed yet: route_tile_10 and route_tile_12 were
stopped in global routing on nets that the placement's buffering took across
the front end, and route_tile_13 was still routing when this README was
written. The figures of the table below are therefore those of the last
routed tile, on the RTL before these changes, except where a row names a
newer run.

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
| Sign-off | `SIGNOFF PASS` at every level | front end and slice PASS with `--release` (28 checks each); tile not signed off: 26 checks pass, setup open (signoff_07); narrow not signed off: setup, hold and port skew open (signoff_08) | release_01; signoff_07 (runs/route_tile_09.rst); signoff_08 (runs/narrow_05.rst) |
| Core clock, setup at SS | 909 ps | front end +2.3 ps, slice +2.0 ps, tile -205.0 ps (281 endpoints; release logic to the weight stages of slice 3 across the tile, scan outputs of the west slices) | release_01; tile signoff_07 |
| Hold at FF | 0 ps or more | front end +6.7 ps, slice +5.9 ps, tile +6.4 ps | release_01; tile signoff_07 |
| Sustained throughput | 256 cycles per row block or less | 256.00 | bench `+test=workload`, signoff_02 |
| Bench on RTL | every run passes | 12 of 12 (`tb/run.sh`); the bench check passes in every level's run | signoff_02 |
| Gate-level bench | every run passes | 24 of 24 items on each level (synthesized and final netlists) | signoff_02 |
| Mutants caught | 85% of 30, 70% of 20 | slice 29 of 30 and 17 of 20, front end 29 of 30 and 20 of 20, tile 27 of 30 and 16 of 20 | signoff_02, runs/bench_mutants.rst |
| Coverage | 90% of lines and branches | slice 100% and 100%, front end 100% and 99.7%, tile 100% and 99.8% | signoff_02 |
| Utilization, slice | 46% | 46.10% placed, 47.29% routed (a miss after two attempts; chains along the tree's leaves and input hold budgets took it from 47.57%); slice SIGNOFF PASS with `--release` at +0.4 ps of setup | route_slice_07 (runs/route_slice_07.rst) |
| Utilization, front end | 53% | 52.41% placed, 53.08% routed | front_08 |
| Tile aspect | 1.6 : 1 | 412.02 x 257.52 um (1.60) | cts_tile_02 (floorplan check) |
| Channels between partitions | 12 um at most | 12 um | cts_tile_02 (floorplan check) |
| SLVT share per level | 35% at most | 0% at every level (final databases) | tests/slvt_share.py in signoff_02 |
| Cells, slice / front end / top | 21,000 / 19,000 / 12,000 (estimates) | 28,304 / 34,031 / 24,318 synthesized | synthesis |
| Insertion delay, flat | 595 ps at most | 570.9 ps at SS over 23,659 registers (top 491.7 to 570.9 ps, partitions 488.0 to 552.5 ps); 370.7 ps at FF | route_tile_09 (tests/flat_timing.sh) |
| Skew, flat | 100 ps at most | 82.9 ps at SS, 62.3 ps at FF; flat setup -215.6 ps at SS and hold -1.2 ps at FF, and 3 drivers without parasitics | route_tile_09 (tests/flat_timing.sh) |
| Static IR drop per rail | 3% (1.5% per level) | slice 0.71%, front end 0.73%, tile VDD 0.92% and VSS 0.76%; summed VDD 1.634%, VSS 1.493% | signoff_07 and the partitions' runs after it (tests/ir_sum.py) |
| DRC, LVS | clean | slice and front end pass; tile: routing 0 violations, lvs clean, DRC deck passes (219 of 1,092 windows) | release_01; tile signoff_07 |
| Scan shift, final netlists | every chain passes | slice 2 of 2, front end 2 of 2 (signoff_05's netlists, unchanged since), tile 12 of 12 with the partitions' netlists | tests/scan/run.py on route_tile_09's netlists |
| Four-state reset run | no control output unknown | 11 of 11 | tests/reset_x/run.py at commit 5ea82d1 |
| Narrow revision | east edge at 94% of the base width, same netlists, west, north and south pins kept | 387.288 x 257.52 um (99,734 um2), from route_tile_07's placement, routed by make with 0 markers; setup -247.6 ps at SS, hold -2.2 ps at FF (3 endpoints), port skew 51.8 ps at FF against 45.5 (cause found and fixed at the tree stage: 13.3 ps at TT, 16.5 ps at FF, not routed since); pins pass (1,505 signal pins) | narrow_05, signoff_08, cts_narrow_06 |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC per mode, every hardened level | written by make for both revisions and every level from route_tile_09, narrow_05 and the partitions of release_01; one extraction serves all three corners; the tiles' FF models gave clock tree paths (base 176.3 to 182.3 ps) 130 ps under flat timing, because write_timing_model stops a path at the partition's clock pin; flow/views.tcl now writes them from the latency report, within 3.7 ps of flat timing at SS, TT and FF, and tests/flat_timing.sh holds the views to it (`--views`); `make views` has not been run since | views_04, views_05 |
| Power (TT, bench activity) | reported | slice 34.1 mW, front end 36.8 mW, tile 197.0 mW with the partitions (estimates, typical-only SRAM views) | signoff_02 |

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
release bars (release_01), and both revisions of the tile routed to GDS by
make from an empty build folder (route_tile_09, narrow_05).

The RTL was frozen at commit 8f84fd9 ("Declare the RTL freeze") and is frozen
again at commit bc383e9, the last of the changes below, each of which names
the sign-off or tree-stage report that gave its reason. A later RTL change
needs such a reason, named in its commit.

Changed since signoff_07 and signoff_08, each at the cause that their
reports name (a later RTL change needs such a reason, given in its commit):

- RTL: a release stage ahead of the near and far strip stages, each stage of
  each strip with its own valid register and reset copy; the release delay
  follows the depth (250 cycles). The release logic compares tags and counts
  credits a cycle ahead, checked by assertions in every bench run. The bench
  checks that no first weight beat reaches a slice before its table is
  complete (margin 0 cycles in every run), and a release one cycle early
  fails every run. `tb/run.sh` 12 of 12 at 256.00 cycles per block, the
  four-state reset run 11 of 11.
- Tile flow: scan chains that start and end in the top flops beside their
  ports, unloaded spine ends removed (the 3 unannotated drivers of flat
  timing), placement anchors for the strip and port registers, setup repair
  and a 15 ps boundary hold margin in the ECO (runs/cts_tile_09.rst,
  runs/flat_tile_01.rst), and the narrow revision's spine feed
  (runs/cts_narrow_06.rst). Design review findings D34 to D57.
- Slice: chains re-stitched along the clock tree's leaves, input hold
  budgets from the tile's FF timing (runs/route_slice_07.rst).
- Views: the tiles' clock tree paths now agree with flat timing
  (runs/views_05.rst).

Open, with the runs that show them (each miss is a row of
`signoff/pending`). Neither revision of the tile is signed off.

- No tile on the changed RTL and flow has been routed. The last tree stage
  (route_tile_13) reads -99.5 ps at SS on fwd_ready through a placement hold
  buffer into the forward skid's gate enables, which the ECO's setup repair
  is to take on. Its route was still running at the time of writing.
- The routed figures of signoff_07 and signoff_08 stand for the RTL before
  the change. Flat timing, scan shift of the tile's final netlists and the
  tile's sign-off have not been run on the changed design.
- The routed slice is 1.3 points over its 46% utilization (47.29%) after two
  attempts; the third is a wider outline.
- Five mutants of the partition draws survive with no difference at the
  tile's ports, each with its reason in runs/bench_mutants.rst.
- No `make signoff` of both revisions has run from a clean checkout since
  signoff_03, and neither tile revision has been through `signoff run
  --release`. Release 1.0 is not named.
