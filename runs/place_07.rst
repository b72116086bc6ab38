Tile placement without the routability loop
===========================================

Same flow as place_06, with the tile's global placement run for wire length
and timing only (``place_routability`` 0 in its configuration). The front end
had been resynthesized in between (34,387 cells), so it was placed again; the
slice gave the same figures as in place_06.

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
     - 370
   * - ``gemv_front``
     - 52.64%
     - -0.4
     - -0.4
     - -1,305.4
     - 45.0
     - 0
     - 40,409
     - 356
   * - ``gemv_tile``
     - 74.03%
     - -14.1
     - -31.2
     - -3,492.2
     - 20.3
     - 0
     - 34,647
     - 720

The tile's place stage went from 928 to 720 s with the same timing and no
overflow after global routing (16.05% of the resources in use, after the
router's extra iterations). Its worst endpoints are again input skid
registers of the weight field (``head[663]_reg``, -14.1 ps) and a few strip
stage registers (``g_strip[1].near_data[*]_reg``, -1.3 ps at worst).

Floorplan check
---------------

``make check-LEVEL`` (``flow/check_floorplan.tcl``) passed on all three
placed databases: utilization 46.06% and 52.64% against 46% and 53%, every
macro in its slot, orientation and tracks, SRAM pins facing open rows and
their logic, no cell in a halo, channels at most 12.000 um, the partitions
inside the narrow outline, every pin on its edge, row and track, no north or
south pin east of 387.30 um, routing layers M2 to M6 (M7 at the tile) and
supply pins on the specification's top layer.

It fails on a bad input. A copy of the slice with one 256x34 SRAM turned to MY
and ``tb_data[5]`` moved to the south edge gives::

    FAIL macro g_side\[0\].u_side.u_entries_high.u_ram fakeram7_256x34 MY at 106.640 10.560, slot 115.570 10.560 R0
    FAIL keep-outs                          1069 cells within 2.0 um of a macro _26436_ _26437_ _26438_
    FAIL pins on their edges                383 pins, 1 away from their rows {tb_data[5]}
    FAIL pins on track                      1 off their tracks
    gemv_slice: 4 failed

and a copy of the tile with ``scan_out[11]`` moved to x = 400 um on the south
edge gives::

    FAIL pins on their edges                1505 pins, 1 away from their rows {scan_out[11]}
    FAIL pins on track                      1 off their tracks
    FAIL east reserve                       1 north or south pins east of 387.30 um {scan_out[11]}
    gemv_tile: 3 failed

Both exit with status 1.

``signoff run signoff/LEVEL.toml --early build/LEVEL/4_place.odb`` gave
SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc
passed on the slice and the front end.

Not checked
-----------

No clock tree, routing or sign-off timing was run. Timing here has ideal
clocks and placement parasitics, and the partitions' views in the tile are
placement abstracts without a clock tree. Scan chains are not stitched yet,
so the check does not judge them.
