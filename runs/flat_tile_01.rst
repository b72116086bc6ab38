Flat timing of the base tile: annotation and hold
=================================================

Flat timing (``tests/flat_timing.sh``) was run on the final netlists and
SPEF of route_tile_09 at all three levels, one ``sta`` session of one thread
for each mode and corner. Its annotation check failed on three drivers, and
it read hold below zero at FF and SS, where the tile's ECO with the
partitions' timing views had left +6.6 ps at FF and +11.3 ps at SS. The
paths were read in copies of ``tests/flat_timing.tcl`` with reports added,
and in a copy that reads the tile's netlist and SPEF with the partitions'
fast or slow views in place of their netlists (the tile's session below).
The ECO was not run again, so the hold figures are those of route_tile_09.
The run ended with the annotation check and hold failing.

Drivers without parasitics
--------------------------

Asked for the names, the annotation check gave three clock buffers of the
top::

    FAIL  annotation FF: 3 drivers without parasitics
    Found 3 unannotated drivers.
     spine_east_1/Y
     spine_north_east_1/Y
     spine_north_west_1/Y
    Found 0 partially unannotated drivers.

Each is the last stop of its spine line, and no tap was given to it, since no
register of the top lies nearest to it (plan, Clock distribution). Its output
net has the driver alone, so the router gave it no wire and the extraction
wrote no ``D_NET`` for it. The tile's SPEF names the nets
(``*30144 clknet_spine_east_1``) but has no parasitics for them, and the DEF
reads::

    - clknet_spine_east_1 ( spine_east_1 Y ) + USE CLOCK ;

Neither name escaping, nor the partitions' SPEF, nor the ECO's nets played a
part. The buffers are dead cells, so the tree stage now removes every spine
buffer that drives nothing, from the end of a line inward (commit 4a896a0;
``clock spine: 21 stops (7 unloaded removed)`` on the tree stages of
cts_tile_09). The check itself is unchanged, and still fails on such a
driver.

Flat hold
---------

At FF the worst endpoint is ``u_fwd_skid.spare_data[139]_reg/D``, fed from
the front end's ``fwd_data[139]_reg``. The launch clock runs from the
``clk`` port along the partitions' trunk (``trunk_south_0`` to
``trunk_south_4``, ``trunk_arm0_0`` to ``trunk_arm0_2``, ``clkbuf_u_front``)
and the front end's own tree (six delay buffers, then four levels to
``clkbuf_leaf_10_clk_regs``). The capture clock runs along the spine
(``spine_south_0`` to ``spine_south_2``, ``spine_channel1_0``,
``spine_middle_east_0``), the delayed tap ``clkbuf_tap5``, its local tree,
three delay buffers and the skid's clock gate. The two paths part at the
port, so no pessimism is given back::

      174.07 ^ u_front/delaybuf_0_clk/A (BUFx16f_ASAP7_75t_L)
      305.92 ^ u_front/fwd_data[139]_reg/CLK (SDFHx1_ASAP7_75t_L)
      402.12 v u_front/output337/Y (BUFx2_ASAP7_75t_R)
      405.14 v u_fwd_skid.spare_data[139]_reg/D (SDFHx1_ASAP7_75t_L)
      395.48 ^ u_fwd_skid.spare_data[139]_reg/CLK (SDFHx1_ASAP7_75t_L)
        8.00  403.48   clock uncertainty
        0.00  403.48   clock reconvergence pessimism
        2.83  406.31   library hold time
               -1.17   slack (VIOLATED)

The ECO's own report (``6_eco_hold_FF.rpt``) reads the same capture clock
and takes the front end as one arc::

      174.2 ^ u_front/clk (gemv_front)
      237.7  411.9 v u_front/fwd_data[139] (gemv_front)
        2.5  414.4 v u_fwd_skid.spare_data[139]_reg/D (SDFHx1_ASAP7_75t_L)
        8.1   slack (MET)

The fast view gives that arc 250.8 ps at 5.76 fF, and the tile derates it
by 0.95 to 237.7 ps. Flat timing takes 228.0 ps for the same stretch, from
the front end's clock pin to its output buffer, with every cell derated
early. The view's value is the front end's late delay (228.0 / 0.95 * 1.05
is 252.0 ps), since a view keeps one delay for each arc, so the path reads
9.6 ps later through the view than flat.

Inputs of the partitions lose in the same way. The fast view's hold check on
``u_slice0/w_data[0]`` is 106.9 ps after the slice's clock pin, which fits
the slice's early tree (about 159 ps, less 58 ps of data inside, plus 5.2 ps
of hold). Flat, the register's clock comes 176.1 ps after the output of
``clkbuf_u_slice0``, and the path reads 5.35 ps at
``u_slice0/weights_w[0]_reg/D`` against 15.87 ps through the view.

At SS the worst endpoint, ``u_weight_skid.spare_data[774]_reg/D``, lies on an
input port path of the top. Its budget counts from the register that the
mode SDC's ``at_mean_arrival`` finds nearest the mean. Flat, every register
of the partitions counts, and that is
``u_slice0/g_quarter[2].u_quarter.table_copy[60]_reg/CLK`` at 487.90 ps,
where the ECO's session counts from 499.4 ps, and every input port path
reads 11.4 ps worse than in the tile's session::

      487.90 ^ u_slice0/g_quarter[2].u_quarter.table_copy[60]_reg/CLK (SDFHx1_ASAP7_75t_L)
        0.00  487.90 v input external delay
      587.68   data arrival time
      587.86   data required time
       -0.18   slack (VIOLATED)

Hold endpoints under 60 ps in both sessions, flat against the tile's netlist
with the partitions' views, on the same tile SPEF and SDC:

.. list-table::
   :header-rows: 1

   * - Paths
     - Corner
     - Endpoints
     - Flat less view, least to most (ps)
   * - top to top
     - FF
     - 2,311
     - 0.00
   * - front end to top
     - FF
     - 114
     - -9.61 to -1.89 (median -8.43)
   * - input port to top
     - FF
     - 77
     - -1.28 to 0.00
   * - top to top
     - SS
     - 1,915
     - 0.00
   * - input port to top
     - SS
     - 120
     - -11.37 to -11.36

The sign-off tool's closing notes (asap7, at 20,000 cells and more) give 4
to 6 ps of hold lost inside a block when it is read flat. That loss did not
show here. The front end's worst endpoint inside it reads 6.72 ps flat at FF
against 6.6 ps in its own ECO, and the slices' 11.07 ps against 5.4 ps in
theirs, on a path from the port ``tb_factor[29]``. The misses come from the
partitions' edges and from the input budgets.

Hold margin of the tile's ECO
-----------------------------

The ECO repaired hold to 8 ps on estimated parasitics for its new nets, and
its extraction then read 6.6 ps, 1.4 ps less::

        final |       0 |     251 |            0 |    +0.0% |   8.007 |   0.000 | u_weight_skid.spare_data[382]_reg/D
    eco: hold FF -24.3 -> 6.6 ps, SS -5.3 -> 11.3 ps, setup SS -204.6 -> -205.0 ps (TNS -19238.9), FF -10.5 -> 6.8 ps, cells added 263, drc 0

Flat timing reads up to 11.4 ps below the tile's session. The output arcs
of both views at FF run up to 273.2 ps (the front end's ``tb_address[6]``),
and a view's error on such a path is about 4.5% of its arc (0.95 less
0.95 / 1.05), 12.3 ps. With the ECO's 1.4 ps the margin comes to 13.7 ps,
rounded to 15 ps.

A margin of 15 ps for every path would not be confined to the paths that
need it. In the tile's session at FF, 1,767 endpoints lie under 15 ps, 1,648
of them between registers of the top (1,258 scan inputs), against 1 under
8 ps. So the ECO keeps its 8 ps repair, and its delay-cell step gives cells
up to 15 ps only to endpoints whose path starts at an input port or a
partition's pin or ends at a partition's pin (commit ba6b1f4,
``flow/gemv_tile/eco_slew_hold.tcl``). The change stays in the tile's own
files, since ``flow/eco.tcl`` is an input of every level's ECO stage. The
narrow revision's ECO takes the tile's steps too.

Open
----

- The readings above are of route_tile_09. The boundary margin is first used
  on route_tile_12, whose flat timing is in its own record.
- Which register the input budgets should count from, the top's or all of
  the tile's, is not settled. The margin covers both.
- The view's one delay for each arc was read from the views' tables and the
  flat paths, not from the writer's source.
- Flat setup (-215.6 ps at SS) was not looked at.
