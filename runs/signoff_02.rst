make signoff with the tile routed
=================================

``make -j4 THREADS=5 SIGNOFF_THREADS_gemv_tile=12 signoff`` ran in the clean
clone and build folder of signoff_01, after two fixes to make itself: the rule
for the tile's sign-off run had been lost, so make signoff could not have run
the command on the tile, and the tile's router now runs at 12 threads in every
build and stops after seven rounds (flow/gemv_tile/route_steps.tcl). Only the
tile's route digest changed, so make kept every partition stage and the
tile's tree database of signoff_01 and redid the tile from its route stage.
The ECO stages of the partitions ran again once, since the copied parasitics
kept an old date (fixed in flow/backend.mk); they wrote the same databases,
and no later stage changed. make was stopped twice in its first minutes
(once to take that fix, once to give it four jobs) and started again in the
same folder. A commit that changed only flow/eco.tcl, with no level's settings
using its new switches, was pulled into the clone before the tile's ECO stage.

Stages
------

.. list-table::
   :header-rows: 1

   * - Tile stage
     - time
     - result
   * - route (global route, slew repair, detailed route at 12 threads)
     - 9,660 s
     - overflow 0; router markers 10,719, 1,071, 577, 12, 0 after its five rounds (32, 47, 30, 17 and 1 minutes)
   * - ECO (off for the tile)
     - 79 s
     - unchanged
   * - finish
     - 89 s
     - GDS, netlist, parasitics

The router's rounds repeat those of the trial route_tile_03 at 10 threads,
marker for marker, and this time it ran to zero. On extracted parasitics::

    routed: setup SS -232.1 / -23481.8 ps, FF -42.6 ps, hold SS -82.1 FF -63.6 ps, register latency SS 371.3 to 656.9 ps, overflow 0, drc 0, cells 43907

The picture is the routed tile.

Sign-off
--------

Both partitions signed off again with the same figures as in signoff_01::

    SIGNOFF PASS gemv_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS gemv_front: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL gemv_tile (not signed off): 19 passed; failed: equiv, rtl, routing, drc, record; open: ir, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's run took 64 minutes for the DRC deck (294 of 1,470 windows) at 12
threads. Passed: design, bench (256 cycles per block), coverage (100% of lines,
99.8% of branches), mutants (27 of 30 and 16 of 20), gatesim, size, structure,
crossings, placement, macros, grid, power, corners, parasitics, sdc,
constrained, exceptions, levels and goals. What failed, and why:

.. list-table::
   :header-rows: 1

   * - Check
     - Item and figure
     - Cause
   * - drc, lvs
     - gds/cells: 6 cells differ between the GDS and the database; u_slice1,
       u_slice2 and u_slice3 are not at their places; 3,312,953 markers in
       the base layers; lvs not traced
     - The stream placed each partition as its LEF abstract, empty when the
       DEF was read, so the three turned or mirrored slices landed with their
       origin at the DEF place: u_slice3 (S) was drawn over 123.6 to 251.1,
       -84.8 to 20.0 um. Fixed in flow/stream.py.
   * - equiv, rtl
     - macros: 10 of 1,675 macro inputs differ, the partitions' scan inputs
     - The tile's chains drive them from its own last scan flops, where the
       RTL wires the scan ports. A partition reads them only while scan_en is
       1, so the proofs now hold them at 0 (signoff/gemv_tile.toml); a trial
       ``--only equiv`` then passed.
   * - routing
     - nothing fails under the pending row gemv_tile:routing
     - The route is clean; the row was removed.
   * - record
     - runs/signoff.csv has no row for gemv_tile
     - Now a pending row: recording takes another full run.
   * - slack (pending)
     - setup -232.1 ps at SS (520 endpoints, 24.1 ns in all), hold -82.1 ps
       at SS and -63.6 ps at FF (260 endpoints)
     - The adder tree and the weight stream cross between lanes; the top's
       registers spread over about 240 ps.
   * - clocks (pending)
     - port register skew 101.8 ps at SS against 45.5; clock slew 68.2 ps at
       TT against 60
     - The spine is balanced on placement estimates only.
   * - electrical (pending)
     - 379 pins over the slew limit at SS (wire7910/A 573 ps)
     - Long nets through the channels.
   * - ir (pending)
     - VSS 12.8% at place6317 (194.3, 18.9 um); VDD 1.26%
     - The 275 cells over 20 mV all sit in the top row of the south strip,
       under the front end, whose rail the grid reaches only at the channels.
       The route is clean, so the V3 short named as the cause on the trial
       layout was not it.

Tile figures in the run: power 197.0 mW at TT with the partitions at their own
runs (an estimate, typical-only SRAM views), utilization 75.1% of the core,
543,022 um of wire, clock latency 603.7 ps mean at SS with 155.0 ps of skew.

Project steps: scan shift 12 of 12 chains on the tile, 2 of 2 on each
partition; SLVT share 0% at every level; four-state reset run 11 of 11;
floorplan check 0 failed. The summed IR drop failed on VSS (tile 12.791% +
slice 0.744% = 13.535% against 3%; VDD 2.075% passes). Flat timing failed; its
log was lost when the next run emptied the step folder, so its figures come
from signoff_03, which reads the same netlists and parasitics. make ended::

    8 passed, 3 failed

with gemv_tile, flat-timing and ir-sum failed.
