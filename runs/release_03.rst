release_03: a clean release run, and the narrow revision's views
================================================================

``make signoff`` built all three levels and both revisions of the tile from
RTL in a clean clone of main, with ``build/`` linked to an empty folder under
/var/cache, on a 15-core machine::

    make -j4 THREADS=5 SIGNOFF_THREADS_gemv_slice=3 SIGNOFF_THREADS_gemv_front=3 \
      SIGNOFF_THREADS_gemv_tile=6 SIGNOFF_THREADS_gemv_tile_narrow=6 signoff

The tile's detailed router runs at 7 threads in every build. The run was
started twice in the same folder:

- At 23:24 UTC on commit 6509332. The narrow build, which now starts beside
  the base's route, started once the base's placement stood, and its
  floorplan stopped on its own check, ``floorplan narrow: chains differ from
  the base's``: the base's chains, which its tree stage writes, were not
  there yet. The narrow floorplan check, a later step of the same make, then
  built the narrow's floorplan, grid and placement with the base's chains in
  place, and passed. The run was stopped at 00:31 during the base's route.
- At 00:31 on commit 2468c64, which makes the narrow build wait for the
  base's chains. make kept every stage that stood (the partitions, the base
  to its tree, the narrow to its placement) and started the base's route
  again from its tree. Every figure below is of this second start.

Commit 8cae7d0, before the run, makes ``make signoff`` write the narrow
revision's hand-off views and hold both revisions' views to flat timing.

Stages
------

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Time
     - Result
   * - slice: floorplan, grid, placement, tree
     - 5, 22, 120, 94 s
     - placed 46.10%, tree setup +10.9 ps at SS
   * - slice: route, ECO, finish
     - 1,517, 37, 21 s
     - routed +26.2 ps at SS, ECO +14.1 ps, hold +4.7 ps at FF, 0 overflows
   * - front end: floorplan, grid, placement, tree
     - 6, 25, 95, 106 s
     - placed 52.41%, tree setup -20.7 ps at SS
   * - front end: route, ECO, finish
     - 1,405, 841, 25 s
     - routed -13.4 ps at SS, after the ECO +3.5 ps, hold +6.6 ps at FF
   * - tile: floorplan, grid, placement, tree
     - 5, 63, 180, 297 s
     - placed 74.46%, 0 overflows; tree setup +5.4 ps at SS, hold +9.2 ps
       at FF, registers at 292.2 to 583.9 ps
   * - tile: route
     - 3,274 s
     - 0 overflows; setup -129.7 ps at SS (TNS -3.91 ns), hold +3.4 ps at
       FF, 0 router markers
   * - tile: ECO
     - about 6,500 s
     - the same path steps as route_tile_17 (5 cells on their lines,
       ``u_label.count[1]_reg`` 3 steps earlier); setup -29.9 ps at SS,
       hold +8.0 ps at FF; **2 router markers** after its last pass
   * - narrow: tree (floorplan to placement built by the first start)
     - 304 s
     - tree setup +6.0 ps at SS, hold +9.3 ps at FF
   * - narrow: route
     - 5,280 s
     - 3 overflows; setup -209.6 ps at SS, hold +0.3 ps at FF, 1 marker
   * - narrow: ECO and finish
     - 3,304 s and 61 s
     - the same path steps as route_tile_17 (11 cells, 8 registers); setup
       -55.2 ps at SS, hold +4.8 ps at FF; **2 router markers** after its
       last pass

The slices and the front end came out as in release_02 to the last figure.
The tile did not come out as in route_tile_16 and route_tile_17, whose
stages ran from the same tree: route_tile_16's route gave TNS -3.915 ns and
hold +3.0 ps at FF where this one gives -3.912 ns and +3.4 ps (narrow:
-42.09 and -41.88 ns). The route stage's inputs differ from route_tile_16's
only in comments, so the route is not repeatable to the bit at a fixed thread
count here; why was not traced. The ECOs' path steps chose the same cells and
registers, but their last passes differ. Each ends with two router markers
at ``u_slice0``'s west edge (x 11.9 to 12.0 um), where route_tile_17's ended
with none::

    base    Metal Spacing  eco_slew_net_34 and inst:u_slice0, M6, (11.947, 213.760) and (11.947, 220.480)
    narrow  Metal Spacing  net15514 and inst:u_slice0, M4, (11.939, 227.376)

``eco_slew_net_34`` is the net that the last pass buffers for slew.

Sign-off
--------

``make signoff`` ended at 04:29 on ``13 passed, 4 failed``:

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - ``gemv_slice``, ``gemv_front``
     - SIGNOFF PASS, 27 passed each (lock, frozen, antenna, rebuilt, levels,
       goals and faults not applicable); setup at SS +31.2 and +10.3 ps,
       hold at FF +4.7 and +6.7 ps. The partitions' flow figures are release_02's to
       the last digit; release_02's record gives sign-off setup of +14.8 and
       +2.3 ps, and the difference was not traced
   * - ``gemv_tile``
     - SIGNOFF FAIL, 26 passed; failed: routing (one M6 spacing marker,
       ``eco_slew_net_34`` against ``u_slice0`` at 11.973, 220.496 um); open:
       slack (setup at SS), record. drc and lvs pass.
   * - ``gemv_tile_narrow``
     - SIGNOFF FAIL, 27 passed; failed: routing (one M4 spacing marker,
       ``net15514`` against ``u_slice0`` at 11.970, 227.388 um); open: slack
       (setup at SS), record. drc and lvs pass.
   * - ``flat-timing``
     - FAIL, 135 passed and 3 failed: setup -85.3 ps and insertion 604.6 ps
       at SS (func and shift); every view item passes
   * - ``narrow-flat-timing``
     - FAIL, 135 passed and 3 failed: setup -129.8 ps and insertion 605.3 ps
       at SS (func and shift); every view item passes
   * - scan of each level and of the narrow tile, slvt-share, reset-x,
       floorplan, ir-sum, narrow-build, narrow-pins, narrow-floorplan
     - pass

The base tile's misses, as sign-off gives them::

    fail rules/Metal_Spacing/M6: 1 in .../gemv_tile/routing/violations.txt: eco_slew_net_34 and inst:u_slice0 at 11.973 220.496 um
    fail setup/func/SS: -0.031737 ns (at least 0), act_data[220] to front_act[220]_reg/D; 76 of 17488 endpoints miss, by 0.6915 ns in all

At TT and FF the base passes setup by 118.3 and 189.2 ps; hold passes at
every corner (+8.0 ps at FF). The narrow misses setup at SS by 55.2 ps
(167 endpoints, 3.31 ns in all; route_tile_17: 168 and 3.38 ns), on the
adder tree's path of route_tile_17, passes at TT and FF by 111.7 and
197.6 ps, and holds by +4.8 ps at FF (route_tile_17: +6.9 ps). Its static drop is 1.055% on VDD and 0.850%
on VSS, summed with the partitions 1.540% and 1.583%; its power at TT is
195.7 mW with the bench's activity, an estimate on typical-only SRAM views.
Flat timing gives setup -85.3 ps at SS at
``u_front/u_load.g_slice[1].pair_low[5]_reg/D``, insertion 604.6 ps, skew
95.1 ps at SS, and hold +4.7 ps at FF.

Figures side by side
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Stated before release_02
     - release_02
     - route_tile_17 (of record)
     - release_03
   * - Base setup at SS (sign-off)
     - -180.4 ps (126 endpoints)
     - -1,018.2 ps (1,067), TT and FF fail
     - -30.2 ps (71), TT and FF pass
     - -31.7 ps (76), TT and FF pass
   * - Base hold at FF
     - +2.0 ps
     - -2.4 ps, -8.5 ps flat
     - +8.4 ps, +4.7 ps flat
     - +8.0 ps, +4.7 ps flat
   * - Base routing, DRC, LVS
     - not stated
     - clean
     - clean
     - routing fails on one marker; drc and lvs clean
   * - Base flat setup, insertion and skew at SS
     - not stated, 625.7 ps, 101.4 ps
     - -1,018.2 ps, 628.8 ps, 119.7 ps
     - -86.2 ps, 604.7 ps, 95.2 ps
     - -85.3 ps, 604.6 ps, 95.1 ps
   * - Narrow setup at SS (sign-off)
     - -110.5 ps
     - -1,094.6 ps, TT and FF fail
     - -55.2 ps (168), TT and FF pass
     - -55.2 ps (167), TT and FF pass
   * - Narrow DRC, LVS
     - pass
     - fail
     - clean
     - routing fails on one marker; drc and lvs clean
   * - Narrow flat insertion, skew, hold
     - 620.2 ps, 96.4 ps, pass
     - 625.7 ps, 112.6 ps, -0.4 ps
     - 605.2 ps, 96.2 ps, +4.7 ps
     - 605.3 ps, 96.3 ps, +4.7 ps; setup -129.8 ps
   * - Narrow views against flat timing
     - not stated
     - not run
     - 5.4 ps (a folder of route_tile_16); 2.6 ps written again
     - 2.6 ps, a step of ``make signoff``

Views
-----

Before this run, ``make signoff`` wrote only the base revision's hand-off
views; the narrow build made the narrow's GDS and nothing more. The folder
``build/views/narrow/gemv_tile`` that route_tile_17's by-hand check read
(``--views build/gemv_tile_narrow``, whose Liberty files are the same) had
been written by ``make views`` at 18:38 UTC from route_tile_16's final
database, before route_tile_17's ECO. That is why the view's earliest clock
tree path at FF missed flat timing at ``pending_builds[1]_reg``, a register
that route_tile_17's ECO clocks three delay buffers earlier: the view came
from the layout in which it was not yet moved. Its GDS, netlist, parasitics,
LEF and mode constraints were of that layout too.

On route_tile_17's own final database, ``flow/views.tcl`` gives the earliest
paths at FF as 316.9 ps (rise) and 327.6 ps (fall), flat timing's figures.
The narrow's hand-off folder of route_tile_17 was written again by the same
scripts that ``make`` runs (``flow/views.tcl`` at SS, FF and TT, each in its
own session, ``flow/mode_sdc.tcl`` for each mode, and copies of the final
GDS, netlist and parasitics), by hand in that build, since a ``make`` there
would redo the ECO whose comments have since changed.

``tests/flat_timing.sh --views`` on route_tile_17, at SS, TT and FF (clock
tree path items, largest difference between view and flat timing)::

    narrow, folder of route_tile_16's final (before)   FAIL  view gemv_tile/clk/fall: min 333.0 against 327.6 ps at pending_builds[1]_reg/CLK (FF)
                                                        45 passed, 1 failed at FF
    narrow, folder written again (after)                12 view items pass, largest difference 2.6 ps
                                                        135 passed, 3 failed (setup and insertion at SS)
    base                                                12 view items pass, largest difference 2.6 ps
                                                        135 passed, 3 failed (setup and insertion at SS)

The base's views were written by ``make signoff`` before the change too, so
its check passed before and after; only a folder left from an earlier
layout fails it, as the narrow's did.

Since commit 8cae7d0 the narrow build of ``make signoff`` also makes
``views-narrow``, and both flat-timing steps run at SS, TT and FF with
``--views`` on the hand-off folders (``build/views/base``,
``build/views/narrow``). In this run the base's step gave 135 passed and
3 failed, the SS setup and insertion misses, with every view item within
2.6 ps. The narrow's step, on the folder that the narrow build now writes,
gave the same: 135 passed and 3 failed, the SS setup and insertion misses,
with all 12 view items within 2.6 ps.

``signoff/pending`` lists the two routing markers as rows of their own,
and gives release_03's figures beside route_tile_17's in the other rows.

Which layout is of record
-------------------------

The requirements let a target that resists well-founded attempts stand with
its best figure, the release going on from the best routed database.
release_03's base fails sign-off's routing check on one marker that
route_tile_17's does not have, and misses setup at SS by 1.5 ps more over 5
more endpoints; its flat figures are within 1 ps of route_tile_17's. So
route_tile_17 (runs/route_tile_17.rst) stays the layout of record, and the
figures of README, ``signoff/pending`` and the integration notes stay
route_tile_17's. The narrow is the same case: one routing marker that
route_tile_17's narrow does not have, setup at SS equal to 0.1 ps, hold at
FF 2.1 ps lower.

A clean ``make signoff`` therefore does not yet give the figures of record:
the ECO's last pass must leave no router marker at ``u_slice0``'s west edge
whatever the small differences of the route before it. That is the next
change to the tile's flow, with another release run after it.

Not run
-------

- ``--release`` and ``--record`` on either tile revision, which miss setup.
- A repair of the two router markers, which would be a change of the ECO's
  last pass and a layout of its own.

The base tile's picture, from its final database, is runs/release_03.png,
and the narrow revision's runs/release_03_narrow.png.

.. image:: release_03.png
   :width: 100%

.. image:: release_03_narrow.png
   :width: 100%
