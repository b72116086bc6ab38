Placement of the first partition netlists
=========================================

The first synthesized netlists of ``gemv_slice`` (34,466 cells) and
``gemv_front`` (49,784 cells) were taken through floorplan, power grid and
placement side by side, 8 threads each. The project's scan swap had not landed
yet, so a stand-in swap that put SI on the D net was used and is not kept.
Outlines were scaled up from the plan, since the planned 115 x 96 um slice
would have been 60% full: the slice at 136 x 114 um and the front end at
92 x 240 um. Placement ran with timing-driven and routability-driven global
placement, repair_design and detailed placement, without setup repair.

Results
-------

Timing is at SS with the flow SDC (5% derates, 25 ps setup uncertainty).
The functional figures hold scan_en and scan_mode at 0.

.. list-table::
   :header-rows: 1

   * - Level
     - Utilization
     - WNS flow SDC (ps)
     - WNS functional (ps)
     - TNS functional (ps)
     - Overflow
   * - ``gemv_slice``
     - 45.73%
     - -172.8
     - -26.4
     - -26.4
     - 0
   * - ``gemv_front``
     - 57.18%
     - -231.9
     - -231.9
     - -58,954.7
     - 0

Diagnosis
---------

Every slice path in the flow SDC's worst list starts at ``scan_en``::

    590.0  590.0 ^ input external delay
     19   23.4   78.3   86.4 1005.3 ^ place3870/Y (BUFx5_ASAP7_75t_R)
                             1007.4 ^ u_scale.collector[1][2]_reg/SE (SDFHx1_ASAP7_75t_L)
                             -172.8   slack (VIOLATED)

The flow SDC leaves scan_en free and gives it 590 ps outside, so the buffer
tree to 4,446 SE pins has 294 ps at the core clock. Sign-off times scan_en only
in shift mode (10 ns), so the functional figure is the one held to the target.
The slice's remaining miss is ``tb_ready``, a flop that reaches the port
through its QN inverter and the port buffer against a 680 ps output budget.

The front end misses on the activation quantizer, from
``u_build.g_slice[1].active_fraction[1]_reg`` to
``u_build.g_slice[1].g_lane[3].u_lane.product_high[4]_reg``: 29 cells
(the factor select, the two carry-save rows of the radix-4 product and the
9-bit prefix sum of ``gemv_front_lane``) in one cycle, 1087 ps against 855.
Its 57% utilization also called for a wider outline.

Fix
---

Setup repair after detailed placement was added to the place stage, and the
front end was widened to 99 um (run place_02).
