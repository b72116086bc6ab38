Slice routed again, with sign-off
=================================

The slice of run place_07 was routed again after the hold margin of the
global route stage went from 8 to 15 ps, then filled, streamed and given its
routed views. The tree took 5 minutes and routing 70 minutes, with the router
running its passes to the last iteration on the two markers below. The final
stage and the three views took under 3 minutes, the sign-off run 15 minutes.

Hold
----

The wider margin did not move the one failing path. Hold repair left it above
15 ps on global routes, and extraction took it back to the same miss::

    142.3   clock network delay (propagated)       reference, mean arrival
      0.5  142.8 v scan_in[0] (in)
     21.0  163.8 v scan_in_0_buffer/Y (BUFx2_ASAP7_75t_R)
     15.9  179.7 v scale_w[0]_reg/SI
    172.9   clock network delay (propagated)       capture
     -3.0   slack (VIOLATED)

The head flop of chain 0 is clocked 30 ps after the register that serves as the
mean, and the input has no delay at its minimum. The tree stage now gives every
chain input a second buffer, which the next run of the slice will show.

Spacing markers
---------------

Both markers of route_slice_01 remain, since the stacked SRAMs still abut. They
need the gap in the slice's configuration that route_slice_01 describes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, extracted
     - Sign-off
   * - setup SS (ps)
     - +31.3
     - +31.3
   * - setup FF (ps)
     - +148.6
     - +149.6
   * - hold SS (ps)
     - +6.8
     - +9.2
   * - hold FF (ps)
     - -3.0
     - -2.1
   * - clock latency, SS (ps)
     - 240.5 to 270.7
     - 256.6 (mean)
   * - clock skew (ps)
     - not reported
     - 30.2
   * - router markers
     - 2
     - 2
   * - cells
     - 33,177
     - 31,131 placed, 26,637 logic
   * - IR drop
     - not reported
     - 0.70%

The global route had no overflow and read -2.6 ps of setup at SS, which
extraction turned into +31.3 ps. The stage inserted 681 hold buffers, against
1,076 in the tree stage. The routed abstract gives an insertion delay of 197
to 245 ps at SS from the clock pin.

The sign-off run (``build/signoff/gemv_slice_full``) fails slack (the hold path
above, in both modes), routing (the two markers), rtl, gatesim and record. The
rtl check finds 57 of 3,530 registers whose next state differs from the RTL,
all in ``u_scale.hold``, with 38 registers of the netlist without a partner.
Gate simulation fails every test at cycle 4 with ``reg_ack rose again after
its request had ended``, for the synthesized netlist as well as the final one,
so neither comes from the layout. Drc, lvs, clocks, drop and the other checks
pass.
