Narrow revision: nets across the front end given a pin in the north strip
========================================================================

The narrow revision was rebuilt by make at 3 threads from its tree stage, on
the placement of narrow_02 (the placed tile of route_tile_07 with its east
edge at 387.288 um). Its global route had ended with 848 overflows, 786 of
them on M2, and the stage then stopped on GRT-0232 after its slew repair.

Cause
-----

Of the 331 entries in the congestion report, 308 lay on two nets, net8405
(``rebuffer8405`` at 149.2, 125.8 um in the west vertical channel to
``rebuffer8404`` at 240.2, 125.5 um in the east one) and net7615, which the
router laid straight over ``u_front`` at y 40 to 60 and 200 to 220 um. No
layer below M7 crosses the front end, so those tiles have no capacity.

A diagnostic global route of the same database with FastRoute's iteration
trace showed why. The router seeks a detour only in a box a few gcells past a
net's pins, which grows with each iteration. Its first rounds ended at 33 and
61 overflows, all in one gcell column of the south strip at x 157.9 um, where
a VDD and VSS strap pair meets the adder tree's cells. Each time, it dropped
a non-default rule from one clock net (GRT-0273) and began again, and the
overflow rose to 28,220 and 27,299 as the crossing nets went back over the
front end. Its last round stopped with the five nets whose pins lay farthest
from both strips (105 to 109 um) still over the front end. The base routes
the same nets through the strips, since its last allowed iteration cleared
the south column and it never restarted.

Fix
---

The tree stage of the narrow revision (eco/narrow_cts.tcl) gives every net
whose pins all lie more than 75 um from both strips, with pins on both sides
of the front end, a BUFx12f buffer in the north strip above the front end,
which drives the loads on the far side. The north strip holds 2.7% of the
top's cells on global routes, the south strip 31.1%. Only buffers are
added, and the netlist's function is unchanged::

    cts: 98 nets across the front end buffered in the north strip
    cts: setup SS -245.5 / -18514.8 ps, FF 122.9 ps, hold SS 14.8 FF 8.8 ps, register latency SS 373.1 to 670.8 ps, cells 39155
    global route: overflow 0, setup SS -249.8 / -31140.5 ps, FF 43.0 ps, hold SS -8.9 FF -34.2 ps, cells 39892

A first trial at 94 um buffered 10 nets. It cleared the front end but left 44
overflows in the south strip's column, and was not taken further.

.. list-table::
   :header-rows: 1

   * - Figure
     - narrow_02
     - 94 um trial
     - narrow_03 (75 um)
   * - nets buffered in the north strip
     - 0
     - 10
     - 98
   * - global route overflow
     - 848
     - 44
     - 0
   * - tree stage setup at SS
     - -109.0 ps
     - -215.7 ps
     - -245.5 ps
   * - setup at SS on global routes
     - not reached
     - not reached
     - -249.8 ps
   * - hold at FF on global routes
     - not reached
     - not reached
     - -34.2 ps
   * - slew repair on global routes
     - 995 buffers, then GRT-0232
     - not run
     - 737 buffers in 336 nets

The tree stage's setup figure falls because the placement estimate now
counts the detour that these nets take through the strip, which global
routing took anyway. On global routes the narrow revision reads -249.8 ps
against -270.1 ps for the base on the same placement (route_tile_07). The
global route took 20.6 minutes. The picture is the narrow revision's
placement, narrow_03.png, since the stage's own picture showed no cells.

Not checked
-----------

The narrow revision has not been routed in detail, so it has no GDS, views
or sign-off run. The ``[frozen]`` check was not run on the buffered tree
stage. Placement blockages past the narrow die edge (x 386.2 to 410.8 um)
remain in the database and were not examined.
