Tile tree-stage trials: release stage, reset copies and anchors
===============================================================

signoff_07 left the tile at -205.0 ps of setup at SS. Read by endpoint
class in its timing tables (``timing/func/SS/sta.tsv``), the misses were:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst (ps)
     - Endpoints
   * - ``u_release.pending_tag`` to ``g_strip[].near_data``
     - -205.0
     - 146
   * - ``u_slice2/scan_out`` and ``u_slice0/scan_out`` to ``scan_out``
     - -202.2
     - 4
   * - ``g_strip[].u_far.out_valid_reg`` (one flop for four strips) to ``u_slice1/w_valid``
     - -159.0
     - 1
   * - ``act_data`` to ``front_act`` and ``u_act_skid.spare_data``
     - -157.2
     - 56
   * - ``u_reset.core_q_reg`` to clock-gate enables of the forward skid and far stages
     - -118.7
     - 9
   * - ``fwd_data`` registers to ``fwd_data`` ports
     - -97.4
     - 2
   * - ``w_data`` to ``head``, ``scan_in`` to first flops
     - -86.1, -76.4
     - 8

Each class was taken at its cause: the release stage and per-strip valid
registers (commit 6e3ac84), a reset copy for every strip stage and skid
buffer (37a6eca), chains that start and end beside their scan ports
(4a896a0), anchors for the strip and port registers during global placement
(09a9ed7) and a registered tag comparison in the release logic (5bde39f).
The trials below ran the placement and tree stages by make at 4 threads in
scratch build folders, with the partitions' views of release_01 marked up to
date (``make -o``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Placement's global route, overflows
     - Tree stage, setup SS (ps)
   * - 1
     - release stage; activation and forward skid registers packed at their ports
     - 7,034
     - -53.5 / -190.0
   * - 2
     - skid registers packed halfway along the middle channels
     - 44,894
     - not run
   * - 3
     - reset copies; no anchors
     - 308
     - -98.4 / -470.9
   * - 4
     - skid registers spread along the channels' ends
     - 0
     - -202.3 / -2,751.4
   * - 5
     - every weight skid and release stage register fixed at its pin
     - GPL-0305 (diverged)
     -
   * - 6
     - east slices' skid and release registers, release logic and east near stages fixed
     - 0
     - -49.4 / -180.0
   * - 7
     - every release stage fixed as well (commit 09a9ed7)
     - 4
     - -30.7 / -133.9
   * - 8
     - registered tag comparison from the skid's next output
     - 176
     - -114.2 / -195.8
   * - 9
     - registered comparison of every candidate pair (commit 5bde39f)
     - 150
     - +1.0 / 0.0

Placed freely (trial 3), the registers of each strip form a chain of plain
hops whose wire length does not depend on where each stage stands, and the
placer put the east slices' skid and release stages in the vertical channels
and the release logic by the front end's build pins::

    strip 1 release_data  n=199 x 240..245 (med 242) y 121..246 (med 194)
    u_release cells 71 x 88.83..148.986 med 144.666 y 10.8..46.71 med 38.34
    -98.4 head[798]_reg g_strip[1].u_release_stage.u_data_gate.u_icg_stop1

Packed anchors in a 12 um channel overflowed global routing around them
(trials 1 and 2). Spread to about a third of the channel's area, the port
anchors routed clean and took the activation inputs off the list of misses
(trial 4), but the weight path got worse, since the skid's east fields and
the release logic moved further. With those fixed too (trials 6 and 7) the
tree stage was left with one class, the release logic's paths into clock-gate
enables. Their launch is a gated head register (572.9 ps) and their capture
an enable clocked at 389.6 ps, through about 510 ps of logic::

    -30.7 head[798]_reg g_strip[0].u_release_stage.u_data_gate.u_icg_stop1

Trial 8 registered the comparison from the skid's next output, which put
the input port's tag in front of a subtractor (``w_tag[0]`` to
``u_release.tag_equal_reg`` -114.2 ps). Trial 9 compares every head
candidate (held, spare, port) with every pending candidate and selects the
results afterwards, so that a port's tag passes one comparator only::

    cts: setup SS 1.0 / 0.0 ps, FF 197.7 ps, hold SS 15.0 FF 9.7 ps, register latency SS 292.5 to 552.1 ps, cells 41871

A routed run on trial 7's placement (route_tile_10, commit 09a9ed7) was
stopped in its global route, which left 2,032 overflows, most at the foot of
the west channel where the south near stage's anchors met the spine, the
partitions' trunk and the adder tree's west operands::

    Total          5200943       1277288           24.56%             8 / 11 / 2032

Those anchors moved from x 100 to 60 um in commit 5bde39f, after trial 9.
Later placements put the near and far stages of the east slices' strips at
the two ends of the north and south strips (commit b855e16), whose placement
(route_tile_13, 154 overflows, all on the reset synchronizer's net across the
front end) is pictured below. Its tree stage read -99.5 / -211.1 ps at SS,
the worst path ``fwd_ready`` through a placement hold buffer into the forward
skid's gate enables, and its global route had not converged when the session
ended.

.. image:: cts_tile_09.png
   :width: 100%
