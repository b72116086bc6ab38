Front end with port budgets from sign-off's reference register
===============================================================

The front end of route_front_03 missed sign-off slack by 9.5 ps on five
outputs. Its flow counted the port budgets from a register chosen before the
route stage had any parasitics, about 11 ps later than the register that
sign-off's ``at_mean_arrival`` names on the extracted layout. This run takes
the reference as sign-off does and repairs against it. It was built on a new
machine by ``make THREADS=8 final-gemv_front build/gemv_front/gemv_front.lef``,
from the same netlist and placement as route_front_03 (placed 52.41%, tree
stage -20.7 ps, identical lines).

Changes
-------

- The ECO (flow/eco.tcl) reads the extracted parasitics first and the level's
  SDC after them, so that the reference is chosen on the same parasitics that
  sign-off extracts. Every level takes this. On the slice it names
  ``u_scale.accumulator[10][25]_reg`` and reads setup +2.1 ps, where sign-off
  reads +2.0 ps (slice_06, below).
- The front end's route stage (flow/gemv_front/route_steps.tcl) reads its
  SDC without the tree first, and again once global routes are estimated, so
  that its repairs on global routes count from a register near the routed
  mean (``u_build.align_data[199]_reg``).
- The front end's ECO (flow/gemv_front/eco_steps.tcl) repairs setup to 3 ps,
  routes every net globally before its repairs, keeps the nets from the output
  registers to their first gate, and may size the scan flops to SDFHx2 to x4.

ECOs on one routed layout
-------------------------

The route stage ended at -13.4 ps on ``tb_address[5]``, whose register drives
two address ports 100 um apart (``tb_address[5]`` and ``[21]``) through one
inverter and one BUFx12, on the build gate's branch of the tree, 16 ps later
than the reference::

    routed: setup SS -13.4 / -20.2 ps, FF 89.5 ps, hold SS 24.4 FF 5.3 ps, register latency SS 227.7 to 312.6 ps, overflow 0, drc 0, cells 40988
    [INFO FLW-0076] eco: port budgets count from u_load.entry1[49]_reg/CLK

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ECO
     - setup SS before
     - setup SS after
     - sign-off slack
   * - sizing only (``-skip_buffering``)
     - -14.2
     - -0.4
     - not run
   * - full global route first, buffering allowed
     - -14.2
     - stopped on RSZ-0074
     - not run
   * - as above, output register nets kept
     - -14.2
     - -0.5
     - -1.1 ps at ``tb_address[5]`` (one endpoint), run stopped after slack
   * - as above, scan flops sizable
     - -14.2
     - +3.5
     - +2.3 ps, SIGNOFF PASS (front_08)

Buffering never took: every attempt on the inverter's net ended in
``RSZ-0075 makeBufferedNet failed``, and the ECO that could buffer the
register's own net stopped on::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'tb_address\[7\]_reg/QN' and net '_03051_' at grid (44175, 105165): found route to 1 pins, expected 2

The same error had stopped the ECO of route_front_03 without the full global
route, so the nets from the output registers to their first gate are kept.
The last ECO sized two gates up and four to another threshold voltage, and
added three hold buffers::

    eco: hold FF 6.6 -> 6.6 ps, SS 24.4 -> 24.3 ps, setup SS -14.2 -> 3.5 ps (TNS 0.0), FF 88.1 -> 93.2 ps, cells added 4, drc 0

Sign-off
--------

``signoff run signoff/gemv_front.toml --record`` on the last layout (front_08,
after the front end's row was taken out of signoff/pending)::

    SIGNOFF PASS gemv_front: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route_front_03 (first layout)
     - route_front_04 (front_08)
   * - setup at SS, func
     - -9.5 ps (five outputs)
     - +2.3 ps
   * - hold at FF
     - not kept
     - +6.7 ps
   * - utilization, routed
     - not kept
     - 53.08%
   * - clock latency, skew, port skew at SS
     - not kept
     - 250.5, 50.4, 27.7 ps
   * - static IR drop
     - not kept
     - 0.73%

The figures are in runs/signoff.csv. Power (36.8 mW) and the paths into the
activation SRAMs rest on typical-only SRAM views and are estimates. The picture
is the routed front end of the route stage.

Slice
-----

The slice was rebuilt on the same machine at 4 threads. Its route stage
repeats route_slice_05 line for line, and its ECO repairs nothing::

    routed: setup SS 18.5 / 0.0 ps, FF 66.1 ps, hold SS 32.6 FF 11.1 ps, register latency SS 243.9 to 279.1 ps, overflow 0, drc 0, cells 31522
    eco: hold FF 5.4 -> 5.4 ps, SS 24.8 -> 24.8 ps, setup SS 2.1 -> 2.1 ps (TNS 0.0), FF 55.3 -> 55.3 ps, cells added 0, drc 0
    SIGNOFF PASS gemv_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures (setup +2.0 ps at SS, hold +5.9 ps at FF, 47.57%) were written
to runs/signoff.csv by ``--record`` (slice_06). Its routed picture is
route_slice_06.png.
