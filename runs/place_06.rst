First placement of all three levels
===================================

The RTL now sets ROWS to 12, so the slice shrank to 28,172 cells (3,521
flops) and the weight stream to 768 bits with a 24-bit scale sideband. The
front end is unchanged at 35,679 cells. The slice outline was derived again
(127.5 x 104.76 um), the front end follows at 87.6 x 221.52 um and the tile at
412.02 x 257.52 um. The place stage holds scan_en and scan_mode at 0 only for
timing-driven global placement and setup repair (see place_05). The
partitions ran side by side at 8 threads each, then their abstracts, then the
tile on them.

The picture shows the tile, the slice and the front end.

Results
-------

Functional timing holds scan_en and scan_mode at 0; the flow SDC column keeps
them free. The tile's utilization counts the partitions as macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - WNS flow SDC (ps)
     - Hold (ps)
     - Overflow
     - Cells
     - Place stage (s)
   * - ``gemv_slice``
     - 46.06%
     - 20.7
     - 0.0
     - -1,660.7
     - 18.4
     - 0
     - 30,068
     - 307
   * - ``gemv_front``
     - 52.91%
     - -0.4
     - -0.8
     - -1,426.5
     - 49.0
     - 0
     - 41,483
     - 216
   * - ``gemv_tile``
     - 74.05%
     - -14.9
     - -25.5
     - -3,729.0
     - 20.2
     - 0
     - 34,803
     - 928

The floorplan check passed at all three levels, including the tile's pins on
their tracks for the mirrored copies and the widest channel at 12.000 um.

Diagnosis
---------

The tile's two failing endpoints are input skid registers of slice 3's field,
placed far from their west edge pins::

    360.0  360.0 v input external delay
     1   41.1   23.1   31.0  419.9 v wire9435/Y (BUFx12f_ASAP7_75t_L)
     1    0.7   21.8  180.7  600.6 v place8496/Y (BUFx6f_ASAP7_75t_L)
                             879.5 v head[639]_reg/D (SDFHx1_ASAP7_75t_L)
                             -14.9   slack (VIOLATED)

The flow SDC figures are the scan enable trees. Without timing on scan_en,
repair_design chains its buffers for slew (30 BUFx24 in a row in the front
end, 2.4 ns), which passes the slew and capacitance checks and shift mode at
10 ns, but not the flow SDC's 294 ps at the core clock.

The tile's global placement spent most of its 928 s in the routability loop::

    [INFO GPL-0042] Number of overflowed tiles: 219527 (67.42%)
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

The partitions cover 69% of the tile and leave only M7 over them, and the
placer's estimate counts those tiles as full. Global routing after placement
found no overflow (16% of the tile's resources in use).

Fix
---

The tile places without the routability loop (run place_07). The two skid
registers stay open, 15 ps short and inside the 45 ps target.
