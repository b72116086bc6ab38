release_04: a clean release run with the ECO's marker rounds
============================================================

``make signoff`` built all three levels and both revisions of the tile from
RTL in a clean clone of main, with ``build/`` linked to an empty folder under
/var/cache, on a 15-core machine::

    make -j4 THREADS=5 SIGNOFF_THREADS_gemv_slice=3 SIGNOFF_THREADS_gemv_front=3 \
      SIGNOFF_THREADS_gemv_tile=6 SIGNOFF_THREADS_gemv_tile_narrow=6 signoff

The tile's detailed router runs at 7 threads in every build. The run is of
commits a004ce6 to 94808b5, and went as follows (times UTC):

- 05:08, commit a004ce6: the make started in the empty build.
- 06:57: the clone was moved to 2c14d6a, which changes
  ``flow/gemv_tile/eco_markers.tcl`` alone, an input of the tile's two ECO
  stages and of no other stage. Neither ECO stage had started, so both ran
  on 2c14d6a, as their digests show.
- 07:31: the kernel's out-of-memory killer stopped the base tile's detailed
  route in its first rounds. Two trials of the marker rounds on release_03's
  databases (13 to 14 GB each) ran beside the run at that time. The make then
  waited for the narrow build, which a step of its own runs, and stopped.
- 07:32: ``make -j2 THREADS=5 gds`` in the same folder built the base tile
  again from its tree (route, ECO, finish), beside the narrow build, and
  ended at 09:17. make kept every stage that stood.
- 09:21: the base's sign-off steps, by ``make`` with ``-o`` on the steps that
  had already run in this folder (``signoff-start``, the partitions' runs and
  scan shifts), so that the step folder and the narrow build's step were
  kept. The clone was at ad2f8f6, which removes the base's routing row from
  ``signoff/pending``.
- 10:29: the narrow's sign-off steps, the same way (``-o`` on the base's and
  the partitions' steps and on the narrow build), at 94808b5, which removes
  the narrow's routing row.
- 11:08: the summary line of ``make signoff``, by ``make`` with ``-o`` on
  every step, which reads the steps' verdicts and runs none.

Between a004ce6 and 94808b5 only ``flow/gemv_tile/eco_markers.tcl`` and
``signoff/pending`` changed.

The ECO's marker rounds
-----------------------

In release_03 each revision's ECO ended with router markers at
``u_slice0``'s west edge. Read on release_03's ECO databases, each is a via
on the vertical track nearest that edge whose landing on the horizontal
layer reaches within the 72 nm wide-metal spacing of the partition's
obstruction:

- base: VIA67 of ``eco_slew_net_34`` on the M7 track at x 11.920 um, its M6
  landing ending at 11.947 um, 53 nm from the edge at 12.000 um;
- narrow: VIA45 of ``net15514`` on the M5 track at 11.916 um, its M4 landing
  ending at 11.939 um, 61 nm from it.

The wire on such a track is 64 to 72 nm from the edge and legal, so the
router keeps the track, and its window rounds left both markers for over 60
rounds. Since 2c14d6a, when a router run of the tile's ECO ends with markers
that name a signal net, up to two rounds follow: the tracks of the marker's
neighbouring layers that lie within 0.1 um of the partition's nearest edge
are blocked along the whole edge, each by an obstruction of a wire's
footprint; the nets that the markers name, and the nets that the router's
checker finds against the new obstructions, lose their wires and are routed
again; the obstructions are removed after the last round.

Trials on release_03's ECO databases, each in a new session from the
written database:

- Routing ``eco_slew_net_34`` again without its wires left one M6 spacing
  marker after 57 rounds (the trial was stopped there).
- Blocking the tracks over a window of 10 um round the marker (the first
  form of the change, a004ce6 before 2c14d6a): the narrow's ``net15514``
  took its via to the first unblocked place on the same track, 5.7 um
  further north.
- Blocking the whole edge (2c14d6a): the trial found 2 more nets against the
  obstructions on the base and 10 on the narrow and routed them again. It
  was stopped by the out-of-memory incident above, with 1 and 4 router
  markers left after 5 rounds, so it decided nothing.

In the run the rounds acted as follows:

- Base: its ECO's route and its last pass each ended with no marker, so no
  round ran. Its route had left 6 markers (4 metal spacing, 1 short, 1
  end-of-line keep-out), which the ECO's route cleared. The clean routing of
  this run's base is therefore not the rounds' doing.
- Narrow: the ECO's route ended on one M6 spacing marker of ``net15511``
  against ``u_slice0``, and so did its last pass. Each time two rounds
  blocked the M5 tracks at 11.916 and 11.964 um and the M7 track at 11.920
  um along the whole west edge (136.704 to 241.464 um) and routed
  ``net15511`` again, and each time the marker stood:
  ``(11.947, 234.368) - (12.000, 234.400)`` on M6, the landing of a via on
  the blocked M7 track. The written database holds no wire of ``net15511``
  there: its wires in that part of the strip end at x 11.80 um (read from
  the ECO's database). A later router run in one session can report wires
  that the database does not hold (the ECO warns of it, FLW 109), and why
  the router saw this one was not traced. The rounds took about 70 minutes
  of the narrow ECO's 7,514 s.

Stages
------

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Time
     - Result
   * - slice: floorplan, grid, placement, tree
     - 6, 25, 249, 134 s
     - placed 46.10%, tree setup +10.9 ps at SS
   * - slice: route, ECO, finish
     - 2,318, 53, 26 s
     - routed +26.2 ps at SS, ECO +14.1 ps, hold +4.7 ps at FF, 0 overflows
   * - front end: floorplan, grid, placement, tree
     - 7, 31, 191, 157 s
     - placed 52.41%, tree setup -20.7 ps at SS
   * - front end: route, ECO, finish
     - 2,170, 1,312, 41 s
     - routed -13.4 ps at SS, after the ECO +3.5 ps, hold +6.6 ps at FF
   * - tile: floorplan, grid, placement, tree
     - 10, 113, 323, 406 s
     - placed 74.46%, 0 overflows; tree setup +5.4 ps at SS, hold +9.2 ps
       at FF, registers at 292.2 to 583.9 ps
   * - tile: route (second start)
     - 3,348 s
     - 0 overflows; setup -130.3 ps at SS (TNS -3.95 ns), hold +3.1 ps at
       FF, 6 router markers
   * - tile: ECO and finish
     - 2,875 and 54 s
     - setup -29.3 ps at SS (TNS -625.2 ps), hold +8.4 ps at FF, 184 cells
       added; **0 router markers**
   * - narrow: floorplan, grid, placement, tree
     - 49, 108, 28, 467 s
     - tree setup +6.0 ps at SS, hold +9.3 ps at FF
   * - narrow: route
     - 5,892 s
     - 3 overflows; setup -209.6 ps at SS (TNS -42.19 ns), hold -1.8 ps at
       FF, 1 router marker
   * - narrow: ECO and finish
     - 7,514 and 52 s
     - setup -55.2 ps at SS (TNS -3.43 ns), hold +8.6 ps at FF, 128 cells
       added; the router's report ends on 1 marker (above)

The partitions came out as in release_02 and release_03 to the last flow
figure. The tile did not come out as in release_03 from the same tree: its
route gave TNS -3.95 ns and 6 markers where release_03's gave -3.91 ns and
none, and the narrow's route hold -1.8 ps at FF where release_03's gave
+0.3 ps.

Sign-off
--------

The summary of ``make signoff`` (11:08) gave ``13 passed, 4 failed``:

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - ``gemv_slice``, ``gemv_front`` (first start)
     - SIGNOFF PASS, 27 passed each (lock, frozen, antenna, rebuilt, levels,
       goals and faults not applicable); setup at SS +14.8 and +2.3 ps, hold
       at FF +4.7 and +6.7 ps, release_02's sign-off figures. release_03's
       runs of the same layouts gave setup +31.2 and +10.3 ps, and the
       difference was not traced
   * - ``gemv_tile``
     - SIGNOFF OPEN, 27 passed; open: slack (setup at SS), record. routing
       (648 s), drc (1,866 s) and lvs pass
   * - ``gemv_tile_narrow``
     - SIGNOFF OPEN, 28 passed; open: slack (setup at SS), record. routing
       (596 s), drc (1,898 s) and lvs pass
   * - ``flat-timing``
     - FAIL, 135 passed and 3 failed: setup -86.2 ps and insertion 604.6 ps
       at SS (func and shift); every view item passes, within 2.6 ps
   * - ``narrow-flat-timing``
     - FAIL, 135 passed and 3 failed: setup -128.4 ps and insertion 605.2 ps
       at SS (func and shift); every view item passes, within 2.6 ps
   * - scan of each level and of the narrow tile, slvt-share, reset-x,
       floorplan, ir-sum, narrow-build, narrow-pins, narrow-floorplan
     - pass

The tiles' misses, as sign-off gives them::

    gemv_tile         fail setup/func/SS: -0.030951 ns (at least 0), act_data[220] to front_act[220]_reg/D; 75 of 17488 endpoints miss, by 0.6817 ns in all
    gemv_tile_narrow  fail setup/func/SS: -0.055211 ns (at least 0), u_adder_tree.operand[85]_reg/QN to u_adder_tree.u_add23.significand_1[21]_reg/D; 168 of 17489 endpoints miss, by 3.339 ns in all

Both are the paths of route_tile_17, under their rows of
``signoff/pending``. The base passes setup at TT and FF by 118.8 and
189.9 ps and holds by +8.4 ps at FF; the narrow by 111.7 and 196.4 ps, and
+8.6 ps. Flat timing gives the base setup -86.2 ps at SS at
``u_front/u_load.g_slice[1].pair_low[5]_reg/D``, insertion 604.6 ps, skew
95.3 ps at SS and hold +4.7 ps at FF; the narrow -128.4 ps at
``u_slice2/tb_ready_reg/D``, insertion 605.2 ps, skew 96.2 ps and hold
+4.7 ps.

With ``tools/router_check.tcl`` (the router's own checker) on the west strip
of the narrow's final database (x 0 to 30 um, y 120 to 257.52 um), no
marker lies within 0.1 um of ``u_slice0``'s edge; sign-off's routing check
passes on the whole tile.

Figures side by side
--------------------

The table of the issue this run answers, with route_tile_17 (the layout
of record) and the two clean release runs after it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stated before release_02
     - release_02
     - route_tile_17 (of record)
     - release_03
     - release_04
   * - Base setup at SS (sign-off)
     - -180.4 ps (126 endpoints)
     - -1,018.2 ps (1,067), TT and FF fail
     - -30.2 ps (71), TT and FF pass
     - -31.7 ps (76), TT and FF pass
     - -31.0 ps (75), TT +118.8 ps, FF +189.9 ps
   * - Base hold at FF
     - +2.0 ps
     - -2.4 ps, -8.5 ps flat
     - +8.4 ps, +4.7 ps flat
     - +8.0 ps, +4.7 ps flat
     - +8.4 ps, +4.7 ps flat
   * - Base slews and loads at sign-off
     - one pin at 327.2 ps
     - 42 pins, 4 loads
     - pass
     - pass
     - pass
   * - Base routing, DRC, LVS
     - not stated
     - clean
     - clean
     - routing fails on one marker; drc and lvs clean
     - clean
   * - Base flat setup, insertion and skew at SS
     - not stated, 625.7 ps, 101.4 ps
     - -1,018.2 ps, 628.8 ps, 119.7 ps
     - -86.2 ps, 604.7 ps, 95.2 ps
     - -85.3 ps, 604.6 ps, 95.1 ps
     - -86.2 ps, 604.6 ps, 95.3 ps
   * - Narrow setup at SS (sign-off)
     - -110.5 ps
     - -1,094.6 ps, TT and FF fail
     - -55.2 ps (168), TT and FF pass
     - -55.2 ps (167), TT and FF pass
     - -55.2 ps (168), TT +111.7 ps, FF +196.4 ps
   * - Narrow DRC, LVS
     - pass
     - fail
     - clean
     - routing fails on one marker; drc and lvs clean
     - clean
   * - Narrow flat insertion, skew, hold
     - 620.2 ps, 96.4 ps, pass
     - 625.7 ps, 112.6 ps, -0.4 ps
     - 605.2 ps, 96.2 ps, +4.7 ps
     - 605.3 ps, 96.3 ps, +4.7 ps; setup -129.8 ps
     - 605.2 ps, 96.2 ps, +4.7 ps; setup -128.4 ps
   * - Narrow hold at FF (sign-off)
     - not stated
     - not stated
     - +6.9 ps
     - +4.8 ps
     - +8.6 ps
   * - Views against flat timing, largest difference
     - not stated
     - not run
     - 2.6 ps (narrow written again)
     - 2.6 ps, both revisions
     - base 2.6 ps, narrow 2.6 ps

Which layout is of record
-------------------------

release_04 gives every row of the table above at or better than the
figures stated before release_02, in both revisions, and the narrow
revision's DRC and LVS clean, from a clean ``make signoff``. Against
route_tile_17 it is 0.8 ps worse on the base's setup at SS (-31.0 against
-30.2 ps, over 4 more endpoints), equal on the narrow's (-55.2 ps), equal on
the base's hold at FF and 1.7 ps better on the narrow's, and within 1 ps on
the flat figures. route_tile_17 therefore stays the layout of record, as the
best routed database, and README, ``signoff/pending`` and the integration
notes keep its figures; ``signoff/pending`` gives release_04's beside them.
Neither layout meets setup at SS, flat setup or flat insertion at SS; those
misses and their causes are rows of ``signoff/pending``.

Not run
-------

- ``--release`` and ``--record`` on either tile revision, which miss setup.
- A whole-edge trial of the marker rounds that ran to its end, and a trace
  of what the narrow's router saw at 11.947, 234.368 um.

The base tile's picture, from its final database, is runs/release_04.png,
and the narrow revision's runs/release_04_narrow.png.

.. image:: release_04.png
   :width: 100%

.. image:: release_04_narrow.png
   :width: 100%
