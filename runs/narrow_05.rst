Narrow revision by make on the new tile clock
=============================================

The narrow revision was built by ``make THREADS=4 final-narrow`` from the
base's placement, after the tile clock changes of cts_tile_08 (spine feed,
tap trim, partition delay bound) and with the tile's ECO, which now carries
the slew and hold steps first written for the revision (narrow_04). Every
stage ran through make, the routers at 12 threads, side by side with the
base's stages. Its floorplan, grid and placement repeated narrow_03's.

::

    cts: setup SS -229.7 / -14424.7 ps, FF 133.3 ps, hold SS 10.2 FF 8.9 ps, register latency SS 291.9 to 589.7 ps, cells 39183
    routed: setup SS -246.0 / -24478.1 ps, FF 34.0 ps, hold SS -10.0 FF -57.9 ps, register latency SS 308.0 to 599.8 ps, overflow 0, drc 7, cells 39987
    eco: 14 nets over the slew limit buffered
    eco: extracted parasitics read again after the global route, hold SS -13.8 FF -54.1 ps
    [INFO RSZ-0032] Inserted 559 hold buffers.
    eco: 5 delay cells for hold left by the repair
    eco: hold FF -54.1 -> -0.3 ps, SS -13.8 -> 3.1 ps, setup SS -246.0 -> -247.6 ps (TNS -24776.6), FF 33.3 -> 53.2 ps, cells added 578, drc 0

The route stage's router left 7 markers after its seven rounds (12,262 to
7), and the ECO's router took them to 0 in nine rounds. The stages took 88
minutes (route) and 61 minutes (ECO), with the base's routers running at
the same time.

.. list-table::
   :header-rows: 1

   * - Figure (stage lines)
     - narrow_04
     - narrow_05
   * - tree stage, register latency at SS (ps)
     - 373.1 to 670.8
     - 291.9 to 589.7
   * - routed setup SS WNS / TNS (ps)
     - -280.8 / -32778.3
     - -246.0 / -24478.1
   * - after the ECO, setup SS (ps)
     - -252.7
     - -247.6
   * - after the ECO, hold FF (ps)
     - -15.4
     - -0.3
   * - hold buffers, delay cells
     - 792, 11
     - 559, 5
   * - router markers after the ECO
     - 0
     - 0

.. image:: narrow_05.png

The pin comparison with the base (``make pins-narrow``) passed::

    east edge 412.020 -> 387.288 um (-24.732 um)
    pins: 1505 signal pins (1071 west, 167 south, 0 north, 267 east, 0 inside), 74 supply shapes inside the narrow die and 4 past its edge, 0 failed

Sign-off (signoff_08)
---------------------

The whole ``signoff`` run of the revision, every check included, at 5
threads beside the tile's (46 minutes)::

    SIGNOFF FAIL gemv_tile_narrow (not signed off): 26 passed; failed: clocks, electrical, levels, record; open: slack; not applicable: antenna, rebuilt, faults

- slack (open): setup -247.6 ps at SS on 330 of 15,793 endpoints
  (``head[793]_reg`` to ``g_strip[3].near_data[194]_reg``), output setup
  -117.7 ps, setup -32.4 ps at TT, hold -2.2 ps at FF on 3 endpoints
  (``w_data[333]`` into ``u_weight_skid.spare_data[339]_reg``).
- clocks: port-register skew 47.1 ps at TT and 51.8 ps at FF against
  45.45 ps (``head[384]_reg``), which the base passes. Not analysed yet.
- electrical: every item passed but the stale pending row, now removed.
- levels and record: as in the tile's run (the partitions' runs were in
  another folder, and the revision has no row in ``runs/signoff.csv``).
- frozen (logic and ports against the base's final netlist), goals (narrow
  outline), routing, lvs, ir, drc (KLayout deck), bench, coverage, mutants
  and gatesim pass.
