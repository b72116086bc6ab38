Tile tree on a spine, routed
============================

This is the tile of signoff_01, the ``make signoff`` run from a clean
checkout. Its tree stage hangs the top's own registers and clock gates on a
spine of placed buffers along the strips and channels, in place of the tree
builder's upper levels, which route_tile_01 had found detouring round the
partitions. The partitions keep the trunk of cts_tile_02.

Tree
----

The spine has a BUFx16f every 120 um along the south, west, east and north
strips, both vertical channels and the middle channels, 21 stops in all. Each
register and clock gate takes the nearest stop in its own lane through a tap
buffer, and each tap is delayed to the latest stop (478.7 ps at SS on the
placement estimate). A clock gate whose registers fall to several stops is
copied once for each, so that no local tree leaves its lane. The tree builder
then builds the local trees below the 16 taps and the 123 gates only::

    clock spine: 21 stops, 16 taps with 207 delay buffers to the latest at 478.7 ps, 76 gate copies
    clock balance: 29 of 123 gated branches delayed to the mean of 616.9 ps (SS)
    clock balance: top registers 620.1 ps, partition registers 528.4 ps (SS)

On the placement estimate the spine reads much as the tree of cts_tile_02 did.
On global routes, where cts_tile_02's tree read 1.6 ns, it holds:

.. list-table::
   :header-rows: 1

   * - Figure (SS unless marked)
     - tree of cts_tile_02 (route_tile_01 and its repaired trial)
     - spine (route_tile_02)
   * - setup after the tree (ps)
     - -73.4 (TNS -0.47 ns)
     - -77.9 (TNS -1.28 ns)
   * - hold after the tree, SS / FF (ps)
     - -117.4 / -88.8
     - -62.3 / -56.7
   * - register latency after the tree (ps)
     - 363.0 to 664.6
     - 372.9 to 668.3
   * - latency on global routes (ps)
     - 472.5 to 1,589.0
     - 506.8 to 747.0
   * - setup on global routes, slews repaired (ps)
     - -853.9
     - -298.7
   * - hold at FF on global routes (ps)
     - -811.8
     - -71.6
   * - slew and load misses on global routes
     - 456
     - 87

The worst setup path on global routes now lies inside the adder tree, whose
registers fell to two stops of the spine (gate copies ``u_icg_stop2`` and
``u_icg_stop4``), with 109 ps of wire into ``u_adder_tree.pair_sum[58]_reg/D``.
The weight stream into the slices and the adder tree both cross from one lane
to another, which placement does not see.

Route
-----

The detailed router's first round took 56.5 minutes at 5 threads and left
10,719 markers. The run was stopped in its second round (runs/signoff_01.rst),
so the tile has no routed database, GDS or sign-off run from it yet.

The picture is the tile as placed for this run. The top's cells crowd the two
vertical channels, the middle channels and the south strip under the front
end, where the partitions' table and partial pins and the adder tree are,
while the north and east strips stay nearly empty. The markers lie in the
crowded lanes. Spreading the top's logic into the empty strips (a lower
placement density there, or the weight banks of the north slices held to the
north strip) is the next change this points at; it was not tried here.
