Second front end netlist
========================

The front end's RTL was reworked and resynthesized to 35,679 cells, and the
slice to 34,532, while the outlines of place_02 stayed (slice 136 x 114 um,
front end 99 x 240 um). The stand-in scan swap was still in use. Both levels
were placed side by side and their abstracts written; the run took 16.5
minutes for the two.

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - place_02
     - place_03
   * - ``gemv_slice``
     - utilization
     - 45.79%
     - 45.23%
   * - ``gemv_slice``
     - WNS functional (ps)
     - -26.4
     - 1.8
   * - ``gemv_front``
     - utilization
     - 53.14%
     - 42.29%
   * - ``gemv_front``
     - WNS functional (ps)
     - -139.1
     - -73.8
   * - ``gemv_front``
     - TNS functional (ps)
     - -43,618.1
     - -1,567.8

The quantizer and table paths now meet. The front end's misses are its table
bus outputs, 32 ``tb_address`` bits (worst -73.8 ps), 4 ``tb_valid`` and 8
``tb_data``::

     2    1.9   36.3   62.9   62.9 v tb_address[1]_reg/QN (SDFHx1_ASAP7_75t_L)
     2   10.6   87.8   62.0  149.1 ^ place3921/Y (BUFx2_ASAP7_75t_R)
     1   17.9  147.4   97.7  256.9 ^ output571/Y (BUFx2_ASAP7_75t_R)
                             277.8 ^ tb_address[1] (out)
                             -73.8   slack (VIOLATED)

One register drives the address of all four buses, whose pins lie on the west
and east edges 82 um apart, and the SRAMs stand between the logic and the
pins. The output budget of 680 ps leaves 204 ps inside. The front end at 42%
also needs a narrower outline.

Fix
---

The front end goes to 82 um and its SRAMs 9 um in from the edges, so that
rows between the SRAMs and the pins can take the bus registers and port
buffers. One register per bus would still be needed for the address, which is
a change to the RTL or to synthesis.
