Tile global route without repairs
=================================

The tile's tree database of cts_tile_02 was taken through global routing with
no repairs on the global routes, to see the tile's nets as routed before any
buffer is added. Global routing closed with no overflow after 20 extra
iterations (13 minutes at 5 threads). The stage then stopped at its bars, so
no detailed route was made::

    [INFO GRT-0018] Total wirelength: 618981 um
    [ERROR FLW-0060] global route not ready: overflow 0, setup SS -1486.5 ps, hold FF -811.8 ps

Cause
-----

Only M7 crosses the partitions, so the top's nets reach their pins through the
strips and the 12 um channels, and the extra iterations push many of them round
the partitions. The guides of one clock net of the tree show it. The net joins a
buffer in the east vertical channel (241.1, 71.4 um) to a leaf buffer in the east
horizontal channel (283.9, 132.7 um), 104 um apart, and its guides run down the
channel to the south strip, east to the east strip, up it to 124 um and back
west along the horizontal channel, about 500 um in all. The tree builder had
placed its buffers for a straight wire across the slice. On global-route
parasitics that net takes 262.5 ps of wire (slew 787.8 ps at the leaf), and the
tree's latency at SS spreads from 472.4 ps to 1,588.8 ps::

      77.2   36.1   87.1  407.0 ^ max_length7956/Y (BUFx16f_ASAP7_75t_R)
            787.8  262.5  669.5 ^ clkbuf_leaf_3_clk/A (BUFx12f_ASAP7_75t_L)

Data nets detour alike, with slews up to 2.3 ns (``hold14136/A``) against the
320 ps limit, and the worst setup path is a weight register's output that
reaches ``u_slice1/w_data[32]`` with 575 ps of wire. The 513 ps seen in one
buffer of the adder tree's branch in cts_tile_02 is the same effect. It is a
routed detour, not an artifact of the estimate.

Fix
---

The route stage of the tile now repairs slews, loads and setup on its global
routes (flow/gemv_tile/route_steps.tcl), but not hold, which the tree's own
detours set and which stalled in cts_tile_02. The tree itself needs its upper
levels laid along the strips and channels, as the partition trunk already is,
rather than across the partitions. That was not done here.

.. list-table::
   :header-rows: 1

   * - Figure (global routes)
     - cts_tile_02 attempt, with repairs
     - route_tile_01, no repairs
   * - setup SS (ps)
     - -339
     - -1,486.5
   * - hold FF (ps)
     - -628 (repair stopped)
     - -811.8
   * - latency SS (ps)
     - 
     - 472.4 to 1,588.8
   * - overflow
     - 0
     - 0
