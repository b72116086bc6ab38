route_tile_17: the ECO's path steps, and ``make signoff`` on the result
=======================================================================

route_tile_16 left both revisions of the tile missing setup at SS, the base
by 123.7 ps and the narrow by 142.0 ps, on paths from ``u_label.count`` to the
weight skid's gate enables. Reading the narrow's worst path with each cell's
place showed the cause: ``u_label.count[1]_reg`` stands at x 13 um, the release
decision's logic at x 52 to 65 um, and between them the path ran through
``wire13879``, a buffer that the route stage's repair had put on the net's
global route at x 141, y 42 um. That is 259.5 um of wire beyond the straight
line, 123 ps of the path at SS after the ECO. Other route-stage buffers for
long wires stood on the same column, x 141 um.

This run changes only the tile's ECO stage (``flow/gemv_tile/eco_detours.tcl``,
commits 93aba31 and 3f98fd0). Its inputs, the routed databases of both
revisions, are route_tile_16's, which make kept. Ahead of the repairs the ECO
now runs two path steps:

- **Detours.** Each buffer or inverter on a path that misses setup at SS in
  functional mode is put on the line between its input's driver and its
  output's loads, at the same share of the way, wherever it stands more than
  40 um off that line. It is then legalised with every other cell locked.
- **Late launches.** A register that launches a miss and hangs below one of
  the tree stage's leaf delay chains (``clkdelay_branch*``) is taken off the
  chain's last buffers, 17 ps a step, up to its miss. Its own data input keeps
  10 ps of setup slack, and it stays within 90 ps of the latest register, so
  that the skew across the hierarchy stays under 100 ps. A delay buffer left
  without load is removed.

The nets whose pins moved lose their wires and are routed with the repairs'
nets. A trial of the detour step alone, on the narrow's routed database and
timed on global routes, moved 15 cells and took setup from -227.4 to
-125.2 ps (TNS -35.0 to -4.1 ns) before the ECO's repairs.

The first ECO run with the steps stopped in the router on both revisions.
On the narrow, ``g_strip[1].u_far.valid_reg`` had been the only load of its
chain's last buffer, which was left driving nothing (DRT-0222). On the base,
the slew step's cells were legalised with the moved ones, and ``net13791``
kept a wire to a load it no longer had (DRT-0206). Commit 3f98fd0 removes
such a buffer, keeps the slew step's cells locked, and unroutes their nets.

Everything below comes from the second ECO run and from one ``make signoff``
in the same build folder (under /var/cache, with ``THREADS=5``), which
started at 21:01 UTC on commit 3f98fd0::

    make -j3 THREADS=5 SIGNOFF_THREADS_gemv_slice=3 SIGNOFF_THREADS_gemv_front=3 \
      SIGNOFF_THREADS_gemv_tile=6 SIGNOFF_THREADS_gemv_tile_narrow=6 signoff

That command redid the tiles' finish, views and mode constraints. It ran
every sign-off run and every project check of both revisions. It did not
rebuild the partitions, whose stages are those of release_02: their digests
were unchanged. It is not a release run from a clean clone.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrow
   * - Time
     - 2,854 s
     - 2,775 s
   * - Setup misses at SS when the steps start
     - 118 (141 buffers and inverters on their paths)
     - 238 (306)
   * - Cells put on their lines
     - 5: ``wire13879`` (183.9 um off its line), ``wire13842`` (114.6),
       ``wire13843`` (79.2), ``wire13880`` (50.0), ``wire11186`` (45.1)
     - 11, up to 175.8 um off (``wire13879``)
   * - Registers launched earlier
     - ``u_label.count[1]_reg``, 3 steps
     - 8: ``g_strip[2].u_far.valid_reg`` 2, ``u_result_fifo.read_pointer[0]_reg``
       3, ``pending_builds[1]_reg`` 3, ``g_strip[0].u_far.valid_reg`` 2,
       ``u_reset.core_q_reg`` 2, ``u_label.count[1]_reg`` 1,
       ``front_act_valid_reg`` 1, ``g_strip[1].u_far.valid_reg`` 1 (its
       chain's last buffer removed)
   * - Repairs
     - 54 slew, load and fanout misses before; 77 cells resized; 456 nets
       changed, 240 unrouted
     - 52 before; 80 resized; 353 changed, 193 unrouted
   * - Last pass on the extracted layout
     - 11 slew misses, 1 net buffered, 7 delay cells, 16 nets changed
     - 13 slew misses, 3 nets buffered, 1 delay cell for hold at -8.9 ps
   * - Router markers
     - 0
     - 0
   * - Setup at SS, ECO's own reading
     - -129.7 to -29.1 ps (TNS -0.6 ns); route_tile_16's ECO: -123.7 ps
     - -209.6 to -55.2 ps (TNS -3.4 ns); route_tile_16's ECO: -142.0 ps
   * - Hold at FF
     - +3.0 to +8.4 ps
     - +0.2 to +6.9 ps

In the last pass the router runs a second time in the session (``FLW-0109``).
The router's own checker on each written ``6_eco.odb``
(``tools/router_check.tcl``, 4 threads, whole die) finds 640 markers on the
base and 595 on the narrow, with no short. They are the same kinds that it
found in release_02's database: end-of-line keep-outs (430 and 394), metal
spacing (106, 103), end-of-line spacing (43, 42), corner spacing (43, 34) and
minimum width (18, 22). Sign-off's routing, drc and lvs pass on both.

Sign-off
--------

``make signoff`` ended on ``13 passed, 4 failed``; the four are the two tile
runs, which gave OPEN, and the two flat-timing checks. The two partitions gave
SIGNOFF PASS with 28 checks each. OPEN means that every miss left is a row of
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - ``gemv_slice``, ``gemv_front``
     - SIGNOFF PASS, 28 passed
   * - ``gemv_tile``
     - SIGNOFF OPEN, 28 passed; open: slack, record
   * - ``gemv_tile_narrow``
     - SIGNOFF OPEN, 29 passed; open: slack, record
   * - ``flat-timing``, ``narrow-flat-timing``
     - FAIL (setup and insertion delay at SS, listed below)
   * - scan of each level and of the narrow tile, slvt-share, reset-x,
       floorplan, ir-sum, narrow-build, narrow-pins, narrow-scan,
       narrow-floorplan
     - pass

The tile's setup misses at SS, as sign-off gives them::

    fail setup/func/SS: -0.030221 ns (at least 0), act_data[220] to front_act[220]_reg/D; 71 of 17488 endpoints miss, by 0.6347 ns in all
    fail setup/func/SS: -0.055211 ns (at least 0), u_adder_tree.operand[85]_reg/QN to u_adder_tree.u_add23.significand_1[21]_reg/D; 168 of 17489 endpoints miss, by 3.382 ns in all

At TT and FF both revisions pass setup: the base by 118.4 and 189.7 ps, the
narrow by 112.1 and 197.5 ps. Hold passes at every corner.

The base's worst path is now an input. The activation inputs arrive 450 ps
after the register at the clock's mean arrival (``head[264]_reg``, 621.6 ps
at SS). ``front_act`` is clocked 92 ps before that register, behind the
activation skid's gates, and a delay cell that hold repair put on the input
(``hold13256``, HB4xp67) takes 202.5 ps. The narrow's worst path runs from
``u_adder_tree.operand[85]_reg`` to the adder tree's ``u_add23``. The launch
is clocked at 651.5 ps behind the gate ``u_tree_gate.u_icg_stop2``, whose
first buffer drives 16 loads (51.1 fF). The capture is clocked at 538.5 ps
behind ``u_icg_stop3``. So that path has 113 ps less than a period.

Flat timing (``tests/flat_timing.sh``, SS and FF, final netlists of all three
levels)::

    base    FAIL  setup func/SS: worst slack -86.2 ps at u_front/u_load.g_slice[1].pair_low[5]_reg/D (at least 0)
    base    FAIL  insertion func/SS/clk: 604.7 ps at u_result_fifo.entry[1360]_reg/CLK, 24483 registers (at most 595)
    base    pass  skew func/SS/clk: 95.2 ps, earliest 509.5 ps at u_slice2/g_side[0].u_side.write_address[5]_reg/CLK (at most 100)
    base    pass  hold func/FF: worst slack 4.7 ps at u_slice1/g_side[0].u_side.u_entries_low.u_ram/wd_in[1] (at least 0)
    narrow  FAIL  setup func/SS: worst slack -126.1 ps at u_slice2/tb_ready_reg/D (at least 0)
    narrow  FAIL  insertion func/SS/clk: 605.2 ps at u_result_fifo.entry[1118]_reg/CLK, 24483 registers (at most 595)
    narrow  pass  skew func/SS/clk: 96.2 ps, earliest 509.0 ps at u_slice1/g_side[0].u_side.write_address[5]_reg/CLK (at most 100)
    narrow  pass  hold func/FF: worst slack 4.7 ps at u_slice2/g_side[0].u_side.u_entries_low.u_ram/wd_in[1] (at least 0)

Each revision passes 81 of the 84 flat items; the third miss is the same
insertion delay in shift mode.

The narrow's flat setup miss starts at ``g_strip[2].u_far.valid_reg``, which
the ECO launched two steps earlier (route_tile_16: -169.9 ps on the same
path). Its INVx5 ``_38190_`` drives 81.6 fF of wire to ``u_slice2/w_valid``,
and the wire and the slice's input buffer behind that pin take 440.4 ps. The pin has no
repeater, and the tile's run, which reads the slice through its timing view,
lists no slew miss there.

The base's flat setup miss starts at ``front_act[93]_reg`` in the top. There
the tile's INVx1 ``_26462_`` drives 17.1 fF to the front end's pin, with a slew
of 220 ps, and the wire and the front end's input buffer take 104.6 ps. The tile's
own run reads the front end through its timing view and gives -30.2 ps at its
worst endpoint.

Both differences come from the partitions' timing views. Every setup and
hold time in them is one value (568 in the front end's view at SS, 688 in
the slice's; ``w_valid``'s setup time is 205.8 ps rise), whatever slew
reaches the pin. So the tile's runs time the wire to the pin but not what
its slew does to the partition's first stage. Flat timing times that stage
at the slew the wire gives. The share of each difference that this accounts
for was not computed. Under route_tile_16 the flat worst was the label count's path at
-123.7 ps. At FF the earliest register is now ``u_label.count[1]_reg``
(325.7 ps), and the skew there is 57.3 ps (route_tile_16: 56.2 ps).

After ``make signoff``, the same script with ``--views build --corner SS
--corner TT --corner FF`` held the base's new timing views to flat timing.
Their clock tree paths agree within 2.6 ps at every corner (12 view items
pass), and the run gave 135 items passed, 3 failed: the SS setup and
insertion misses above. At TT it gives setup +134.9 ps, hold +11.3 ps,
insertion 459.9 ps and skew 67.5 ps.

On the narrow revision (``--tile build/signoff/gemv_tile_narrow --views
build/gemv_tile_narrow``, the same corners) the run gave 134 passed, 4 failed:
the same three misses at SS, and one view item. At FF the view's earliest
clock tree path on the falling edge is 333.0 ps, and flat timing gives
327.6 ps at ``pending_builds[1]_reg``, which the ECO clocks three delay
buffers earlier. That is 5.4 ps against the script's bound of 5 ps; the
rising edge reads 321.5 against 316.9 ps and passes. So the narrow view
overstates its earliest clock arrival at FF by up to 5.4 ps, which a chip's
hold check would take as margin. Why the view misses that register was not
traced. At TT the narrow gives setup +89.7 ps, hold +10.0 ps, insertion
461.4 ps and skew 67.8 ps.

IR drop summed over the levels: VDD 1.540%, VSS 1.579% (``tests/ir_sum.py``).
The tile's own drop is 1.055% on VDD. Its power is 195.7 mW at TT with the
bench's activity, an estimate on typical-only SRAM views.

Figures side by side
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Stated before release_02 (route_tile_14, narrow_07)
     - release_02
     - route_tile_16
     - route_tile_17
   * - Base setup at SS (sign-off)
     - -180.4 ps (126 endpoints), TT and FF pass
     - -1,018.2 ps (1,067), -743.2 ps at TT, -572.9 ps at FF
     - -123.7 ps (116), TT and FF pass
     - -30.2 ps (71), TT and FF pass; flat -86.2 ps
   * - Base hold at FF
     - +2.0 ps
     - -2.4 ps in sign-off, -8.5 ps flat
     - passes in sign-off, +4.7 ps flat
     - +8.4 ps in sign-off, +4.7 ps flat
   * - Base slews and loads
     - one pin at 327.2 ps
     - 42 pins up to 2.341 ns, 4 loads up to 98.9 fF
     - none over
     - none over
   * - Base flat insertion and skew at SS
     - 625.7 ps, 101.4 ps
     - 628.8 ps, 119.7 ps
     - 604.7 ps, 95.2 ps
     - 604.7 ps, 95.2 ps
   * - Base routing, DRC, LVS
     - not stated
     - clean
     - clean
     - clean
   * - Narrow setup at SS (sign-off)
     - -110.5 ps, TT and FF pass
     - -1,094.6 ps, -825.8 ps at TT, -663.0 ps at FF
     - -142.0 ps (500 endpoints), TT and FF pass; flat -169.9 ps
     - -55.2 ps (168), TT and FF pass; flat -126.1 ps
   * - Narrow DRC, LVS
     - pass
     - 24 router markers, 10 supply shorts, 16 M6.AUX.3, one LVS short
     - clean
     - clean
   * - Narrow flat insertion, skew, hold
     - 620.2 ps, 96.4 ps, pass
     - 625.7 ps, 112.6 ps, -0.4 ps
     - 604.8 ps, 95.8 ps, +4.7 ps
     - 605.2 ps, 96.2 ps, +4.7 ps

Every row is now at or better than the figures stated before release_02,
with one exception. The narrow revision's flat insertion delay at SS is
605.2 ps, 0.4 ps over route_tile_16's 604.8 ps; it is still below the 620.2 ps
stated before, and over the 595 ps limit like every run before it. Flat setup
at SS had no stated figure. It misses in both revisions (-86.2 and
-126.1 ps), on paths into a partition that the tile's own runs read through
the partitions' timing views. In route_tile_16 the flat misses were -123.7
and -169.9 ps.

Not run
-------

- ``make signoff`` from a clean clone. This run is ``make signoff`` in a build
  folder whose partitions are release_02's.
- ``--release`` and ``--record`` on either tile revision, which miss setup.
- A repeater on the two long nets into the partitions; each would be an
  ECO on the routed database.

.. image:: route_tile_17.png
   :width: 100%

.. image:: route_tile_17_narrow.png
   :width: 100%
