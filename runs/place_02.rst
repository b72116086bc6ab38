Setup repair after placement
============================

Same netlists and stand-in scan swap as place_01. The place stage now runs
repair_timing after detailed placement and legalizes again. The front end was
widened from 92 to 99 um for its 53% target.

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - place_01
     - place_02
   * - ``gemv_slice``
     - utilization
     - 45.73%
     - 45.79%
   * - ``gemv_slice``
     - WNS flow SDC (ps)
     - -172.8
     - -63.3
   * - ``gemv_slice``
     - WNS functional (ps)
     - -26.4
     - -26.4
   * - ``gemv_front``
     - utilization
     - 57.18%
     - 53.14%
   * - ``gemv_front``
     - WNS functional (ps)
     - -231.9
     - -139.1
   * - ``gemv_front``
     - TNS functional (ps)
     - -58,954.7
     - -43,618.1

The repair log of the slice ends with::

    [INFO RSZ-0094] Found 4518 endpoints with setup violations.
    [INFO RSZ-0051] Resized 291 instances: 102 up, 0 up match, 0 down, 189 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.

Repair shortened the scan_en tree but cannot fit it in 294 ps. In the front end
609 endpoints still failed, 320 of them the quantizer product and sticky
registers (worst -139.1 ps). The next were the table sums into
``tb_data[*]_reg`` (-74.3 ps, 20 cells from ``u_lane.level`` through the
carry-save sums of the table build) and the factor selection into
``u_build.pending_fraction[*][*]_reg`` (-46.9 ps, from
``u_build.sequence_index[1]_reg``). These need pipelining in the RTL. The
place run took about 10 minutes a level with both levels side by side. The
layout picture of this run was overwritten by the next one and was not kept.
