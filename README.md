# Adularia-GEMV

Adularia-GEMV is the lookup-table INT4 GEMV tile of an LLM decode accelerator,
built in ASAP7 for 1.1 GHz (909 ps at SS, 0.63 V, 100 C). It multiplies rows of
signed INT4 weights by a 4,096-element activation vector that arrives in BF16,
is quantized to INT8 per 1,024-element slice, and is turned into lookup tables
of signed group sums. The tile is a top level (`gemv_tile`) with two hardened
partitions: the front end (`gemv_front`, one instance) and the lookup slice
(`gemv_slice`, four instances), with 20 SRAMs in all. A second revision of the
tile is narrowed at its east edge, from the same netlists.

![routed tile](runs/route_tile_17.png)

*The base tile after its ECO, from its final database in route_tile_17. The
narrow revision is in runs/route_tile_17_narrow.png.*

The layout of record is route_tile_17 (runs/route_tile_17.rst). Both
revisions of the tile were built by make at commit 3f98fd0 and signed off by
one `make signoff` in that build. The partitions are those of release 1.0
(commit 9480a80, release run release_02, runs/release_02.rst), whose stages
make kept since their inputs are unchanged. The last clean release run from
RTL, release_04 (runs/release_04.rst), gave the partitions again to the last
flow figure, and both revisions of the tile with routing, drc and lvs clean
and within 0.8 ps of route_tile_17's setup and hold at sign-off; its route
came out slightly different, as the route stage is not repeatable to the
bit. route_tile_17 stays the layout of record, as the best routed database
by those 0.8 ps. Every tile figure below comes from
route_tile_17 and every partition figure from release_02 unless a row names
another run. The front end and the slice are signed off: `SIGNOFF PASS` in
release_02, again with `--release`, and again in route_tile_17's
`make signoff`. Neither revision of the tile is signed off: both runs end
`SIGNOFF OPEN`. Each passes every sign-off check but two: it misses setup at
SS, the base by 30.2 ps and the narrow by 55.2 ps, and so has no record. Flat
timing across the three levels misses setup at SS too (-86.2 and -126.1 ps),
and the flat insertion delay at SS is over its limit. Every miss is a row of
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
| Sign-off | `SIGNOFF PASS` at every level | front end and slice PASS (28 checks each in route_tile_17's `make signoff`; 27 and `--release` in release_02); base tile not signed off: `SIGNOFF OPEN`, 28 checks pass, slack (setup at SS) and record open; narrow not signed off: `SIGNOFF OPEN`, 29 pass, the same two open | route_tile_17 |
| Core clock, setup at SS | 909 ps | front end +2.3 ps, slice +14.8 ps, base tile -30.2 ps (71 endpoints; TT +118.4 ps, FF +189.7 ps; flat -86.2 ps at `u_front/u_load.g_slice[1].pair_low[5]_reg`), narrow -55.2 ps (168 endpoints; TT +112.1 ps, FF +197.5 ps; flat -126.1 ps at `u_slice2/tb_ready_reg`) | route_tile_17 (partitions: release_02) |
| Hold at FF | 0 ps or more | front end +6.7 ps, slice +4.7 ps; base tile +8.4 ps and narrow +6.9 ps in sign-off; flat, base +4.7 ps and narrow +4.7 ps | route_tile_17 (partitions: release_02) |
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
| Insertion delay, flat | 595 ps at most | base 604.7 ps at SS (a miss; 383.0 ps at FF), narrow 605.2 ps at SS (a miss; 385.2 ps at FF) | route_tile_17 (tests/flat_timing.sh) |
| Skew, flat | 100 ps at most | base 95.2 ps at SS, 57.3 ps at FF; narrow 96.2 ps at SS, 61.6 ps at FF | route_tile_17 (tests/flat_timing.sh) |
| Static IR drop per rail | 3% (1.5% per level) | slice 0.49% and 0.55%, front end 0.47% and 0.73%, tile VDD 1.055% and VSS 0.846%; summed VDD 1.540%, VSS 1.579% | route_tile_17, partitions release_02 (tests/ir_sum.py) |
| DRC, LVS | clean | clean on the slice and the front end (release_02); base and narrow tiles clean (routing, drc with 258 rules, lvs), again in the clean release run release_04 | route_tile_17, release_04 |
| Scan shift, final netlists | every chain passes | slice 2 of 2, front end 2 of 2, base tile 12 of 12 and narrow 12 of 12 with the partitions' netlists | route_tile_17 (tests/scan/run.py) |
| Four-state reset run | no control output unknown | 11 of 11 | release_02 (tests/reset_x/run.py) |
| Narrow revision | east edge at 94% of the base width, same netlists, west, north and south pins kept | 387.288 x 257.52 um (99,734 um2), built by make from the base's placement (3 global-route overflows in route_tile_16, 0 router markers after its ECO); pins pass (1,505 signal pins, none moved but the east pins), floorplan check and scan shift pass; sign-off as above | route_tile_17 |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC per mode, every hardened level | the base tile's written by route_tile_17's `make signoff`, the narrow's written again from route_tile_17's final database by the same scripts (runs/release_03.rst, Views), the partitions' in release_02; held to flat timing at SS, TT and FF (`tests/flat_timing.sh --views`, a step of `make signoff`): the base's within 2.6 ps, the narrow's within 2.6 ps | route_tile_17 |
| Power (TT, bench activity) | reported | slice 32.7 mW, front end 36.8 mW, tile 195.7 mW (narrow 195.1 mW) (estimates, typical-only SRAM views) | route_tile_17, partitions release_02 |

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
| `make signoff` | `make gds` and the hand-off views of both revisions, then the `signoff` command on every level of both revisions and the project's own checks (flat timing with the views held to it at SS, TT and FF, summed IR drop, SLVT share, scan shift, four-state reset, floorplan; flat timing, views, scan shift and floorplan of the narrow revision too). Ends on `N passed, N failed`; logs in `build/signoff/steps` |
| `make views` | The hand-off views of every level in `build/views/<revision>/<level>` |
| `make narrow` | The narrow revision, from the base's placed tile, to `build/gemv_tile_narrow/gemv_tile/final.gds`; `make pins-narrow` compares its pins with the base's |
| `bash tb/run.sh [test]` | The tile bench in Verilator; `ROWS=16 bash tb/run.sh rows` builds the bench and the design at 16 rows a slice for the directed run `+test=rows` |
| `signoff run signoff/gemv_tile.toml` | Sign-off of the tile (partitions: `signoff/gemv_slice.toml`, `signoff/gemv_front.toml`) |

Make a `build/` link to a folder outside the checkout before a long run. Every
stage is redone only when the content of its inputs changes. `THREADS` (8 by
default) sets the stages' thread count and enters their digests; the tile's
detailed router always runs at 7 threads. A level's sign-off run takes
`SIGNOFF_THREADS_<level>` threads where that is set. The last release run
used `make -j4 THREADS=5 SIGNOFF_THREADS_gemv_slice=3
SIGNOFF_THREADS_gemv_front=3 SIGNOFF_THREADS_gemv_tile=6
SIGNOFF_THREADS_gemv_tile_narrow=6 signoff` (runs/release_04.rst), and took
about 6 hours here, one of them lost to a restart. The tile's route stage is not repeatable to the bit at
a fixed thread count: the same inputs gave route_tile_16 a setup TNS of
-3.915 ns, release_03 -3.912 ns and release_04 -3.950 ns. The tile's stages
take about 19 GB of memory each, and the base's ECO runs beside the narrow's
route: leave the machine's memory to the run.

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
with the release bars, and both revisions of the tile built by make to GDS
and through one `make signoff` in route_tile_17, with routing, drc, lvs, hold,
slews, loads and clock slews clean, and so again from a clean clone in
release_04.

Open (each miss is a row of `signoff/pending`):

- Setup at SS: -30.2 ps on the base tile and -55.2 ps on the narrow one,
  both passing at TT and FF. The base's worst paths are the activation
  inputs to `front_act`, clocked 92 ps before the register that the port
  budgets count from; the narrow's run from the adder tree's operands,
  clocked 113 ps after their capture, to its second adder. The ECO's path
  steps (detoured buffers put back on their nets' lines, late launches
  taken earlier) took them from -123.7 and -142.0 ps.
- Flat timing across the levels: setup at SS -86.2 ps on the base (into the
  front end) and -126.1 ps on the narrow (into `u_slice2` over an 81.6 fF
  wire with no repeater), below the tile runs' own figures, which read the
  partitions through their timing views. Those views give each setup time
  as one value, whatever slew reaches the pin, so only flat timing sees the
  slew of those wires slow the partitions' input buffers.
  Flat insertion delay at SS: 604.7 ps on the base and 605.2 ps on the
  narrow (limit 595 ps), set by the partitions' trunks and the route's
  20.8 ps over the tree stage.
- The ECO's marker rounds (`flow/gemv_tile/eco_markers.tcl`) are not shown
  to clear a marker: in release_04 the base's ECO left none without them,
  and the narrow's router kept reporting one at `u_slice0`'s west edge
  through four rounds, on a wire that the written database does not hold
  (sign-off's routing check passes). What the router saw there was not
  traced (runs/release_04.rst). route_tile_17's `make signoff` ran in a
  build whose partitions are release_02's, which release_03 and release_04
  gave again to the last flow figure.
- The tiles' `--release` and `--record` runs, which need a passing run.
- Five mutants of the partition draws survive with no difference at the
  tile's ports, each with its reason in runs/bench_mutants.rst; seven of
  the tile's survive (27 of 30 and 16 of 20, above the bars), listed in
  runs/release_02.rst without a better test.

No ECO or metal patch stands outside make: the tile's ECO, with its last
pass on the extracted layout, is a stage of `make gds`.
