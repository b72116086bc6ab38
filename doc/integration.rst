Chip integration
================

The tile is delivered as one hard macro, ``gemv_tile``, with its partitions
hardened inside it: the front end ``gemv_front`` once and the lookup slice
``gemv_slice`` four times. The chip places the tile as a block with signal pins
on its west, east and south edges and supply pins on M7, and each tile passes
the activation vector on to its east neighbor. Two revisions are built from the
same netlists, the base outline of 412.02 x 257.52 um and a narrow one whose
east edge is at 387.3 um.

Each figure names its run, since figures change whenever the tile is rebuilt.
The tile's layout is the routed tile of run route_tile_07 after its hold and
slew ECO, finished and checked in run signoff_05, on the partitions of
route_slice_06 and route_front_04. Its views were written from it by
``make views`` in run views_02. The tile is not signed off. In signoff_05 it
misses setup (-267.7 ps at SS), hold (-4.7 ps at FF on 3 endpoints) and 9
pin slews. The narrow revision was routed, given its own ECO and finished
in run narrow_04, from the base's placement and netlists, and checked in the
partial run signoff_06: it misses setup (-252.7 ps at SS), hold (-15.2 ps at
FF on 6 endpoints) and 4 pin slews. Its views were written in run views_03.
The figures below are the base's unless a row names the narrow revision.
The databases, GDS and views of these runs were lost with the machine that
made them. Both revisions were then built again by make on a changed clock
and ECO (route_tile_09 and narrow_05, checked in signoff_07 and signoff_08):
the base misses setup by 205.0 ps at SS and passes hold, and the narrow
revision misses setup by 247.6 ps, hold by 2.2 ps at FF and port-register
skew. Their views were written by ``make views`` in run views_04; the pin,
timing-arc and drop figures below are those of the earlier layouts unless a
section names the new runs. In views_04 the base's FF model gives clock tree
paths of 176.3 to 182.3 ps, which flat timing at FF (308.4 to 370.7 ps) does
not bear out; the cause has not been found.

Pins
----

The ports, their widths and their protocols are specified in the interface
document (Ports). The table gives where they lie on the base outline, as read
from the abstract of views_02. Every signal pin is 24 nm wide and reaches 84 nm
into the outline. No pin lies on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 42 10 8 40

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``w_data`` and ``w_scale`` of slices 2 and 3, one bit of each in turn
     - west
     - M4
     - y 1.020 to 115.164
   * - ``w_valid``, ``w_ready``, ``w_first``, ``w_last``, ``w_tag``
     - west
     - M4
     - y 115.356 to 117.564
   * - ``act_data``, ``act_first``, ``act_ready``, ``act_tag``, ``act_valid``
     - west
     - M4
     - y 117.756 to 143.772
   * - ``w_data`` and ``w_scale`` of slices 0 and 1
     - west
     - M4
     - y 144.252 to 256.524
   * - ``fwd_data``, ``fwd_first``, ``fwd_ready``, ``fwd_tag``, ``fwd_valid``
     - east
     - M4
     - y 117.756 to 143.772
   * - ``clk``
     - south
     - M5
     - x 1.020
   * - ``rst_n``
     - south
     - M5
     - x 2.988
   * - ``reg_clk``, ``reg_rst_n``
     - south
     - M5
     - x 9.996, 11.004
   * - ``reg_ack``, ``reg_addr``, ``reg_rdata``, ``reg_req``, ``reg_wdata``, ``reg_write``
     - south
     - M5
     - x 12.012 to 60.012
   * - ``res_data``, ``res_ready``, ``res_valid``
     - south
     - M5
     - x 150.012 to 229.980
   * - ``scan_en``, ``scan_in``, ``scan_mode``, ``scan_out``
     - south
     - M5
     - x 259.980 to 300.012

Each ``fwd_`` pin lies at exactly the height of the ``act_`` pin of the same
name (267 pairs). The forward bus of one tile thus meets the activation input
of the next straight across the gap between them.

Clocks
------

``clk`` enters near the south-west corner and ``reg_clk`` 9 um east of it. The
chip's tree ends at these two pins. Inside, a trunk of placed buffers runs east
along the south strip and up the two vertical channels to the partitions'
clock pins, and the top's registers hang on a spine along the strips and
channels (specification, Floorplan).

Flat timing over all 23,659 registers on ``clk``, with the partitions' own
netlists and parasitics, measured these insertion delays from the ``clk`` pin
on the base tile of route_tile_09 (func mode).

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest register (ps)
     - Latest register (ps)
     - Skew (ps)
   * - SS
     - 488.0
     - 570.9
     - 82.9
   * - FF
     - 308.4
     - 370.7
     - 62.3

The specification allows 595 ps of insertion delay and 100 ps of skew, and
the tile meets both at both corners. The earliest register at SS is in the
front end (``u_front/u_build.g_slice[1].g_lane[3].u_lane.product_high[0]_reg``)
and the latest is ``u_result_fifo.entry[1427]_reg``. The layout of
signoff_05, whose views are described below, had 599.3 to 702.0 ps at SS
(102.7 ps of skew) and 373.5 to 442.4 ps at FF. The narrow revision's flat
timing has not been run. Sign-off's own clock
check passes in signoff_05, with the port registers within 40.2 ps of their
mean and a clock slew of 46.8 ps.

The timing views give the chip's timer a clock tree path on each clock pin. Its
values (run views_02) are estimates, because they rest on the partitions'
abstracts and carry no on-chip variation derate.

.. list-table::
   :header-rows: 1

   * - Clock, rising edge
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``, min to max
     - 568.5 to 699.7
     - 438.4 to 533.9
     - 358.5 (min), 256.0 (max)
   * - ``reg_clk``, min to max
     - 48.4 to 56.2
     - 37.3 to 43.8
     - 31.1 to 37.0

The FF view gives ``clk`` a maximum clock tree path below its minimum, which
flat timing at FF (373.5 to 442.4 ps) contradicts. The cause has not been
found, so the chip should take the flat figures above for ``clk`` at FF.

Port timing
-----------

In func mode each port is timed against its own clock with the budget below
outside the tile. A budget counts from the clock arrival at the tile's port
register nearest the mean of those arrivals, which the mode SDC names as the
reference pin. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs carry
10 fF. In shift mode every port has 2 ns outside, at 10 ns on both clocks.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the tile, func (ps)
   * - ``w_*``
     - ``clk``
     - 360
   * - ``act_*``, ``res_*``
     - ``clk``
     - 450
   * - ``fwd_*``
     - ``clk``
     - 410
   * - ``scan_*`` outside shift, chains 0 to 10
     - ``clk``
     - 450
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``reg_clk``
     - 450
   * - ``reg_*``
     - ``reg_clk``
     - 2,000

``rst_n`` and ``reg_rst_n`` reach only the first stage of their synchronizers.
They are bounded to 909 ps without a clock relationship and have no hold check.
The crossings between ``clk`` and ``reg_clk`` inside the tile are bounded to
909 ps in the same way, and the chip may run the two clocks from unrelated
sources.

Supplies and grid
-----------------

The tile has one supply, ``VDD`` and ``VSS``, at 0.63 V at SS, 0.70 V at TT and
0.77 V at FF. Its supply pins are the M7 straps over the whole tile, 38 of each
rail, 0.544 um wide at a pitch of 10.8 um, running north to south from
y = 1.071 to 256.239 um. The first ``VSS`` strap is at x = 1.808 um and each
``VDD`` strap lies 1.024 um east of a ``VSS`` strap. ``VSS`` has two more short
segments at x = 244.8 um. Below M7 the tile has its own straps on M5 and M6 in
the strips and channels, followpins on M1 and M2, and vias from M7 onto the
partitions' M6 pins (specification, Power grid).

The chip grid connects from M8 down onto the M7 straps, and M8 and M9 hold no
shape of the tile. The tile's own V6 arrays use a cut pitch of 78 nm, because
pdngen's default breaks the deck's cut spacing. The chip's V7 arrays onto the
straps have not been checked against the deck.

The specification's static drop limit of 3% per rail is shared between the
levels, because the drops of a partition and of the tile add. Each level is
held to 1.5%. Sign-off feeds each rail over the tile's M7 pins, so any drop in
the chip grid above them comes on top of these figures and is the chip's to
budget.

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile
     - Worst partition
     - Summed
     - Limit
   * - VDD
     - 0.941%
     - 0.714% (``gemv_slice``)
     - 1.655%
     - 3%
   * - VSS
     - 0.763%
     - 0.733% (``gemv_front``)
     - 1.496%
     - 3%

The tile's drops were read in run signoff_05 and the partitions' in runs of
their power and drop checks alone on the same layouts, then summed by the
project's script. The analysis takes the power of each run at TT with bench
activity, which is an estimate.

Keep-outs
---------

The abstract obstructs M1 to M7 over the whole outline up to y = 256.541 um.
The chip's wires cross the tile on M8 and M9 only. The pins lie on the outline
inside this obstruction and are reached from outside it, on M4 at the west and
east edges and on M5 at the south edge. The base outline keeps a
33.4 um strip along its east edge, of which the narrow revision gives 24.7 um
to the chip's router.

Scan and modes
--------------

Two modes are constrained and signed off. No capture or at-speed test mode is
constrained.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``, ``scan_mode``
     - ``clk``
     - ``reg_clk``
   * - func
     - 0, 0
     - 909 ps
     - 4.0 ns
   * - shift
     - 1, 1
     - 10 ns
     - 10 ns

``scan_en`` is also the test enable of every clock gate, and ``scan_mode``
holds every internal reset inactive, which lets the chains shift whatever the
reset pins do. The tile has 12 chains, each in one clock domain (interface document,
Scan). In the layout of signoff_05 they are as follows.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Clock
     - Through
   * - 0, 1
     - 2,150
     - ``clk``
     - ``u_slice0`` and top registers
   * - 2 to 7
     - 2,151
     - ``clk``
     - ``u_slice1`` to ``u_slice3``, two each, and top registers
   * - 8, 9
     - 2,151
     - ``clk``
     - ``u_front`` and top registers
   * - 10
     - 2,151
     - ``clk``
     - top registers
   * - 11
     - 80
     - ``reg_clk``
     - ``reg_clk`` registers

Scan shift on the final netlists passed on all 12 chains in runs signoff_02,
signoff_03, signoff_04 and signoff_05.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain.
Both are active low and may be asserted alone and asynchronously. Each passes a
two-flop synchronizer and a distribution register inside the tile, so a reset
acts three cycles after it is sampled (interface document, Resets). The chip
needs no reset synchronizer of its own for the tile.

Activation forward
------------------

Every activation beat that the tile keeps leaves on its ``fwd_`` pins in order
and unchanged, and its east neighbor takes it on its ``act_`` pins (interface
document, Activation forward). ``fwd_ready`` is the neighbor's ``act_ready``.
Every ``fwd_`` output and ``act_ready`` is driven by a register, and every
path between two tiles runs from a register of one to a register of the other
on ``clk``.

The timing views of views_02 give these arcs from the ``clk`` pin, as estimates
at an output load of 11.52 fF.

.. list-table::
   :header-rows: 1

   * - Arc
     - SS (ps)
     - FF (ps)
   * - ``clk`` to ``fwd_*`` and ``act_ready``
     - 789.1 to 1,195.6
     - 492.7 to 765.1
   * - setup of ``act_*`` and ``fwd_ready``
     - -408.1 to -35.0
     - -289.7 to -22.7
   * - hold of ``act_*`` and ``fwd_ready``
     - 144.5 to 505.1
     - 84.2 to 339.7

The latest outputs at SS come after the next edge at the ``clk`` pin, so with
both tiles clocked at the same time a path between them does not fit in one
cycle at SS. The arcs carry no derate, and timing between tiles is left to
flat timing across two tiles, which has not been run.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Narrow
   * - Outline
     - 412.02 x 257.52 um (106,103 um2)
     - 387.288 x 257.52 um (99,734 um2)
   * - Netlists of all three levels
     - synthesized netlists of the base
     - the same netlists
   * - West, north and south pins
     - as in the table above
     - the same coordinates and layers
   * - East pins
     - at x = 412.02 um
     - the same order, heights and layer, at the new east edge
   * - Runs
     - route_tile_07 with its ECO, signoff_05, views_02
     - narrow_04 (route, ECO, finish), signoff_06 (partial), views_03
   * - Setup at SS, hold at FF
     - -267.7 ps, -4.7 ps (3 endpoints) in signoff_05
     - -252.7 ps, -15.2 ps (6 endpoints) in signoff_06
   * - Pins over the slew limit at SS
     - 9 (signoff_05)
     - 4 (signoff_06)
   * - ECO stage
     - flow/eco.tcl with flow/gemv_tile/eco_steps.tcl
     - eco/narrow_eco.tcl: the same, with a buffer for each net over the
       slew limit and delay cells at the hold endpoints left by the repair
   * - Partitions
     - route_slice_06 and route_front_04
     - the same layouts and views (not re-hardened)

The narrow revision's views are written to ``build/views/narrow/gemv_tile/``
in the same form as the base's (views_03). Its FF model shows the same
anomaly as the base's: a maximum clock tree path of 240.6 ps below the
minimum of 334.5 ps. Its pin coordinates were compared with the base's by
``tools/compare_pins.py`` (1,505 signal pins, none moved but the east pins
with the edge, run narrow_04). Its clock insertion delay and skew were not
measured in flat timing.

Views
-----

``make views`` writes the views of each revision and level into
``build/views/<revision>/<level>/``. Those of the base tile were written in run
views_02, those of the narrow tile in views_03, and those of the partitions
in views_01.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``<level>.gds``
     - Layout. The tile's holds the partitions' layouts at their places.
   * - ``<level>.lef``
     - Abstract with pins, supply pins and obstructions.
   * - ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), each written in a session of its own. The libraries are
       named ``<level>_slow``, ``<level>_typ`` and ``<level>_fast``.
   * - ``<level>.v``
     - Netlist without fillers and taps. The tile's instantiates
       ``gemv_slice`` and ``gemv_front``, whose netlists are their own views.
   * - ``<level>.spef``
     - Parasitics of the finish stage's extraction.
   * - ``<level>_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Links to ``<level>.spef``.
   * - ``<level>_func.sdc``, ``_shift.sdc``
     - Constraints of each mode.

Note the following about these files.

- The kit's extraction rules hold a single model with no corner, and one
  extraction serves SS, TT and FF. The three corner names are links to it,
  not three extractions.
- The SRAM cells in the GDS are empty, because the kit's fakeram macros have
  no layout. The chip's stream must supply them.
- The timing models carry no on-chip variation derate. In views_01, on the
  layout of signoff_03, the SS model's clock tree path equaled the tile's
  latency with derates off. In views_02 the FF model's maximum clock tree
  path is below its minimum (Clocks). The models list ``VDD`` and ``VSS`` as
  input pins without arcs, and the front end's four constant ``tb_factor``
  sign outputs have no arc.
- The Liberty is written from the flow's SDC without ``set_driving_cell``,
  because the model would otherwise count the clock pin's driver into every
  arc.
- Each mode SDC is the mode's constraints read on the routed tree at SS, with
  every budget written against the register that was nearest the mean clock
  arrival there. Read back at SS in views_01, each gave the same worst setup
  and hold slack as the constraint files it came from.
- The partitions' abstracts allow mirrored placement. The tile's allows none,
  since no flipped tile has been checked.

Estimates
---------

The fakeram timing views are typical only, the same file at every corner, and
the partitions derate their arcs by 10%. Every figure that passes through an
SRAM arc rests on them and is an estimate: all timing models of every
level, the tile's setup and hold, the forward arcs above, and the power
figures, which also take the SRAMs' power from the specification. The tile's
timing models and the tile's own sign-off timing also rest on the partitions'
abstracts. The flat figures of signoff_05 use the partitions' netlists and
parasitics instead and are the reference for the clock figures. The tile's
figures of signoff_05 come from a partial run, without the function checks.
