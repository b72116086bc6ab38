Clock tree paths of the tile's views
=====================================

The tile's Liberty views of views_04 put the clock tree of ``clk`` about
130 ps early at FF (176.3 to 182.3 ps against flat timing's 308.4 to
370.7 ps), and their SS minimum of 266.4 ps sat under the earliest register.
flow/views.tcl was run by hand on the layouts of route_tile_09 and the
partitions of release_01, one OpenROAD session a corner at 4 threads, with
its views written to a scratch folder (``SCRATCH``, with links to each
level's ``final.odb``, ``final.sdc``, ``final.spef`` and ``1_synth.v``). Flat
timing ran in OpenSTA at SS, TT and FF in func mode, one session at a time::

    CORNER=FF LEVEL=gemv_tile LEVEL_DIR=SCRATCH/gemv_tile BUILD_DIR=SCRATCH FLOW_DIR=flow THREADS=4 openroad -exit -no_init flow/views.tcl
    FLAT_MODE=func FLAT_CORNER=TT FLAT_SDC="constraints/gemv_tile_func.sdc constraints/gemv_tile.sdc" FLAT_CLOCKS=propagated \
      FLAT_WORK=SCRATCH/flat FLAT_NETLISTS="" FLAT_VIEWS=SCRATCH sta -threads 4 -no_splash -exit tests/flat_timing.tcl

Cause
-----

Every session read what it should. The FF session loaded
``gemv_slice_fast`` and ``gemv_front_fast``, the tile's ``final.spef``
(the partitions' parasitics reach it only through their views) and
``final.sdc`` without its drivers, in which ``set_propagated_clock`` stands
for both clocks. That SDC also carries the 5% early and late derates, which
write_timing_model sets aside while it writes the model.

write_timing_model chooses the earliest and latest sink of each clock with
the clock tree paths of the partitions' views added, but it writes only the
network delay to the sink it chose. At FF both choices fell on the front
end's pin, whose arrival without derates is 176.29 ps early and 182.28 ps
late::

    == clkbuf_u_front/Y
    (clk ^) r 173.77:179.76 f ---:---
    == u_front/clk
    (clk ^) r 176.29:182.28 f ---:---

The minimum lost the front end's own 117.0 ps and the maximum its 191.9 ps,
so the view gave a maximum below the latest top register. At SS the minimum
lost the front end's 189.7 ps (266.4 ps for 456.1), while the maximum of
566.4 ps ended on a top register. views_02 and views_03 reported the same
kind of FF figures and were not written again.

The flat figures of views_04 measure something else. flat_timing.tcl gives
each register the mean of its early and late arrival with the derates in
force, counts from the clock source through the ``BUFx4_ASAP7_75t_R`` that
the SDC puts on the port, and leaves SRAM clock pins out. A clock tree path is
the early arrival at the earliest sink and the late arrival at the latest
(SRAMs included), counted from the pin and without derate. Early and late
arrivals differ even without derates (6.0 ps at the front end's pin above),
because the kit's pins have a capacitance range (``Pin capacitance:
2.073-2.713`` on the first trunk net).

The port's driver counts too. The views are timed with no driver on the clock
pins, while flat timing drives each port with the BUFx4 (15.4 ps of slew on
``clk`` at FF, 30.0 ps at SS), whose slew and the port's wire slow the first
stage. No partition touches ``reg_clk``, and its undriven paths of views_04
read 5.8 to 6.5 ps under flat timing at FF and 13.1 to 15.1 ps at SS. A first
form of the fix that left the ports undriven gave ``clk`` 7.3 to 18.4 ps under
flat timing.

Fix
---

After write_timing_model, flow/views.tcl removes the derates and writes each
clock tree path again from ``report_clock_latency -include_internal_latency``,
which adds the partitions' paths. For the tile the SDC's drivers are put back
on the ports first, and each path counts from the port's own arrival. The
partitions' views keep the paths of an undriven pin, because the tile's
stages and its sign-off read them. Their Liberty and abstracts came out byte
for byte the same as those in the build folders at SS, TT and FF. Only the eight
clock tree path values of each tile view changed, and the tile's abstract is
unchanged.

tests/flat_timing.tcl takes a folder of views in ``FLAT_VIEWS`` (in
tests/flat_timing.sh, ``--views DIR``, held to the main mode) and judges the
tile's clock tree paths of that corner against flat timing with the derates
removed, from the arrival at the clock port. The limit is 5 ps. The script also
takes ``--corner`` now, so that TT can be run. Given the views of views_04 at
FF, the check failed on all four edges::

    FAIL  view gemv_tile/clk/rise: min 176.3 against 300.6 ps at u_front/u_build.align_data[111]_reg/CLK, max 182.3 against 384.1 ps at u_front/u_sram2.u_ram/clk (within 5.0)
    FAIL  view gemv_tile/reg_clk/rise: min 30.8 against 36.6 ps at access_wdata[3]_reg/CLK, max 36.9 against 43.3 ps at u_reset.u_register_sync.stage[0][0]_reg/CLK (within 5.0)

With the new views, one func session a corner (SS on both edges, then TT and
FF, then ``reg_clk`` at FF)::

    pass  view gemv_tile/clk/rise: min 471.2 against 473.2 ps at u_front/u_build.g_slice[1].g_lane[3].u_lane.product_high[0]_reg/CLK, max 584.8 against 584.8 ps at u_result_fifo.entry[1427]_reg/CLK (within 5.0)
    pass  view gemv_tile/clk/fall: min 496.3 against 498.6 ps at u_front/u_build.g_slice[1].g_lane[3].u_lane.product_high[0]_reg/CLK, max 626.2 against 629.9 ps at u_front/u_sram2.u_ram/clk (within 5.0)
    pass  view gemv_tile/clk/rise: min 361.1 against 361.9 ps at u_front/u_build.g_slice[1].g_lane[3].u_lane.product_high[0]_reg/CLK, max 453.2 against 455.5 ps at u_front/u_sram2.u_ram/clk (within 5.0)
    pass  view gemv_tile/clk/rise: min 300.3 against 300.6 ps at u_front/u_build.align_data[111]_reg/CLK, max 382.5 against 384.1 ps at u_front/u_sram2.u_ram/clk (within 5.0)
    pass  view gemv_tile/reg_clk/rise: min 36.6 against 36.6 ps at access_wdata[3]_reg/CLK, max 43.3 against 43.3 ps at u_reset.u_register_sync.stage[0][0]_reg/CLK (within 5.0)

``tests/flat_timing.sh --corner FF --views SCRATCH`` gave the same four FF
lines as the direct session. Its other four failures are the annotation and
the FF hold of -1.2 ps in each mode, which route_tile_09 reads in func mode
too.

Before and after, rising edges, with flat timing from the port and without
derates:

.. list-table::
   :header-rows: 1

   * - Corner, clock
     - views_04 min / max (ps)
     - views_05 min / max (ps)
     - flat min / max (ps)
     - views_05 less flat (ps)
   * - SS, ``clk``
     - 266.4 / 566.4
     - 471.2 / 584.8
     - 473.2 / 584.8
     - -2.0 / 0.0
   * - TT, ``clk``
     - 208.7 / 215.7
     - 361.1 / 453.2
     - 361.9 / 455.5
     - -0.8 / -2.3
   * - FF, ``clk``
     - 176.3 / 182.3
     - 300.3 / 382.5
     - 300.6 / 384.1
     - -0.3 / -1.6
   * - SS, ``reg_clk``
     - 48.1 / 56.1
     - 61.6 / 71.2
     - 61.6 / 71.2
     - 0.0 / 0.0
   * - TT, ``reg_clk``
     - 37.0 / 43.6
     - 45.3 / 52.9
     - 45.3 / 52.9
     - 0.0 / 0.0
   * - FF, ``reg_clk``
     - 30.8 / 36.9
     - 36.6 / 43.3
     - 36.6 / 43.3
     - 0.0 / 0.0

The falling edges of ``clk`` agree within 3.7 ps at SS, 2.7 ps at TT and
1.8 ps at FF, and those of ``reg_clk`` exactly. The earliest ``clk`` sink is
a front-end register at every corner, and the latest is the front end's SRAM
``u_sram2`` except on the rising edge at SS, where it is a top register.

Partitions' views
-----------------

A partition's pin has no timing node in the flat netlist, so flat timing
measures its internal latency from the tile's buffer that drives the pin
(``clkbuf_u_front`` and ``clkbuf_u_slice0`` to ``clkbuf_u_slice3``). The
tile's wire from that buffer to the pin, 2.5 ps to the front end and 3.4 to
4.7 ps to the slices at every corner, was read in the tile's own session and
is taken off below. Rising edges, the slice being ``u_slice0``:

.. list-table::
   :header-rows: 1

   * - Corner, view
     - view min / max (ps)
     - flat less wire, min / max (ps)
     - view less flat (ps)
   * - SS, ``gemv_front``
     - 189.7 / 286.9
     - 194.1 / 292.9
     - -4.4 / -6.0
   * - SS, ``gemv_slice``
     - 201.1 / 254.5
     - 207.2 / 260.1
     - -6.1 / -5.6
   * - TT, ``gemv_front``
     - 142.8 / 225.8
     - 145.3 / 229.8
     - -2.5 / -4.0
   * - TT, ``gemv_slice``
     - 156.5 / 198.8
     - 160.1 / 202.4
     - -3.6 / -3.6
   * - FF, ``gemv_front``
     - 117.0 / 191.9
     - 118.6 / 194.7
     - -1.6 / -2.8
   * - FF, ``gemv_slice``
     - 131.6 / 168.2
     - 133.8 / 170.6
     - -2.2 / -2.4

In their own sessions the views equal the latency report exactly (for
example ``views: clk min_clock_tree_path rise 131.57283 -> 131.57283`` at
FF), so they are right for an undriven pin. In the tile the pins see 14 to
22 ps of slew at FF and 21 to 33 ps at SS, and the views read 1.6 to 6.1 ps
short there, most at SS. A trial that tabled the slice's paths over the pin's
slew gave 2.5 ps more at 20 ps of slew at FF, about the shortfall at that
corner, so the slew at the pin is the likely cause. The tile's view is
furthest from flat timing, by up to 3.7 ps, where a front-end sink is the
extreme.

Left open
---------

make views was not run, so build/views and the views in the build folders
are still those of views_04, and the README and the integration document
still quote them. The narrow revision's views were written by hand at each
corner to read their values only. Its ``clk`` paths went from 286.9 / 595.1 to
491.6 / 613.5 ps at SS, 227.1 / 471.8 to 379.5 / 483.4 ps at TT and
193.0 / 403.2 to 317.1 / 411.5 ps at FF, but flat timing of the narrow tile
was not run, so they are not judged. Shift mode was not compared with the
views. The check reads only positive-unate clock tree paths, which are the
only ones in these views. The stops in flow/views.tcl for a clock pin or path
that the model lacks were never reached. Sign-off was not run again. Writing the partitions' views for a driven pin
might close the 1.6 to 6.1 ps above, but it would rerun the tile from its
floorplan, and it was not tried.
