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
