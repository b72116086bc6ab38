Partitions sized to the netlists, with the project's scan swap
==============================================================

The project's ``flow/scan_swap.tcl`` replaced the stand-in from this run on:
every DFFHQNx1 becomes an SDFHx1 with SE and SI on scan_en. The netlists were
resynthesized from the work tree (slice 34,532 cells and 4,299 flops, front
end 35,679 cells and 2,366 flops). The outlines follow from them as derived in
the levels' ``config.tcl``: the slice at 138.4 x 110.16 um and the front end
at 83.6 x 232.32 um, so that the tile of 1.6 : 1 closes with 12 um channels.

First power grid
----------------

The first grid of the slice failed its connectivity check::

    [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_357_3_Left_1775/VSS at location (136.458um, 97.740um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

The 4 um east margin left row pieces 0.9 um wide between the outer SRAMs' halo
and the core edge, which no M5 strap crosses. The east margin went to 3 um, so
that the halo reaches the core edge and no row is cut there, and the gap
between the SRAM columns went from 8 to 10 um, so that every channel holds a
VDD and VSS strap pair (pitch 5.4 um). The front end's SRAMs stand 9 um from
its edges for the same reason, with room for the table bus registers.

Results
-------

The front end was run at 82 um first (54.08%, one point over) and then at
83.6 um. Run times at 8 threads, side by side: slice 604 s, front end 309 s
for the place stage, about a minute each for floorplan and grid.

.. list-table::
   :header-rows: 1

   * - Level
     - Utilization
     - WNS functional (ps)
     - TNS functional (ps)
     - WNS flow SDC (ps)
     - Hold (ps)
     - Overflow
     - Cells
   * - ``gemv_slice``
     - 45.99%
     - 19.5
     - 0.0
     - -113.6
     - 18.6
     - 0
     - 36,808
   * - ``gemv_front`` at 82 um
     - 54.08%
     - -68.2
     - -29,820.0
     - -83.0
     - 48.8
     - 0
     - 41,948
   * - ``gemv_front``
     - 52.97%
     - -42.2
     - -3,331.6
     - -48.3
     - 48.8
     - 0
     - 41,868

Diagnosis
---------

The slice meets in functional mode. Its flow SDC figure is the scan_en tree,
which now drives 8,598 pins (SE and SI of every flop) within 294 ps; sign-off
times that net only in shift mode.

The front end's worst paths are its table bus address, one register for all
four buses::

     1    1.7   34.2   61.4   61.4 v tb_address[5]_reg/QN (SDFHx1_ASAP7_75t_L)
     4   33.1  145.7   62.8  124.2 ^ _43429_/Y (INVx3_ASAP7_75t_L)
     1   10.6   84.5   66.5  274.8 ^ output564/Y (BUFx2_ASAP7_75t_R)
                             276.2 ^ tb_address[13] (out)
                             -42.2   slack (VIOLATED)

The pins of slices 0 and 2 are on the west edge and those of 1 and 3 on the
east, 83 um apart, so a shared register cannot sit near both. Next come 221
``fwd_data[*]_reg`` and 208 ``u_load.entry1[*]_reg`` endpoints (worst
-16.3 ps), reached from ``tb_ready[0]`` through 16 cells: the slices' readies
are ANDed into the build hold and from there into the activation load enable,
after 300 ps outside.

Open
----

One address register per bus (kept apart in synthesis) would clear the front
end's worst path. The load enable's dependence on ``tb_ready`` is in the RTL.
The scan_en budget of the flow SDC is a constraint question. No clock tree,
routing or sign-off run was made on these databases.
