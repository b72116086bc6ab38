Stream registers fixed by their ports and pins (not kept)
========================================================

Three placements of the tile were built by make at 6 threads, each in a
build folder of its own, from the floorplan and power grid of route_tile_07
and on the same partitions. They add fixed places during global placement,
released after it as for the adder tree, for the registers at the two ends
of the activation and weight paths that missed setup in signoff_04. None was
kept, and the committed placement stays that of route_tile_07.

Cause
-----

On the extracted layout of route_tile_07 the worst setup groups were these
(SS, worst slack and endpoints among the 400 worst)::

    -275.3    50  act_data[]   -> front_act[]
    -241.9   188  head[793]    -> g_strip[].near_data[]
    -231.0    65  act_data[]   -> u_act_skid.spare_data[]
    -223.2     2  u_slice2/scan_out[] -> scan_out[]
    -189.6    10  w_data[]     -> head[]
    -159.4     1  u_reset.core_q -> u_fwd_skid clock-gate enables

The activation input ``act_data[92]`` enters on the west edge at y 126.4 um
and its register stands at x 117.0 um in the west end of the middle channel.
Its route ran up the west strip to y 244 um, along the north strip and down
the west vertical channel, with three repeaters (380 ps)::

    place6694/Y      10.3, 126.6   1359.5
    wire11034/Y       9.7, 200.3   1443.9
    wire11033/Y      74.6, 244.3   1541.7
    wire11032/Y     140.6, 202.5   1644.9
    front_act[92]_reg/D  117.0, 126.6   1721.9

A cut across the middle channel at x 70 um on the routed layout crosses 421
nets (171 on M4, 145 on M2, 105 on M6). All but a few are activation bits,
their skid registers and their repeaters, since the skid's spare and main
registers were spread along the channel and a bit crossed it more than once.

The east slices take their weights on their east edges (x 378.5 um), while
the weight skid's registers lie in the west of the tile. Their near and far
stages stood between the vertical channels (x 145 to 321 um), and beat_flush
from the release logic reached the near stage across the tile.

Trials
------

1. The weight skid's registers beside their ports in the west strip, the
   activation skid's main and spare registers side by side in the west end
   of the middle channel (34 rows), and the east slices' near stages in the
   north and south strips and far stages beside their pins. Global placement
   diverged::

       [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

   with its overflow held at 15% from iteration 2,480.

2. Without the weight skid. Placement's global route estimate read 1,013
   overflows, 280 of them at the west end of the middle channel. The tree
   stage read setup -214.0 ps (TNS -39,217 ps) from
   ``u_release.pending_tag`` to the near stages, which beat_flush now
   reached in both strips.

3. The activation registers spread over 17 rows at 0.54 um (x 13.5 to
   about 100 um), the east slices' near stages in the west vertical channel
   at the end that their route leaves by, and their far stages beside the
   slices' pins in the east strip. This is the run read on global routes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (SS)
     - route_tile_07
     - trial 3
   * - placement estimate of overflow
     - 0
     - 462 (three nets laid over the front end)
   * - tree stage setup
     - -120.2 / -2,725.9 ps
     - -81.8 / -1,217.6 ps
   * - tree stage register latency
     - 405.4 to 693.5 ps
     - 405.7 to 685.5 ps
   * - global route overflow
     - 0
     - 0
   * - setup on global routes, worst group
     - -268.7 ps, ``act_data`` into ``front_act``
     - -943.4 ps, ``u_reset.core_q`` into the weight skid's gate enables
   * - ``act_data`` into ``front_act``
     - -268.7 ps (61 endpoints)
     - -257.3 ps (9 endpoints)
   * - release or head into the near stages
     - -214.7 ps (148)
     - -332.4 ps (55)
   * - ``w_data`` into ``head``
     - not among the 400 worst
     - -252.8 ps (10)

The global-route figures of both columns were read by one script on the
saved global routes, with the tree stage's constraints and global-route
parasitics.

Diagnosis
---------

The activation bits still took the north strip. ``act_data[238]``, fixed at
x 89.1 um in the channel, entered at y 133.7 um and went up to y 243 um,
east to the vertical channel and back west along the middle channel. The
global router finds the middle channel's horizontal tracks full between the
west edge and the registers, so placing the skid in the channel only moves
the crowding. The channel is 12 um high, the most the plan allows between
partitions.

The reset path ran from ``u_reset.core_q_reg`` (70.5, 16.7 um) to a gate in
the east vertical channel (240.4, 87.8 um) and back to the weight skid's
clock gate in the west strip (4.9, 219.5 um), 1,197 ps of wire and gates.
With the far stages fixed in the east strip, the placer drew the enable
logic that they share toward them, and the enable crossed the tile twice.

The trial was stopped in its first detailed-routing pass. Its placement
picture is route_tile_08_place.png.

Not checked
-----------

Hold on global routes and the FF corner were not read for trial 3, and no
trial was routed in detail. The anchoring code is not committed.
