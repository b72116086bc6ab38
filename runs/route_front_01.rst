First routed front end
======================

The front end of run place_07 went through the clock tree and routing at 8
threads. The stage reports read::

    cts: setup SS -125.8 / -23956.3 ps, FF 88.7 ps, hold SS 24.3 FF 9.8 ps, register latency SS 239.8 to 299.8 ps, cells 41093
    routed: setup SS -103.5 / -28673.4 ps, FF 100.1 ps, hold SS 31.5 FF 7.6 ps, register latency SS 222.7 to 284.0 ps, overflow 0, drc 0, cells 41519

Hold, overflow and the router's checker are clean. Setup misses at SS.

Diagnosis
---------

Every failing path starts at ``tb_ready``. Its 300 ps budget counts from the
mean clock arrival at the port registers (273 ps here), so it arrives at 573 ps.
It then holds the whole build pipeline in the same cycle, through the build
pipeline's clock gate and the activation entry registers. The clock gate sits
near the root of the tree, with its clock pin at 82 ps, so the enable has about
190 ps less than a flop's input::

      82.4 ^ u_build.u_build_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
     573.2 ^ input external delay
     574.9 ^ tb_ready[2] (in)
      ... twelve gates to the clock gate's enable
    -103.5   slack (VIOLATED)

Fix, not yet run
----------------

``tb_ready`` leaves a slice from a register across one 12 um channel, so 300 ps
outside the front end is far more than it needs. Give it about 150 ps in the
front end's constraints and configuration, with the slice's ``tb_ready`` output
budget raised to match, and keep the build clock gate at the depth of the flops
it drives. If that is not enough, split the hold so that the gate's enable comes
from a register and only the registers next to the table bus take
``tb_ready`` in the same cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - TNS SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Overflow
     - DRC markers
     - Cells
   * - placed (place_07)
     - -0.4
     - -0.4
     - not reported
     - +45.0
     - not reported
     - 0
     - not routed
     - 40,409
   * - clock tree
     - -125.8
     - -23,956.3
     - +88.7
     - +24.3
     - +9.8
     - not routed
     - not routed
     - 41,093
   * - routed
     - -103.5
     - -28,673.4
     - +100.1
     - +31.5
     - +7.6
     - 0
     - 0
     - 41,519

The picture is ``route_front_01.png``. No GDS and no sign-off run were made on
this database.
