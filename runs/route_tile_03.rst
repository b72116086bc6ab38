Tile routed by hand from the global routes of signoff_01 (trial)
================================================================

The tile's route stage in signoff_01 had saved its global-route database
(``6_grt.odb``, after the slew repair) before it was stopped in the detailed
router. The rest of the route stage was run by hand on a copy of it, with the
stage's own commands and the router bounded at one round, at 10 threads. The
router counts that bound as rounds 0 and 1, so it ran two. The ECO stage (no
repairs for the tile) and the finish stage followed, and gave a GDS. This is a
trial outside ``make``, whose route stage runs up to ten rounds at its own
thread count.

.. list-table::
   :header-rows: 1

   * - Round (10 threads)
     - markers
     - time
   * - 0
     - 10,715
     - 33 min
   * - 1
     - 1,066
     - 47 min

The markers left are end-of-line keep-outs (299), metal spacing (257),
rechecks (256), cut spacing (96), shorts (84) and end-of-line spacing (73), in
the crowded channels and strips. On extracted parasitics::

    routed: setup SS -234.1 / -22558.8 ps, FF -53.1 ps, hold SS -80.4 FF -66.0 ps, register latency SS 371.6 to 660.2 ps, overflow 0, drc 1066, cells 43907

.. list-table::
   :header-rows: 1

   * - Figure (extracted)
     - route_tile_03
   * - setup, SS (ps)
     - -234.1 (TNS -22.6 ns)
   * - hold, FF (ps)
     - -66.0 (``u_result_fifo.entry[718]_reg`` to the adder tree's final sum)
   * - top's register latency, SS (ps)
     - 471.0 to 708.8 (skew 237.7)
   * - all register latency with the partitions' views, SS (ps)
     - 371.6 to 660.2
   * - router markers
     - 1,066

The picture is the routed tile; the wires fill the vertical and middle
channels and the south strip.

Sign-off on the trial layout
----------------------------

``signoff run signoff/gemv_tile.toml --only`` with the layout and timing checks
was run on this GDS, with the partitions' layouts and sign-off runs of
signoff_01. The function checks (bench, coverage, mutants, gate-level bench),
the logic proofs (equiv, rtl) and the kit's DRC deck were left out to save
time, so the run is partial and signs nothing off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, design, structure, grid, parasitics, placement, corners, macros,
       power, exceptions, sdc
     - pass
   * - crossings
     - fail, 5 of 6: the shift-mode entry for ``rst_n`` and ``reg_rst_n``
       matched nothing, since crossings are searched in the functional mode
       only. The entry was removed, and ``--only crossings`` then passed 5 of 5.
   * - slack
     - fail, 19 of 30: setup -234.1 ps at SS (535 of 15,807 endpoints, TNS
       -23.2 ns), hold -80.4 ps at SS and -66.0 ps at FF (287 endpoints at FF),
       ``u_slice2/scan_out[1]`` to ``scan_out[5]`` -204.6 ps at SS
   * - electrical
     - fail, 7 of 13: 378 pins over the slew limit at SS (``wire7910/A``
       598 ps against 320)
   * - lvs
     - fail, 6 of 7: 34 shorts, among them VDD and VSS to signal nets, which
       the router's 84 short markers account for
   * - clocks
     - fail, 11 of 16: port register skew 98.2 ps at SS against 45.5 ps
       (14 of 2,482 port registers), clock slew 68.2 ps at TT against 60 ps
       (13 pins)

   * - constrained
     - pass
   * - routing
     - fail, 4 of 32: 739 rule violations (56 V3 cut spacing, a V3 cut short
       of VSS to a signal net at 179.5, 14.6 um among them)
   * - ir
     - fail, 1 of 2: VSS drops 12.8% (89.5 mV at 194.3, 18.9 um) against
       1.5%, beside that short; VDD passes

The run ended ``SIGNOFF FAIL`` with 12 checks passed. The tile's power in it
is 197.0 mW at TT with the partitions counted at their own runs (an estimate,
typical-only SRAM views), and its routed utilization 75.1% of the strips and
channels. The project's own
scan shift passed 12 of 12 chains on this tile's final netlist with the
partitions' final netlists, and its SLVT share is 0.0% of 35,621 cells.

Flat timing
-----------

``tests/flat_timing.sh`` then read the tile's sign-off netlist and parasitics
with the partitions' own, in both modes at SS and FF (68 passed, 16 failed)::

    info  clk       top         6939 registers, latency   506.4 to   660.2 ps
    info  clk       u_slice1    3521 registers, latency   593.2 to   633.7 ps
    FAIL  insertion func/SS/clk: 660.2 ps at u_adder_tree.pair_sum[48]_reg/CLK, 23659 registers (at most 595)
    FAIL  skew func/SS/clk: 153.8 ps, earliest 506.4 ps at u_fwd_skid.spare_valid_reg/CLK (at most 100)
    FAIL  setup func/SS: worst slack -302.2 ps at u_slice1/weights_w[10]_reg/D (at least 0)
    FAIL  hold func/FF: worst slack -66.0 ps at u_adder_tree.u_add_final.total_2[11]_reg/SI (at least 0)

At FF the insertion delay passes (436.5 ps) and the skew is 114.1 ps. Three
drivers had no parasitics in each session, which the script also fails. The
summed IR drop (tests/ir_sum.py) was not run.
