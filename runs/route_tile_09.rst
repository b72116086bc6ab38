Tile routed on the new clock
============================

The tile was built by ``make THREADS=4 final-gemv_tile`` on the placement of
route_tile_07 (repeated by make on a new machine) with the clock of
cts_tile_08 and the ECO that now carries the slew and hold steps of the
narrow revision. Every stage ran through make, the routers at 12 threads.

::

    cts: setup SS -56.5 / -486.5 ps, FF 130.2 ps, hold SS 10.4 FF 9.4 ps, register latency SS 291.9 to 572.0 ps, cells 39478
    routed: setup SS -204.6 / -19861.6 ps, FF -5.7 ps, hold SS 6.6 FF -18.8 ps, register latency SS 287.8 to 571.8 ps, overflow 0, drc 53, cells 40435
    eco: 12 nets over the slew limit buffered
    eco: extracted parasitics read again after the global route, hold SS -5.3 FF -24.3 ps
    [INFO RSZ-0032] Inserted 251 hold buffers.
    eco: 0 delay cells for hold left by the repair
    eco: hold FF -24.3 -> 6.6 ps, SS -5.3 -> 11.3 ps, setup SS -204.6 -> -205.0 ps (TNS -19238.9), FF -10.5 -> 6.8 ps, cells added 263, drc 0

Global route ended with no overflow in 8.4 minutes. The route stage's
router left 53 markers after its seven rounds (12,660 to 53), and the ECO's
router took them to 0 in ten rounds (2,166 to 0). The route stage took 102
minutes and the ECO 79, both with the narrow revision's routers running at
the same time.

Flat timing
-----------

``tests/flat_timing.sh`` on the final netlists and parasitics of all three
levels::

    pass  insertion func/SS/clk: 570.9 ps at u_result_fifo.entry[1427]_reg/CLK, 23659 registers (at most 595)
    pass  skew func/SS/clk: 82.9 ps, earliest 488.0 ps at u_front/u_build.g_slice[1].g_lane[3].u_lane.product_high[0]_reg/CLK (at most 100)
    pass  insertion func/FF/clk: 370.7 ps at g_strip[1].far_data[194]_reg/CLK, 23659 registers (at most 595)
    pass  skew func/FF/clk: 62.3 ps, earliest 308.4 ps at u_front/u_build.align_data[111]_reg/CLK (at most 100)
    FAIL  setup func/SS: worst slack -215.6 ps at scan_out[5] (at least 0)
    FAIL  hold func/SS: worst slack -0.2 ps at u_weight_skid.spare_data[774]_reg/D (at least 0)
    FAIL  hold func/FF: worst slack -1.2 ps at u_fwd_skid.spare_data[139]_reg/D (at least 0)
    FAIL  annotation SS: 3 drivers without parasitics

The registers of each level at SS: top 491.7 to 570.9 ps, front end 488.0
to 537.4 ps, slices 498.9 to 552.5 ps, SRAM pins 515.5 to 572.0 ps. The
front end's registers came 40 ps inside the bound that its timing view gave
(617 ps, cts_tile_08).

.. list-table::
   :header-rows: 1

   * - Figure
     - route_tile_07 with eco_tile_03 (signoff_04, signoff_05)
     - route_tile_09
   * - flat insertion delay at SS (ps)
     - 702.0
     - 570.9
   * - flat skew at SS / FF (ps)
     - 102.7 / 68.9
     - 82.9 / 62.3
   * - routed setup SS (ps), worst endpoints
     - -275.3, activation inputs
     - -204.6, weight stages of slice 3 from ``u_release``, scan outputs
   * - after the ECO: setup SS / hold FF (ps)
     - -267.1 / -5.8
     - -205.0 / +6.6
   * - flat setup SS / hold FF (ps)
     - -264.2 / -1.3 (signoff_04, signoff_05)
     - -215.6 / -1.2
   * - cells after the ECO
     - 41,548
     - 40,698

The worst setup path on the routed tile runs from
``u_release.pending_tag[0][0]_reg`` through about 300 ps of release logic and
a fanout of 51 to an AND gate whose output crosses the tile to
``g_strip[3].near_data[26]_reg`` through five BUFx6f repeaters (330 ps of
wire and repeaters). The scan outputs of the west slices to ports at x 260
to 300 um follow.

.. image:: route_tile_09.png

Sign-off (signoff_07)
---------------------

The whole ``signoff`` run of the tile, every check included, at 8 threads
(``signoff run signoff/gemv_tile.toml -j 8``, 27 minutes)::

    SIGNOFF FAIL gemv_tile (not signed off): 26 passed; failed: electrical, levels; open: slack, record; not applicable: frozen, antenna, rebuilt, faults

- slack (open): setup -204.96 ps at SS, 281 of 15,792 endpoints
  (``u_release.pending_tag[0][0]_reg/QN`` to ``g_strip[3].near_data[26]_reg/D``);
  output setup -202.2 ps (``u_slice2/scan_out[1]`` to ``scan_out[5]``, 7
  endpoints); setup -23.9 ps and output setup -74.7 ps at TT. Hold passes
  (+6.35 ps).
- electrical: every item passed but the pending row
  ``gemv_tile:electrical``, under which nothing failed any more. The row is
  removed.
- levels: the partitions' runs of this session had been written to a folder
  of their own (release_01), not to ``build/signoff``, so the check found no
  run that had judged their GDS. The partitions' runs were made again into
  ``build/signoff`` afterwards (run signoff_09, SIGNOFF PASS at both), and a
  run of the tile with ``--only levels,electrical`` (also signoff_09) then
  passed both checks.
- clocks, ir, lvs, routing, drc (219 of 1,092 windows), bench, coverage,
  mutants, gatesim, equiv, crossings and goals pass.
- record (open): the tile has no row in ``runs/signoff.csv``.

The summed drop (``tests/ir_sum.py``) on these runs passes::

    pass  VDD: tile 0.920 + gemv_slice 0.714 = 1.634 % (at most 3)
    pass  VSS: tile 0.760 + gemv_front 0.733 = 1.493 % (at most 3)

Scan shift on the final netlists of all three levels (``tests/scan/run.py``)
passed 12 of 12 chains, and the four-state reset run 11 of 11.
