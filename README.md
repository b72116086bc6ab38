# Adularia-GEMV

Adularia-GEMV is the lookup-table INT4 GEMV tile of an LLM decode accelerator,
built in ASAP7 for 1.1 GHz (909 ps at SS, 0.63 V, 100 C). It multiplies rows of
signed INT4 weights by a 4,096-element activation vector that arrives in BF16,
is quantized to INT8 per 1,024-element slice, and is turned into lookup tables
of signed group sums. The tile is a top level (`gemv_tile`) with two hardened
partitions: the front end (`gemv_front`, one instance) and the lookup slice
(`gemv_slice`, four instances), with 20 SRAMs in all.

![routed tile](runs/signoff_02.png)

*The routed tile from `make signoff`, run signoff_02. The routed slice and
front end are in runs/route_slice_04.png and runs/route_front_02.png, which
signoff_01 reproduced to the byte and signoff_02 kept.*

`make signoff` rebuilt every level to GDS and ran the `signoff` command on
each, with the project's own checks (runs signoff_02, and signoff_03 after the
fixes that signoff_02 called for). Both partitions are signed off
(`SIGNOFF PASS`). The tile is routed clean (0 router markers) but is not
signed off: it misses setup, hold, clock skew, slew and VSS drop, which
`signoff/pending` lists with their causes (see Status).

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
| Sign-off | `SIGNOFF PASS` at every level | front end PASS (27 checks), slice PASS (27 checks); tile FAIL, 23 checks passed; lvs fails (one short), and slack, clocks, electrical, ir and record are pending | front_08, slice_06 (runs/route_front_04.rst); tile signoff_02, signoff_03 |
| Core clock, setup at SS | 909 ps | front end +2.3 ps, slice +2.0 ps, tile -232.1 ps (520 endpoints; the adder tree and the weight stream across lanes) | front_08, slice_06; tile signoff_02 |
| Hold at FF | 0 ps or more | front end +6.7 ps, slice +5.9 ps, tile -63.6 ps (-82.1 ps at SS) | front_08, slice_06; tile signoff_02 |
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
| Insertion delay, flat | 595 ps at most | 656.9 ps at SS over 23,659 registers (top 502.0 to 656.9 ps, partitions 576.0 to 633.5 ps); 433.3 ps at FF | signoff_03 (tests/flat_timing.sh) |
| Skew, flat | 100 ps at most | 155.0 ps at SS, 110.8 ps at FF | signoff_03 (tests/flat_timing.sh) |
| Static IR drop per rail | 3% (1.5% per level) | slice 0.81%, front end 0.48%, tile VDD 1.26% and VSS 12.8% (the top row of the south strip under the front end); summed VDD 2.08%, VSS 13.54% (a miss) | signoff_02 (tests/ir_sum.py) |
| DRC, LVS | clean | slice and front end pass; tile: DRC deck passes (219 of 1,092 windows), routing 0 violations, lvs 1 short (tb_factor[31], [63], [95], [127], tied together inside the front end) | signoff_02, signoff_03 |
| Scan shift, final netlists | every chain passes | slice 2 of 2, front end 2 of 2, tile 12 of 12 (with the partitions' netlists) | tests/scan/run.py in signoff_02 |
| Four-state reset run | no control output unknown | 11 of 11 | tests/reset_x/run.py in signoff_02 |
| Narrow revision | east edge at 94% of the base width, same netlists, west, north and south pins kept | 387.288 x 257.52 um (99,734 um2), through global route: overflow 0, setup -292.1 ps at SS; pins pass `tools/compare_pins.py` (1,505 signal pins) | narrow_01 |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC per mode, every hardened level | base: all written for every level, the tile's LEF and Liberty new; one extraction serves all three corners (the kit's rules hold one model); narrow: none yet | views_01 |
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
  on a bad input. Its route stage and ECO now count port budgets from the
  register that sign-off's `at_mean_arrival` names on routed parasitics, and
  its ECO may size scan flops. Re-hardened so, it is signed off: SIGNOFF PASS
  with `--record`, setup +2.3 ps, hold +6.7 ps at FF (runs/route_front_04,
  sign-off run front_08).
- The slice stitches its chains bank by bank and repairs hold with delay
  cells first: 1,004 hold cells where it had 2,701, 47.57% routed
  (runs/route_slice_05). Rebuilt on a new machine it repeats that layout, and
  signs off again with `--record` (slice_06, in runs/route_front_04.rst).
- The tile blocks the rows beside the one VSS rail stretch that the grid
  leaves without strap vias (the cause of the 12.8% drop), keeps the narrow
  reserve empty, buffers long nets at placement with a slew margin, and
  balances its clock branches (runs/cts_tile_04, runs/cts_tile_05). Its
  chains now run bank by bank and its hold repair takes delay cells first,
  which cut the tree stage's hold buffers from 6,755 to 1,927 and brought
  hold at FF from -19.9 to +9.2 ps (runs/route_tile_05). Its trunk takes
  the default routing rule, because the global router restarts its overflow
  rounds each time it drops a double-width rule from one net. Placement keeps
  cells out of the two junctions where the activation and forward buses
  cross the vertical channels, where global routing overflowed (135
  overflows). With the blocks it routes globally with none
  (runs/route_tile_06), but the adder tree then misses setup by 628.5 ps on
  global routes and its registers take 928.8 ps of clock.
- The adder tree's input and pair-sum registers are fixed under the front
  end during global placement, where the partials from both ends of the
  middle channel meet, and the junction blocks stop 12 um into the middle
  channel. The tile then routes globally with no overflow and detail-routes
  to 10 markers in seven rounds (2 h 2 min at 12 threads), with setup
  -275.3 ps and hold -44.5 ps at FF on extracted parasitics; the adder tree
  is no longer among the misses (runs/route_tile_07).
- The narrow revision is built by `make narrow` from the base's placed tile
  and reaches global route with no overflow (runs/narrow_01). `make views`
  writes the hand-off views of every level (runs/views_01), described in
  doc/integration.rst.

Open, with the runs that show them (each tile miss is a row of
`signoff/pending`):

- Tile timing (signoff_02): setup -232.1 ps at SS on 520 endpoints, where the
  adder tree and the weight stream cross between the lanes, and hold
  -63.6 ps at FF. Flat timing across the hierarchy (signoff_03) reads
  656.9 ps of insertion delay and 155.0 ps of skew at SS against 595 and 100,
  setup -302.4 ps at SS into u_slice1's weight registers, and hold -82.1 ps at
  SS. Its annotation check fails on 3 drivers without parasitics. At the tree
  stage of cts_tile_07 the tile's registers span 405.7 to 681.8 ps on
  placement parasitics, so the insertion limit still needs a faster spine
  (doc/plan.rst, Clock distribution). Stops every 60 um made it slower
  (runs/cts_tile_07). On the blocked placement the adder tree needs a place
  of its own outside the junction blocks (runs/route_tile_06), and every
  tree-stage setup miss on the unblocked placement is at a clock-gate enable
  (-97.3 ps, runs/route_tile_05). The routed tile of route_tile_07 misses
  setup at activation inputs and clock-gate enables, whose clocks arrive up
  to 109 ps apart after every tap is delayed to the latest spine stop, and
  hold at weight inputs. A hold ECO on it (805 buffers) was stopped in its
  third router round, so it has no GDS or sign-off run.
- The narrow revision on route_tile_07's placement ends its global route with
  848 overflows, 786 of them on M2 (runs/route_tile_07).
- Tile slews (379 pins over 320 ps at SS), VSS drop (12.8% against 1.5%) and
  the lvs short (tb_factor[31] tied inside the front end): their causes are
  mended in the flow, and wait for the next routed tile.
- The tile's figures are not yet recorded in `runs/signoff.csv`, which takes a
  run with `--record`.
- The tile's router took 2 hours 8 minutes at 12 threads for five rounds on
  the tile of signoff_02 and 2 hours 2 minutes for seven on route_tile_07,
  whose 10 markers (six spacing, four shorts) remain. No final database of
  the current placement exists, so no routed tile on the current partitions
  has been signed off.
- The routed slice is 1.6 points over its 46% utilization (47.57%), which the
  floorplan check reports on its final database and `signoff/pending` lists.
  Holding 46% needs a slice about 131.8 um wide (runs/route_slice_05).
- Five mutants of the partition draws survive with no difference at the
  tile's ports, each with its reason in runs/bench_mutants.rst.
- The narrow revision has no detailed route, GDS or sign-off run, and neither
  revision has been through `signoff run --release`. Release 1.0 is not
  named.
