Partitions at the release bars
==============================

On a replaced machine with empty build folders, main at commit c43b4ad was
built by ``make -j3 THREADS=4 synth final-gemv_slice final-gemv_front``, and
the views of both partitions by make as well. Every stage line repeated
those of rebuild_01 and of the runs of record::

    routed: setup SS 18.5 / 0.0 ps, FF 66.1 ps, hold SS 32.6 FF 11.1 ps, register latency SS 243.9 to 279.1 ps, overflow 0, drc 0, cells 31522
    routed: setup SS -13.4 / -20.2 ps, FF 89.5 ps, hold SS 24.4 FF 5.3 ps, register latency SS 227.7 to 312.6 ps, overflow 0, drc 0, cells 40988
    eco: hold FF 6.6 -> 6.6 ps, SS 24.4 -> 24.3 ps, setup SS -14.2 -> 3.5 ps (TNS 0.0), FF 88.1 -> 93.2 ps, cells added 4, drc 0

The slice took 28 minutes to route and the front end 25, against 62 and 68
on the earlier machine.

Each partition was then run through the ``signoff`` command with the release
bars, every check included, at 3 threads each, side by side::

    signoff run signoff/gemv_slice.toml --release -j 3
    signoff run signoff/gemv_front.toml --release -j 3

Result
------

::

    SIGNOFF PASS gemv_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS gemv_front: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - gemv_slice
     - gemv_front
   * - setup slack at SS (ps)
     - +2.0
     - +2.3
   * - hold slack (ps)
     - +5.9
     - +6.7
   * - timed endpoints
     - 14,650
     - 13,314
   * - cell area (um2)
     - 3,902.9
     - 4,182.4
   * - power at TT (mW, estimate)
     - 33.7
     - 36.8
   * - run time
     - 14.5 min
     - 14 min

The record check passed on both (15 of 15 figures within their bounds of
``runs/signoff.csv``), so the file was not renewed. The mutant survivors
are those of runs/bench_mutants.rst: three in the slice (22, 98, 102) and
one in the front end (15). No ``[[fault]]`` is listed for either level, so
the faults check had nothing to plant.

The slice's routed utilization (47.57% against 46%) is the project's own
floorplan check, which the command does not judge; it stays in
``signoff/pending``.
