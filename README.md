# Adularia-GEMV

Adularia-GEMV is the lookup-table INT4 GEMV tile of an LLM decode accelerator,
built in ASAP7 for 1.1 GHz (909 ps at SS, 0.63 V, 100 C). It multiplies rows of
signed INT4 weights by a 4,096-element activation vector that arrives in BF16,
is quantized to INT8 per 1,024-element slice, and is turned into lookup tables
of signed group sums. The tile is a top level (`gemv_tile`) with two hardened
partitions: the front end (`gemv_front`, one instance) and the lookup slice
(`gemv_slice`, four instances), with 20 SRAMs in all. A second revision of the
tile is narrowed at its east edge, from the same netlists.

![routed tile](runs/release_02.png)

*The base tile of release 1.0 after its ECO, as finished in the release run
release_02. The narrow revision is in runs/release_02_narrow.png.*

Release 1.0 is commit 9480a80, whose `make signoff` from a clean checkout is
the release run release_02 (runs/release_02.rst). Every figure below comes
from that run unless it names another. The front end and the slice are signed
off: `SIGNOFF PASS` in `make signoff` and again with `--release`. Neither
revision of the tile is signed off. The base tile passes 22 of sign-off's
checks, routing, drc and lvs among them, and misses setup at SS by 1,018.2 ps,
hold at FF by 2.4 ps on one scan link, a clock slew at TT and the slew limit on
42 pins, with flat insertion delay and skew over their limits at SS. The
narrow revision passes 23 checks and misses setup at SS by 1,094.6 ps, a
clock slew at TT and 4 pin slews, and its 24 router markers at `u_slice0`'s
west edge fail drc and lvs (runs/release_02.rst). Every miss is a row of
`signoff/pending` with its figure and cause.

## Rows per slice

The sizing parameter `ROWS` is 12, set in the package `gemv_config`, which the
tile and the slices both read. It was chosen from the trial synthesis as the
value nearest the slice estimate of 21,000 cells (12: 28,172 cells, 14: 31,174,
16: 34,466; record `runs/synth_trial.rst`). The weight stream is therefore 768
bits wide with a 24-bit scale sideband, and the tile returns 12 rows every 256
cycles at K = 4,096. The bench's directed run `+test=rows` builds the tile at
another row count from a copy of the package; CI runs it at 16 and 12 rows.

## Targets and measured results

Figures that rest on the fakeram timing views, which are typical only, are
estimates. Runs are recorded in `runs/` (`runs/runs.csv` and one `.rst` each).

| Target | Goal | Measured | Run |
|---|---|---|---|
| Sign-off | `SIGNOFF PASS` at every level | front end and slice PASS (27 checks each, again with `--release`); base tile not signed off: 22 checks pass, routing, drc and lvs among them, slack, clocks, electrical and record open; narrow not signed off: 23 pass, drc and lvs fail, routing, slack, clocks, electrical and record open | release_02 |
| Core clock, setup at SS | 909 ps | front end +2.3 ps, slice +14.8 ps, base tile -1,018.2 ps (TT -743.2, FF -572.9; 1,067 endpoints), narrow -1,094.6 ps (TT -825.8, FF -663.0) | release_02 |
| Hold at FF | 0 ps or more | front end +6.7 ps, slice +4.7 ps, base tile -2.4 ps (one scan link), narrow passes; flat -8.5 ps (base) | release_02 |
| Sustained throughput | 256 cycles per row block or less | 256.00 | bench `+test=workload`, release_02 |
| Bench on RTL | every run passes | 12 of 12 at every level; `+test=rows` at 12 and 16 rows in CI | release_02 |
| Gate-level bench | every run passes | 24 of 24 items on every level (synthesized and final netlists) | release_02 |
| Mutants caught | 85% of 30, 70% of 20 | slice 29 of 30 and 17 of 20, front end 29 of 30 and 20 of 20, tile 27 of 30 and 16 of 20 | release_02 |
| Coverage | 90% of lines and branches | slice 100% and 100%, front end 100% and 99.7%, tile 100% and 99.8% | release_02 |
| Utilization, slice | 46% | 46.10% placed, 46.91% final; floorplan check passes | release_02 |
| Utilization, front end | 53% | 52.41% placed, 53.08% final | release_02 |
| Tile aspect | 1.6 : 1 | 412.02 x 257.52 um (1.60) | release_02 (floorplan check) |
| Channels between partitions | 12 um at most | 12 um | release_02 (floorplan check) |
| SLVT share per level | 35% at most | 0% at every level (final databases) | release_02 (tests/slvt_share.py) |
| Cells, slice / front end / top | 21,000 / 19,000 / 12,000 (estimates) | 28,305 / 34,036 / 25,455 synthesized | release_02 |
| Insertion delay, flat | 595 ps at most | base 628.8 ps at SS (a miss; 405.9 ps at FF), narrow 625.7 ps at SS (a miss; 399.8 ps at FF) | release_02 (tests/flat_timing.sh) |
| Skew, flat | 100 ps at most | base 119.7 ps at SS (a miss), 76.9 ps at FF; narrow 112.6 ps at SS (a miss), 75.0 ps at FF | release_02 (tests/flat_timing.sh) |
| Static IR drop per rail | 3% (1.5% per level) | slice 0.49% and 0.55%, front end 0.47% and 0.73%, tile VDD 1.055% and VSS 1.014%; summed VDD 1.540%, VSS 1.747% | release_02 (tests/ir_sum.py) |
| DRC, LVS | clean | clean on the slice, the front end and the base tile; narrow: 24 router markers at `u_slice0`'s west edge, 16 M6.AUX.3 and one short fail drc and lvs | release_02 |
| Scan shift, final netlists | every chain passes | slice 2 of 2, front end 2 of 2, base tile 12 of 12 and narrow 12 of 12 with the partitions' netlists | release_02 (tests/scan/run.py) |
| Four-state reset run | no control output unknown | 11 of 11 | release_02 (tests/reset_x/run.py) |
| Narrow revision | east edge at 94% of the base width, same netlists, west, north and south pins kept | 387.288 x 257.52 um (99,734 um2), from the base's placement; built by make in release_02 from the base's placement (111 global-route overflows, ECO 24 router markers); pins pass (1,505 signal pins, none moved but the east pins), floorplan check passes; sign-off as above | release_02 |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC per mode, every hardened level | every level of both revisions written by `make signoff` and `make views`; the base tile's clock tree paths agree with flat timing within 2.3 ps at SS, TT and FF (`tests/flat_timing.sh --views`), the narrow's not yet held to it; one extraction serves all three corners | release_02 |
| Power (TT, bench activity) | reported | slice 32.7 mW, front end 36.8 mW, tile 196.0 mW (estimates, typical-only SRAM views) | release_02 |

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
| `make signoff` | `make gds`, then the `signoff` command on every level of both revisions and the project's own checks (flat timing, summed IR drop, SLVT share, scan shift, four-state reset, floorplan; flat timing, scan shift and floorplan of the narrow revision too). Ends on `N passed, N failed`; logs in `build/signoff/steps` |
| `make views` | The hand-off views of every level in `build/views/<revision>/<level>` |
| `make narrow` | The narrow revision, from the base's placed tile, to `build/gemv_tile_narrow/gemv_tile/final.gds`; `make pins-narrow` compares its pins with the base's |
| `bash tb/run.sh [test]` | The tile bench in Verilator; `ROWS=16 bash tb/run.sh rows` builds the bench and the design at 16 rows a slice for the directed run `+test=rows` |
| `signoff run signoff/gemv_tile.toml` | Sign-off of the tile (partitions: `signoff/gemv_slice.toml`, `signoff/gemv_front.toml`) |

Make a `build/` link to a folder outside the checkout before a long run. Every
stage is redone only when the content of its inputs changes. `THREADS` (8 by
default) sets the stages' thread count and enters their digests; the tile's
detailed router always runs at 12 threads. A level's sign-off run takes
`SIGNOFF_THREADS_<level>` threads where that is set. The release run used
`make -j3 THREADS=5 SIGNOFF_THREADS_gemv_slice=3 SIGNOFF_THREADS_gemv_front=3
SIGNOFF_THREADS_gemv_tile=10 SIGNOFF_THREADS_gemv_tile_narrow=10 signoff`
(runs/release_02.rst).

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

Closed: specification, model, RTL of every unit, testbench (12 runs on every
level's RTL and netlists, and `+test=rows` at other row counts), mutants and
coverage above their bars, constraints by mode, both partitions signed off
with the release bars, and the base tile built from a clean checkout to GDS
and through sign-off in release_02.

Open (each miss is a row of `signoff/pending`):

- Setup at SS on the base tile, -1,018.2 ps. From a clean checkout the tile
  is placed on the slice of release_02, and its global route overflows 119
  times at the north-west corner and where the west strip meets the middle
  channel (route_tile_14, on an earlier slice: 42). The route stage left
  -702.3 ps, and the ECO's repair rerouted 2,485 nets round the congestion
  and ended at -1,018.2 ps. Six earlier attempts at these junctions are
  listed in `signoff/pending`. The placement of route_tile_15, which cleared
  both junctions, routed at -158.6 ps with setup repaired on global routes,
  and is the basis of the next attempt.
- Hold at FF, -2.4 ps on one scan link (sign-off) and -8.5 ps flat, a clock
  slew at TT on one pin, and the slew and load limits on 42 and 4 pins, each
  on nets that the ECO rerouted.
- Flat insertion delay (628.8 ps) and skew (119.7 ps) at SS.
- The narrow revision: release_02 built it to GDS and wrote its views, and
  its pins, floorplan and scan checks pass. Its sign-off misses setup
  (-1,094.6 ps at SS), drc and lvs (24 router markers at `u_slice0`'s west
  edge), a clock slew and 4 pin slews, each a row of `signoff/pending`; its
  flat insertion delay and skew at SS are 625.7 and 112.6 ps, and its
  `--release` run had not ended when this was written.
- Tile-level `signoff run --release` fails, as every open item fails it.
- Five mutants of the partition draws survive with no difference at the
  tile's ports, each with its reason in runs/bench_mutants.rst.
