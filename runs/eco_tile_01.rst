ECO repair on the routed tile (trial)
=====================================

The trial layout route_tile_03 misses hold by 80.4 ps at SS and 66.0 ps at FF
(1,305 endpoints within the ECO's 8 ps margin) and has 378 pins over the slew
limit. This trial ran the ECO stage (flow/eco.tcl) by hand on that routed
database, at 3 threads, with the tile's setup repair left out and slew repair
added. The switches ``eco_setup_repair`` and ``eco_design_repair`` were added
to the stage for it; the tile's settings for the trial were::

    set eco_repair 1
    set eco_setup_repair 0
    set eco_design_repair 1

They are not in the tile's committed settings.

First attempt: legalisation failed on 37 overlaps. The stage locks every
routed cell before its repairs, and the 105 cells that slew repair resized
stayed locked and covered their neighbours::

    [WARNING DPL-0005] Overlap check failed (37).
     place6121 (BUFx5_ASAP7_75t_R) overlaps hold13507 (BUFx2_ASAP7_75t_R)
    [ERROR DPL-0033] detailed placement checks failed.

Fix (committed in flow/eco.tcl): a cell whose master the repair changed is
legalised again with the new cells. The second attempt legalised all 2,004 new
cells (at most 51.1 um of displacement)::

    [INFO RSZ-0034] Found 295 slew violations.
    [INFO RSZ-0038] Inserted 98 buffers in 208 nets.
    [INFO RSZ-0046] Found 1305 endpoints with hold violations.
        final |       0 |    1906 |            0 |    +0.2% |  -5.613 | -27.798 | u_act_skid.spare_data[246]_reg/D
    [INFO FLW-0071] 3724 nets are new or changed pins, 1720 of them lose their wires

So on estimates for the new nets, hold repair takes the tile from -80.4 ps to
-5.6 ps with 1,906 buffers. The router then had to route the 1,720 nets again
among the existing wires, and its first round took 1 hour 54 minutes at 3
threads (5.5 hours of CPU, 16.1 GB at its peak) and left 16,315 markers,
against the 1,066 it started from::

    [INFO DRT-0199]   Number of violations = 16315.
    [INFO DRT-0267] cpu time = 05:32:22, elapsed time = 01:54:10, memory = 15187.30 (MB), peak = 16128.04 (MB)

The trial was stopped in the second round. An ECO of this size on the tile
costs as much as its whole route and undoes the router's work, since the new
buffers land in the crowded channels. The tile's ECO stays off
(``eco_repair 0``): its hold and slew misses need the tree and the channels
mended before routing, not an ECO after it.
