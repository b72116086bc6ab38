# Adularia-GEMV

Adularia-GEMV is the lookup-table INT4 GEMV tile of an LLM decode accelerator,
built in ASAP7 for 1.1 GHz (909 ps at SS, 0.63 V, 100 C). It multiplies rows of
signed INT4 weights by a 4,096-element activation vector that arrives in BF16,
is quantized to INT8 per 1,024-element slice, and is turned into lookup tables
of signed group sums. The tile is a top level (`gemv_tile`) with two hardened
partitions: the front end (`gemv_front`, one instance) and the lookup slice
(`gemv_slice`, four instances), with 20 SRAMs in all.

![routed tile](runs/signoff_05.png)

*The routed tile of route_tile_07 after its hold and slew ECO, as checked in
signoff_05. The routed slice and front end are in runs/route_slice_04.png
and runs/route_front_02.png.*

`make signoff` rebuilt every level to GDS and ran the `signoff` command on
each, with the project's own checks (runs signoff_02 and signoff_03). Both
partitions are signed off (`SIGNOFF PASS`). The tile is not signed off. Its
current layout (route_tile_07 with its ECO, checked in signoff_05) is clean
in routing, lvs and the DRC deck and meets the drop and clock checks, but
misses setup by 267.7 ps, hold by 4.7 ps at FF and the slew limit on 9 pins,
which `signoff/pending` lists with their causes (see Status). The narrow
revision was routed and finished to GDS (narrow_04) and misses setup by
252.7 ps, hold by 15.2 ps at FF and the slew limit on 4 pins in a partial
sign-off run (signoff_06); it is not signed off either. The layouts of these
runs were lost with the machine that made them, and no later run has made
them again.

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
| Sign-off | `SIGNOFF PASS` at every level | front end PASS (27 checks), slice PASS (27 checks); tile not signed off: in a partial run (no DRC deck, no function checks) 14 checks pass and slack and electrical are open | front_08, slice_06 (runs/route_front_04.rst); tile signoff_05 (runs/route_tile_07.rst) |
| Core clock, setup at SS | 909 ps | front end +2.3 ps, slice +2.0 ps, tile -267.7 ps (608 endpoints; activation inputs routed round the west slices, weight stages of the east slices, scan outputs) | front_08, slice_06; tile signoff_05 |
| Hold at FF | 0 ps or more | front end +6.7 ps, slice +5.9 ps, tile -4.7 ps (3 endpoints; +16.3 ps at SS) | front_08, slice_06; tile signoff_05 |
| Sustained throughput | 256 cycles per row block or less | 256.00 | bench `+test=workload`, signoff_02 |
| Bench on RTL | every run passes | 12 of 12 (`tb/run.sh`); the bench check passes in every level's run | signoff_02 |
| Gate-level bench | every run passes | 24 of 24 items on each level (synthesized and final netlists) | signoff_02 |
| Mutants caught | 85% of 30, 70% of 20 | slice 29 of 30 and 17 of 20, front end 29 of 30 and 20 of 20, tile 27 of 30 and 16 of 20 | signoff_02, runs/bench_mutants.rst |
| Coverage | 90% of lines and branches | slice 100% and 100%, front end 100% and 99.7%, tile 100% and 99.8% | signoff_02 |
| Utilization, slice | 46% | 46.10% placed, 47.57% routed (a miss, see runs/route_slice_05.rst) | slice_06 |
| Utilization, front end | 53% | 52.41% placed, 53.08% routed | front_08 |
| Tile aspect | 1.6 : 1 | 412.02 x 257.52 um (1.60) | cts_tile_02 (floorplan check) |
| Channels between partitions | 12 um at most | 12 um | cts_tile_02 (floorplan check) |
| SLVT share per level | 35% at most | 0% at every level (final databases) | tests/slvt_share.py in signoff_02 |
| Cells, slice / front end / top | 21,000 / 19,000 / 12,000 (estimates) | 28,304 / 34,031 / 24,318 synthesized | synthesis |
| Insertion delay, flat | 595 ps at most | 702.0 ps at SS over 23,659 registers (top 599.3 to 702.0 ps); 442.4 ps at FF | signoff_05 (tests/flat_timing.sh) |
| Skew, flat | 100 ps at most | 102.7 ps at SS, 68.9 ps at FF | signoff_05 (tests/flat_timing.sh) |
| Static IR drop per rail | 3% (1.5% per level) | slice 0.71%, front end 0.73%, tile VDD 0.94% and VSS 0.76%; summed VDD 1.655%, VSS 1.496% | signoff_05 and partition runs of power and ir alone (tests/ir_sum.py) |
| DRC, LVS | clean | slice and front end pass; tile: routing 0 violations and lvs clean; DRC deck passes (219 of 1,092 windows) | signoff_02 (partitions); tile signoff_05 |
| Scan shift, final netlists | every chain passes | slice 2 of 2, front end 2 of 2, tile 12 of 12 (with the partitions' netlists) | tests/scan/run.py on signoff_05's netlists |
| Four-state reset run | no control output unknown | 11 of 11 | tests/reset_x/run.py in signoff_02, again with signoff_04 |
| Narrow revision | east edge at 94% of the base width, same netlists, west, north and south pins kept | 387.288 x 257.52 um (99,734 um2), from route_tile_07's placement, routed with 0 markers and finished to GDS; setup -252.7 ps at SS, hold -15.2 ps at FF (6 endpoints), 4 slew pins; in a partial sign-off run 12 checks pass, slack and electrical fail and the rest were not read; pins pass (1,505 signal pins) | narrow_04, signoff_06 (partial) |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC per mode, every hardened level | base: written for every level, the tile's from route_tile_07 after its ECO; one extraction serves all three corners (the kit's rules hold one model); the tile's FF view gives clk a max clock tree path below its min; narrow: the tile's, with the same FF anomaly; the partitions' are the base's | views_01 (partitions), views_02 (tile), views_03 (narrow tile) |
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
their bars (coverage also runs in CI), constraints by mode, and every level
routed to GDS and run through the `signoff` command and the project's own
checks from `make signoff` (runs signoff_02 and signoff_03). Both partitions
are signed off, with their figures in `runs/signoff.csv`.

The RTL is frozen at commit 8f84fd9 ("Declare the RTL freeze"). A later RTL
change needs a reason
from a report, a review or a failing test, named in its commit. The tile's
tree is mended in the flow, not in its gating RTL.

Since signoff_03, and not yet in a full `make signoff` run:

- The front end gives each constant output port a tie cell of its own, and
  the floorplan check fails any two ports on one net, which it was seen to do
  on a bad input. Re-hardened so, it is signed off: SIGNOFF PASS with
  `--record`, setup +2.3 ps, hold +6.7 ps at FF (runs/route_front_04, sign-off
  run front_08). The slice stitches its chains bank by bank and repairs hold
  with delay cells first (runs/route_slice_05), and signs off again with
  `--record` (slice_06).
- The tile blocks the rows beside the VSS rail stretch that the grid leaves
  without strap vias, keeps the narrow reserve empty, buffers long nets at
  placement, balances its clock branches, stitches its chains bank by bank
  (runs/cts_tile_04 to route_tile_05), keeps cells out of the bus junctions
  (route_tile_06) and fixes the adder tree's registers under the front end
  during global placement (route_tile_07).
- The routed tile of route_tile_07, after a hold and slew ECO on its
  extracted layout (flow/gemv_tile/eco_steps.tcl), is clean in the router,
  routing and lvs checks and in the DRC deck, and passes the ir and clocks
  checks (port skew 40.2 ps, clock slew 46.8 ps), summed drop (VDD 1.655%,
  VSS 1.496%), scan shift (12 of 12) and the reset run, in a partial
  sign-off run (signoff_05, runs/route_tile_07.rst). Its hand-off views are
  views_02, described in doc/integration.rst.
- The narrow revision gives each net across the front end whose pins lie far
  from both strips a buffer in the north strip, and then routes globally
  with no overflow (runs/narrow_03; 848 overflows before). Its own ECO stage
  (eco/narrow_eco.tcl) buffers each net over the slew limit on the extracted
  layout and puts delay cells at the hold endpoints that the repair leaves.
  Routed, ECO'd and finished so, its pins pass the comparison with the
  base's (runs/narrow_04).
- Both partitions, rebuilt by make from a clean clone at 4 threads, gave
  databases byte-identical to those that slice_06 and front_08 signed off
  (runs/rebuild_01.rst).

Open, with the runs that show them (each tile miss is a row of
`signoff/pending`). The tile is not signed off.

- Tile setup: -267.7 ps at SS on 608 endpoints (signoff_05). The worst are
  activation inputs, routed round the west slices through the north strip
  because the 12 um middle channel's horizontal tracks are full of the
  activation bus, then the east slices' weight stages reached by beat_flush
  across the tile, and scan outputs of the west slices to their ports. Three
  attempts have missed (signoff_02, route_tile_07 and route_tile_08, whose
  stream anchors read worse on global routes and were not kept). Hold is
  -4.7 ps at FF on 3 endpoints.
- Tile slews: 9 pins on 7 nets over 320 ps at SS (signoff_05). The worst
  two (472.9 ps) are on a net driven across the front end with no repeater;
  the rest are 0.6 to 24.1 ps over.
- Flat insertion delay 702.0 ps and skew 102.7 ps at SS against 595 and 100
  (signoff_05, tests/flat_timing.sh), with the top's registers at 599.3 to
  702.0 ps after every tap is delayed to the latest spine stop. Flat hold at
  FF is -1.3 ps inside the slice, and the annotation check fails on 3
  drivers without parasitics.
- The tile's sign-off runs of this layout left out the bench, coverage,
  mutants, gate-level bench and RTL proof, and its figures are not recorded
  in `runs/signoff.csv`, which takes a whole run with `--record`.
- The narrow revision misses setup (-252.7 ps at SS, the base's paths),
  hold (-15.2 ps at FF on 6 weight-skid inputs) and the slew limit on 4 pins
  in the partial run signoff_06, whose other checks (antenna, ir, lvs,
  clocks, sdc, constrained, exceptions, goals, the DRC deck) were not read
  before the machine was shut down. Each miss is a row of `signoff/pending`.
- The routed databases, GDS and views of route_tile_07, narrow_04 and their
  views were lost with the machine that made them, and have not been made
  again by make. The tile's ECO with the narrow revision's slew and hold
  steps has not been run on the base to its end.
- The routed slice is 1.6 points over its 46% utilization (47.57%), which the
  floorplan check reports on its final database and `signoff/pending` lists.
  Holding 46% needs a slice about 131.8 um wide (runs/route_slice_05).
- Five mutants of the partition draws survive with no difference at the
  tile's ports, each with its reason in runs/bench_mutants.rst.
- Neither revision has been through `signoff run --release`. Release 1.0 is
  not named.
