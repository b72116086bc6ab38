Tile placement and tree stage again, and a denser spine
========================================================

The tile of cts_tile_06 was placed again on a new machine, at 6 threads, on
the slice of route_slice_06 and on timing views of the front end written from
its route stage of route_front_04 before its ECO (same floorplan and pins as
the signed-off front end). It ran in a build folder of its own with the
partitions' files marked as made (``make -o``), so that the partitions were
not rebuilt, and it is a trial: make rebuilds the tile on the front end's
final views.

Placement
---------

::

    placed: util 74.18% (target none) func wns 8.4 tns 0.0, ... hold 20.2 ps, overflow 48, cells 36041

Placement's global-route estimate read 48 overflows, where cts_tile_06 read
598 on the same netlist and floorplan at 8 threads, and cts_tile_05 read 39.
The placement picture (cts_tile_07.png, drawn smaller) matches that of
cts_tile_06. The 598 was therefore no
new blockage in the partitions' abstracts, whose obstructions cover exactly
their outlines on M1 to M6. The remaining overflow lies at the east end of the
middle channel between ``u_slice0`` and ``u_slice2`` (x 136 to 139 um, y 123
to 137 um), horizontal, on the activation bus to the front end
(``front_act[*]``), which turns there into the west vertical channel toward
the front end's pins at y 112 to 149 um.

Tree stage
----------

::

    clock spine: 21 stops, 17 taps with 218 delay buffers to the latest at 480.1 ps, 45 gate copies
    clock balance: 101 of 142 branches delayed by 323 buffers toward 643.6 ps (SS)
    clock balance: top registers 643.0 ps, partition registers 530.5 ps (SS)
    cts: setup SS -109.9 / -1421.2 ps, FF 121.8 ps, hold SS 6.6 FF -19.9 ps, register latency SS 405.7 to 681.8 ps, cells 44878

All 20 setup misses end at clock-gate enables. The worst launches from
``head[793]_reg`` in the weight skid buffer, whose clock comes through tap 10
(16 delay buffers, 272 ps, to the latest stop), its group's gate and three
levels of the tree below it, at 715.3 ps. It runs through 705 ps of logic to
``g_strip[1].u_near.u_data_gate.u_icg_stop1/ENA``, whose gate stands at its
tap with its clock pin at 483.7 ps, 160 ps ahead of the registers it drives.
The 232 ps between the two clocks, and the gate's 73.6 ps setup at a 113 ps
enable slew, make the -109.9 ps. The balance toward the 80th percentile moves
every register late, and the gate's own clock stays at the top of its tree,
so an enable that starts at a gated register loses the whole depth below both
gates. This is the cause to mend in the tree (gates nearer their registers'
arrival, or the enable's launch on an early branch), not by an ECO.

Denser spine (rejected)
-----------------------

Stops every 60 um in place of 120 um, on the same placement, were tried to see
whether the spine's wire or its buffers set its 480 ps::

    clock spine: 36 stops, 29 taps with 415 delay buffers to the latest at 505.1 ps, 100 gate copies
    clock balance: 154 of 205 branches delayed by 490 buffers toward 657.2 ps (SS)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (SS, placement parasitics)
     - 120 um stops
     - 60 um stops
   * - latest stop
     - 480.1 ps
     - 505.1 ps
   * - delay buffers at the taps
     - 218
     - 415
   * - gate copies
     - 45
     - 100
   * - balance target (80th percentile)
     - 643.6 ps
     - 657.2 ps

The longest path has about 8 stops at 120 um and 15 at 60 um, so a stop
took about 60 ps and 34 ps. With wire delay growing as the square of its
length, that splits into about 25 ps for a stop's buffer and its loads and
35 ps for 120 um of wire, and denser stops cost more than they save. The spacing stays at 120 um, and the run
was stopped after its balance. Its tree stage did not finish.
