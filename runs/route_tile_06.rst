Tile route stage on the blocked bus junctions
=============================================

The tile was built by make at 6 threads with the placement blocks at the bus
junctions (``flow/gemv_tile/place_steps.tcl``), the trunk at the default
rule, and the route stage's own layer adjustments, on the slice of
route_slice_06 and the front end of route_front_04 (marked as made with
``make -o``). It ran in a build folder of its own, from a checkout whose flow
files equal those of the commit that adds the blocks.

Placement and tree stage
------------------------

::

    junction: cells kept out of 115.5 124.7 to 151.5 136.7 um
    junction: cells kept out of 239.1 124.7 to 275.1 136.7 um
    placed: util 74.20% (target none) func wns 1.0 tns 0.0, ... hold 20.1 ps, overflow 0, cells 36369
    clock spine: 21 stops, 16 taps with 207 delay buffers to the latest at 478.7 ps, 52 gate copies
    clock balance: 131 of 148 branches delayed by 465 buffers toward 660.8 ps (SS)
    [INFO RSZ-0032] Inserted 2419 hold buffers.
    cts: setup SS -116.7 / -3247.9 ps, FF 77.8 ps, hold SS 10.7 FF 9.2 ps, register latency SS 422.4 to 728.5 ps, cells 40976

The placement picture is route_tile_06_place.png (drawn smaller). The two
blocked boxes stand empty at the ends of the middle channel.

Global route
------------

Global routing took 23.7 minutes, with the tree's nets first, and ended with
no overflow::

    M2              771899        242619           31.43%             0 /  0 /  0
    M3             1179523        249104           21.12%             0 /  0 /  0
    M4             1011116        269617           26.67%             0 /  0 /  0
    M5              970157        150820           15.55%             0 /  0 /  0
    M6              641745        122690           19.12%             0 /  0 /  0
    M7              631002         39095            6.20%             0 /  0 /  0
    Total          5205442       1073945           20.63%             0 /  0 /  0

The slew and load repair on global routes found 636 slew and 14 load
misses and took 18 minutes::

    final |     +0.4% |     312 |    1278 |           604 |         0

Timing on global routes is far from met:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (global-route parasitics)
     - Value
     - Where
   * - setup at SS
     - -628.5 ps
     - ``u_adder_tree.operand[106]_reg`` to ``u_add23.addend_1[5]_reg``
   * - hold at FF
     - -121.4 ps
     - ``u_front`` to ``u_fwd_skid.spare_data[202]_reg``
   * - hold at SS
     - -82.3 ps
     -
   * - register latency at SS
     - 603.3 to 928.8 ps
     - latest at ``u_adder_tree.u_add01.exponent_2[5]_reg``
   * - slews over 320 ps after the repair
     - 20 report lines, worst 1,047 ps
     - ``_37752_/C``

The adder tree is the cause of both the setup miss and the latest clock. Its
logic stood at the west junction before the blocks, and now lies farther from
the partials and from its own clock stop, so its registers take 928.8 ps on
global routes against 728.5 ps on placement parasitics. The hold miss at FF
is on the forward skid stage behind the front end's east pins, whose path from
the front end's output register is short.

Detailed route
--------------

The detailed router started at 12 threads on these global routes. Its
rounds left these markers::

    [INFO DRT-0199]   Number of violations = 16334.
    [INFO DRT-0199]   Number of violations = 1994.
    [INFO DRT-0199]   Number of violations = 1457.
    [INFO DRT-0199]   Number of violations = 96.

Its four rounds took 22.5, 37.9, 25.8 and 13.7 minutes (1 h 40 min), against
2 h 8 min for five rounds on the tile of signoff_02. The fifth round was at
72 markers when the hand-in came, so the tile still has no routed database,
GDS or sign-off run on the current partitions.

A smaller block
---------------

To see whether the crossings need blocking, a trial at 3 threads blocked only
the last 12 um of the middle channel on each side (x 127.5 to 139.5 um and
251.1 to 263.1 um) and left the crossings open::

    placed: util 74.20% (target none) func wns -4.3 tns -4.3, ... hold 20.3 ps, overflow 0, cells 36301
    cts: setup SS -74.6 / -1323.5 ps, FF 68.9 ps, hold SS 12.2 FF 9.6 ps, register latency SS 389.0 to 679.5 ps, cells 40451

Its tree, routed globally with the route stage's adjustments and no SDC,
ended with 21 overflows, where the full blocks gave none. The tree stage is
the best of the three placements (setup -74.6 ps against -97.3 and
-116.7 ps), since the adder tree keeps the crossings. Placement results
differ between thread counts, so this trial is not a like-for-like
comparison with the 6-thread runs.

Next
----

The blocks make the tile routable, and the adder tree then needs a place of
its own: its first-stage adders beside the two junctions, outside the blocks,
and its clock from the nearest stop, so that both the 628.5 ps setup miss and
the 928.8 ps register are read again at placement and on global routes before
the detailed router is started.
