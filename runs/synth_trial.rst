First synthesis of the three levels
===================================

All three levels were synthesized by ``make synth`` from the RTL in the work
tree at the time of the run, with Yosys 0.69 and the SS libraries of LVT and
RVT cells. Flops are DFFHQNx1_ASAP7_75t_L, so that the floorplan stage can swap
each one for SDFHx1 of the same flavour. The tile takes ``gemv_slice`` and
``gemv_front`` as black boxes. No SLVT cell was needed.

Results
-------

Cell area includes the SRAMs, whose area is listed apart. Logic cells leave out
buffers and tie cells, as the sign-off size check counts them.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Logic cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - SRAM area (um2)
     - Planned cells
   * - ``gemv_slice``
     - 34,528
     - 32,701
     - 4,299
     - 9
     - 6,302
     - 2,107
     - 21,000
   * - ``gemv_front``
     - 35,675
     - 33,951
     - 2,366
     - 1
     - 9,382
     - 5,504
     - 19,000
   * - ``gemv_tile`` (own)
     - 26,801
     - 25,429
     - 8,448
     - 47
     - 4,020
     - none
     - 12,000

Every level is above the plan's estimate and within 1.5 times the planned size
of its sign-off configuration (63,000, 57,000 and 36,000 logic cells). In the
slice 2,042 cells are inverters on a flop's QN, because DFFHQNx1 has no Q
output. The four table word copies of each slice stay separate (392 flops). The
scan swap adds 0.073 um2 a flop: 313 um2 in a slice, 172 in the front end and
616 in the tile. A slice then needs 6,615 um2 of cells and SRAM before repair
and the clock tree, which is 60% of the planned 115 x 96 um outline, against
the 46% target.

Timing at synthesis
-------------------

OpenSTA read each netlist with the level's flow constraints and the func case
analysis, with ideal clocks and no wires. Worst setup slack by path kind:

.. list-table::
   :header-rows: 1

   * - Level
     - Register to register (ps)
     - From inputs (ps)
     - To outputs (ps)
   * - ``gemv_slice``
     - 236.7
     - 233.5
     - 101.4
   * - ``gemv_front``
     - 306.1
     - 73.0
     - 7.7
   * - ``gemv_tile``
     - 240.1
     - -1.5
     - 285.9

The tile's miss is ``res_ready`` into the result FIFO's count::

    450.0  450.0 v input external delay
    ...
    867.4 ^ u_result_fifo.count[4]_reg/D (DFFHQNx1_ASAP7_75t_L)
     -1.5   slack (VIOLATED)

``res_ready`` has 434 ps inside the tile and passes 13 gates before the count
register. It cannot close in the flow and needs a change in the RTL, such as
registering the ready before the FIFO uses it. The front end's 73 ps from
``tb_ready`` to an SRAM address and 7.7 ps on ``tb_address`` outputs (a flop
that drives a port through its QN inverter) are close and are left to the
port buffering and repair of the flow.

Mapping script
--------------

Two ABC scripts were compared, each pair on one state of the RTL (the tile's
on the RTL of the run above). Yosys's
own script for Liberty mapping (``&nf`` with a 700 ps target) gave far fewer
cells, but it lost the slice's margin and left the tile's adder tree short.
The flow keeps ``map`` for delay with area recovery.

.. list-table::
   :header-rows: 1

   * - Level
     - Script
     - Cells
     - Logic area (um2)
     - Register to register (ps)
   * - ``gemv_slice``
     - ``map``
     - 34,528
     - 4,195
     - 236.7
   * - ``gemv_slice``
     - ``&nf -D 700``
     - 28,293
     - 3,788
     - -14.5
   * - ``gemv_front``
     - ``map``
     - 37,844
     - 4,132
     - 286.2
   * - ``gemv_front``
     - ``&nf -D 700``
     - 23,166
     - 2,851
     - 64.7
   * - ``gemv_tile``
     - ``map``
     - 26,801
     - 4,020
     - 240.1
   * - ``gemv_tile``
     - ``&nf -D 700``
     - 24,627
     - 3,837
     - -9.7

Early checks
------------

``signoff run signoff/LEVEL.toml --early build/LEVEL/1_synth.v`` gave SIGNOFF
PARTIAL on ``gemv_slice`` and ``gemv_front`` with lock, sdc, constrained and
exceptions passed in both modes. The tile gave the same verdict while neither
partition had views. Its first run had failed on the SDC::

    ERROR sdc          0 of 1 items passed, 42 s
            error run: openroad exited with 1: Error: constraints/gemv_tile.sdc:52: stoi

OpenROAD does not take ``scan_in[?]`` as a port pattern, so the scan ports are
now listed by chain number. Once the front end's slow and fast views were
written, the tile's run stopped with ``a macro's lib has no entry for TT``:
its ``[[macro]]`` entries need a typical view from the abstract stage.

Structure and crossings were run on an odb linked from each synthesized
netlist, in a scratch configuration. Crossings passed at all three levels. At
the tile, the reset entry covers 2 crossings, the register port's
synchronizers 2 and its held data 992. Structure fails only on the scan ports,
which stay constant and unread until the chains are stitched. The front end's
four dequantize factor sign bits are constant outputs and are listed under
``[[allow]]``.

Not checked
-----------

No equivalence, gate-level simulation or placement was run on these
netlists. The timing above has no wires and no clock tree. The tile's
structure and crossings ran without partition Liberty, so paths through the
partitions were not judged.

Choice of ROWS
--------------

The slice was synthesized again with the same script at ``ROWS`` = 12 and 14
(the parameter set on the slice's top by ``read_slang -G``, the script otherwise
unchanged), to set ``ROWS`` nearest the slice estimate of 21,000 cells.

.. list-table::
   :header-rows: 1

   * - ``ROWS``
     - Slice cells
     - Cell area with SRAM (um2)
     - Sequential area (um2)
   * - 12
     - 28,172
     - 5,523
     - 1,027
   * - 14
     - 31,174
     - 5,903
     - 1,140
   * - 16
     - 34,466
     - 6,358
     - 1,296

Every value stays above the estimate, and 12 comes nearest, so ``ROWS`` is 12.
The weight stream is then 768 bits, the scale sideband 24 bits, and the row rate
12 rows every 256 cycles. After the change, ``make synth`` gave the slice 28,168
cells (3,521 flops) and the tile's own logic 23,609 cells (7,016 flops, 41 clock
gates).
