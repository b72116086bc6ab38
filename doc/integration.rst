Chip integration
================

The tile is delivered as one hard macro, ``gemv_tile``, with its partitions
hardened inside it: the front end ``gemv_front`` once and the lookup slice
``gemv_slice`` four times. The chip places the tile as a block with signal pins
on its west, east and south edges and supply pins on M7, and each tile passes
the activation vector on to its east neighbor. Two revisions are built from the
same netlists, the base outline of 412.02 x 257.52 um and a narrow one whose
east edge is at 387.3 um.

The tile's figures below come from route_tile_17 (runs/route_tile_17.rst),
which built both revisions by make at commit 3f98fd0 on the partitions of
release 1.0 (commit 9480a80, release run release_02, runs/release_02.rst),
and signed them off by one ``make signoff``. The partitions' figures come
from release_02. The last clean release run, release_04
(runs/release_04.rst), gave the partitions again and both revisions of the
tile with routing, drc and lvs clean, within 0.8 ps of route_tile_17's setup
and hold at sign-off; route_tile_17 stays the layout of record, as the best
routed database by those 0.8 ps. The partitions are signed off. Neither
revision of the tile is: each passes every sign-off check but setup at SS, which the base misses by
30.2 ps and the narrow revision by 55.2 ps. Flat timing across the levels
misses setup at SS by 86.2 and 126.1 ps, and its insertion delay at SS is
604.7 and 605.2 ps against 595 (Revisions).
The figures are the base's unless a row names the narrow revision.

Pins
----

The ports, their widths and their protocols are specified in the interface
document (Ports). The table gives where they lie on the base outline, as read
from the abstract of release_02. Every signal pin is 24 nm wide and reaches 84 nm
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

Flat timing over every register on ``clk``, with the partitions' own
netlists and parasitics (``tests/flat_timing.sh``, func mode), measured these
insertion delays from the ``clk`` pin.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest register (ps)
     - Latest register (ps)
     - Skew (ps)
   * - SS
     - 509.5
     - 604.7
     - 95.2
   * - TT
     - 392.3
     - 459.9
     - 67.5
   * - FF
     - 325.7
     - 383.0
     - 57.3

The specification allows 595 ps of insertion delay and 100 ps of skew.
The base tile misses the insertion delay at SS and meets the rest. Its
latest register at SS is ``u_result_fifo.entry[1360]_reg`` and its earliest
``u_slice2/g_side[0].u_side.write_address[5]_reg``. At FF the earliest is
``u_label.count[1]_reg``, which the ECO clocks three delay buffers earlier
than the tree stage did. The chip should take
these flat figures, not the figures of one level's timer, for ``clk``.

The timing views give the chip's timer a clock tree path on each clock pin,
rise and fall. Its values are estimates, because they rest on the
partitions' abstracts and carry no on-chip variation derate.

.. list-table::
   :header-rows: 1

   * - Clock, rising edge
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``, min to max
     - 493.1 to 619.4
     - 381.2 to 473.4
     - 318.7 to 401.1
   * - ``reg_clk``, min to max
     - 77.3 to 87.4
     - 55.7 to 63.3
     - 44.3 to 50.5

``tests/flat_timing.sh --views``, a step of ``make signoff`` for each
revision, holds these paths to flat timing at each corner in func mode. It
holds route_tile_17's views of both revisions within 2.6 ps at SS, TT and FF;
the narrow revision's were written again from route_tile_17's final database
(runs/release_03.rst, Views). The partitions' own views
give paths 5 to 11 ps shorter than flat timing at their registers, which the
script reports without a bar.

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
     - 1.055%
     - 0.485% (``gemv_slice``)
     - 1.540%
     - 3%
   * - VSS
     - 0.846%
     - 0.733% (``gemv_front``)
     - 1.579%
     - 3%

The tile's drops were read in its sign-off run of route_tile_17, the
partitions' in release_02, and they were summed by the project's script (``tests/ir_sum.py``). The analysis takes the power of each run at TT with bench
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
reset pins do. The tile has 12 chains, each in one clock domain (interface
document, Scan). In both revisions of route_tile_17 their lengths and clocks are those of
release_02, whose chains passed through the partitions as follows; the
partitions that route_tile_17's chains pass were not read again.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Clock
     - Through
   * - 0, 1
     - 2,225
     - ``clk``
     - ``u_slice0`` and top registers
   * - 2
     - 2,225
     - ``clk``
     - ``u_slice1`` and top registers
   * - 3 to 7
     - 2,226
     - ``clk``
     - ``u_slice1`` to ``u_slice3`` and top registers
   * - 8, 9
     - 2,226
     - ``clk``
     - ``u_front`` and top registers
   * - 10
     - 2,226
     - ``clk``
     - top registers
   * - 11
     - 80
     - ``reg_clk``
     - ``reg_clk`` registers

Scan shift on the final netlists of the base tile and its partitions passed
on all 12 chains in route_tile_17 (``tests/scan/run.py``).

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

The base tile's timing views of route_tile_16 give these arcs from the ``clk``
pin, as estimates at an output load of 11.52 fF. route_tile_17's views were
not read for these arcs.

.. list-table::
   :header-rows: 1

   * - Arc
     - SS (ps)
     - FF (ps)
   * - ``clk`` to ``fwd_*`` and ``act_ready``
     - 727.5 to 869.4
     - 447.5 to 508.1
   * - setup of ``act_*`` and ``fwd_ready``
     - -370.7 to -190.3
     - -245.9 to -178.7
   * - hold of ``act_*`` and ``fwd_ready``
     - 302.1 to 439.0
     - 228.3 to 284.8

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
     - synthesized netlists of release_02
     - the same netlists
   * - West, north and south pins
     - as in the table above
     - the same coordinates and layers
   * - East pins
     - at x = 412.02 um
     - the same order, heights and layer, at the new east edge
   * - Runs
     - route_tile_16: route; route_tile_17: ECO, finish, sign-off, views
     - route_tile_16: route; route_tile_17: ECO, finish, sign-off; views
       written again from route_tile_17's final database
   * - Setup at SS, hold at FF
     - -30.2 ps (flat -86.2 ps), hold +8.4 ps, at sign-off
     - -55.2 ps (flat -126.1 ps), hold +6.9 ps, at sign-off
   * - Pins over the slew limit at SS
     - none at sign-off
     - none at sign-off
   * - ECO stage
     - flow/eco.tcl with flow/gemv_tile/eco_steps.tcl
     - eco/narrow_eco.tcl: the same steps
   * - Partitions
     - the slice and front end of release_02
     - the same layouts and views (not re-hardened)

The narrow revision's views are written to ``build/views/narrow/gemv_tile/``
in the same form as the base's. ``tools/compare_pins.py`` found its 1,505
signal pins where the base has them, but the 267 east pins, which moved with
the edge, and the floorplan check passes on it (aspect 1.504, the target
being the base's). Scan shift passes on its 12 chains. Flat timing gives it
605.2 ps of insertion delay and 96.2 ps of skew at SS, and 385.2 and 61.6 ps
at FF.

Views
-----

``make views`` writes the views of each revision and level into
``build/views/<revision>/<level>/``, and ``make signoff`` writes them too.
The partitions' were written in release_02, the base tile's by
route_tile_17's ``make signoff``, and the narrow tile's again from
route_tile_17's final database by the same scripts, after that run had left
the narrow's folder as an earlier layout had written it
(runs/release_03.rst, Views).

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
- The timing models carry no on-chip variation derate. The tile's clock
  tree paths are written from the latency report of each corner's session,
  and ``tests/flat_timing.sh --views`` holds them to flat timing (Clocks).
  The models list ``VDD`` and ``VSS`` as input pins without arcs, and the
  front end's four constant ``tb_factor`` sign outputs have no arc.
- The Liberty is written from the flow's SDC without ``set_driving_cell``,
  because the model would otherwise count the clock pin's driver into every
  arc.
- Each mode SDC is the mode's constraints read on the routed tree at SS, with
  every budget written against the register that was nearest the mean clock
  arrival there.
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
abstracts. The flat figures use the partitions' netlists and parasitics
instead and are the reference for the clock figures.
