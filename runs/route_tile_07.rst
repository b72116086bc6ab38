Tile with the adder tree anchored under the front end
=====================================================

Two placements of the tile were built by make at 6 threads side by side,
each in a build folder of its own, on the slice of route_slice_06 and the
front end of route_front_04 (marked as made with ``make -o``). Both fix the
adder tree's input and pair-sum registers in the south strip under the front
end during global placement (commit 2b7af53). They differ in the junction
blocks: the first keeps the 24 um blocks of route_tile_06, which also cover
the crossings of the vertical channels, and the second blocks only the last
12 um of the middle channel beside each vertical channel. The second is the
committed placement.

Cause
-----

On global routes route_tile_06 missed setup by 628.5 ps from
``u_adder_tree.operand[106]_reg`` to ``u_add23.addend_1[5]_reg``. Each
first-stage adder takes one partial from the west end of the middle channel
and one from the east end, and the front end lies between them over the
tile's whole height with no free layer below M7. The placer's estimate ran
straight across the front end (about 100 um), while the router went down a
vertical channel, through the south strip and up the other channel (about
330 um). The tree stage therefore read only -116.7 ps for the same
placement.

A region for the adder tree in the south strip made global placement diverge
in both placements, as the far weight stages' regions had in cts_tile_05::

    region adder_tree: 535 registers and 4891 gates, 671 of 1567 um2 (43%)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The registers are therefore fixed in place while global placement runs and
released after it::

    adder tree: 192 registers anchored in x 152.5 to 238.1 um, y 1.6 to 16.0 um

Placement and tree stage
------------------------

::

    placed: util 74.19% (target none) func wns -3.9 tns -69.7, ... hold 20.5 ps, overflow 0, cells 36198
    clock spine: 21 stops, 15 taps with 202 delay buffers to the latest at 478.7 ps, 63 gate copies
    clock balance: 124 of 160 branches delayed by 384 buffers toward 645.6 ps (SS)
    [INFO RSZ-0032] Inserted 1661 hold buffers.
    cts: setup SS -120.2 / -2725.9 ps, FF 124.9 ps, hold SS 14.3 FF 9.3 ps, register latency SS 405.4 to 693.5 ps, cells 39718

The adder tree's registers now lie in the south strip (operand registers at
x 153 to 237 um, the three adders between x 199 and 282 um, all below
y 19 um). The result FIFO moved west to x 98 to 178 um in the same strip.
The picture is route_tile_07_place.png.

Global route
------------

Both placements routed globally with no overflow, in 13.9 and 12.9 minutes.
The slew and load repair on global routes then inserted 1,018 and 890
buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (global routes, SS unless named)
     - route_tile_06
     - 24 um blocks, anchored
     - 12 um blocks, anchored
   * - tree stage setup
     - -116.7 ps
     - -95.4 ps
     - -120.2 ps
   * - tree stage latency
     - 422.4 to 728.5 ps
     - 422.1 to 757.8 ps
     - 405.4 to 693.5 ps
   * - setup
     - -628.5 ps (adder tree)
     - -356.6 ps (clock-gate enable)
     - -270.1 ps (activation input)
   * - hold at FF
     - -121.4 ps
     - -48.7 ps
     - -36.4 ps
   * - hold at SS
     - -82.3 ps
     - -28.3 ps
     - +1.7 ps
   * - register latency
     - 603.3 to 928.8 ps
     - not read
     - 579.9 to 794.5 ps

The adder tree no longer appears among the setup misses of either
placement. The 12 um blocks are kept, since they are better on setup, hold
and latency.

What is left on global routes lies in the clock. The worst path of the kept
placement is an activation input into the front end's input register::

    u_result_fifo.entry[916]_reg/CLK      732.7   reference of the port budget
    act_data[131] (in)                   1185.0   input delay 450.0
    hold9959/Y (HB4xp67_ASAP7_75t_R)     1291.8   hold cell added at the tree stage
    wire11039/Y (BUFx12f_ASAP7_75t_R)    1672.0   three repeaters on global routes
    front_act[131]_reg/D                 1758.7
    front_act[131]_reg/CLK               1532.9   623.9 ps after the edge
    slack                                -270.1

The capture register's clock arrives 109 ps ahead of the register that the
port budget counts from, and its tap took 18 delay buffers (285 ps) to reach
the latest spine stop. The hold misses at FF are on the forward skid stage
behind the front end's east pins, whose clock comes late against the front
end's output registers, as in route_tile_06.

Detailed route
--------------

The router ran at 12 threads on the global routes of the kept placement.
Its seven rounds took 2 h 2 min and left these markers::

    [INFO DRT-0199]   Number of violations = 12544.
    [INFO DRT-0199]   Number of violations = 1803.
    [INFO DRT-0199]   Number of violations = 1093.
    [INFO DRT-0199]   Number of violations = 182.
    [INFO DRT-0199]   Number of violations = 57.
    [INFO DRT-0199]   Number of violations = 26.
    [INFO DRT-0199]   Number of violations = 10.
    routed: setup SS -275.3 / -39506.2 ps, FF -13.2 ps, hold SS -11.7 FF -44.5 ps, register latency SS 406.9 to 703.0 ps, overflow 0, drc 10, cells 40736

The ten markers are six metal spacing errors and four shorts. On extracted
parasitics setup is within 5.2 ps of the global-route figure, and the worst
paths are the same activation inputs (``act_data[92]`` into
``front_act[92]_reg``). Hold at FF fell to -44.5 ps, now on weight inputs
into the weight skid's spare registers (``w_data[371]``). The routed picture
is route_tile_07.png.

A hold ECO (stopped)
--------------------

An ECO on the routed tile was started through make with hold and slew
repair on the extracted layout, setup left out, and a full global route
first (tile ECO settings that are not committed). Its repairs were quick::

    [INFO FLW-0074] eco: 20 slew, load and fanout misses before the ECO
    [INFO RSZ-0046] Found 509 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 805 hold buffers.
    [INFO FLW-0071] 1480 nets are new or changed pins, 668 of them lose their wires

The detailed router then took 30.6 and 28.2 minutes for its first two rounds
(3,582 and 990 markers), about as long as the first route's rounds, and was
stopped for the hand-in in its third. The tile therefore has no final
database, GDS or sign-off run from this placement. Hold after the ECO was not
read.

Narrow revision on this placement
---------------------------------

The narrow revision was built by make at 3 threads from the kept
placement. Its floorplan first stopped on chains that differed from the
base's, since it stitched without the tile's bank-by-bank setting (fixed in
commit 30ab84f)::

    floorplan: 101 cells east of the narrow rows, 27775 locked
    floorplan: 101 cells moved in, 29.8 um on average, 42.1 um at most
    placed: util 78.93% of 98265.4 um2, func wns -116.4 tns -1249.7, flow wns -3394.2, hold 20.5 ps, cells 35686
    cts: setup SS -109.0 / -2810.3 ps, FF 122.9 ps, hold SS 14.8 FF 8.8 ps, register latency SS 373.1 to 670.8 ps, cells 39057

Its global route ended with 848 overflows, 786 of them on M2, where the base
has none. The slew repair on those routes then added 995 buffers, and the
incremental global route after it stopped the stage::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Where the overflows lie was not read before the hand-in.

Finish and sign-off checks (signoff_04)
---------------------------------------

The routed tile was taken through the ECO stage with the committed tile
settings (repair off, so the routed layout is kept as it is) and the finish
stage, by make at 6 threads::

    eco: hold FF -50.8 -> -50.8 ps, SS -20.4 -> -20.4 ps, setup SS -266.0 -> -266.0 ps (TNS -38018.9), FF -19.8 -> -19.8 ps, cells added 0, drc 10
    7_final gemv_tile took 84 s

``signoff run signoff/gemv_tile.toml --only`` was then run on its GDS with the
layout, timing and logic-proof checks (size, structure, crossings, equiv,
placement, macros, grid, routing, antenna, power, ir, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals).
The bench, coverage, mutants, gate-level bench, RTL proof and the DRC deck
were left out to save time, so the run is partial and signs nothing off::

    SIGNOFF FAIL gemv_tile (not signed off): 13 passed; failed: routing, ir, clocks, goals; open: lvs, slack, electrical

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - signoff_02 and signoff_03
     - signoff_04 (this tile)
   * - ir
     - VSS 12.8%
     - 0.94% (6.6 mV), passes; fails only on its pending row
   * - clocks
     - port skew 101.8 ps, clock slew 68.2 ps at TT
     - port skew 40.0 ps, clock slew 47.1 ps, passes; fails only on its pending row
   * - slack
     - setup -232.1 ps, hold -82.1 ps (SS)
     - setup -266.1 ps at SS (571 endpoints, ``act_data[92]`` into ``front_act[92]_reg``), output setup -232.4 ps (``u_slice2/scan_out[1]`` to ``scan_out[5]``), hold -49.8 ps at FF (300 endpoints, ``w_data[371]`` into the weight skid)
   * - electrical
     - 379 pins over the slew limit
     - 20 pins over at SS, worst ``_37832_/A`` 472.8 ps
   * - routing, lvs
     - clean, and one short inside the front end
     - the router's 10 markers, among them 4 shorts, all in the south strip at x 158 to 169 um, y 7 to 12 um (result FIFO gates)
   * - goals
     - not run
     - no workload figure, since the bench was left out

Flat timing (tests/flat_timing.sh on the final netlists of all three levels)
read at SS a top spanning 600.4 to 703.0 ps and the partitions 607.8 to
657.0 ps, so insertion delay is 703.0 ps against 595 ps and skew 102.6 ps
against 100 ps. At FF both pass (442.4 ps and 68.9 ps). Flat setup is
-264.2 ps at SS, flat hold -45.1 ps at FF. Its annotation check failed on
three drivers without parasitics, which were not identified.

The summed drop (tests/ir_sum.py) took the tile's run and ``--only
power,ir`` runs of both partitions on their routed layouts, and passes::

    pass  VDD: tile 0.940 + gemv_slice_ir 0.714 = 1.654 % (at most 3)
    pass  VSS: tile 0.760 + gemv_front_ir 0.733 = 1.493 % (at most 3)

Scan shift on the final netlists of all three levels (tests/scan/run.py)
passed 12 of 12 chains, and the four-state reset run (tests/reset_x/run.py)
passed 11 of 11.

Hold ECO and sign-off checks (eco_tile_03, signoff_05)
------------------------------------------------------

The hold and slew ECO of eco_tile_02 was run again to its end on the routed
tile, now with its settings committed in flow/gemv_tile/eco_steps.tcl. The
stage was run at 12 threads outside make and the finish stage by make at 6
threads, so that the earlier stages kept their digests. Its repairs were the
same as in eco_tile_02, and the router's seven rounds took 1 h 38 min in all
with the repairs and extraction::

    [INFO DRT-0199]   Number of violations = 3582.
    [INFO DRT-0199]   Number of violations = 990.
    [INFO DRT-0199]   Number of violations = 947.
    [INFO DRT-0199]   Number of violations = 28.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.
    eco: hold FF -50.8 -> -5.8 ps, SS -20.4 -> 18.3 ps, setup SS -266.0 -> -267.1 ps (TNS -39206.6), FF -19.8 -> -20.2 ps, cells added 812, drc 0

The partial sign-off of signoff_04 was repeated on the new GDS (signoff_05),
and the DRC deck was run on its own beside it. The run read the pending rows
of signoff_04, so ir, clocks and lvs failed only on rows that no longer had
a miss under them::

    SIGNOFF FAIL gemv_tile (not signed off): 14 passed; failed: ir, lvs, clocks, goals; open: slack, electrical
    PASS  drc          3 of 3 items passed, 2362 s
            note: the deck ran on 219 of the die's 1092 windows; --seed draws others

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - signoff_04
     - signoff_05 (after the ECO)
   * - routing, lvs
     - 10 markers, 3 shorts
     - clean
   * - setup at SS
     - -266.1 ps (571 endpoints)
     - -267.7 ps (608 endpoints)
   * - output setup at SS
     - -232.4 ps
     - -232.7 ps (``scan_out[5]``)
   * - hold at FF
     - -49.8 ps (300 endpoints)
     - -4.7 ps (3 endpoints, ``act_data[27]``)
   * - hold at SS
     - -22.6 ps
     - +16.3 ps
   * - slew pins over 320 ps at SS
     - 20
     - 9
   * - clocks: port skew, slew
     - 40.0 ps, 47.1 ps
     - 40.2 ps, 46.8 ps
   * - ir drop
     - 0.94%
     - 0.94%
   * - flat insertion and skew at SS
     - 703.0 ps, 102.6 ps
     - 702.0 ps, 102.7 ps
   * - flat hold at FF
     - -45.1 ps
     - -1.3 ps (``u_slice2/weights_w[43]_reg``)
   * - summed drop, VDD and VSS
     - 1.654%, 1.493%
     - 1.655%, 1.496%
   * - scan shift
     - 12 of 12
     - 12 of 12

The nine slew pins lie on seven nets (the sign-off report, read again).
The worst two, 472.9 ps, are the loads of ``net10611``, which ``wire10611``
(BUFx24 at 148.7, 180.9 um in the west vertical channel) drives to
``_37832_`` and ``_37829_`` in the east vertical channel (241.1, 132.3 um)
with no repeater between them. Its route runs round the front end through a
strip, as the crossing nets of the narrow revision did (narrow_03). The
other seven pins are 0.6 to 24.1 ps over the limit, on the inputs of five
repeaters that the route stage put on long nets (``wire7108``, ``wire7110``,
``wire7114``, ``wire10997``, ``wire11017``) and on one hold buffer's net.
An earlier version of this record gave all nine to ``net10611``. The
flat hold miss at FF lies inside the slice, 1.3 ps short, within the 4 to
6 ps by which flat timing reads a block worse than the block alone.

Not checked
-----------

The bench, coverage, mutants, gate-level bench and the RTL proof were not
run on this tile's netlists, so its runs sign nothing off. The partitions
were not rebuilt, so this tile rests on the views
of route_slice_06 and route_front_04.
