Partitions rebuilt from a clean clone
=====================================

The stage digests of both partitions had gone stale against changes to
``flow/scan_stitch.tcl`` and ``flow/route.tcl`` made for the tile, so a clean
``make`` rebuilds them. To see whether the committed scripts still give the
signed-off layouts, main at commit f39c815 was cloned into an empty folder
with its own empty ``build/`` and built by::

    make THREADS=4 final-gemv_slice final-gemv_front

Four threads is the count at which route_slice_06 and route_front_04 were
built. Synthesis ran as well, since the clone had no netlists.

Result
------

Every stage's figures equal those of the runs of record, and the files were
compared byte for byte with those that the sign-off runs slice_06 and
front_08 judged (``cmp``):

.. list-table::
   :header-rows: 1

   * - File
     - gemv_slice
     - gemv_front
   * - ``1_synth.v``, ``2_floorplan.odb``
     - identical
     - not compared
   * - ``5_cts.odb``
     - identical
     - not compared
   * - ``6_route.odb``
     - identical
     - not compared
   * - ``6_eco.odb``
     - not compared
     - identical
   * - ``final.odb``, ``final.def``, ``final.v``
     - identical
     - identical
   * - ``final.spef``
     - differs only in its ``*DATE`` line
     - not compared

The stages' own lines::

    routed: setup SS 18.5 / 0.0 ps, FF 66.1 ps, hold SS 32.6 FF 11.1 ps, register latency SS 243.9 to 279.1 ps, overflow 0, drc 0, cells 31522
    eco: hold FF 5.4 -> 5.4 ps, SS 24.8 -> 24.8 ps, setup SS 2.1 -> 2.1 ps (TNS 0.0), FF 55.3 -> 55.3 ps, cells added 0, drc 0
    routed: setup SS -13.4 / -20.2 ps, FF 89.5 ps, hold SS 24.4 FF 5.3 ps, register latency SS 227.7 to 312.6 ps, overflow 0, drc 0, cells 40988
    eco: hold FF 6.6 -> 6.6 ps, SS 24.4 -> 24.3 ps, setup SS -14.2 -> 3.5 ps (TNS 0.0), FF 88.1 -> 93.2 ps, cells added 4, drc 0

Stage times at 4 threads, floorplan to finish: slice 1 h 24 min (route 75
min), front end 1 h 48 min (route 68 min, ECO 33 min).

Since the final databases are identical, the sign-off verdicts of slice_06
and front_08 (SIGNOFF PASS, each with ``--record``) stand for the partitions
that a clean ``make`` builds at 4 threads. The signoff command was not run
again on the rebuilt files, and no other thread count was tried.
