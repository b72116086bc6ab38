make signoff after the fixes of signoff_02
==========================================

``make -j4 THREADS=5 SIGNOFF_THREADS_gemv_tile=13 SIGNOFF_THREADS_gemv_slice=3
SIGNOFF_THREADS_gemv_front=3 signoff`` ran in the same clone and build folder
as signoff_02, after three commits: the stream's placing of turned and
mirrored partitions (flow/stream.py), the partitions' scan inputs held in the
tile's logic proofs (signoff/gemv_tile.toml), and the renewed pending rows.
The stream enters every level's finish digest, so make redid the finish stage
and views of the partitions and the finish stage of the tile; no tile stage
before finish ran again, and the partitions' views kept their content. It
ended in 74 minutes::

    8 passed, 3 failed

with gemv_tile, flat-timing and ir-sum failed.

Partitions: ``SIGNOFF PASS``, 27 checks each, with the figures of signoff_02.

Tile::

    SIGNOFF FAIL gemv_tile (not signed off): 23 passed; failed: lvs; open: ir, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - signoff_02
     - signoff_03
   * - drc
     - fail: 6 cells differ between the GDS and the database
     - pass, on 219 of 1,092 windows (81,427 markers in 14 rules that stock
       blocks break too, not judged)
   * - lvs
     - not traced, the cells differ
     - fail: 1 short, ``tb_factor[127] to tb_factor[31] to tb_factor[63] to tb_factor[95]``
   * - equiv, rtl
     - fail on the partitions' scan inputs
     - pass, 6 of 6 each
   * - routing
     - fail on a stale pending row
     - pass, 6 of 6
   * - slack, clocks, electrical, ir
     - open
     - open, the same figures
   * - record
     - fail
     - open

The short: inside gemv_front one TIELOx1 drives all four constant factor
bits, one for each slice (final.v of gemv_front: ``assign tb_factor[127] =
tb_factor[31];`` and the same for [63] and [95]). At the tile they are four
nets, so the trace joins them. A tie cell for each output port of the front
end mends it, which takes a new front-end layout; the row gemv_tile:lvs in
signoff/pending says so.

Project steps
-------------

Flat timing across the hierarchy (tests/flat_timing.sh, both modes, SS and
FF; 68 passed, 16 failed), on each level's final netlist and the parasitics
of its sign-off run::

    info  clk       top         6939 registers, latency   502.0 to   656.9 ps
    info  clk       u_slice1    3521 registers, latency   592.9 to   633.5 ps
    FAIL  setup func/SS: worst slack -302.4 ps at u_slice1/weights_w[10]_reg/D (at least 0)
    FAIL  hold func/SS: worst slack -82.1 ps at g_strip[3].far_data[196]_reg/SI (at least 0)
    FAIL  insertion func/SS/clk: 656.9 ps at u_adder_tree.pair_sum[48]_reg/CLK, 23659 registers (at most 595)
    FAIL  skew func/SS/clk: 155.0 ps, earliest 502.0 ps at u_fwd_skid.spare_valid_reg/CLK (at most 100)
    FAIL  skew func/FF/clk: 110.8 ps, earliest 322.5 ps at w_ready_reg/CLK (at most 100)
    FAIL  annotation SS: 3 drivers without parasitics

At FF the insertion delay passes (433.3 ps) and hold reads -63.6 ps. The same
script run by hand on the same files gave the same lines.

Summed IR drop (tests/ir_sum.py)::

    pass  VDD: tile 1.262 + gemv_slice 0.813 = 2.075 % (at most 3)
    FAIL  VSS: tile 12.791 + gemv_slice 0.744 = 13.535 % (at most 3)

Scan shift 12 of 12 chains on the tile and 2 of 2 on each partition, SLVT
share 0% at every level, four-state reset run 11 of 11, floorplan check 0
failed: all pass.
