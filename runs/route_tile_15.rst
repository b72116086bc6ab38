route_tile_15: release logic at the channel's west end, spine stops at 60 um
============================================================================

Every setup class left on route_tile_14 ran through the west end of the
middle channel or the north-west corner, where the route stage's global
route overflowed (42) and detoured the nets. This run places the release
decision's registers together at the channel's west end, gives the spine
for the top's registers a stop every 60 um, and keeps the ECO's new cells
out of the north-west corner. Both revisions were built by make at 4
threads (router at 12) in a scratch build folder, with the partitions of
release_01 (front end) and route_slice_08 (slice) marked up to date
(``make -o``), from the RTL of freeze bc383e9.

Cause
-----

On route_tile_14 the release decision read ``u_release``'s registers at the
channel's west end, the label count by the front end (x 141 um) and the
weight skid's head state (x 62 to 72 um), so its logic stood at x 72 to 101
um in the channel, which the activation bus fills. The global route took
the enable of strip 2's release gates round through the west vertical
channel and the south strip (about 360 um for 187), and detoured strip 2's
far valid 3.5 times its pins' box. From route_tile_14's final database and
sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - Net (path)
     - Slack (ps)
     - Box (um)
     - Routed (um)
   * - ``g_strip[2].u_far.valid_reg`` to ``u_slice2/w_valid``
     - -128.4
     - 110.1
     - 380.5
   * - ``u_release.next_row[9]_reg`` to ``u_release.next_row[15]_reg``
     - -134.2
     - 125.9
     - 180.1
   * - ``u_release.mode[0]_reg`` to a weight skid gate enable
     - -152.5
     - 172.2
     - 229.6

Of 1,097 nets on failing paths, 62 were routed longer than 1.3 times their
box.

The result FIFO's registers, the latest of the flat insertion delay, hang
on the spine's second south stop. Its net also fed the west channel's line
120 um up and ran in jogs between M4 and M5 with about 40 vias through the
south strip, so that the stage read 99.4 ps at SS on the routed tile
against 59.1 ps at the tree stage::

    tree stage:  spine_south_2/Y (BUFx16f_ASAP7_75t_L)   59.1  1069.1
    routed:      spine_south_2/Y (BUFx16f_ASAP7_75t_L)   99.4  1101.6

The capture clock of ``u_result_fifo.entry[1104]_reg`` came 42.2 ps later
than the tree stage had set it (537.7 against 579.9 ps without derate).

Placement trials
----------------

Each trial was judged by the placement's global route and, where that
passed, by the route stage's global route and repairs (route.tcl up to its
detailed route, on the trial's tree). Strip 1's near stage started at x 40
um in every trial but two (x 60 um, and x 14 um on route_tile_14's
placement).

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement overflow
     - Route-stage overflow
     - Setup SS on global routes (ps)
   * - route_tile_14 (reference)
     - 0
     - 42
     - -990.2
   * - Cluster in the west strip south of the activation pins, skid from x 13.5 um
     - 1,318
     -
     -
   * - The same, skid from x 19.5 um
     - 824
     -
     -
   * - Cluster in the west strip at the activation pins
     - 1,935
     -
     -
   * - Cluster at the channel's west end, skid from x 19.5 um, spine at 120 um
     - 0
     - 26 (north-west corner)
     - -1,212.5
   * - The same, skid from x 21.0 um
     - 6
     - 72
     -
   * - The same, strip 1's near stage from x 60 um
     - 0
     - 203 (171 on one net over the front end)
     -
   * - West slices' fields next to the activation, east slices' at the corners
     - 16,964
     -
     -
   * - Cluster with the label queue, skid from x 22.5 or 25.0 um
     - 2,667 / 17,806
     -
     -
   * - Cluster at the channel's west end, spine at 60 um (this run)
     - 0
     - 0
     - -308.9
   * - route_tile_14's placement stage with route_slice_08's slice, spine at 60 um
     - 3
     - 137
     - -593.5

With the spine at 120 um the cluster's registers shared a leaf with
registers 104 um along the channel, whose global route took the clock 827
ps late (hold -810.0 ps at SS on global routes). At 60 um the middle line
has a stop beside the cluster and its leaf stays within 4 um.

Tree stage
----------

The tree stage of this run (flow of commit fdb19ef less its later comment
edits and anchor checks) read, on placement parasitics with the partitions'
views:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup (ps)
     - Hold (ps)
   * - SS func / shift
     - +3.3 / +288.6
     - +17.2 / +32.2
   * - TT func / shift
     - +136.9 / +495.2
     - +13.5 / +16.9
   * - FF func / shift
     - +209.5 / +609.4
     - +3.4 / +8.6

The spine has 36 stops and 105 gate copies (at 120 um, 21 and 81), and the latest
register reads 583.9 ps at SS against 581.6 ps at 120 um. The top's latest
register is bound by the partitions' latest (578.8 ps), not by the tap
trim's 565 ps aim.

Route
-----

``make`` took both revisions through the route stage (router at 12 threads,
the two runs side by side)::

    Total          5199540        978535           18.82%             0 /  0 /  0
    6_route gemv_tile took 3471 s
    routed: setup SS -351.0 / -136830.3 ps, FF 128.4 ps, hold SS -3.0 FF -11.6 ps, register latency SS 309.7 to 604.3 ps, overflow 0, drc 0, cells 42234
    routed: setup SS -437.0 / -77866.6 ps, FF 153.1 ps, hold SS 7.6 FF -8.1 ps, register latency SS 309.2 to 608.4 ps, overflow 3, drc 1, cells 41710

The second line is the narrow revision, whose 3 overflows lie in one gcell
at the north-west corner (x 12.0 um, y 244.5 um).

.. list-table::
   :header-rows: 1

   * - Routed, before the ECO
     - route_tile_14
     - route_tile_15
     - narrow_07
     - route_tile_15, narrow
   * - Global route overflows
     - 42
     - 0
     - 43
     - 3
   * - Setup at SS on global routes (ps)
     - -990.2
     - -308.9
     -
     - -485.3
   * - Setup at SS, routed (ps)
     - -802.1
     - -351.0
     - -312.6
     - -437.0
   * - Hold at FF, routed (ps)
     - -43.2
     - -11.6
     - -31.9
     - -8.1
   * - Latest register at SS (ps)
     - 627.1
     - 604.3
     -
     - 608.4
   * - Router markers
     - 51
     - 0
     - 27
     - 1

Every one of the 20 worst routed paths of the base now starts at
``u_label.count``. The release stages' enables read -305.1 ps at worst, and
neither ``u_release.next_row`` nor strip 2's far valid is among them. The
count's own path shows the cause: the decision logic that it feeds still
stands at x 52 to 97 um in the channel, between the cluster and the label
queue's registers by the front end, and the route took the count's net from
the cluster down the west strip, along the south strip and up the west
vertical channel to that logic (buffers at x 9.7, y 27.0 um and x 140.6,
y 49.7 um), for a 50 um span. Those buffers follow the global route, so each
routed net stays near its box: of the 462 nets on failing paths, 25 run
longer than 1.3 times their box (route_tile_14 after its ECO: 62 of 1,097).
Anchoring the label queue with the cluster as well overflowed the placement
(trial table above).

The latest register at SS came 20.4 ps later than the tree stage set it,
against 45.5 ps on route_tile_14.

ECO
---

The ECO took setup the wrong way on both revisions::

    eco: hold FF -19.0 -> -3.0 ps, SS -3.0 -> 23.6 ps, setup SS -351.0 -> -967.2 ps (TNS -48301.3), FF 128.4 -> -447.1 ps, cells added 496, drc 3
    eco: hold FF -15.2 -> 2.5 ps, SS 7.6 -> 16.8 ps, setup SS -437.0 -> -1258.0 ps (TNS -29353.5), FF 153.1 -> -800.3 ps, cells added 463, drc 1

The first line is the base with the route stage's margins on the ECO's
electrical repair, the second the narrow without them. The setup repair
reached -142.3 ps (base) and -91.4 ps (narrow) on its estimates, 650 and 475
routed cells were resized, and 1,534 and 1,273 nets lost their wires. Routed again
through the west end of the middle channel, where every track is taken, the
new nets went round it: on the narrow the net from the decision logic to a
rebuffer read 110.2 fF and 871.8 ps of wire, and
``g_strip[0].u_release_stage.u_data_gate.u_icg_stop1/ENA`` missed by
1,258.0 ps. The base's ECO without the margins was stopped in its router's
49th round with 4 markers left.

The keep-out bands at the north-west corner stood in both ECOs (FLW 105),
and their router left 3 and 1 markers against 31 on route_tile_14, but this
placement reached the ECO with none there, so the run does not separate the
two.

Neither revision went through finish to sign-off or flat timing: with setup
at -967.2 and -1,258.0 ps after the ECO, the run is worse than route_tile_14
(-180.4 ps after its ECO, signoff_10) on the figure that decides.

Outcome
-------

The placement and the spine stops cleared both junctions on the route
stage's global route and took 451 ps off the routed setup miss before the
ECO, and the routed clock came 25 ps closer to the tree stage. The tile's
ECO, which mends setup by rerouting on a routed database, cannot use that
on this placement. Main's flow stays that of route_tile_14. The next step is
to repair setup on the route stage's global routes, as the partitions do
(``route_grt_repair``), now that they have no overflows to hand the router,
so that the detailed router routes the repaired netlist once (a first run
below routed at -158.6 ps), to bring the label queue's enable logic beside
the cluster, and to limit the ECO to hold and slews.

.. list-table::
   :header-rows: 1

   * - Setup at SS by class (ps)
     - route_tile_14 routed
     - route_tile_14 after ECO (signoff_10)
     - route_tile_15 routed
   * - Release stages' and weight skid's gate enables
     - -802.1
     - -180.4
     - -305.1
   * - ``u_release.next_row`` (release logic)
     - -322.2
     - -134.2
     - not among the 20 worst (above -263.2)
   * - Strip 2's far valid into ``u_slice2``
     - -180.8
     - -128.4
     - not among the 20 worst
   * - ``u_label.count`` to its own next state
     - not among the 20 worst
     - not among the worst classes
     - -351.0

Setup repair on global routes
-----------------------------

The same tree was taken through the route stage once more, in a scratch
folder, with the tile's repair on global routes switched on
(``route_grt_repair 1``, otherwise the flow of commit fdb19ef), so that
setup and hold are repaired before the detailed route and the router
routes the repaired netlist once::

    [INFO RSZ-0051] Resized 420 instances: 125 up, 0 up match, 0 down, 295 VT
    [INFO RSZ-0032] Inserted 28 hold buffers.
    6_route gemv_tile took 2800 s
    routed: setup SS -158.6 / -30254.9 ps, FF 173.2 ps, hold SS 12.5 FF -20.2 ps, register latency SS 309.8 to 603.7 ps, overflow 0, drc 1, cells 43343

Setup at SS on the routed tile, before any ECO, is 21.8 ps better than
route_tile_14 after its ECO (-180.4 ps in signoff_10), and every one of the
20 worst paths still starts at ``u_label.count`` (weight skid gate enables).
Hold at FF is 20.2 ps short. An ECO with hold and electrical repair only
(``eco_setup_repair 0``) mended hold but left the router with markers::

    eco: hold FF -27.7 -> 5.8 ps, SS 12.5 -> 12.1 ps, setup SS -158.6 -> -158.6 ps (TNS -29484.4), FF 173.2 -> 173.1 ps, cells added 131, drc 218

It changed 247 nets (116 rerouted), and its router stopped after 64 rounds
with 218 markers, 149 of them shorts: 101 at the north-west corner (x 0 to
20 um, y 220 to 257.5 um) and about 56 in the middle channel. So the corner
is not clear once hold cells are added there, the keep-out bands
notwithstanding.

Not run: finish, sign-off, flat timing, scan and IR checks on route_tile_15
(the ECO result did not warrant them), the route-stage global route with
the spine's west line at 120 um (stopped before it ended, to free the
router's threads), and a separate trial of the keep-out bands.

.. image:: route_tile_15.png
   :width: 100%
