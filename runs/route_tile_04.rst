Tile route stage on the tree of cts_tile_07 (stopped in global route)
=====================================================================

The route stage was started on the tree of cts_tile_07 (the trial build at 6
threads), to judge the tile at global route. Its global route did not finish
and was stopped after 100 minutes.

Global route
------------

The router found the tree's nets as clock nets and routed them ahead of the
rest::

    [INFO GRT-0019] Found 1718 clock nets.
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_spine_middle_west_0
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_spine_west_0

Each round ran its 30 extra iterations without removing the overflow, then
dropped the double width and spacing of one spine net and began again. The
first round took 30 minutes and the later ones longer, and the third was at
its ninth iteration when the run was stopped, so no congestion report, no
timing on global routes and no picture were written. The placement picture of
the same tile is cts_tile_07.png. The double-width rule has been on the
trunk's and the spine's 259 nets since cts_tile_04, and no tile global route
has finished since then (cts_tile_05's was lost with its machine and
cts_tile_06's did not finish). The route stage of the tile did not reach detailed routing.

Global route without the rule
-----------------------------

To see whether the rule caused it, the same tree was routed globally in a
session of its own with the rule taken off all 259 nets, the route stage's
layers and layer adjustments (M2 0.5, M3 0.3, M4 to M7 0.15) and 30 extra
iterations. That session read no SDC, so the tree's nets were routed with the
rest rather than ahead of them. It finished after 43 minutes with 1,425
overflows::

    M2              609051        210054           34.49%             3 /  0 / 425
    M3             1085864        278363           25.64%             0 /  2 / 308
    M4             1011116        298970           29.57%             3 /  0 / 459
    M5              970157        161860           16.68%             1 /  1 / 106
    M6              641745        105157           16.39%             3 /  0 / 126
    M7              631002         27658            4.38%             0 /  1 /  1
    Total          4948935       1082062           21.86%            10 /  4 / 1425

The rule is therefore not the whole cause. Of the 1,263 congested cells in
its report, counted in 20 um squares, 532 lie at x 120 to 140 um and y 100 to
160 um, where the middle channel meets the west vertical channel beside the
front end's activation pins (y 112 to 149 um), 127 at x 240 to 260 um beside
its forward pins, and 228 in the west strip at x 0 to 40 um where the middle
channel begins. Both are the 256-bit activation path (west ports, the top's
skid stage, the front end's west pins) and its forward path to the east
edge, which cross the table buses of the 12 um vertical channels there. Placement's own estimate, with 0.25 on every layer,
read 48 (cts_tile_07), so the route stage's tighter M2 and M3 adjustments
and the routed tree's demand take the rest.

Next
----

The activation and forward paths need their own place: their skid stages
placed beside the front end's pins rather than along the middle channel, the
channel's bus widths checked against its tracks on M2 to M6, and the
double-width rule kept only on M6 and M7, where the channels have room. No
detailed route or sign-off of the tile was run on the current partitions.
