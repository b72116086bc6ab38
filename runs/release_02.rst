release_02: the release run of record
=====================================

``make signoff`` built all three levels and both revisions of the tile from
RTL in a clean clone of main, with ``build/`` linked to an empty folder under
/var/cache, on a 15-core machine::

    make -j3 THREADS=5 SIGNOFF_THREADS_gemv_slice=3 SIGNOFF_THREADS_gemv_front=3 \
      SIGNOFF_THREADS_gemv_tile=10 SIGNOFF_THREADS_gemv_tile_narrow=10 signoff

The tile's detailed router runs at 12 threads in every build. The run was
started twice in the same folder:

- At 07:30 UTC on commit 61c3083. The slice's sign-off run failed on the
  RTL (design: ``bench/parameters``, 4 overrides of the slice's parameters;
  gatesim, mutants, power and ir: the bench does not build, ``Parameter not
  found: 'ROWS'``), since the slice is tested through the tile and its
  netlist has no ``ROWS``. At 08:17 the tile's route stage stopped before the
  detailed route on the flow's own bound::

      [ERROR FLW-0060] global route not ready: overflow 119, setup SS -788.1 ps, hold FF -31.0 ps

- At 08:37 UTC on commit 9480a80, which takes ``ROWS`` from the package
  ``gemv_config`` (c0f7f5b) and gives the tile's detailed router up to 150
  overflows. The synthesized netlists of all three levels are byte-identical
  to those of the first start, so make kept every stage it had built and
  redid the tile from its route stage. Every sign-off run and project check
  below is of this second start.

Release 1.0 is commit 9480a80. Later commits change only documents, records
and ``signoff/pending``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Time
     - Result
   * - slice: floorplan, grid, placement, tree
     - 5, 17, 94, 88 s
     - placed 46.10% (target 46%), tree setup +10.9 ps at SS
   * - slice: route, ECO, finish
     - 1,444, 39, 22 s
     - routed +26.2 ps at SS, hold +4.7 ps at FF, 0 overflows, 0 markers
   * - front end: floorplan, grid, placement, tree
     - 5, 20, 71, 87 s
     - placed 52.41% (target 53%), tree setup -20.7 ps at SS
   * - front end: route, ECO, finish
     - 1,301, 821, 24 s
     - routed -13.4 ps at SS, after the ECO +3.5 ps, hold +6.6 ps at FF
   * - tile: floorplan, grid, placement, tree
     - 5, 56, 176, 229 s
     - placed 74.47%, 3 placement overflows; tree setup +8.7 ps at SS, hold +8.4 ps at FF, registers at 292.0 to 584.4 ps
   * - tile: route (first start)
     - stopped
     - 119 global-route overflows against the bound of 100
   * - tile: route (second start)
     - 2,143 s
     - 119 overflows; routed -702.3 ps at SS (TNS -431.9 ns), hold -32.9 ps at FF, 92 router markers after 7 rounds
   * - tile: ECO
     - 4,703 s
     - hold -32.9 to -2.4 ps at FF, setup -702.3 to -1,018.2 ps at SS, 1,151 cells added, 3,636 nets changed and 2,485 rerouted, 1,505 markers in the ECO router's own report
   * - tile: finish and views
     - 60 s and 178 s
     - GDS, netlist, parasitics; Liberty at SS, TT and FF, mode SDCs
   * - narrow: floorplan, grid, placement, tree
     - 39, 63, 17, 370 s
     - 267 east pins at 387.288 um, 29 cells moved in; tree setup +6.3 ps at SS, hold +9.1 ps at FF
   * - narrow: route
     - 2,671 s
     - 111 overflows; routed -785.7 ps at SS (TNS -450.4 ns), hold -26.3 ps at FF, 61 router markers
   * - narrow: ECO and finish
     - 4,069 s and 83 s
     - hold -26.3 to +2.9 ps at FF, setup -785.7 to -1,094.6 ps at SS, 663 cells added, 24 markers in the ECO router's report

The base tile's picture, drawn from its final database after the ECO, is
runs/release_02.png, and the narrow revision's, after its route stage and
drawn from its final database, runs/release_02_narrow.png. The sign-off run's own checker finds no router marker,
short or open in the final base tile, against the 1,505 markers that the
ECO's router wrote in its report (723 shorts, 399 end-of-line keep-outs, 206
spacing); runs/route_tile_16.rst traces the difference.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - ``gemv_slice`` (16 minutes)
     - SIGNOFF PASS, 27 checks
   * - ``gemv_front`` (15 minutes)
     - SIGNOFF PASS, 27 checks
   * - ``gemv_tile`` (22 minutes)
     - SIGNOFF FAIL: 22 passed; failed routing, drc and lvs, each only on a
       pending row under which nothing failed; open slack, clocks,
       electrical and record
   * - scan shift of the slice, the front end and the tile
     - pass, 2, 2 and 12 chains
   * - slvt-share, reset-x, floorplan, ir-sum
     - pass
   * - flat-timing
     - FAIL, 76 passed and 8 failed
   * - narrow-build, narrow-pins, narrow-floorplan, narrow-scan
     - pass (1,505 signal pins, none moved but the 267 east pins; 12 chains)
   * - ``gemv_tile_narrow`` (about 20 minutes)
     - SIGNOFF FAIL: 23 passed; failed drc and lvs; open routing, slack,
       clocks, electrical and record (the rows of narrow_07, re-keyed). The
       router's 24 markers at ``u_slice0``'s west edge (x 12 to 15 um, y 208
       to 236 um) give 10 shorts, 16 'M6 may not bend' and one LVS short;
       setup -1,094.6 ps at SS (1,020 endpoints); clock slew 62.8 ps at TT;
       4 slews at SS up to 1.608 ns
   * - narrow-flat-timing
     - FAIL, 76 passed and 8 failed: setup -1,094.6 ps at SS, insertion
       625.7 ps and skew 112.6 ps at SS, hold -0.4 ps at FF at
       ``head_valid_reg/D``

``signoff run --release`` and then ``--record``, each with its own folder,
on the partitions::

    SIGNOFF PASS gemv_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS gemv_front: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The record runs left runs/signoff.csv unchanged, since both layouts are those
of release_01 and route_slice_08 to the last figure. ``signoff run --release``
on the base tile, in its own folder beside the make's run, took 59 minutes
with the narrow revision's build beside it::

    SIGNOFF FAIL gemv_tile (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

Under the release bars every open item fails, and routing, drc and lvs fail
only on the release commit's pending rows, under which nothing failed. Those
rows are gone from ``signoff/pending``, whose rows now name single items;
``--only slack,clocks,electrical,record,routing,lvs`` with the new rows
leaves slack, clocks and electrical open and passes routing and lvs.
``--record`` was not run on the tile, which fails ``--release``.

The tile's misses in its own run::

    fail setup/func/SS: -1.0182 ns (at least 0), u_release.tag_older_reg/QN to u_weight_skid.g_group[2].u_spare_gate.u_icg_stop1/ENA; 1067 of 17463 endpoints miss, by 225 ns in all
    fail hold/func/FF: -0.002439 ns (at least 0), g_strip[1].release_data[73]_reg/QN to g_strip[1].release_data[74]_reg/SI; 1 of 17459 endpoints miss
    fail slew/func/TT: 65.288 ps (at most 60), result_data[37]_reg/CLK; 1 of 7843 pins over
    fail slew/func/SS: 42 pins over; worst _29519_/A 2.341 ns (at most 0.32), _29536_/A 2.259 ns (at most 0.32)
    fail capacitance/func/SS: 4 pins over; worst hold15088/Y 98.81 fF (at most 92.16), hold15030/Y 97.27 fF (at most 92.16)

Worst path of each group in the tile's run (func mode)::

    setup SS  clk         -1018.2 ps  u_release.tag_older_reg to u_weight_skid.g_group[2].u_spare_gate.u_icg_stop1/ENA
    setup SS  path delay   +339.2 ps  access_address[3]_reg to u_registers.act_drop_count[29]_reg
    setup SS  reg_clk     +1750.7 ps  reg_wdata[25] to access_wdata[25]_reg
    hold FF   clk            -2.4 ps  g_strip[1].release_data[73]_reg to g_strip[1].release_data[74]_reg/SI
    hold FF   reg_clk       +11.0 ps  reg_rdata[19]_reg to reg_rdata[17]_reg

The worst setup path leaves ``u_release.tag_older_reg`` through eleven
repeaters (0.66 to 1.14 ns) and ends in one ECO buffer that takes 907.9 ps::

     3   94.5475    0.2613    0.0956    1.3189 v _38652_/Y (AO21x2_ASAP7_75t_L)
     3   16.0556    0.0973    0.9079    2.2268 v rebuffer12190/Y (BUFx6f_ASAP7_75t_L)
                    0.1136    0.0215    2.2483 v u_weight_skid.g_group[2].u_spare_gate.u_icg_stop1/ENA (ICGx1_ASAP7_75t_R)

This is the failure of route_tile_15's ECO again: the setup repair's
rebuffered nets are rerouted round the congested junctions, and one such net
carries most of the delay.

Flat timing on the final netlists and parasitics of all three levels::

    FAIL  setup func/SS: worst slack -1018.2 ps at u_weight_skid.g_group[2].u_spare_gate.u_icg_stop1/ENA (at least 0)
    FAIL  insertion func/SS/clk: 628.8 ps at u_result_fifo.entry[988]_reg/CLK, 24483 registers (at most 595)
    FAIL  skew func/SS/clk: 119.7 ps, earliest 509.1 ps at u_slice1/g_side[0].u_side.write_address[5]_reg/CLK (at most 100)
    FAIL  hold func/FF: worst slack -8.5 ps at u_release.tag_older_reg/D (at least 0)
    pass  insertion func/FF/clk: 405.9 ps at g_strip[1].u_release_stage.valid_reg/CLK, 24483 registers (at most 595)

The same script with ``--views build --corner SS --corner TT --corner FF``
held the base tile's timing views to flat timing: the tile's clock tree paths
agree within 2.3 ps at every corner (12 view items pass), and the timing
misses are those above (TT: insertion 479.2 ps, skew 83.4 ps, setup
-743.2 ps). The views were written by ``make signoff`` itself
(``views-base``); their copies in build/views/base have the hand-off names
(``_ss``, ``_tt``, ``_ff``), which the script does not read, so it was given
the build folder, whose files are the same.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Front end
     - Base tile
   * - setup at SS, hold at FF (ps)
     - +14.8, +4.7
     - +2.3, +6.7
     - -1,018.2, -2.4
   * - utilization, final
     - 46.91%
     - 53.08%
     - 75.42% (no target)
   * - synthesized cells
     - 28,305
     - 34,036
     - 25,455
   * - mutants caught
     - 29 of 30, 17 of 20
     - 29 of 30, 20 of 20
     - 27 of 30, 16 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 99.7%
     - 100%, 99.8%
   * - static drop VDD, VSS
     - 0.49%, 0.55%
     - 0.47%, 0.73%
     - 1.055%, 1.014%
   * - power at TT (estimate)
     - 32.7 mW
     - 36.8 mW
     - 196.0 mW
   * - register clock, mean and skew at SS (sign-off)
     - 253.9 ps, 42.7 ps
     - 250.5 ps, 50.4 ps
     - 585.0 ps, 82.7 ps

The tile's seven surviving mutants (3 of 30 and 4 of 20), as the run lists
them: the scale unit's gate enable of ``u_slice2`` (``final_valid[4]`` stuck
at 0, and ``|valid`` inverted), a slice quarter's gate clock inverted at a
result FIFO gate, the far stage reset of strip 1 stuck inactive in its gate
enable, the front end's ``align_valid`` stuck at 0 in its build enable, the
quarter reset of ``u_slice3`` stuck at 0 for ``valid_c``, and bit 2 of the
scale unit's row reset value in ``u_slice3``. They were not given a better
test in this run and are not analysed here.

What was not run
----------------

- The narrow revision's ``--release`` run and its flat timing with
  ``--views`` were running
  when this record was written, at the end of the session.
- ``make views`` ran once the narrow build stood (215 s) and wrote the
  narrow revision's views; the base's had come from ``make signoff``.
- ``--record`` on the tile, which fails ``--release``.
- No layout stage was run twice, and nothing was changed by hand in the
  build folder.
