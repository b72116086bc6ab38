# Adularia-GEMV

Adularia-GEMV is the lookup-table INT4 GEMV tile of an LLM decode accelerator,
built in ASAP7 for 1.1 GHz (909 ps at SS, 0.63 V, 100 C). It multiplies rows of
signed INT4 weights by a 4,096-element activation vector that arrives in BF16,
is quantized to INT8 per 1,024-element slice, and is turned into lookup tables
of signed group sums. The tile is a top level (`gemv_tile`) with two hardened
partitions: the front end (`gemv_front`, one instance) and the lookup slice
(`gemv_slice`, four instances), with 20 SRAMs in all.

![placed tile](runs/route_tile_02.png)

*The tile as placed on the routed partitions' views, run route_tile_02. The
routed slice and front end are in runs/route_slice_04.png and
runs/route_front_02.png, which signoff_01 reproduced to the byte.*

`make signoff` from a clean checkout (run signoff_01) rebuilt every level to
GDS and ran the `signoff` command on each, with the project's own checks. Both
partitions are signed off (`SIGNOFF PASS`), with the same layouts as their
earlier runs route_front_02 and route_slice_04. The tile is not: its tree now runs on a spine along the strips and channels, and its route
stage in that run was stopped in the detailed router's second round, so the
tile has no GDS and no sign-off run from it yet.
Its misses are listed in `signoff/pending` (see Status).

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
| Sign-off | `SIGNOFF PASS` at every level | front end PASS, slice PASS; tile no run from `make signoff`, a partial run on the trial layout fails slack, electrical, clocks, lvs, routing, ir and crossings (since fixed) | signoff_01, route_tile_03 |
| Core clock, setup at SS | 909 ps | front end +3.8 ps, slice +0.5 ps (signoff_01); tile -234.1 ps (trial layout, sign-off) | signoff_01, route_tile_03 |
| Hold at FF | 0 ps or more | front end +3.0 ps, slice +6.3 ps (signoff_01); tile -66.0 ps (trial layout, sign-off) | signoff_01, route_tile_03 |
| Sustained throughput | 256 cycles per row block or less | 256.00 | bench `+test=workload`, signoff_01 |
| Bench on RTL | every run passes | 12 of 12 (`tb/run.sh`); bench check 15 of 15 items in each partition's run | signoff_01 |
| Gate-level bench | every run passes | 24 of 24 items on each partition's netlists; tile not run | signoff_01 |
| Mutants caught | 85% of 30, 70% of 20 | slice 29 of 30 and 17 of 20, front end 29 of 30 and 20 of 20, tile's draw 27 of 30 and 16 of 20 (`signoff --only bench,mutants` on the tile) | signoff_01, runs/bench_mutants.rst |
| Coverage | 90% of lines and branches | slice 100% and 100%, front end 100% and 99.7% | signoff_01 |
| Utilization, slice | 46% | 46.07% placed, 48.28% routed (a miss, see doc/plan.rst, Die area) | signoff_01 |
| Utilization, front end | 53% | 52.38% placed, 52.95% routed | signoff_01 |
| Tile aspect | 1.6 : 1 | 412.02 x 257.52 um (1.60) | cts_tile_02 (floorplan check) |
| Channels between partitions | 12 um at most | 12 um | cts_tile_02 (floorplan check) |
| SLVT share per level | 35% at most | 0% at every level (partitions' final databases, the tile's tree database) | tests/slvt_share.py on the databases of signoff_01 |
| Cells, slice / front end / top | 21,000 / 19,000 / 12,000 (estimates) | 28,304 / 34,031 / 24,318 synthesized | synthesis |
| Insertion delay, flat | 595 ps at most | 660.2 ps at SS over 23,659 registers, flat on the trial layout (top 506.4 to 660.2 ps, partitions 576.3 to 633.7 ps) | route_tile_03 (tests/flat_timing.sh) |
| Skew, flat | 100 ps at most | 153.8 ps at SS, 114.1 ps at FF, flat on the trial layout | route_tile_03 (tests/flat_timing.sh) |
| Static IR drop per rail | 3% (1.5% per level) | slice 0.81%, front end 0.48% (signoff_01); tile's trial layout VSS 12.8% beside a VSS short; the sum not run | signoff_01, route_tile_03 |
| DRC, LVS | clean | slice and front end pass (signoff_01); tile's trial layout has 1,066 router markers and 34 shorts in lvs, DRC deck not run | signoff_01, route_tile_03 |
| Scan shift, final netlists | every chain passes | slice 2 of 2, front end 2 of 2 (signoff_01); tile 12 of 12 on its tree netlist (tests/scan/run.py on the tree database of signoff_01) | signoff_01 |
| Four-state reset run | no control output unknown | 11 of 11 | tests/reset_x/run.py on the frozen RTL |
| Power (TT, bench activity) | reported | slice 34.1 mW, front end 36.8 mW (signoff_01), tile 197.0 mW with the partitions (trial layout) (estimates, typical-only SRAM views) | signoff_01, route_tile_03 |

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
| `bash tb/run.sh [test]` | The tile bench in Verilator |
| `signoff run signoff/gemv_tile.toml` | Sign-off of the tile (partitions: `signoff/gemv_slice.toml`, `signoff/gemv_front.toml`) |

Make a `build/` link to a folder outside the checkout before a long run. Every
stage is redone only when the content of its inputs changes.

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
| `doc/` | Specification (`plan.rst`), interface, design review |
| `runs/` | Run table and records with layout pictures |

## Status

Closed: specification, model, RTL of every unit, testbench (12 runs, all
passing on RTL and on both partitions' netlists), mutants and coverage above
their bars (coverage also runs in CI), constraints by mode, every level
synthesized and placed at 909 ps, and both partitions routed to GDS with their
views and signed off from `make signoff` on a clean checkout (run signoff_01,
figures in `runs/signoff.csv`).

The RTL is frozen at the tag `rtl-freeze`. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit. The tile's
tree is mended in the flow, not in its gating RTL.

Open, with the runs that show them:

- The tile has no GDS and no sign-off run from `make signoff` yet. In
  signoff_01 its detailed router's first round took 56.5 minutes at 5 threads
  and left 10,719 markers in the crowded strips and channels, and the run was
  stopped in its second round (runs/signoff_01.rst). A trial routed the rest
  by hand from the same global routes at 10 threads (run route_tile_03, two
  rounds, 1,066 markers) and made a GDS. A partial sign-off run on it fails
  slack, electrical, clocks, lvs, routing and ir, which `signoff/pending`
  lists; the function
  checks, the proofs and the DRC deck were left out. Flat timing on it reads
  660.2 ps of insertion delay and 153.8 ps of skew at SS, setup -302.2 ps at
  SS and hold -66.0 ps at FF. The summed IR drop has not run.
- The tile's tree (runs/route_tile_02) hangs the top's registers on a spine
  along the strips and channels. On global routes its registers come in at
  506.8 to 747.0 ps at SS (595 allowed, 240 ps of spread against 100), setup
  reads -298.7 ps (the adder tree and the weight stream cross between lanes)
  and hold at FF -71.6 ps. The tree of cts_tile_02 had read 472.5 to
  1,589.0 ps there, since global routes took its upper levels round the
  partitions (runs/route_tile_01).
- The routed slice is 2.3 points over its 46% utilization (48.28%), which the
  floorplan check reports on its final database and `signoff/pending` lists
  (doc/plan.rst, Die area).
- Five mutants of the partition draws survive with no difference at the
  tile's ports, each with its reason in runs/bench_mutants.rst.
- The narrow revision has not been started.
