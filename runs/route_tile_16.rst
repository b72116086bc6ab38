route_tile_16: release cluster, spine stops at 60 um, repair on global routes, ECO for hold and slews
======================================================================================================

The tile's layout of release_02 failed setup at every corner after its ECO,
because its global route overflowed 119 times at the north-west corner and
where the west strip meets the middle channel, and the ECO's setup repair
rerouted 2,485 nets round them. This run lays out both revisions again on the
same netlists and partitions with:

- the placement and tree of route_tile_15: the release decision's registers
  together at the middle channel's west end, and spine stops every 60 um
  (``flow/gemv_tile/place_steps.tcl``, ``cts_steps.tcl``);
- setup, hold and slews repaired on the route stage's global routes, so that
  the detailed router routes the repaired netlist once
  (``flow/gemv_tile/route_steps.tcl``: setup margin 5 ps, hold margin 15 ps,
  the clock-gate enable guard);
- an ECO without setup repair (``eco_setup_repair 0``), and a last pass on
  its extracted layout for slews and hold (``eco_slew_hold.tcl``);
- the overflow bound back at 100, and the router at 7 threads in both stages.

Both revisions were built by make in a build folder under /var/cache whose
partition stages are those of release_02 (their digests were unchanged, so
make kept them), with ``THREADS=5``; the tile's stages were redone from its
floorplan at commits f3a9750, 08f5a6b (hold margin) and fa0ba88 (the ECO's
last pass). The route stages of a first start with a hold margin of 25 ps
were stopped in their hold repair, which found 7,896 endpoints under the
margin at FF; nothing of that start is used here.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - Narrow
   * - placement
     - 214 s; 0 overflows, func -0.8 ps on placement parasitics
     - from the base's placement; 26 cells moved in
   * - tree
     - 322 s; setup +5.4 ps at SS, hold +9.2 ps at FF, registers at 292.2 to 583.9 ps at SS
     - 321 s; setup +6.0 ps, hold +9.3 ps, registers at 292.2 to 592.8 ps
   * - global route
     - 0 overflows (release_02: 119)
     - 3 overflows in one gcell at the north-west corner (release_02: 111)
   * - repair on global routes
     - setup -308.9 to -119.9 ps at SS (694 cells resized, 109 buffers), 1,076 hold buffers, hold +2.2 ps at FF
     - setup about -400 to -227.4 ps (595 resized, 93 buffers), 7 hold buffers, hold +8.1 ps at FF
   * - route (7 rounds, 7 threads)
     - 3,685 s; setup -129.7 ps at SS (TNS -3.9 ns), +182.0 ps at FF, hold +1.8 ps at SS and +3.0 ps at FF, 0 markers, registers at 309.7 to 604.7 ps
     - 5,584 s; setup -209.6 ps (TNS -42.1 ns), +91.2 ps at FF, hold +19.2 and +0.2 ps, 1 marker, registers at 312.2 to 608.3 ps
   * - ECO (hold and slews; no setup repair)
     - 3,856 s; 456 nets changed, 277 rerouted, 0 markers; then its last pass: 11 slew misses (up to 498 ps at SS on one scan-enable net of ten clock gates) buffered by one BUFx12f, 7 delay cells, 16 nets changed, 0 markers, 0 slew misses left; setup -123.7 ps at SS, hold +8.4 ps at FF
     - 3,712 s; 342 nets changed, 224 rerouted, 0 markers; last pass: 11 slew misses buffered by one BUFx12f, 1 delay cell for hold at -8.1 ps, 4 nets changed, 0 markers; setup -142.0 ps at SS, hold +7.4 ps at FF
   * - finish
     - 76 s
     - 69 s

The ECO ran twice on the same routed databases. The first, at commit
c02ce1e, ended at the figures above but for its last pass, which did not
exist yet: the base's sign-off run on it found 11 pins over the slew limit
(up to 498.1 ps at SS, on a BUFx2 that the ECO's ``repair_design`` had put on
the scan enable of ten clock gates from y 15 to 237 um along the west
strip), and the narrow's ECO left hold at -8.1 ps at FF. Its main part
reproduced to the net in the second run (456 and 342 nets changed), and the
last pass (commit fa0ba88) took both misses.

Sign-off
--------

``signoff run`` on each revision, each in its own folder, at 7 threads side
by side; the partitions' runs (2 threads each) in the same build:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``gemv_slice``, ``gemv_front``
     - SIGNOFF PASS, 28 checks each
   * - ``gemv_tile``
     - SIGNOFF FAIL, 26 passed. routing, drc, lvs, hold, clocks and
       electrical pass; setup at SS fails; slack, clocks and electrical
       failed also on release_02's pending rows, under which nothing failed
       any more, and which are now gone
   * - ``gemv_tile_narrow``
     - SIGNOFF FAIL, 24 passed. The same, and routing, drc, lvs, clocks and
       electrical failed only on release_02's rows, now gone

With the new ``signoff/pending`` rows, ``--only slack,clocks,electrical,record``
on each revision gave clocks and electrical PASS, slack and record OPEN
(``SIGNOFF PARTIAL ... open: slack, record``): every miss left is a pending
row, and no row is stale.

The setup misses at SS, in each run::

    fail setup/func/SS: -0.12373 ns (at least 0), u_label.count[1]_reg/QN to u_weight_skid.g_group[2].u_spare_gate.u_icg_stop1/ENA; 116 of 17488 endpoints miss, by 3.205 ns in all
    fail setup/func/SS: -0.142 ns (at least 0), u_label.count[1]_reg/QN to u_weight_skid.g_group[0].u_main_gate.u_icg_stop1/ENA; 500 of 17489 endpoints miss, by 11.64 ns in all

Project checks in the same build: scan shift of the base tile (12 chains),
slvt-share, reset-x, floorplan, narrow-pins (1,505 signal pins),
narrow-scan and narrow-floorplan pass (``make signoff-scan-gemv_tile ...
signoff-narrow-floorplan``); ``tests/ir_sum.py`` passes with VDD 1.540% and
VSS 1.583% summed. Flat timing (``tests/flat_timing.sh``, SS and FF), 81 of
84 items pass in each revision::

    base    FAIL  setup func/SS: worst slack -123.7 ps at u_weight_skid.g_group[2].u_spare_gate.u_icg_stop1/ENA (at least 0)
    base    FAIL  insertion func/SS/clk: 604.7 ps at u_result_fifo.entry[1360]_reg/CLK, 24483 registers (at most 595)
    base    pass  skew func/SS/clk: 95.2 ps, earliest 509.5 ps at u_slice2/g_side[0].u_side.write_address[5]_reg/CLK (at most 100)
    base    pass  hold func/FF: worst slack 4.7 ps at u_slice0/g_side[0].u_side.u_entries_low.u_ram/wd_in[1] (at least 0)
    narrow  FAIL  setup func/SS: worst slack -169.9 ps at u_slice2/tb_ready_reg/D (at least 0)
    narrow  FAIL  insertion func/SS/clk: 604.8 ps at u_result_fifo.entry[1118]_reg/CLK, 24483 registers (at most 595)
    narrow  pass  skew func/SS/clk: 95.8 ps, earliest 509.0 ps at u_slice1/g_side[0].u_side.write_address[5]_reg/CLK (at most 100)
    narrow  pass  hold func/FF: worst slack 4.7 ps at u_slice0/g_side[0].u_side.u_entries_low.u_ram/wd_in[1] (at least 0)

The third failing item of each is the same insertion delay in shift mode.
The narrow revision's flat setup reads 27.9 ps below its own run's; the
difference was not traced.

release_02 and route_tile_16 side by side
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Stated before release_02 (route_tile_14, narrow_07)
     - release_02
     - route_tile_16
   * - Base setup at SS (sign-off)
     - -180.4 ps (126 endpoints), TT and FF pass
     - -1,018.2 ps (1,067), -743.2 ps at TT, -572.9 ps at FF
     - -123.7 ps (116), TT and FF pass
   * - Base hold at FF
     - +2.0 ps
     - -2.4 ps in sign-off, -8.5 ps flat
     - passes in sign-off, +4.7 ps flat
   * - Base slews and loads
     - one pin at 327.2 ps
     - 42 pins up to 2.341 ns, 4 loads up to 98.9 fF
     - none over
   * - Base clock pin slew at TT
     - not stated
     - 65.3 ps on one pin
     - none over
   * - Base flat insertion and skew at SS
     - 625.7 ps, 101.4 ps
     - 628.8 ps, 119.7 ps
     - 604.7 ps, 95.2 ps
   * - Base routing, DRC, LVS
     - not stated
     - clean (ECO router's report: 1,505 markers, not in the database)
     - clean
   * - Narrow setup at SS (sign-off)
     - -110.5 ps, TT and FF pass
     - -1,094.6 ps, -825.8 ps at TT, -663.0 ps at FF
     - -142.0 ps (500 endpoints), TT and FF pass; flat -169.9 ps
   * - Narrow DRC, LVS
     - pass
     - 24 router markers, 10 supply shorts, 16 M6.AUX.3, one LVS short
     - clean
   * - Narrow flat insertion, skew, hold
     - 620.2 ps, 96.4 ps, pass
     - 625.7 ps, 112.6 ps, -0.4 ps
     - 604.8 ps, 95.8 ps, +4.7 ps
   * - Global-route overflows, base and narrow
     - 42, 43
     - 119, 111
     - 0, 3

Every row is at or better than the figures stated before release_02 but
the narrow revision's setup at SS (-142.0 ps against -110.5 ps), which
narrow_07 reached on route_slice_07's slice, one that main no longer builds.
That layout is not reproducible from main, so route_tile_16 is the best
routed database of each revision that main makes.

The ECO router's markers in release_02
--------------------------------------

The base tile's ECO in release_02 reported 1,505 markers (723 shorts, 399
end-of-line keep-outs, 206 spacing, 70 end-of-line spacing, 92 cut spacing,
15 cut shorts), and sign-off's routing,
drc and lvs found none. This was traced on release_02's own databases.

- Sign-off read the delivered database. Its report lists the inputs it read
  with their hashes: ``build/gemv_tile/final.odb`` 808ffd44... and
  ``build/gemv_tile/final.gds`` e444d8dc..., the files that the finish stage
  wrote from ``6_eco.odb`` in the same build.
- The report is not of that database. The ECO's router ran three times in
  one session: the first two runs stopped on pins without an access point
  (``DRT-1231`` on ``u_result_fifo.entry[810]_reg/SE`` in its third round,
  then on ``g_strip[0].far_data[190]_reg/SE``), and ``flow/eco.tcl`` unrouted
  each pin's net and started the router again. The third run's count fell
  from 15,784 to 1,505 by its 42nd round and stayed there for the last 22
  rounds (43rd to 64th), none of which took a second of CPU time, so the router found no work at any
  of its own markers.
- The router's checker, reading ``6_eco.odb`` afresh
  (``tools/router_check.tcl``, 4 threads, 249 s), finds 630 markers on the
  whole die: 402 end-of-line keep-outs, 106 spacing, 63 corner spacing, 36
  end-of-line spacing and 23 minimum width, and no short. None of them has
  the type, layer and corner of any of the router's 1,505. For example, the
  router's M3 short between ``_06964_`` and
  ``g_strip[0].near_data[135]`` at x 10.296 to 10.314 um, y 240.571 um lies
  on no wire of the database: ``near_data[135]`` runs on M3 at x 10.233 um
  there, and ``_06964_`` has no M3 wire near it.

So the 1,505 markers describe wires that the router held after the restarts
and did not write; the clean routing, drc and lvs in release_02 are of the
database that was delivered. Sign-off's routing check reported 0 rule
violations where the router's checker finds 630 on the same wires; that
difference was not traced. Its drc ran the deck on 219 of the die's 1,092
windows, as it reports.

The tile's ECO now logs ``FLW-0109`` on any router run after the first in a
session (``flow/gemv_tile/eco_steps.tcl``).

Not run
-------

- ``make signoff`` as one command, and the partitions' ``--release`` and
  ``--record`` runs in this build; each step above was run by its own
  command.
- ``--release`` and ``--record`` on either tile revision, which miss setup.
- Flat timing at TT, and ``tests/flat_timing.sh --views`` on the new views.
- ``tools/router_check.tcl`` on route_tile_16's databases, whose ECO ran the
  router twice in one session (``FLW-0109``); sign-off's routing, drc and lvs
  pass on both.

.. image:: route_tile_16.png
   :width: 100%

.. image:: route_tile_16_narrow.png
   :width: 100%
