Tile tree stage with bank-by-bank chains and delay cells, and its route stage
=============================================================================

The tile was placed and taken through its tree stage by make at 6 threads, on
the slice of route_slice_06 and the front end of route_front_04 (their files
marked as made with ``make -o``, so that neither was rebuilt). Placement is
that of cts_tile_07 on the front end's final views::

    placed: util 74.18% (target none) func wns -3.5 tns -3.5, ... hold 20.4 ps, overflow 43, cells 36007

Hold buffers by class
---------------------

The tree stage of cts_tile_07 left 6,755 hold buffers in the top, which
stood mostly in the west strip (3,300 at x 0 to 40 um) and in the channels.
Each was followed through its chain of buffers to the pin it feeds:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Class (cts_tile_07)
     - Buffers
   * - input bits: input buffers of the weight and activation ports
     - 1,886
   * - input bits: D pins of the weight and activation skid stages
     - 1,383
   * - scan links into the result FIFO's banks
     - 1,424
   * - other scan links (weight stages, skid stages, adder tree, labels)
     - 1,400
   * - functional paths and the rest
     - 662

As in the slice (route_slice_04 to route_slice_05), the tile's chains now run
bank by bank, each clock gate's flops together, banks west to east, and hold
is repaired with the HB delay cells first (``flow/gemv_tile/cts_steps.tcl``;
the tile's branch of ``flow/scan_stitch.tcl``).

Tree stage
----------

::

    clock spine: 21 stops, 17 taps with 218 delay buffers to the latest at 480.1 ps, 44 gate copies
    clock balance: 101 of 141 branches delayed by 313 buffers toward 642.1 ps (SS)
    [INFO RSZ-0032] Inserted 1904 hold buffers.
    [INFO RSZ-0032] Inserted 23 hold buffers.
    cts: setup SS -97.3 / -2642.8 ps, FF 78.2 ps, hold SS 10.7 FF 9.2 ps, register latency SS 389.6 to 666.9 ps, cells 39865

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (placement parasitics)
     - cts_tile_07
     - this run
   * - hold buffers in the tree stage
     - 6,755
     - 1,927
   * - cells of the top
     - 44,878
     - 39,865
   * - hold at FF
     - -19.9 ps
     - +9.2 ps
   * - setup at SS (worst / total)
     - -109.9 / -1,421.2 ps
     - -97.3 / -2,642.8 ps
   * - register latency at SS
     - 405.7 to 681.8 ps
     - 389.6 to 666.9 ps

Setup still misses at the clock-gate enables. The worst path launches from
``head[793]_reg`` at 713.3 ps, runs 350 ps through logic and then about 300 ps
through a chain of placement and rebuffer stages across the tile (slews of 79
to 114 ps), to ``g_strip[1].u_near.u_data_gate.u_icg_stop1/ENA``, whose clock
pin is at 487.4 ps; the gate's setup is 73.7 ps. The total grew because the
delay cells hold more paths near the edge; the next misses are
``u_label.index[2]_reg`` to ``result_data[54]_reg`` (-76.3 ps) and the
activation inputs (-57.4 ps at ``act_data[245]``).

Global route of the tree, by layer adjustment
---------------------------------------------

To find the layer adjustments, the tree of cts_tile_07 was routed globally in
sessions of its own (no SDC, so the tree's nets were routed with the rest;
the trunk's rule taken off, 30 extra iterations, 3 threads):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Adjustments (M2, M3, M4 to M7)
     - Overflow
     - Where
   * - 0.5, 0.3, 0.15 (the partitions' set; route_tile_04)
     - 1,425
     - middle channel's ends and the west strip
   * - 0.25 on every layer
     - 148
     - 93 of 120 congested cells at the west junction
   * - 0.35, 0.25, 0.15
     - 74
     - 65 of 66 congested cells at the west junction

The tile's route stage now takes 0.35, 0.25 and 0.15, and may start the
detailed router on up to 100 overflows (``flow/gemv_tile/route_steps.tcl``).

Route stage
-----------

With the trunk's double-width rule on M6 and M7 only, the router again ended
its first 30 rounds with overflow and began again after dropping the rule
from one net::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_spine_middle_east_0

The installed router restarts its overflow rounds after each such drop, and
has no bound on the restarts, so the run was stopped and the rule taken off
the trunk altogether. The tree stage, run again without it, gave the same
figures as above. The route stage then routed globally in 35.5 minutes, with
the tree's nets first::

    M2              771972        246232           31.90%             2 /  0 / 43
    M3             1179523        272815           23.13%             0 /  1 /  8
    M4             1011116        283337           28.02%             3 /  0 / 66
    M5              970157        158159           16.30%             0 /  1 /  3
    M6              641745        104938           16.35%             2 /  0 / 15
    M7              631002         30389            4.82%             0 /  0 /  0
    Total          5205515       1095870           21.05%             7 /  2 / 135

Of its 100 congested cells, 81 lie at the west junction (x 120 to 140 um,
y 120 to 140 um) and 17 at the east one (x 240 to 260 um), where the
activation and forward buses cross the vertical channels beside the adder
tree's logic. 135 is over the bound of 100, so this route stage could not
have reached the detailed router. The slew and load repair that follows on
global routes (``repair_design``) then ran 55 minutes without finishing, and
the stage was stopped. On the blocked placement below the same repair took
18 minutes (route_tile_06).

Bus junctions
-------------

The junction cells were counted on the tree of cts_tile_07: of the cells at
x 115 to 152 um and y 100 to 165 um, 2,466 are unnamed logic and 212 the adder
tree's registers, beside 224 placement buffers and the activation bus's
stages. Placement now keeps every cell out of the last 24 um of the middle
channel on both sides and out of the crossing of each vertical channel
(``flow/gemv_tile/place_steps.tcl``, blocks 115.5 to 151.5 um and 239.1 to
275.1 um at y 124.7 to 136.7 um). It was first placed in a trial build at 6
threads::

    placed: util 74.20% (target none) func wns 1.0 tns 0.0, ... hold 20.1 ps, overflow 0, cells 36369
    clock spine: 21 stops, 16 taps with 207 delay buffers to the latest at 478.7 ps, 52 gate copies
    clock balance: 131 of 148 branches delayed by 465 buffers toward 660.8 ps (SS)
    cts: setup SS -116.7 / -3247.9 ps, FF 77.8 ps, hold SS 10.7 FF 9.2 ps, register latency SS 422.4 to 728.5 ps, cells 40976

Its tree, routed globally with the route stage's adjustments and no rule
(no SDC), ended with no overflow::

    Total          5205442       1042769           20.03%             0 /  0 /  0

The junction blocks make the tile routable on global routes, and cost the
tree: eight more gate copies, a balance target 18.7 ps later and 61.6 ps more
at the latest register. The route stage on this placement is runs/route_tile_06.
