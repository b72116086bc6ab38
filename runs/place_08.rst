Tile placed at a lower density (trial)
======================================

The tile's placed picture of signoff_01 (runs/route_tile_02.png) shows the
top's cells in the vertical and middle channels and the south strip, and the
north and east strips nearly empty. This trial asked whether a lower placement
density spreads them. It ran the committed placement stage by hand on the
tile's grid database of signoff_01, at 4 threads, with ``place_density`` 0.40
in place of 0.55 in a copy of the tile's settings. Nothing of it is committed.

The top's cell area by part of the outline, read by an odb script on each
placed database (cells counted at their centres, taps left out; the channels
are the free area between the partitions' bounding box edges):

.. list-table::
   :header-rows: 1

   * - Part (free area)
     - density 0.55 (signoff_01)
     - density 0.40 (trial)
   * - west strip (3,090 um2)
     - 881.8 um2, 28.5%
     - 835.7 um2, 27.0%
   * - south strip (7,320 um2)
     - 1,363.3 um2, 18.6%
     - 1,317.4 um2, 18.0%
   * - channels (8,374 um2)
     - 1,911.4 um2, 22.8%
     - 1,745.1 um2, 20.8%
   * - north strip (5,877 um2)
     - 41.8 um2, 0.7%
     - 55.7 um2, 0.9%
   * - east strip (8,609 um2)
     - 97.3 um2, 1.1%
     - 375.7 um2, 4.4%

.. list-table::
   :header-rows: 1

   * - Figure (placement estimate)
     - density 0.55
     - density 0.40
   * - setup, functional mode (ps)
     - +9.4
     - +5.7
   * - overflow of the congestion estimate
     - 154
     - 0
   * - global-route demand, all layers
     - 819,563
     - 941,573
   * - cells
     - 35,065
     - 35,318

Diagnosis. The top's cells fill at most 28.5% of any part's free area, so the
crowding that the router meets is not cell area: every wire between the
partitions runs in the 12 um channels on M2 to M6, since only M7 crosses the
partitions. The lower density moved about 280 um2 of cells into the east
strip, which is the reserve that the narrow revision removes, and added 15% of
wire demand. It is not taken. The router's markers are better read against
the wires through the channels than against the cells in them.

The picture is the trial's placed tile.
