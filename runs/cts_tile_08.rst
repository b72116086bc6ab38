Tile clock: spine feed order and tap trim
=========================================

The machine that held every earlier database was replaced, so both
partitions and the tile were rebuilt by make from main at 4 threads. The
partitions repeated their runs of record line for line (route_slice_06,
route_front_04), and so did the tile's placement and tree stage
(route_tile_07)::

    placed: util 74.19% (target none) func wns -3.9 tns -69.7, flow wns -4000.5 tns -21738333.1, hold 20.5 ps, overflow 0, cells 36198
    clock spine: 21 stops, 15 taps with 202 delay buffers to the latest at 478.7 ps, 63 gate copies
    cts: setup SS -120.2 / -2725.9 ps, FF 124.9 ps, hold SS 14.3 FF 9.3 ps, register latency SS 405.4 to 693.5 ps, cells 39718

The narrow revision's stages from its floorplan to its tree, at 4 threads
in place of 3, repeated narrow_03's tree-stage line as well.

Cause
-----

The arrival at each spine stop was read on the tree stage's database with
placement parasitics at SS. Along the south strip each stop of 100 um costs
about 66 ps. The stops of the middle channel's east half were fed from the
east strip, so their clock ran east along the south strip, up the east
strip and back west::

    spine_east_0           x 385.0 y 129.9   Y 362.8 ps
    spine_middle_east_0    x 320.2 y 130.7   Y 409.9 ps
    spine_middle_east_1    x 245.1 y 130.7   Y 451.5 ps
    spine_channel1_0       x 245.1 y 129.9   Y 278.1 ps

The last of these stands beside the east channel's own stop, which the
clock reaches 173 ps earlier. Every tap is delayed to the latest stop, so
this detour set the latency of every register of the top, and through the
balance at the port, of every partition register.

Below the taps, the adder tree's gated banks came in last. A register of
``u_adder_tree`` passes a tap with 11 delay buffers, three levels of the tap's
tree, an ICG copy and three levels below it, 226 ps from the tap's output,
about 30 ps after the rest of the top's registers.

Fix
---

- The east half of the middle channel takes its clock from the east
  channel's stop and runs east (commit 6286e1a).
- After the tree is built, a tap whose latest register comes after the 80th
  percentile of the top's registers gives up delay buffers ahead of it, one
  for each 17 ps, and the leaf balance then delays its earlier branches
  again (commit 15206e7).

Both were tried on a copy of the placed tile at 3 threads outside make::

    clock spine: 21 stops, 14 taps with 129 delay buffers to the latest at 383.0 ps, 61 gate copies
    clock balance: clkbuf_tap4 latest register 591.6 ps, 2 of 11 delay buffers removed
    clock balance: 4 tap delay buffers removed toward 555.6 ps (SS)
    clock balance: 116 of 156 branches delayed by 400 buffers toward 551.5 ps (SS)
    clock balance: top registers 551.4 ps, partition registers 530.5 ps (SS)
    clock balance: 1 delay buffers ahead of the partitions

.. list-table::
   :header-rows: 1

   * - Tree stage, SS, placement parasitics
     - route_tile_07
     - feed order only
     - feed order and tap trim
   * - latest spine stop (ps)
     - 478.7
     - 383.0
     - 383.0
   * - register latency, stage line (ps)
     - 405.4 to 693.5
     - 324.9 to 596.7
     - 308.9 to 572.5
   * - delay ahead of the partitions' trunk
     - 141.5 ps at its first buffer
     - 2 buffers
     - 1 buffer
   * - setup SS WNS / TNS (ps)
     - -120.2 / -2725.9
     - -33.3 / -254.0
     - -56.2 / -333.5
   * - hold SS / FF (ps)
     - 14.3 / 9.3
     - 12.2 / 9.2
     - 10.7 / 9.5
   * - cells
     - 39718
     - 39160
     - 39473

The trim costs 23 ps of tree-stage setup. It was kept, since the top's
latest register is the flat insertion delay's limit and the tree stage's
setup misses were not the routed tile's (route_tile_07 missed on activation
inputs and scan outputs).

Partition delay cap
-------------------

With both changes the front end's clock pin came at 330.5 ps, and its
timing view's longest clock tree path is 286.9 ps, so its latest register
could reach 617 ps, over the 595 ps limit, where the top's reached 572.5 ps.
The one delay buffer that the balance still put ahead of the partitions'
trunk served only the means. The balance now delays the trunk no further
than keeps each partition's pin arrival plus its view's longest path at or
below the top's latest register (commit 88abb4f). Run by make at 4
threads on the same placement::

    clock balance: top registers 551.4 ps, partition registers 530.5 ps (SS)
    clock balance: latest top register 563.7 ps, partition bound 578.8 ps (SS)
    cts: setup SS -56.5 / -486.5 ps, FF 130.2 ps, hold SS 10.4 FF 9.4 ps, register latency SS 291.9 to 572.0 ps, cells 39478

The bound left no room, so the trunk is undelayed and the front end's pin
comes at 291.9 ps. The earlier partitions cost 153 ps of setup TNS on the
tree stage, on paths between the top and the partitions. The view's longest
path is an upper bound, and only flat timing on the routed tile gives the
partitions' registers; the routed figures follow in the tile's next route
record.

.. image:: cts_tile_08.png

The picture is the tree stage built by make with all three changes, drawn
at the die's full width. At that width the top's cells in the strips and
channels do not show, only the partitions' outlines; the routed tile of
route_tile_09 shows them with their wires (runs/route_tile_09.png).
