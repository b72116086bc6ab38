Slice scan order along the tree and table-bus hold budgets
==========================================================

The routed slice of route_slice_06 filled 47.57% of its core, against the
floorplan check's bar of 47.0% (46% within one point). Of its 1,004 hold
cells, 407 sat on scan links within one clock gate's bank, 262 on ``w_data``
and 135 on the other inputs, all of which had a hold budget of 0 ps. This run took both causes
and hardened the slice again with ``make THREADS=4
build/gemv_slice/gemv_slice_slow.lib``. The placement was made again for the
new constraints and came out byte for byte as before. The tree stage took 76 s
and the route stage 2,207 s. A second build, after the ECO setting below, ran
again from the floorplan, because the level's settings are an input of every
stage, and gave the same figures up to the ECO.

Causes
------

The chains were stitched bank by bank after placement, before the tree stood.
Within a bank the order followed location only, so consecutive flops often hung
on different leaf buffers of the bank's tree. Such a link gets common-path
credit only down to the branch point, and with the 5% derates it needed a hold
cell at FF once extracted: 122 such cells after the tree stage of
route_slice_05, 407 in its final layout.

Every slice input carried a hold budget of 0 ps at the mean clock arrival of
the port registers. The tile delivers the table bus and the reset well after
that, so the cells on those inputs covered a shortfall that does not exist in
the tile.

Fix
---

``flow/gemv_slice/cts_steps.tcl`` stitches the slice's chains again once its
tree and SRAM clock buffers stand (``tree_after``), so the tile and the front
end are unaffected. Banks keep their order west to east. Each bank's flops
follow a walk of its tree that takes the nearest flop or subtree centre at each
step and finishes a subtree before leaving it. The order is cut into chains of
1,761 and 1,760 flops, relinked behind the scan input buffers and ahead of the
scan output buffers, and ``scan_chains.txt`` is written again. Each chain is
then traced back from its ``scan_out`` port and compared with the report::

    [INFO FLW-0085] scan order: 3521 flops, 3269 links within a leaf, 242 between leaves of one bank, 9 between banks
    [INFO FLW-0083] scan chains traced as build/gemv_slice/scan_chains.txt gives them

The trace was also run by hand on the final database. It passed against the
new report and failed against the report of the stitch before the tree, and
again after one SI pin had been moved to the net ahead of its driver::

    [ERROR FLW-0081] chain 0 traces from 'scan_in[0]' through 1760 flops (g_quarter[3].u_quarter.table_copy[88]_reg to g_row[2].u_row.dot[3]_reg, 1760 inversions), not as build/gemv_slice/scan_chains.txt gives it

``constraints/gemv_slice.sdc`` gives the table bus and the reset hold budgets
derived from the tile's sign-off timing at FF (plan, Port budgets): 10 ps on
``tb_data``, 25 ps on ``tb_factor``, ``tb_valid`` and ``rst_n``, and 60 ps on
``tb_address``. The weight bits keep 0 ps, since they reach ``u_slice0`` only
2.2 ps after its mean clock. The sign-off configuration's port entries were
raised to the same minimums, because its sdc check holds the SDC's ``-min``
to at most the configured figure.

Tree stage and global route
---------------------------

Both changes were judged at the tree stage first, the scan order alone and
then with the budgets. ``tools/hold_split.tcl`` classes each hold cell by its
worst FF path on placement parasitics.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Hold cells
     - Scan links, one bank
     - Input ports
     - Utilization
   * - route_slice_06 settings
     - 631
     - 122
     - not classed
     - 47.26%
   * - scan order along the tree
     - 531
     - 15
     - 391
     - 47.18% (from the stage's cell area)
   * - and hold budgets (taken)
     - 506
     - 15
     - 366
     - 47.16%

The budgets removed the cells on ``tb_factor``, ``tb_address`` and
``tb_valid``. Each ``tb_data`` bit still needs more than 10 ps and keeps its
cell, and ``w_data`` keeps 257 cells on 192 bits. Global route then added 151
hold cells, where route_slice_05 added 373::

    cts: setup SS 0.6 / 0.0 ps, FF 55.9 ps, hold SS 2.8 FF -1.5 ps, register latency SS 277.9 to 307.7 ps, cells 31006
    [INFO RSZ-0032] Inserted 148 hold buffers.
    [INFO RSZ-0032] Inserted 3 hold buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route_slice_06
     - route_slice_07
   * - utilization, placed / tree stage / routed / final
     - 46.10% / 47.26% / 47.57% / 47.57%
     - 46.10% / 47.16% / 47.29% / 47.29%
   * - hold cells, tree stage and global route
     - 631 and 373
     - 506 and 151
   * - hold cells, final (area)
     - 999 HB4xp67, 5 buffers (102.4 um2)
     - 653 HB4xp67, 4 BUFx2 (66.9 um2)
   * - scan links' hold cells, one bank / two banks
     - 407 / 3
     - 79 / 7
   * - setup SS, routed / ECO / sign-off (ps)
     - +18.5 / +2.1 / +2.0
     - +15.8 / +0.1 / +0.4
   * - hold FF, routed / ECO / sign-off (ps)
     - +11.1 / +5.4 / +5.9
     - +10.1 / +6.9 / +8.4
   * - clock latency SS, sign-off mean (ps)
     - 262.1
     - 260.8
   * - clock skew, sign-off (ps)
     - 35.2
     - 33.6
   * - cells
     - 31,522
     - 31,173

The ECO figures are read with the sign-off port reference. The route and
ECO stages of the kept layout read::

    routed: setup SS 15.8 / 0.0 ps, FF 63.6 ps, hold SS 31.9 FF 10.1 ps, register latency SS 242.8 to 277.0 ps, overflow 0, drc 0, cells 31173
    eco: hold FF 6.8 -> 6.9 ps, SS 31.9 -> 31.9 ps, setup SS 0.7 -> 0.1 ps (TNS 0.0), FF 53.6 -> 53.1 ps, cells added 0, drc 0

The floorplan check on the final database still fails on utilization alone::

    FAIL utilization                        47.29% against 46% within one point

The outline is unchanged. Of the 1.19 points between placement and the final
layout, the clock tree's 304 buffers (72 BUFx16f and 232 BUFx12f, 84 um2) take
0.65 and the hold cells 0.52, so the slice would stay above 47.0% with no hold
cell at all. The scan shift run passed both chains on the final netlist::

    pass  chain 0  length 1761  65 bits compared
    pass  chain 1  length 1760  66 bits compared
    2 passed, 0 failed

Sign-off
--------

``signoff run signoff/gemv_slice.toml --release -j 4`` on the first build,
whose ECO repaired nothing (``eco_repair 0``), into a folder of its own::

    SIGNOFF FAIL gemv_slice (not signed off): 26 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    fail output_setup/func/SS: -0.001098 ns (at least 0), tb_ready_reg/QN to tb_ready; 1 of 38 endpoints miss, by 0.001098 ns in all
    fail hold/shift/FF: -0.021244 ns (at least 0), tb_address[6] to g_side[0].u_side.write_address[6]_reg/D; 8 of 7287 endpoints miss, by 0.1291 ns in all

The ``tb_ready`` path is the same as before to within 0.5 ps, but the register
nearest the mean arrival moved from ``u_scale.row_index[0][6]_reg`` (284.9 ps)
to ``weights_r[83]_reg`` (281.3 ps), since the chains' first and last flops,
which count among the port registers, changed. The shift mode still gave
every input 0 ps of hold, so the ``tb_address`` bits lost the cells that their
functional budget had made unneeded. The tile reads the same arrivals at FF in
shift as in func, so the shift constraints now give the table bus its
functional budgets. Record failed only on the hold figure.

.. image:: route_slice_07.png

The second build let the ECO hold setup to 5 ps (``eco_setup_margin``). Its
setup repair resized and added nothing, but the stage's router passes
rerouted the layout (934 s, 70 markers cleared in the fourth pass), which
read 0.1 ps at the ECO. Sign-off on that layout, again with ``--release``
into a folder of its own, passed::

    SIGNOFF PASS gemv_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    figures: ... cell_area_um2=3867.2 ... setup_slack_ns=0.000391 hold_slack_ns=0.008432 ...

The 0.4 ps of setup on ``tb_ready`` comes from the rerouting, not from a
repair, and is the margin that the tile's output budget keeps. Its floorplan
check and scan shift (2 of 2) gave the same results as the first build's, and
its chains traced as the report gives them. Its hold cells are those of the
first build.

Not done or not checked
-----------------------

- The tile was not rebuilt on the new views, so its flat hold check has not
  tested the raised budgets. Its cts stage will restitch behind the slices'
  new first and last flops.
- The utilization stays 0.29 points over the floorplan check's bar.
- The 79 hold cells left on scan links within a bank were not split into
  links within a leaf and links between leaves.
- Sign-off was not run with ``--record``, so ``runs/signoff.csv`` still holds
  the figures of route_slice_06.
