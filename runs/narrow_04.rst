Narrow revision: detailed route, ECO, GDS and partial sign-off
===============================================================

The narrow revision of narrow_03 (the placed tile of route_tile_07 with its
east edge at 387.288 um, 98 nets across the front end buffered in the north
strip) was taken from its tree stage through the route, ECO and finish
stages. Each stage ran by hand with the environment that flow/narrow.mk
gives it, from a checkout of main: route at 11 threads with
``ROUTE_SETUP_FLOOR=-300 ROUTE_HOLD_FLOOR=-50``, since its setup and hold
misses were known (narrow_03), ECO at 11 threads and finish at 12. The
earlier stages' digests hold 3 threads, so ``make narrow`` at another thread
count builds the revision again from its floorplan.

Route (flow/route.tcl)
----------------------

The global route repeated narrow_03's (0 overflows, 737 slew buffers in 336
nets). The detailed router took seven rounds to 0 markers (12,729, 1,672,
1,012, 68, 6, 2, 0), 2 h 19 min in all with the global route and
extraction::

    routed: setup SS -280.8 / -32778.3 ps, FF 57.9 ps, hold SS -37.0 FF -61.7 ps, register latency SS 375.2 to 669.0 ps, overflow 0, drc 0, cells 39892

ECO (eco/narrow_eco.tcl)
------------------------

The revision's ECO stage is the tile's, with two steps of its own for the
misses that the tile's ECO left on the base in signoff_05: slews that its
repair, which builds on global routes, did not see, and hold endpoints that
``repair_timing`` left (RSZ-0064) with setup slack to spare.

- Slew step, on the extracted layout ahead of the repairs: each net with a
  pin over the limit gets a buffer that drives the pins over it (all loads
  where its driver's own pin is over). A net from one side of the front end
  to the other gets a BUFx12f in the strip that its route passes, at the
  front end's middle; any other net a BUFx4f halfway from its driver to
  those loads.
- Hold step, after the repairs and ahead of their legalisation: each
  endpoint still under the 1 ps hold floor at either corner, with at least
  50 ps of setup slack, gets an HB1xp67 delay cell at its own pin, re-timed,
  up to three rounds.

Both steps make their cells in odb and leave the netlist's function as it
is. A trial on the base's ECO'd layout (eco_tile_03's, at 3 threads) found
that the ECO's global route of every net, run after the slew step's edits,
left the clock nets without their extracted parasitics: hold at SS went from
+18.5 to -101.5 ps, and the repair then inserted 2,999 hold buffers. Without
the edits the same route leaves them, and reading the extracted parasitics
again after it restored the figures, so the step reads them again. The
trial's repaired run then buffered the base's 7 nets, took 15 hold buffers
and left one endpoint to a delay cell; it was stopped in its detailed route
to free the cores, so it has no figures after routing.

On the narrow revision::

    narrow eco: 16 nets over the slew limit buffered
    eco: 6 slew, load and fanout misses before the ECO
    narrow eco: extracted parasitics read again after the global route, hold SS -12.2 FF -46.1 ps
    [INFO RSZ-0032] Inserted 792 hold buffers.
    narrow eco: 11 delay cells for hold left by the repair
    eco: hold FF -46.1 -> -15.4 ps, SS -12.2 -> 11.0 ps, setup SS -280.8 -> -252.7 ps (TNS -34835.5), FF 56.1 -> 62.3 ps, cells added 819, drc 0

The router took seven rounds to 0 markers (3,906, 932, 912, 29, 10, 2, 2,
0); the stage took 1 h 25 min. Two of the 16 slew buffers went into the
south strip for nets across the front end, the others halfway along their
nets.

What the ECO left, on its own extraction:

- Hold at FF: -15.4 ps at ``u_weight_skid.spare_data[345]_reg`` from
  ``w_data[339]``, and -5.7 to -2.6 ps on four more input registers of the
  weight and activation skids. The hold step's delay cells went to the
  activation skid, whose endpoints were the worst while the repaired nets
  were timed on estimates; the weight skid's came up only on the new
  extraction. A second round would take them, and was not run.
- Slews: 4 pins over 320 ps at SS, the worst 8.4 ps over
  (``strip_buffer_85/A``), against 27 after the route stage.

Finish and pins
---------------

The finish stage wrote final.odb, final.def, final.v, final.spef and the
GDS (372 cells, the partitions drawn at their places). The pin comparison
with the base (``tools/compare_pins.py``) passed::

    east edge 412.020 -> 387.288 um (-24.732 um)
    pins: 1505 signal pins (1071 west, 167 south, 0 north, 267 east, 0 inside), 74 supply shapes inside the narrow die and 4 past its edge, 0 failed

.. image:: narrow_04.png

Partial sign-off (signoff_06)
-----------------------------

The ``signoff`` command was run on the finished revision with its own
configuration (signoff/gemv_tile_narrow.toml), with the layout, timing and
logic-proof checks and without the DRC deck and the function checks, at 8
threads::

    signoff run signoff/gemv_tile_narrow.toml --only size,structure,crossings,equiv,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals -j 8

The DRC deck was started beside it in a run of its own (``--only drc``).
The machine was shut down while both were running, and their output
folders went with it, so the run has no verdict line and no report.json.
What its log had printed by then, read before the shutdown:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - size, structure, crossings, equiv, frozen, placement, macros, grid,
       routing, power, corners, parasitics
     - pass (frozen: logic and ports kept against the base's final netlist)
   * - slack
     - fail: setup -252.73 ps at SS on 630 of 15,795 endpoints
       (``head[793]_reg/QN`` to ``g_strip[3].near_data[33]_reg/D``); output
       setup -103.95 ps (``u_slice0/scan_out[1]`` to ``scan_out[1]``, 4
       endpoints); setup -20.3 ps at TT (``w_data[243]`` to
       ``head[249]_reg``); hold -15.17 ps at FF on 6 endpoints
       (``w_data[339]`` to ``u_weight_skid.spare_data[345]_reg``); hold
       -0.19 ps at TT
   * - electrical
     - fail: 4 pins over the 320 ps slew limit at SS, the worst
       ``strip_buffer_85/A`` at 328.4 ps
   * - antenna, ir, lvs, clocks, sdc, constrained, exceptions, goals
     - not read before the shutdown
   * - drc (run of its own)
     - not read before the shutdown

Slack and electrical failed rather than stood open, since signoff/pending
had no rows for the revision at the time; the rows
``gemv_tile_narrow:slack`` and ``gemv_tile_narrow:electrical`` now hold
these figures. The setup miss is of the base's kind (signoff_05: -267.7 ps,
the east slices' weight stages and the activation inputs), and the hold
and slew misses are the ones that the ECO left, listed above.

Views (views_03)
----------------

The hand-off views of the revision's tile were written from the finished
layout by flow/views.tcl, run by hand outside make, each Liberty corner in a session of its own (GDS,
LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, the func and shift
SDCs). Like the base's (views_02), the FF model gives ``clk`` a max clock
tree path (240.6 ps) below its min (334.5 ps), not explained. The
partitions were not re-hardened for the revision, so their views are the
base's (views_01). These files were lost with the machine as well.

Not checked
-----------

The bench, coverage, mutants, gate-level bench and RTL proof were not run
on the narrow revision, so its sign-off run is partial and signs nothing
off. Flat timing, the summed drop, scan shift and the reset run were not run
on it. All of the revision's files (databases, GDS, views, sign-off
outputs) were lost when the machine was shut down; ``make narrow`` makes
them again from the committed scripts, which was not done since. Its stages were run by hand at the thread counts above, not by
``make narrow``, which holds 3 threads in the earlier stages' digests.
