Design review
=============

The plan was read against the requirements alone, before any design work, by
reviewers who had no part in it. Each finding below has the case that shows it,
its severity, the fix or the reason for none, and the bench run or flow run that
covers it. Bench runs are named by their ``+test`` argument (``tb/gemv_tile_tb.sv``).
Findings R1 to R11 come from the first reading and S1 to S4 from a second one.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A vector of eight row blocks holds side X for 2,048 cycles while the next
       vector waits complete in side Y. The build of the vector after that
       starts on its load and overwrites X or Y.
     - high
     - Slices grant builds per side, each table word waits for a ready from the
       slice, and the front end holds a loaded vector while no side is free.
     - ``multiblock``
   * - R2
     - A grant raised at the last read costs the build latency and the grant
       latency on every vector, about 260 cycles a block for one-block vectors.
     - high
     - ``w_last`` marks the whole last row block, the grant rises 12 groups
       before its end, and the top releases the next vector's first beat so
       that its first read follows the last table write.
     - ``workload`` (cycles per block)
   * - R3
     - The dequantize factor had no path to the slices, and a factor loaded at
       build start would scale the previous vector's last row block.
     - high
     - A 32-bit factor field on the table bus, taken with the group 255 word
       and held per side. Each row block carries its side to the scale unit.
     - ``absmax``, ``workload``
   * - R4
     - Only ``ROWS`` = 16 gives the stated stream widths and row rate.
     - medium
     - Widths and row rate follow ``ROWS``. The scale unit takes one row a
       cycle, so it keeps up to ``ROWS`` = 32. The README states the chosen
       value.
     - trial synthesis record
   * - R5
     - A register write taken just before ``rst_n`` could be acknowledged or
       made again after the reset, depending on the ``reg_clk`` phase.
     - medium
     - The ``clk`` side clears its acknowledge and read data in reset only while
       its synchronized request is low, so a taken access completes and an
       untaken one waits.
     - ``reset_sweep``
   * - R6
     - Small absmax values overflow the quantize factor or give a subnormal
       dequantize factor.
     - medium
     - An absmax below 2^-119 counts as zero.
     - ``absmax``
   * - R7
     - Registers behind a closed clock gate miss the synchronous reset and come
       back out of phase.
     - medium
     - Every clock gate is enabled while its domain is in reset.
     - ``reset_core``, four-state reset simulation
   * - R8
     - After ``rst_n`` alone the streams restart in mid-vector and every group
       is shifted.
     - medium
     - First-beat marks on every stream. After ``rst_n`` the tile drops beats
       up to the next first beat.
     - ``reset_core``
   * - R9
     - The area estimate left out scan flops, so the slice came out at 50%
       utilization.
     - medium
     - Areas estimated from a flop count. The trial synthesis replaces them.
     - trial synthesis and placement records
   * - R10
     - The floorplan table did not add up in height, front end utilization and
       the narrow outline.
     - medium
     - New figures that add up. The narrow east edge is 94% of the base width
       on the site grid.
     - floorplan check on both outlines
   * - R11
     - An output register late in the tree seems to miss the output budget.
     - none
     - No change. Budgets count from the mean clock arrival at the port
       registers, which neighboring tiles match.
     - signoff timing checks at the tile
   * - S1
     - After ``rst_n`` alone, weights of one vector are paired with activations
       of a later one, because the two sources lost different vectors. Every
       later result is wrong and nothing shows it.
     - high
     - Tags on ``w_``, ``act_`` and ``fwd_`` first beats. Weights pair only with
       tables of an equal tag, and each side of a lost pair is discarded and
       counted.
     - ``pairing``, ``reset_core``
   * - S2
     - A weight bubble while a grant is in flight lets a build overwrite tables
       that wait to be read, or collide with the last reads of a side.
     - high
     - Table ready refers to the side that the word will be written. It stays
       low until the last read of that side is issued.
     - ``multiblock``
   * - S3
     - A build held by table ready ends later than the top assumes, and the
       first weight beat reads the old tables.
     - high
     - Ready only holds words for a side still being read, so a build cannot
       stall after its group 0 word. The top counts from that accepted word.
     - ``multiblock``, ``workload``
   * - S4
     - The tile's IR-drop analysis seems to have no current for the partitions,
       whose limits name only their own SRAMs.
     - medium
     - No change to the limits. The sign-off power analysis counts each hardened
       partition with the power of its own run unless a power table states
       otherwise, and prints that as a note. The tile's run must show the note
       for both partitions.
     - tile sign-off run (power and ir)

Tile regions and clock distribution
-----------------------------------

The changed subsections of the plan (Regions of the top, Clock distribution)
were read against the requirements and the rest of the plan by one reviewer
who had no part in them, before the tile run that uses them. Findings D1 to D8
follow. Where a finding is still open, its column says so.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan gave no insertion-delay budget, so neither the 595 ps limit
       nor the 100 ps skew limit could be checked segment by segment, with
       about 645 um of spine between the port and the farthest stop.
     - high
     - A budget table by segment at SS and FF, with the margin kept against
       both limits and the delay and hold buffers counted.
     - open: the table gives the tree stage's figures on placement
       parasitics (run cts_tile_05); the routed figures follow the tile's
       next route
   * - D2
     - Balancing the partitions' pins to the top's mean would bring their
       registers in late by the partitions' own insertion delay, and the top's
       registers above the 80th percentile are not bounded.
     - high
     - The partitions' registers already count as pin arrival plus the mid
       insertion delay of their views. The plan now says so and names that as
       the one reference. The upper end of the top's registers stays unbounded
       by the balance step and is read in the budget table.
     - cts_tile_05 (clock balance lines), flat timing of the next routed tile
   * - D3
     - Branches balanced at SS, where buffer chains stand against spine wire,
       scale differently at FF and reopen skew and hold there.
     - high
     - Balancing stays at SS. Flat skew and hold are read at FF as well, and
       the budget table gives both corners.
     - open: flat timing at FF on the next routed tile
   * - D4
     - A delay ahead of a clock gate moves its clock pin, so its enable loses
       hold by the delay. Scan links stitched before the tree and port
       registers moved toward the percentile can lose hold or their budgets.
     - medium
     - The plan now states the enable's loss of hold. The tree stage's hold
       repair runs at FF over enables and scan links, and scan inputs it
       leaves short get their own buffers. Port registers are not yet kept
       out of the balance step.
     - cts_tile_05 (hold at FF); port registers open, read by the clocks
       check at sign-off
   * - D5
     - Global placement could spread top cells into the 6% reserve (x 387.3 to
       412.02 um), so the base placement would not serve the narrow revision.
     - medium
     - The base outline blocks every row east of the narrow core edge
       (386.2 um), less its taps and end caps.
     - cts_tile_05 (reserve line in the placement log)
   * - D6
     - The single rail stretch without strap vias was asserted, though the
       same mechanism could cut the rails under the slices and in the north
       strip, and in the narrow outline.
     - medium
     - The stretches are found by query on each revision's built grid and
       the rows beside them blocked. On the base grid the query finds one. A
       floorplan-check rule for it is not written yet.
     - cts_tile_04 (grid query), cts_tile_05; floorplan rule open
   * - D7
     - The reason given for keeping clock nets off the partitions (their M7
       tracks) was wrong, since the partitions route M1 to M6, and the 635 um
       distance was the narrow outline's.
     - low
     - The plan now gives the tile's M7 straps and the coupling into the
       partitions' M6 wiring as the reasons, and the base distance of 645 um.
     - plan text
   * - D8
     - The 50 ps a stop and the 90 ps of the south-strip region trial named no
       run, and the delay a stop at double width was not given.
     - low
     - Both figures now cite run cts_tile_04. The delay a stop at double width
       is read on the next routed tile.
     - open: next routed tile

Bus junctions, trunk rule and scan order
----------------------------------------

The changed subsections of the plan (Scan and clock gating, Regions of the
top, Clock distribution) were read against the requirements by one reviewer
who had no part in them and was given only the requirements and those
subsections with their changes. The reading came after the trial runs that
led to the changes (route_tile_05, route_tile_06), not before them. Findings
D9 to D16 follow.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D9
     - The front end's own tree spans 190 to 286 ps at SS, 96 of the 100 ps
       of skew that the tile allows over every register. A faster spine does
       nothing for that spread.
     - high
     - A spread budget for each partition's tree and a segment budget that
       sums to 595 ps of insertion and 100 ps of skew, then a front end
       re-hardened to it.
     - open: insertion and skew stay in signoff/pending
   * - D10
     - Dropping the trunk's rule removes the only step aimed at the 62 to
       96 ps of insertion over the limit. At about 25 ps a stop and five stops
       to the farthest tap, a balanced trunk saves at most about 125 ps less
       its own repeaters, a thin margin that no run shows.
     - high
     - A balanced trunk tried at the tree stage and on a routed tile; until
       one meets the limit, insertion stays pending with its figure.
     - open: no balanced-trunk run
   * - D11
     - The rule was given up on runs whose global routes overflowed, and the
       router drops it only in its overflow rounds. route_tile_06 has no
       overflow but ran without the rule, so the rule was not tried where the
       crossings are clear.
     - medium
     - The plan states the rule of every run that it cites. The rule on M6
       and M7 is to be tried again on the placement of route_tile_06, or the
       trunk routed first as fixed wires.
     - open: no run with the rule on the blocked placement
   * - D12
     - At default spacing the trunk and spine run beside the partial buses
       in the vertical channels and beside the buses at the crossings, and
       no run reports clock slew or coupling under the default rule.
     - low
     - Clock slew read on the next routed tile, and a spacing-only rule
       considered if it misses.
     - open: next routed tile
   * - D13
     - The crossing blocks keep out every cell, clock and repair buffers
       included, while the partitions' clock pins and the spine's middle
       stops lie beside them. The plan does not say where those buffers go.
     - medium
     - Buffers placed by the tree stage inside a block are moved out by
       legalization; the added wire is to enter the segment budget.
     - open: the tree stage of route_tile_06 reads 478.7 ps to the latest
       stop (480.1 ps without the blocks)
   * - D14
     - The blocks push the adder tree's logic elsewhere, and a south-strip
       region for it once cost 90 ps, but only overflow was quoted for the
       blocked placement.
     - medium
     - The plan and run records give setup, hold and latency for both
       placements.
     - route_tile_05 (setup -116.7 ps against -97.3 ps at the tree stage,
       latency up to 728.5 against 666.9 ps)
   * - D15
     - The top's gates are copied once for each spine stop at the tree stage,
       after the chains are stitched, so a bank split among copies still
       links through gates with different clocks. A link from one bank's end
       to the next bank's start can also cross a whole slice.
     - medium
     - Stitch after the gate copies with each copy as its own bank, and turn
       the direction from bank to bank. The hold buffers on scan links and
       the scan wire length are to be read from a run.
     - open: route_tile_05 gives the count before and after (6,755 and 1,927
       hold buffers in all), not by class after
   * - D16
     - "The last 24 um of the middle channel" names no coordinates, and the
       plan does not say whether the narrow revision keeps the blocks.
     - low
     - The plan gives the blocks' coordinates, which placement derives from
       the partitions' edges. The narrow revision is not yet built on them.
     - plan text; narrow revision open

Adder tree anchors and shorter junction blocks
----------------------------------------------

The changed subsection Regions of the top was read against the requirements
by one reviewer who had no part in it and was given only the requirements,
the floorplan section and that subsection. As before, the reading came after
the runs that led to the change (route_tile_07). Findings D17 to D24 follow.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D17
     - Setup -270.1 ps at SS and hold -36.4 ps at FF remain on global routes,
       and the subsection names neither the paths nor what closes them. The
       adder tree's own slack is not given.
     - high
     - The run record names the worst paths of each kind (activation inputs,
       clock-gate enables, forward skid hold) and their cause in the clock.
       The adder tree's own slack is read on the routed tile.
     - open: route_tile_07 gives the paths; no repair closes them yet
   * - D18
     - The partials from the east slices run about 150 um down the vertical
       channel to registers in the south strip, and no budget is given for
       the slices' partial outputs against that distance and the skew.
     - high
     - Flat timing of the partial paths at SS and FF with both clock
       latencies, and the slices' output budget restated if they miss.
     - open: flat timing on the routed tile
   * - D19
     - The crossings left open can fill with repair and hold buffers after
       the overflow figure was taken.
     - medium
     - Read the crossings' usage after repair, and add a partial blockage
       with a density limit if the router leaves markers there.
     - open: detailed route of route_tile_07
   * - D20
     - The south strip under the front end now holds the anchored registers,
       the adder logic and the east-west wires, and no density or usage
       figure is given for it. Anchors on blocked rows would not move.
     - medium
     - The anchors stay below y 16.0 um, clear of the rows blocked at
       y 18.9 um, and are released before legalization. Density and usage of
       the stretch are to be read from the routed tile.
     - plan text; usage open
   * - D21
     - The subsection no longer says where the result FIFO goes, and a FIFO
       spread under a slice lengthens its paths to the south result pins.
     - medium
     - The run record gives the FIFO's placed span (x 98 to 178 um). Its
       output paths are read at sign-off against their 450 ps budget.
     - open: sign-off of route_tile_07
   * - D22
     - The narrow revision has not been built on this placement.
     - medium
     - Build it through global route from the base's new placement, with the
       pin comparison.
     - open: narrow revision on route_tile_07's placement
   * - D23
     - The choice between a region and anchors, and between block lengths,
       rests on runs that are not separated by configuration, and the
       tree-stage figure of the anchored tree is missing.
     - medium
     - The run record gives each configuration's tree-stage and global-route
       figures side by side.
     - route_tile_07
   * - D24
     - The anchored registers are scan flops, and a chain stitched before
       placement could run from them far across the tile.
     - low
     - None needed. Chains are stitched at the tree stage, after placement,
       by location within each gate's bank (Scan and clock gating).
     - plan text

Spine feed and tap trim
-----------------------

The changed subsection of the plan (Clock distribution: the feed of the
middle channel's east half, the tap trim and the budget column of
cts_tile_08) was read against the requirements and the plan's floorplan by
one reviewer who had no part in it and was given only those. The reading came
after the tree-stage trial that led to the change (cts_tile_08) and before
the routed tile. Findings D25 to D33 follow.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D25
     - The north-east junction is still 645 um of spine from the port, so a
       tap there would arrive near 480 ps and its registers near 685 ps,
       which the trim cannot pull in.
     - high
     - None needed. No register of the top lies at the north-east end: on
       the tree stage of cts_tile_08 the stops there drive no tap, and the
       latest stop with a tap comes at 383.0 ps. The plan now says the
       latest stop that carries a tap.
     - cts_tile_08
   * - D26
     - The new column gives no skew margin, and its insertion row leads with
       the top's +22.5 ps where the front end's bound is -22.4 ps.
     - high
     - The row now leads with the bound. The stage line's range spans the
       partitions' pins with their views' insertion, so it gives no skew;
       skew is read in flat timing on the routed tile.
     - open: flat timing of the routed tile
   * - D27
     - The leaf balance pads a branch by the distance from its mean to the
       80th percentile, so a trimmed gated bank with a wide spread can be
       padded back past the percentile.
     - medium
     - Not changed yet. On the tree stage of cts_tile_08 the adder tree's
       banks left the latest 1% of the top's registers (the result FIFO now
       holds it), with the 99th percentile 8 ps above the 90th. Capping the
       padding at the percentile less the branch's latest register is the
       fix if flat timing shows the tail again.
     - cts_tile_08; open: flat timing
   * - D28
     - A trimmed tap moves its gates and banks earlier, so enables and paths
       into the banks lose setup and paths out of them lose hold at FF.
     - medium
     - The tree stage repairs hold at FF after the trim and balance (hold
       +10.7 ps at SS, +9.5 ps at FF). Setup lost 23 ps on the tree stage,
       which was accepted against the insertion gained.
     - cts_tile_08; slack at sign-off
   * - D29
     - The partitions are balanced on their views' mid insertion, so the
       front end's latest register can reach 617.4 ps, and its own tree
       spread leaves little of the 100 ps skew.
     - high
     - The delay at the port is now capped so that each partition's pin
       arrival plus its view's longest clock tree path stays at or below the
       top's latest register, which left the trunk undelayed (front end's
       pin at 291.9 ps against 330.5). The front end's registers are read
       in flat timing on the routed tile.
     - cts_tile_08; open: flat timing of the routed tile
   * - D30
     - Balance is done at SS with buffers, which speed up more than wire at
       FF, so padded branches come early at FF.
     - medium
     - Flat skew is read at FF as well as SS on the routed tile.
     - open: flat timing at FF
   * - D31
     - The new feed runs from the east channel across the blocked bus turn
       at x 251.1 to 263.1 um.
     - low
     - Its stops stand at x 320.2 and 385.0 um, east of the block, and only
       its wire crosses. The crossing is read on global routes.
     - route stage of the routed tile
   * - D32
     - The table's sums do not match: 330.5 + 287 is 617.5, and 656.9 - 502.0
       is 154.9.
     - low
     - None needed. The front end's longest path is 286.9 ps, and the
       routed skew of 155.0 ps was measured on unrounded arrivals.
     - plan text
   * - D33
     - The table gives no skew at the port registers.
     - low
     - That skew is the sign-off clocks check (port skew), read on the
       routed tile.
     - clocks at sign-off


Release stage, chain ends and port registers
--------------------------------------------

The changed plan (Top: the release stage ahead of the near and far stages,
with the release delay from the new depth; Scan and clock gating: chains that
start and end in the top flops nearest their ports; the first, packed form of port
register anchors in the middle channels, later spread) was read against the
requirements by one reviewer who had no part in it and was given only those
and the plan. Findings D34 to D46 follow. The reviewer's area figures assumed
792 bits a strip, where a strip carries 199 (192 weight bits, 6 scale bits and
the last flag).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D34
     - The top flop nearest a scan port may be a synchronizer's first stage,
       a reg_clk flop, or a flop already taken by a neighbouring port.
     - high
     - Only clk flops are offered, first stages are skipped, and each flop
       is taken once. The stage log names every chosen flop and its distance
       (FLW-0052).
     - scan shift on the final netlists (tests/scan/run.py)
   * - D35
     - Four release stages beside the release logic may not fit the west
       strip, so that their registers spill away and the release paths leave
       the region again.
     - high
     - With 199 bits a strip the four stages add 796 flops. Placed freely,
       the east strips' release stages did stand in the vertical channels,
       so every release stage register is now fixed in the west strip at
       its pin's height during global placement.
     - cts_tile_09 (trials 3, 6 and 7)
   * - D36
     - A valid register clocked through its own stage's gate would hold a
       stale 1 after the last beat, and the slice would take phantom beats.
     - high
     - None needed. Valid registers run on the free clock, and only the data
       registers are gated by the upstream valid. The plan now says so.
     - bench runs (first-beat check and result comparison)
   * - D37
     - Moving the activation skid to the west edge sends the front end's
       ready across the tile to 512 gated registers.
     - medium
     - Packed at the ports the anchors overflowed global routing, and the
       skid registers are now spread along the channel's west end, about
       20 to 87 um from the ports, with the ready path 65 um shorter than
       before at most. The ready and input paths are read on the routed
       tile.
     - cts_tile_09; slack at sign-off
   * - D38
     - The front end's 300 ps input budget is asserted, not derived.
     - low
     - The budget is the front end's own constraint (Port budgets). The top's
       side of it is read in flat timing at SS and FF.
     - flat timing
   * - D39
     - Re-stitching on a re-placed narrow outline would change the scan
       order, so the revisions would not share a netlist.
     - high
     - None needed. The narrow revision takes the base's placement and chain
       report, and its floorplan stage fails if the reports differ.
     - narrow floorplan stage (chain report comparison)
   * - D40
     - The near and far gate enables come from the previous stage's valid
       register, which may stand a strip away from the gate, and the reset
       term spans the tile.
     - medium
     - Each stage of each strip now takes its own reset copy (15 in all),
       placed among its gates. Enable paths are read at the tree stage.
     - tree stage; slack at sign-off
   * - D41
     - The new links from a partition's scan_out pin to the chain-end flop
       may miss hold at FF in shift mode.
     - medium
     - Hold repair covers the links like any other, in both modes.
     - hold at FF in shift mode at sign-off; flat hold
   * - D42
     - One more cycle of weight latency could exhaust the result FIFO's
       credits and lose throughput.
     - medium
     - None needed. Credits are taken at release and returned when a result
       leaves, so the latency delays the return by one cycle only, and the
       FIFO holds two row blocks.
     - ``workload`` (256.00 cycles per block), ``vector_holds``
   * - D43
     - The forward registers west of the narrow edge stand 26 um from the
       base's east ports.
     - low
     - The forward registers are spread along x 310 to 377 um, 35 to 100 um
       from the base's ports. The output paths are read on the routed tile
       of both revisions.
     - slack at sign-off, both revisions
   * - D44
     - The 2 in 255 - 2 - 3 is not named.
     - low
     - It is the build report's register and the timer load. The first-beat
       check measures the margin on every slice in every run (0 cycles).
     - every bench run (first_beat_margin)
   * - D45
     - Chain lengths and balance after the new top flops are not stated.
     - low
     - The chain report gives every chain's length, and the chains are level
       within one flop by construction.
     - scan_chains.txt of the tree stage
   * - D46
     - Scan port budgets in shift mode are not stated.
     - low
     - They are the shift-mode constraints (Clocks, resets and modes).
     - shift-mode slack at sign-off

Registered tag comparison, anchors and slice chains
---------------------------------------------------

The plan as changed by the registered tag comparison, the placement anchors
and the slice's re-stitched chains and hold budgets was read against the
requirements by one reviewer who had no part in those changes and was given
only the requirements, the plan and the change. The reading came after the
tree-stage trials (cts_tile_09), while route_tile_11 was being built, and
before the routed run route_tile_12. Findings D47 to D57 follow.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D47
     - Selected by the skid's load and the release decision alone, the
       registered comparison would read a stale oldest tag when a build
       report enters an empty queue, or after a release that does not pop
       the queue.
     - high
     - None needed in the design. The pending candidate is selected by the
       same conditions that update the oldest tag (a build taken, a report
       into an empty queue or into a queue of one being taken), and the head
       candidate by the skid's load and its spare register. An assertion in
       ``u_release`` compares the registered result with the registers in
       every cycle with a head and a pending build. The plan now names the
       selectors.
     - every bench run (assertion), ``pairing``, ``multiblock``, ``reset_pulse``
   * - D48
     - The slice's hold budgets were read at FF in functional mode on a tile
       placed before the anchors and reset copies, and are used at SS, in
       shift mode and on the re-placed tile.
     - high
     - Open. The tile's sign-off times each slice's inputs with the budgets in
       its views at every corner and mode, and flat timing reads them without
       views. Both run on route_tile_12, the first tile on those views.
     - slack at sign-off and flat hold of route_tile_12
   * - D49
     - About 4,000 flops in the 12 um west strip, and fixed registers that
       share a pin's height, can overfill it and stop global placement.
     - medium
     - The fixed registers take four columns in turn, and the west slices'
       skid registers place freely. A form with every skid register fixed
       diverged (GPL-0305) and was dropped.
     - cts_tile_09 (trials 5 to 9); global route of route_tile_12
   * - D50
     - A near stage halfway along the south route would land on the adder
       tree's anchors and the channel's foot.
     - medium
     - The south near stage stands at x 60 to 100 um, under ``u_slice2``,
       after the global route of route_tile_10 overflowed at x 100 to 140 um.
     - route_tile_10; global route of route_tile_12
   * - D51
     - The narrow revision's placement under the anchors is not defined.
     - medium
     - The narrow revision takes the base's legalised placement. Every anchor
       lies west of the narrow edge (the forward skid's at x 377 um at most).
     - narrow floorplan stage; pin comparison
   * - D52
     - Unreset comparison registers hold X after reset.
     - low
     - None needed. They are read only with a head and a pending build, both
       reset to none, and the four-state reset run passes. They are plain
       flops on the free clock and join the clk chains.
     - tests/reset_x/run.py (11 of 11); scan shift on the final netlists
   * - D53
     - The plan does not say how the slice's banks are split between its two
       chains after the re-stitch.
     - low
     - The re-stitch keeps both chains' lengths (1,761 and 1,760) and ports,
       and traces each chain from its port against the report.
     - route_slice_07; scan shift on the slice's final netlist
   * - D54
     - Tag order across the wrap point is not stated.
     - low
     - Tags are 8 bits and compared modulo 256 by the sign of their
       difference, as before the change.
     - ``pairing``
   * - D55
     - Anchor coordinates and congestion bars are not stated.
     - low
     - The coordinates are in the placement step, derived from the pins
       and the floorplan. The route stage's bar is 100 overflows.
     - route stage
   * - D56
     - The budget table rests on Liberty views and typical-only SRAM
       views, so it is an estimate.
     - low
     - The plan now marks it as such.
     - plan text
   * - D57
     - No routed tile yet carries the anchors or the new slice views.
     - low
     - route_tile_12 is the first. Its record states what was run.
     - route_tile_12

Reset feed, crossings and gate enables
--------------------------------------

The placement and tree-stage changes of cts_tile_10 (the reset synchronizer's
east feed, buffers for nets across the front end, the west strip report, and
hold repair kept off clock-gate enable paths) and their run record were read
against the requirements by one reviewer who had no part in them and was
given the requirements, the plan, the two commits and the record. The
reading came after the first tree stage of cts_tile_10 and before the tile
was routed. Findings D58 to D68 follow.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D58
     - The tree stage's latest register (630.8 ps at SS) lies over the
       595 ps insertion limit across the hierarchy, and the record did not
       call it a miss.
     - high
     - The tap trim and the leaf balance now aim no later than 565 ps,
       since every tap had been delayed to the far corners' stops
       (437.6 ps). The record lists the figure of each tree.
     - cts_tile_10; flat insertion on the routed tile
   * - D59
     - The record's figures were not all quoted from the run: hold of the
       stage against the sessions by corner, the gap to trial 9, a density
       in the commit message.
     - medium
     - The record quotes each run's ``cts:`` line and corrects the figures.
     - cts_tile_10
   * - D60
     - The gate guard holds whole nets, launching registers' outputs and
       ports included, so a hold miss whose only repairable net is held
       stays, and only a count is printed.
     - medium
     - Not changed. Tree-stage hold stays at 9.2 ps or more at FF; the
       routed tile's hold is read at sign-off and in flat timing, where
       such a miss would show.
     - sign-off hold; flat timing
   * - D61
     - Only the worst path to each enable is guarded, and the 150 ps
       margin is not derived.
     - medium
     - Not changed. The margin covers the largest single delay cell that
       hold repair placed on a port (136.2 ps at SS). Enable setup is read
       at every tree stage and at sign-off.
     - tree-stage setup; sign-off setup
   * - D62
     - The stated cause, that hold repair did not guard the gating check,
       rests on the outcome only.
     - low
     - The record states it as an observation.
     - cts_tile_10
   * - D63
     - The reset split finds the placement's buffers by name and does not
       check its loads.
     - medium
     - The split stops (FLW 101) unless it finds exactly the 21 copies,
       and each error has its own message number. A crossing left by later
       repair shows in the placement's global route.
     - placement log; placement overflow 0
   * - D64
     - The narrow tree stage's comment claimed it finds only nets of the
       narrow placement, which the narrow revision takes from the base.
     - low
     - The comment names the moved cells and the tree stage's repairs.
     - narrow tree-stage log
   * - D65
     - The narrow floorplan stage sources the tree steps, which now source
       the gate guard, but its digest did not list the guard.
     - low
     - The guard is in the narrow floorplan stage's inputs.
     - flow/narrow.mk
   * - D66
     - The west strip demand counts blocked tracks and passes silently if
       no guide is parsed.
     - low
     - The report stops (FLW 103) if it reads no guide. The record states
       that demand is over all tracks.
     - placement log
   * - D67
     - Tree-stage figures rest on partition views taken with ``make -o``,
       and the activation input miss is not in signoff/pending.
     - low
     - The record says which partition views were used. A miss left after
       routing and the ECO goes to signoff/pending.
     - cts_tile_10; signoff/pending
   * - D68
     - The new files opened with summaries and run histories, and one
       variable was unused.
     - low
     - Comments cut to a label and the reason, the variable removed.
     - flow/gemv_tile/gate_guard.tcl, crossings.tcl

Release cluster, spine stops and ECO keep-out
---------------------------------------------

The placement, tree and ECO changes of route_tile_15 (the release decision's
registers anchored together at the west end of the middle channel, strip 1's
north near stage from x 40 um, spine stops every 60 um, keep-out bands for
the ECO's cells at the north-west corner and the route stage's margins for
the ECO's electrical repair) were read against the requirements and the plan
by one reviewer who had no part in them and was given the requirements, the
plan, the RTL, the diff and the record of route_tile_14. The reading came
after the tree stage and the route-stage global route of the trial and
before its detailed route. Findings D69 to D76 follow. The change was not
kept: its ECO took setup at SS from -351.0 to -967.2 ps, and the tile flow
is again that of route_tile_14 (runs/route_tile_15.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D69
     - The north keep-out band was made for every west slice with room above
       it, so u_slice2 got one as well, in the middle channel over the
       release cluster and the activation skid, where the ECO's cells on the
       decision logic would have been pushed out.
     - medium
     - The bands are made for u_slice0 alone, one along the top 40 um of its
       west edge and one along the first 26 um of its north edge. The ECO
       stops (FLW 106) if u_slice0 is missing.
     - ECO log (FLW 105); a trial on route_tile_14's ECO database moved a
       buffer placed in the band from x 10.0 to 8.3 um
   * - D70
     - The cluster's fifth column ends at x 19.95 um and the activation
       skid's first column starts at 19.5 um, so up to eight fixed anchors
       overlap by 0.45 um during global placement.
     - low
     - None. Both sets of anchors are released once global placement stands,
       and detailed placement legalises them.
     - placement log (check_placement)
   * - D71
     - At 60 um the west spine line has four stops instead of two, so every
       release stage gate and every skid gate of the east fields gets one
       more copy on its enable, which carries the worst setup class, and the
       longest spine path grows from 7 to 12 buffers.
     - medium
     - Both spacings were run on the same placement. At the tree stage,
       setup at SS read +5.4 ps at 60 um, +8.8 ps at 120 um and -2.2 ps with
       the west line alone at 120 um, and the latest register 583.9, 581.6
       and 587.5 ps. On the route stage's global route, 60 um left 0
       overflows and -308.9 ps, 120 um 26 overflows and -1,212.5 ps, with a
       leaf of the release cluster run 104 um along the channel. 60 um is
       kept on every line.
     - route_tile_15
   * - D72
     - u_release's registers were checked for presence only, a longer
       cluster could reach u_slice0's halo unnoticed, and FLW 98 stood for
       two errors.
     - low
     - Placement stops (FLW 107) if the cluster's top row reaches the halo,
       and FLW 108 is the message for no u_release registers. Their count
       follows ROWS and is not fixed.
     - placement log
   * - D73
     - Comments misquoted the record: -802.1 ps is a routed figure, and the
       31 markers are the router's shorts and spacing, not M6.AUX.3.
     - low
     - Comments corrected. The slow test enable's gate copy stands at x 44.2
       um, y 244.9 um in route_tile_14's ECO database, in the north strip,
       where the record of that run had put it in the west strip.
     - route_tile_15
   * - D74
     - The comments cited trials that no record in runs/ held.
     - low
     - The trials and the routed run are recorded in route_tile_15.
     - route_tile_15
   * - D75
     - The west keep-out band ran the whole height of both west slices,
       pushing the hold cells of every slice weight pin 3.4 um from its pin.
     - low
     - Limited to the top 40 um of u_slice0's west edge, where the measured
       case lay.
     - ECO log; flat hold at the slices' pins
   * - D76
     - The new comments were run histories, the near-stage label still said
       halfway, and two procs serve one call each.
     - low
     - Comments cut to the action and its reason and the label fixed. The
       two procs stay: one returns the bands that are removed after
       legalisation, the other holds the cluster's count checks.
     - flow/gemv_tile/place_steps.tcl, eco_slew_hold.tcl, eco_steps.tcl
