make signoff from a clean checkout
==================================

``make -j3 THREADS=5 signoff`` was started in a fresh clone of the repository,
with an empty ``build`` folder linked outside it and an empty home folder.
It was stopped once, in the partitions' route stage, to take a commit that
changed only the tile's route settings, and started again from the same
folder; the stages already made were kept, since the digests of their inputs
had not changed. Four later commits were pulled into the clone while the run
went on, each before the first stage that reads its files: the bench's new
runs and cases (before any sign-off run) and the tile's route steps, spine and
router bound (before the tile's tree and route stages). No partition stage's
inputs changed.

Partitions
----------

Both partitions came out exactly as in their earlier runs, figure for figure
(route_front_02 and route_slice_04), and both sign off::

    SIGNOFF PASS gemv_front: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS gemv_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The lock check is not applicable in a clone outside the project's own folder,
where the locked limits it compares against are not present.

.. list-table::
   :header-rows: 1

   * - Figure
     - gemv_front
     - gemv_slice
   * - setup, SS (ps)
     - +3.8
     - +0.5
   * - hold, FF (ps)
     - +3.0
     - +6.3
   * - clock latency, skew (ps)
     - 248.4, 36.3
     - 262.1, 39.0
   * - utilization, routed
     - 52.95%
     - 48.28%
   * - IR drop
     - 0.48%
     - 0.81%
   * - power, TT (mW, estimate)
     - 36.8
     - 34.1
   * - gate-level bench
     - 24 of 24 items
     - 24 of 24 items
   * - mutants, all / control
     - 29 of 30, 20 of 20
     - 29 of 30, 17 of 20
   * - coverage, lines / branches
     - 100% / 99.7%
     - 100% / 100%
   * - scan shift (tests/scan/run.py)
     - 2 of 2 chains
     - 2 of 2 chains

.. list-table::
   :header-rows: 1

   * - Stage (5 threads)
     - gemv_front
     - gemv_slice
     - gemv_tile
   * - floorplan, grid, placement (s)
     - 15, 52, 257
     - 13, 45, 411
     - 15, 153, 687
   * - tree (s)
     - 256
     - 341
     - 536
   * - route (s)
     - 4,705
     - 5,054
     - see below
   * - ECO, finish, views (s)
     - 109, 59, 113
     - 95, 47, 101
     - 
   * - sign-off run (s)
     - 1,413
     - 1,448
     - 

Tile
----

The tile's tree stage built the spine of route_tile_02. Its route stage
reached the detailed router after 15 minutes of global routing and the slew
repair on global routes. The router's first round took 56.5 minutes at 5
threads (4.5 hours of CPU, 15.3 GB at its peak)::

    [INFO DRT-0199]   Number of violations = 10719.
    [INFO DRT-0267] cpu time = 04:31:28, elapsed time = 00:56:33, memory = 13692.72 (MB), peak = 15270.79 (MB)

Its second round was past 30% after another 33 minutes, with ten rounds
allowed, and the run was stopped there, since the rounds left could not end
within the time this record covers. The tile therefore has no GDS from this run, and its sign-off run,
flat timing across the hierarchy, the summed IR drop, and the SLVT, scan,
four-state and floorplan steps of ``make signoff`` (which wait for every
level's GDS) had not run. The SLVT share and the scan shift were run by hand
on the tile's tree database of this run (0% SLVT, 12 of 12 chains), and the
four-state reset run on the frozen RTL (11 of 11).

The markers sit in the lanes that the top's logic crowds, the vertical
channels, the middle channels and the south strip, while the north and east
strips stay nearly empty (runs/route_tile_02.rst).
