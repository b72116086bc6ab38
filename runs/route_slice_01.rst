First routed slice
==================

The slice of run place_07 went through the clock tree, global and detailed
routing (``flow/cts.tcl``, ``flow/route.tcl``) at 8 threads. The stage reports
read::

    cts: setup SS 10.8 / 0.0 ps, FF 148.4 ps, hold SS 28.9 FF 8.9 ps, register latency SS 273.0 to 304.7 ps, cells 32471
    routed: setup SS 37.3 / 0.0 ps, FF 149.6 ps, hold SS 6.6 FF -3.0 ps, register latency SS 241.4 to 271.1 ps, overflow 0, drc 2, cells 32517

Slack is from the flow's own extraction at each corner, with the SDC's 5%
derates and 25 ps setup uncertainty. It is not a sign-off figure.

What failed
-----------

Hold at FF misses by 3.0 ps on one path, from ``scan_in[0]`` to the SI pin of
the first flop of its chain (``scale_w[0]_reg``). The input has no delay at its
minimum, and the flop's clock arrives 30 ps after the port's reference, so the
path needs one more delay cell than hold repair left in.

The router leaves two M4 spacing markers, one at each pair of stacked SRAMs::

    violation type: Metal Spacing
        srcs: inst:g_side\[0\].u_side.u_entries_low.u_ram net:g_side\[1\].u_side.u_entries_low.read_data\[0\]
        bbox = (88.8500, 52.5600) - (88.8740, 52.6080) on Layer M4

The upper SRAM of each column stands exactly on top of the lower one, so the
lowest read data pin of the upper macro lies at the lower macro's top edge, and
its access wire breaks the spacing to that macro's obstruction.

Fix, not yet run
----------------

Leave a gap of at least one M4 pitch pair (about 0.5 um) between the stacked
SRAMs in ``flow/gemv_slice/config.tcl``, and the same in the front end, whose
SRAMs stand in the same way. Give hold repair a margin of a few picoseconds at
the fast corner, or an ECO that adds one delay cell on the scan input.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Overflow
     - DRC markers
     - Cells
   * - placed (place_07)
     - +20.7
     - not reported
     - +18.4
     - not reported
     - 0
     - not routed
     - 30,068
   * - clock tree
     - +10.8
     - +148.4
     - +28.9
     - +8.9
     - not routed
     - not routed
     - 32,471
   * - routed
     - +37.3
     - +149.6
     - +6.6
     - -3.0
     - 0
     - 2
     - 32,517

The picture is ``route_slice_01.png``. The routed database of this run was not
finished into a GDS, and no sign-off run was made on it.
