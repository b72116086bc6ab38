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

The design is **not signed off**. The three levels are synthesized and placed
at 909 ps, and both partitions have been routed once. GDS, the tile's clock
tree and routing, and the full `signoff` runs are still open (see Status).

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
| Core clock, setup at SS | 909 ps | placed WNS: slice +20.7 ps, front end -0.4 ps, tile -14.1 ps (estimate, ideal clocks) | place_07 |
| Sustained throughput | 256 cycles per row block or less | 256.00 | bench `+test=workload` |
| Bench on RTL | every run passes | 11 of 11 | `signoff --only lock,design,bench` |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30, 16 of 20 | `signoff --only mutants` |
| Coverage | 90% of lines and branches | 100% lines (980), 100% branches (579) | `signoff --only coverage` |
| Utilization, slice | 46% | 46.06% | place_07 |
| Utilization, front end | 53% | 52.64% | place_07 |
| Tile aspect | 1.6 : 1 | 412.02 x 257.52 um (1.60) | place_07 |
| Channels between partitions | 12 um at most | 12 um | place_07 |
| SLVT share per level | 35% at most | 0% at every level | synthesis, place_07 |
| Cells, slice / front end / top | 21,000 / 19,000 / 12,000 (estimates) | 28,168 / 35,675 / 23,609 synthesized | synth_trial |
| Insertion delay and skew, flat | 595 ps, 100 ps | not yet measured flat; the routed slice's own registers at 241 to 271 ps (SS) | route_slice_01 |
| Routed partitions, setup at SS | 0 ps or more | slice +37.3 ps, front end -103.5 ps (on `tb_ready`) | route_slice_01, route_front_01 |
| Routed partitions, hold at FF | 0 ps or more | slice -3.0 ps (one scan input path), front end +7.6 ps | route_slice_01, route_front_01 |
| Static IR drop per rail | 3% (1.5% per level) | not yet measured | |
| DRC, LVS, antennas | clean | router: slice 2 M4 spacing markers between stacked SRAMs, front end 0; the decks not yet run | route_slice_01, route_front_01 |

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
passing), mutants and coverage above their bars, constraints by mode, and every
level synthesized and placed at 909 ps.

Open: the fixes found on the routed partitions (a gap between stacked SRAMs and
a few picoseconds of hold margin in the slice, a tighter `tb_ready` budget in
the front end), routing of the tile, GDS,
the full `signoff` run of each level, flat timing across the hierarchy, static
IR drop, scan shift on the final netlists, RTL freeze, and the narrow revision.
At the tile, the slices' `tb_factor[31]` inputs are driven by a constant bit of
the front end (the dequantize factor is never negative), which its timing
model leaves without an arc, so the tile's early check on the placed views
reports them unconstrained.
