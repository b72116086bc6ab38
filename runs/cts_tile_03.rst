Tile tree with clock gates copied by region (trial, not kept)
==============================================================

The tree stage was run on the placed tile of cts_tile_02 with one change ahead
of the tree builder: each clock gate whose registers spanned more than 80 um
(width plus height) was copied, and its registers split in halves along their
longer side until each group fitted, each copy placed among its group and
sharing the gate's clock, enable and test enable. The widest bank had spread
over 300 um of the north strip (``g_strip[1].u_far``, registers at 750 to
884 ps on the placement estimate, with the gate's clock at 562 ps).

The split made 95 copies of 42 gates, 142 gated branches in all, and the tree
came out later, not tighter::

    clock gates: 42 split by region into 95 more copies
    clock balance: 81 of 142 gated branches delayed to the mean of 713.9 ps (SS)
    clock balance: top registers 728.8 ps, partition registers 545.1 ps (SS)

.. list-table::
   :header-rows: 1

   * - Figure (SS, placement parasitics)
     - cts_tile_02
     - cts_tile_03 trial
   * - mean of the top's registers (ps)
     - 595.5
     - 728.8
   * - setup skew read by the tree report (ps)
     - 382.8
     - 410.8
   * - setup after repair (ps)
     - -73.4
     - -67.3 (851 endpoints)
   * - hold during repair (ps)
     - -117.4 (end)
     - -189.6 (stopped)

The tree builder balances every gate's clock pin against the latency of the
tree below it, and with three times as many gates it hung them all later.
The copies also spread each enable over more pins. The stage was stopped in
hold repair and the change was not kept. The diagnosis of route_tile_01
(detours round the partitions) points at the tree's upper levels, not at
the spread of the banks.
