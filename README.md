# Adularia-GEMV

Adularia-GEMV is the lookup-table INT4 GEMV tile of an LLM decode accelerator,
built in ASAP7 for 1.1 GHz (909 ps at SS, 0.63 V, 100 C). It multiplies rows of
signed INT4 weights by a 4,096-element activation vector that arrives in BF16,
is quantized to INT8 per 1,024-element slice, and is turned into lookup tables
of signed group sums. The tile is a top level (`gemv_tile`) with two hardened
partitions: the front end (`gemv_front`, one instance) and the lookup slice
(`gemv_slice`, four instances), with 20 SRAMs in all.

![placed tile, slice and front end](runs/place_07.png)

*Placed tile on the partition abstracts (left), slice (middle) and front end
(right), run place_07.*

Both partitions are signed off (`SIGNOFF PASS`, runs route_front_02 and
route_slice_04). The tile is not: its clock tree misses the insertion delay,
skew and clock-gate enable targets, and it has no detailed route yet (see
Status).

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
| Sign-off | `SIGNOFF PASS` at every level | front end PASS, slice PASS; tile not routed yet | route_front_02, route_slice_04, cts_tile_02 |
| Core clock, setup at SS | 909 ps | front end +3.8 ps, slice +0.5 ps (sign-off); tile -73.4 ps after its tree (flow) | route_front_02, route_slice_04, cts_tile_02 |
| Hold at FF | 0 ps or more | front end +3.0 ps, slice +6.3 ps (sign-off); tile -88.8 ps after its tree (flow) | route_front_02, route_slice_04, cts_tile_02 |
| Sustained throughput | 256 cycles per row block or less | 256.00 | bench `+test=workload` |
| Bench on RTL | every run passes | 11 of 11 (`tb/run.sh`); the 9 that signoff runs pass | `signoff` bench check, route_slice_04 |
| Gate-level bench | every run passes | 18 of 18 items on each partition's netlists | route_front_02, route_slice_04 |
| Mutants caught | 85% of 30, 70% of 20 | 26 of 30, 14 of 20 | `signoff` mutants check, route_slice_04 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | `signoff` coverage check |
| Utilization, slice | 46% | 46.07% placed, 48.28% routed (a miss, see doc/plan.rst, Die area) | route_slice_04 |
| Utilization, front end | 53% | 52.38% placed, 52.95% routed | route_front_02 |
| Tile aspect | 1.6 : 1 | 412.02 x 257.52 um (1.60) | cts_tile_02 (floorplan check) |
| Channels between partitions | 12 um at most | 12 um | cts_tile_02 (floorplan check) |
| SLVT share per level | 35% at most | 0% at every level | tests/slvt_share.py on the final partitions and the tile's tree database |
| Cells, slice / front end / top | 21,000 / 19,000 / 12,000 (estimates) | 28,304 / 34,031 / 24,318 synthesized | synthesis |
| Insertion delay, flat | 595 ps at most | not measured flat; tile's tree 363 to 665 ps at SS on the views | cts_tile_02 |
| Skew, flat | 100 ps at most | not measured flat; about 300 ps from the extremes of the tile's tree | cts_tile_02 |
| Static IR drop per rail | 3% (1.5% per level) | slice 0.81%, front end 0.48%; tile and sum not run | route_slice_04, route_front_02 |
| DRC, LVS | clean | slice and front end pass; tile not routed | route_slice_04, route_front_02 |
| Scan shift, final netlists | every chain passes | slice 2 of 2, front end 2 of 2 | tests/scan/run.py, route_slice_04, route_front_02 |
| Four-state reset run | no control output unknown | 11 of 11 | tests/reset_x/run.py |
| Power (TT, bench activity) | reported | slice 34.1 mW, front end 36.8 mW (estimates, typical-only SRAM views) | route_slice_04, route_front_02 |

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

Closed: specification, model, RTL of every unit, testbench (11 runs, all
passing on RTL and on both partitions' netlists), mutants and coverage above
their bars (coverage also runs in CI), constraints by mode, every level
synthesized and placed at 909 ps, and both partitions routed to GDS with their
views and signed off (records route_front_02 and route_slice_04, figures in
`runs/signoff.csv`).

The RTL is frozen at the tag `rtl-freeze`. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit. The tile's
tree is mended in the flow, not in its gating RTL.

Open, with the runs that show them:

- The routed slice is 2.3 points over its 46% utilization (48.28%), which the
  floorplan check reports on its final database and `signoff/pending` lists
  (doc/plan.rst, Die area).
- The tile's clock tree (run cts_tile_02) brings the top's registers in at up
  to 665 ps at SS (595 allowed) and spreads the registers over about 300 ps
  (100 allowed), and its clock-gate enables miss by 73 ps. Its
  first route attempt read -628 ps of hold on global-route parasitics where
  placement read -6.5 ps, and was stopped in hold repair. The jump sits in
  one buffer of the adder tree's gated branch (513 ps on a 47 x 45 um net),
  which points at the global-route parasitic estimate of that net; it is not
  settled yet. The tile has no
  detailed route, GDS or sign-off run yet, so flat timing across the
  hierarchy and the summed IR drop have not run on a routed tile.
- Scan shift on final netlists has run on both partitions, not on the tile.
- `make signoff` from a clean checkout has not been run: the partitions take
  about 80 minutes each to route and the tile's route does not complete yet.
- Mutant survivors have no better tests yet (4 of 30 and 6 of 20 in the slice's
  run), and the narrow revision has not been started.
