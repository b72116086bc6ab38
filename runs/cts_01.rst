Partition clock tree
====================

The clock tree stage (``flow/cts.tcl``) was brought up on ``gemv_slice``. It
stitches the scan chains, builds a BUFx12f tree with a BUFx16f root from
clock wires estimated on M5, re-reads the SDC against the built tree, and
repairs setup in functional mode and hold with scan free, at SS and FF in one
session. Three runs on the placements of place_04 and place_07 showed three
faults, each fixed before the next run.

SRAM clock pins
---------------

The SRAMs leave the clock net before the tree is built, because the tree
builder would put them on a macro tree of their own. In the first runs they
were then hung on the leaf of the nearest ungated flop. Each SRAM clock pin
carries 25 fF, about fifty flop clock pins, and two SRAMs landed on one leaf.
That leaf came out 56 ps late at FF, and hold repair stopped on a scan link
from a flop of the scale unit into a flop on that leaf::

    162.8  162.8   clock network delay (propagated)
     ... u_scale.u_block_mul.carry_1[18]_reg/QN, three hold buffers
    219.0  219.0   clock network delay (propagated)
            -3.0   slack (VIOLATED)   g_side[0].u_side.u_entries_low.write_data[29]_reg/SI

Each SRAM now gets a BUFx12f of its own beside its clock pin, driven from the
net above the nearest ungated leaf, so that it sits at the depth of the flops.

Scan ports
----------

After stitching, ``scan_out[0]`` hung on a flop's QN net with a 437 ps slew
(setup -8.4 ps), and on the place_07 netlist ``scan_en`` reached its SE pins
straight from the port. Hold repair does not buffer a net at a port, so the
SE pins next to the port stayed at -44.5 ps (SS) and -31.6 ps (FF). Every scan
port now gets a BUFx2 of its own after stitching, and repair_design runs on the
stitched nets before the tree is built.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Register latency SS (ps)
     - Hold buffers
   * - SRAMs on a shared leaf, hold margin 15 ps (place_04)
     - -8.4
     - +33.8
     - +9.7
     - 283.2 to 323.0
     - 3,456
   * - SRAMs on a shared leaf, margin 10 ps
     - +12.2
     - +23.2
     - -3.0
     - 277.1 to 338.0
     - not counted
   * - own SRAM buffers, scan ports unbuffered
     - +11.1
     - -44.5
     - -31.6
     - 281.0 to 324.1
     - not counted
   * - both fixed (place_07)
     - +10.8
     - +28.9
     - +8.9
     - 273.0 to 304.7
     - 1,076

The figures use the placement estimate with clock wires on M5. On the database
of the first run, a trial hold repair at an 8 ps margin inserted 2,395 buffers,
against 3,456 at 15 ps in the stage itself. The HB delay cells, once freed,
were not chosen.
The picture is the clock tree of the last run at SS. The SRAMs still arrive
about 40 ps after the mean of the flops, which helps their input setup and
costs read paths the same.
