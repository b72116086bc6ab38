Narrow revision: spine feed and port-register skew
===================================================

signoff_08 failed the narrow revision (narrow_05) on port-register skew,
47.1 ps at TT and 51.8 ps at FF against 45.45 ps (5% of 909 ps), with
``head[384]_reg`` the latest. The base tile (route_tile_09) passes with the
same clock scripts.

Measurement
-----------

The spread was read in OpenROAD sessions at one corner each, with the
corner's Liberty as flow/tech.tcl reads it, the functional and tile SDCs and
propagated clocks. Each register's latency is the midpoint of its early and
late arrival, as the sign-off SDC helper takes it, and the mean is over the
top's 6,939 register clock pins (partitions left out). Port registers are
the start or end registers of every endpoint's worst setup and hold path to
or from a port. The spread is the largest distance of a port register from
that mean. Tree-stage databases were read with placement parasitics (clock
wires as M5), routed ones with their final.spef. On the routed databases of
both revisions the sessions gave exactly the figures of the sign-off clocks
check::

    port skew TT: 6939 registers, 2418 port registers, mean 426.8 ps, worst head[384]_reg/CLK at 473.9 ps, spread 47.1 ps, 25 over 45.45 ps
    port skew FF: 6939 registers, 2481 port registers, mean 352.2 ps, worst head[384]_reg/CLK at 404.0 ps, spread 51.8 ps, 228 over 45.45 ps

On narrow_05's tree-stage database the spread was only 18.5 ps at TT and
22.3 ps at FF. The miss arose between the tree stage and the routed layout.

Cause
-----

``head[384]_reg`` is a register of the weight skid's head in the north
strip (153.5, 247.3 um). It is clocked through the gate copy
``u_weight_skid.g_group[1].u_main_gate.u_icg_stop1`` on the tap at
(148.0, 219.2 um), which hangs on the west channel's spine. The skid's
placement and this branch are the same in both revisions.

The channels' spines are fed from the south spine. The south line runs from
the clock port to the east strip's centre line, and its four steps are
spaced evenly, so its stops move with the east edge. Each branch line took
the nearest south stop. With the east line at 382.9 um in place of
395.3 um, the stops came 3 to 9 um further west, and both channels changed
to the stop past them::

    base      spine_channel0_0 from spine_south_1 (99.6 um), spine_channel1_0 from spine_south_2 (198.2 um)
    narrow_05 spine_channel0_0 from spine_south_2 (191.8 um), spine_channel1_0 from spine_south_3 (287.4 um)

Both channels then started about 95 um further along the spine. At the tree
stage this was absorbed by the tap delays (the latest spine stop rose from
383.0 to 409.1 ps at SS), so the stage balanced. After routing, the stage
from the feeding stop to ``spine_channel0_0`` took 97.8 ps at TT against
77.4 ps estimated, where the base's took 82.2 against 77.6 ps. The feed net
was routed at 273 um, the base's at 229 um. The two taps on the west
channel's spine came 31.1 and 14.8 ps later than at the tree stage, and the
other twelve came up to 22 ps earlier. Arrivals at the inputs at TT (max
rise, ps):

.. list-table::
   :header-rows: 1

   * - Stop
     - base tree
     - base routed
     - narrow_05 tree
     - narrow_05 routed
   * - spine_channel0_0
     - 132.6
     - 127.2
     - 176.0
     - 192.6
   * - spine_channel0_1
     - 191.5
     - 201.6
     - 235.1
     - 266.0
   * - tap of ``head[384]_reg``
     - 304.7
     - 315.0
     - 322.8
     - 353.9

No clock cell of the base stood east of the narrow edge, since the east
strip's stops and tap were legalised to 385.0 and 385.2 um.

Fix
---

Lines off the south spine (the west strip, the east strip and both
channels) are now fed from the last south stop short of their own line,
because the port's stop is at the west end (commit 3128823). The tree-stage
log names each feed. In the base this picks the same stops as before. The
spine was built by ``tree_before`` with the old and the new script in an
odb-only session on the base's 4_place.odb, and the feeds of both matched
those of the base's 5_cts.odb (west from spine_south_0, east from
spine_south_4, channels from spine_south_1 and spine_south_2), with 21
stops, 14 taps and 61 gate copies. The base's tree is therefore unchanged.
Its tree-stage digest changes with the script, however, so ``make`` will run
the base's stages from the tree onward again.

Test
----

``make THREADS=4 cts-narrow`` ran the narrow floorplan (its digest holds
cts_steps.tcl) and the tree stage. Grid and placement were not rerun, and
the floorplan and scan chains repeated narrow_05's::

    floorplan: 101 cells moved in, 29.8 um on average, 42.1 um at most
    clock spine: line at 145.5 um fed from spine_south_1 at 96.5 um
    clock spine: line at 245.1 um fed from spine_south_2 at 192.0 um
    clock spine: 21 stops, 14 taps with 127 delay buffers to the latest at 379.5 ps, 62 gate copies
    clock balance: top registers 542.4 ps, partition registers 530.5 ps (SS)
    cts: setup SS -242.3 / -13841.7 ps, FF 125.7 ps, hold SS 10.5 FF 9.0 ps, register latency SS 291.9 to 567.1 ps, cells 39068

.. list-table::
   :header-rows: 1

   * - Port-register spread (ps)
     - base tree
     - base routed
     - narrow_05 tree
     - narrow_05 routed
     - cts_narrow_06 tree
   * - TT
     - 16.3
     - 24.6
     - 18.5
     - 47.1
     - 13.3
   * - FF
     - 20.5
     - 29.1
     - 22.3
     - 51.8
     - 16.5
   * - ``head[384]_reg`` from the mean, TT
     - +5.0
     - +24.6
     - +5.8
     - +47.1
     - +0.1
   * - west channel stop ``spine_channel0_0``, TT
     - 132.6
     - 127.2
     - 176.0
     - 192.6
     - 132.7

The new tree stage passes at 13.3 ps (TT, ``head[759]_reg``) and 16.5 ps
(FF, ``head_valid_reg``), and its SS spread is 18.9 ps.

Routed estimate
---------------

The revision was not routed. Its routed spread was estimated by adding to
each port register's tree-stage distance from the mean the change that the
same register showed in the base from tree stage to routed layout. This
gives 27.0 ps at TT and 28.7 ps at FF for cts_narrow_06. The estimate holds
only while the spine routes as the base's does. Applied to narrow_05 it
gives 26.2 ps at TT against the 47.1 ps measured. The difference of 21 ps
is about what narrow_05's west channel feed gained in routing beyond the
base's (22 ps at ``spine_channel0_0``).
With the fix, that feed again runs from spine_south_1, as in the base.

Open
----

- Routing, the ECO and sign-off of the revision were not run, so the routed
  spread above is an estimate only.
- Tree-stage setup at SS is -242.3 ps against narrow_05's -229.7 ps. It was
  not analysed.
- The probe found 2,418 port registers at TT on narrow_05's routed layout
  where sign-off counted 2,480. The worst register and the spread agree.
