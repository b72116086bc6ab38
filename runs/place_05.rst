Placement in functional mode, first try
=======================================

The tile's first placement stalled in setup repair: with scan_en free, its
flow SDC gave 16,517 failing endpoints, nearly all the SE pins behind the
scan enable tree, and repair_timing made no pass in ten minutes::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -320.497 |    -7472.6 | -2787778.2 |  16517 | u_result_fifo.entry\[1291\]_reg/SE

The run was stopped. The place stage then held scan_en and scan_mode at 0 by
case analysis for the whole of placement and repair, as sign-off's functional
mode does, and released them for the written SDC and the flow SDC report.

The front end placed at 52.71% with a functional WNS of -2.1 ps (TNS
-15.1 ps), against -42.2 ps in place_04, since the timing-driven placer no
longer spent its net weights on the scan enable tree. But the flow SDC report
read -13,805 ps, and the electrical report showed why::

    tb_factor[59]_reg/SE                  320.00 31695.65 -31375.65 (VIOLATED)
    tb_factor[59]_reg/SI                  320.00 31695.64 -31375.64 (VIOLATED)

repair_design leaves a net that case analysis makes constant unbuffered, so
scan_en drove 4,732 pins from its port buffer. Shift mode and the slew and
capacitance checks would both fail on it.

Fix
---

The case analysis now covers only timing-driven global placement and
repair_timing. repair_design runs with scan_en free, so the enable tree is
buffered for slew, capacitance and fanout as before (run place_06). The slice
was stopped in this run before it finished and has no figures. The layout
picture of this run was overwritten by the next one and was not kept.
