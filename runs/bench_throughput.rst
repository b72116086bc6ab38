Workload throughput of the first complete RTL
=============================================

The first run of the tile bench on the complete RTL (``+test=workload``,
back-to-back vectors of one row block, every stream at full rate) printed::

    FIGURE cycles_per_block 259.50

against the goal of at most 256. The accepted ``w_first`` beats of consecutive
one-block vectors came at cycles 819, 1075, 1337 and 1593, so every second table
handoff lost 6 or 7 cycles.

Diagnosis
---------

A monitor on the top showed every weight release at exactly ``build_start`` +
253, and the slices accepted each build's group 0 word in the cycle of its
side's last read, so the top and the slices were on time. The front end was
not. It accepted the next vector's first activation beat about 8 cycles after
the top offered it, because ``act_ready`` stayed low while a side was busy, and
it accepted group 0 of a build 9 cycles after ``vector_loaded``. With two SRAM
sides and one vector every 256 cycles, each side must alternate 256 cycles of
load and 256 of build with no gap, so any latency at either handoff costs
throughput directly.

Fix
---

A side now takes the next vector's first beat in the cycle after its build's
last read, and a build reads group 0 in the cycle after the write of beat 255.
The absolute maxima accumulate as beats are accepted, two copies of the
quantize factor table look up the slices in the build's first two stages, and an
align stage meets the factors with group 0 (+859 generic cells).

.. list-table::
   :header-rows: 1

   * - RTL
     - cycles_per_block
     - bench runs passing
   * - first complete RTL
     - 259.50
     - 9 of 9
   * - zero-gap front end
     - 256.00
     - 9 of 9

The figure was measured at ``ROWS`` = 16 and again at 12, with the same result.
