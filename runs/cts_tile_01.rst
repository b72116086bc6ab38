First tile clock tree
=====================

The tile was floorplanned and placed again on the routed partition views of
route_front_01 and route_slice_02 (34,652 cells, 74.04% of the strips and
channels), and its clock tree stage was started. The stage was stopped in hold
repair, and the tree was then built once more without repair to read it. No
part of the tile was routed.

The tree builder takes the five partition clock pins as macro sinks with the
insertion delay of their views (197 to 245 ps for a slice, 185 to 257 ps for
the front end, at SS), and the 41 clock gates with their gated branches
(6,939 flops in all, 6,487 of them behind gates) as the register side. It then
pads the faster branches with delay cells to meet the slowest, 101 of them.

Cause
-----

The partition pins are reached at 349 to 375 ps at SS from the south-west
corner, so their flops sit at 546 to 631 ps flat. The top's own flops come out
later and far apart, at 372 to 750 ps (588 to 698 ps from the 5th to the 95th
percentile). The slowest branches are gated banks whose flops are spread over
much of the tile, with the tree confined to the strips and channels between
the partitions::

    u_weight_skid.main_clk     802 flops   569 to 737 ps
    clk_regs (ungated)         452 flops   592 to 711 ps
    g_strip[1].u_far.data_clk  199 flops   576 to 663 ps

Each such bank hangs on one ICGx1 near the root, about 430 ps ahead of its own
flops. The enable paths into these gates then miss by up to 347 ps after setup
repair (``u_weight_skid.u_spare_gate.u_icg/ENA``, 1,121 endpoints, -93.7 ns
in all), and the spread of over 300 ps leaves hold repair at -118.7 ps after
6,000 iterations. Trials on the same placement with ICGx4 gates, with the gates
moved to the middle of their flops, and with shorter buffer spacing moved the
median by about 10 ps or made it worse.

What is open
------------

The tile cannot meet 595 ps of flat insertion and 100 ps of flat skew with
this tree. Three changes are needed together, none of them in the stage's
settings alone:

- a clock trunk of placed buffers along the south strip and up the two
  vertical channels, which brings the partition pins in at about 300 ps, with
  the top's registers hung on its taps;
- each gated bank kept in one region by placement (the weight and activation
  skids by the west edge, each strip stage in its own strip), or one clock gate
  for each region where a bank must be spread;
- after that, delay cells ahead of the early leaves, to set the top's
  registers at the partitions' mean, about 530 ps with such a trunk.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Latency SS (ps)
     - Latency FF (ps)
   * - partition clock pins
     - 349 to 375
     - 230 to 254
   * - partition flops, flat from the views
     - 546 to 631
     - not computed
   * - top flops
     - 372 to 750
     - 246 to 477

The picture is the tree at SS from the clock viewer, after the tree was built
and before any repair.
