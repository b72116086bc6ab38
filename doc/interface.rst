Interface
=========

Adularia-GEMV is one tile of a GEMV engine. It takes an activation vector of
K = 4,096 BF16 values and a stream of signed INT4 weight rows, and returns one
FP32 result per row. All streams use valid/ready handshakes on the core clock
``clk``, except the register port, which is a four-phase handshake on
``reg_clk``. Every timing figure below counts core clock cycles unless it names
another clock.

The sizing parameter ``ROWS`` is 12, chosen from the trial synthesis (see the
README), and is set in the package ``gemv_config``, which the tile and the
slices both read. It sets the weight and scale widths and the row rate, and takes the
even values from 12 to 20, since the scale sideband carries ``ROWS``/2 bits per
slice. The figures in this document are for ``ROWS`` = 12, and each width is
also given as a formula of ``ROWS``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 14 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 909 ps. Enters at the south-west corner.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous. Synchronized inside the tile.
   * - ``w_valid``, ``w_ready``
     - in, out
     - 1, 1
     - Weight stream handshake.
   * - ``w_first``
     - in
     - 1
     - First beat of a weight vector.
   * - ``w_last``
     - in
     - 1
     - Beat of the weight vector's last row block.
   * - ``w_tag``
     - in
     - 8
     - Vector number, read on the ``w_first`` beat.
   * - ``w_data``
     - in
     - 64 x ``ROWS`` (768)
     - Weight bit-plane nibbles of one group for every row and slice.
   * - ``w_scale``
     - in
     - 2 x ``ROWS`` (24)
     - Block scale sideband.
   * - ``act_valid``, ``act_ready``
     - in, out
     - 1, 1
     - Activation stream handshake.
   * - ``act_first``
     - in
     - 1
     - First beat of an activation vector.
   * - ``act_tag``
     - in
     - 8
     - Vector number, read on the ``act_first`` beat.
   * - ``act_data``
     - in
     - 256
     - Sixteen BF16 activations.
   * - ``fwd_valid``, ``fwd_ready``
     - out, in
     - 1, 1
     - Activation forward handshake, to the east neighbor.
   * - ``fwd_first``, ``fwd_tag``, ``fwd_data``
     - out
     - 1, 8, 256
     - Forwarded activation beat.
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - Result stream handshake.
   * - ``res_data``
     - out
     - 64
     - Tag, row number and FP32 result.
   * - ``reg_clk``
     - in
     - 1
     - Register port clock, 4.0 ns, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - Register port reset, active low, asynchronous.
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - Four-phase request and acknowledge.
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 4
     - Register address.
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - Write and read data.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``scan_mode``
     - in
     - 1
     - Scan mode. Holds every internal reset inactive.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - Scan chains.

A transfer takes place in a cycle in which valid and ready are both high. Every
input stream enters a two-entry skid buffer, so ``w_ready`` and ``act_ready``
come from registers. Every output stream is driven by registers, and an output
holds its valid and data while its ready is low. No input port has a
combinational path to an output port.

Activation stream
-----------------

An activation vector is 256 beats. Beat *j* carries group *j* of every slice.
Lane 4\ *s* + *i* of the beat (``act_data[16*(4*s+i) +: 16]``) is element
1,024\ *s* + 4\ *j* + *i* of the vector, where *s* = 0 to 3 is the slice and
*i* = 0 to 3 the position in the group. ``act_first`` is set on beat 0 only, and
``act_tag`` is read on that beat.

The tile accepts a beat when it has room for it in its activation memory and in
its forward path. It holds at most two vectors that have not yet been turned into
tables, and ``act_ready`` falls while both are held.

When ``act_first`` arrives on any beat after beat 0 of the vector being
loaded, in place of beat 255 too, the partial vector is dropped, ``ACT_DROP_COUNT`` is incremented, and the new beat
starts a new vector. Both the partial vector's beats and the new beat are
forwarded, so the east neighbor sees the same early ``act_first`` and drops the
same partial vector.

Activation forward
------------------

Every activation beat that the tile keeps is passed out on the ``fwd_`` ports in
order and unchanged, with its ``fwd_first`` and ``fwd_tag``. Once
``fwd_ready`` is low, the tile takes beats until six accepted beats wait for
the ``fwd_`` port, two each in the activation skid buffer, the front end's
buffer and the forward skid buffer.
Beats that the tile drops after a reset (see Resets) are not forwarded.

Weight stream
-------------

A weight vector is one or more row blocks. A row block holds ``ROWS`` rows of the
whole K and takes 256 beats, one group of four weights per row and slice in each
beat. Beat *t* of a row block carries group *t*. ``w_first`` is set on beat 0 of the vector's first row block. ``w_last`` is
set on every beat of the vector's last row block. ``w_tag`` is read on the
``w_first`` beat.

Slice *s* takes ``w_data[192*s +: 192]`` (16 x ``ROWS`` bits at 16 x ``ROWS`` x *s*).
Within that field, bit 16\ *r* + 4\ *p* + *i* is bit *p* of weight *i* of row *r*
in the current group, where bit 3 is the sign of the two's-complement weight.
Weight *i* of group *g* in slice *s* multiplies activation element
1,024\ *s* + 4\ *g* + *i*.

Each row has one BF16 scale for each block of 128 weights (32 groups) in each
slice. Slice *s* takes ``w_scale[6*s +: 6]`` (``ROWS``/2 bits at ``ROWS``/2 x *s*).
During the 32 beats *t* = 0 to 31 of block *b*, beat *t* carries bits
[6\ *t* +: 6] of a 192-bit string (16 x ``ROWS``) in which bits [16\ *r* +: 16]
are the scale of row *r* for block *b*.

The tile holds a weight vector at its input until the tables of the matching
activation vector are complete, and then streams it without a gap when the
source keeps ``w_valid`` high. A row block is also held until the result FIFO
has room for its ``ROWS`` results.

Pairing
~~~~~~~

Weights and activations are paired by tag. The tile keeps the tags of the
vectors whose tables it has built, in order. When a weight vector arrives, its
tag is compared with the oldest built tag as an 8-bit serial number.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Weight tag
     - Outcome
   * - equal
     - The vector is processed.
   * - older
     - Its activations were lost. The weight vector is accepted and discarded up
       to the next ``w_first``, and ``PAIR_DROP_COUNT`` is incremented.
   * - newer
     - The table set's weights were lost. The table set is released by one
       internal row block whose results are discarded, ``PAIR_DROP_COUNT`` is
       incremented, and the weight vector is compared again with the next tag.

A tag is older when (``w_tag`` - built tag) mod 256 is 128 or more. Tags tell
older from newer only within 127 vectors, so the two streams must never be 128
or more vectors apart, which means that fewer than 128 vectors may be lost in
a row.

Result stream
-------------

The tile returns one result for each row, in row order within a vector and in
vector order.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``res_data`` bits
     - Field
   * - [31:0]
     - FP32 row result
   * - [55:32]
     - Row number within the vector: row block index x ``ROWS`` + row
   * - [63:56]
     - Tag of the vector

Results of discarded row blocks are never sent. A stall on ``res_ready`` fills
the result FIFO of 2 x ``ROWS`` entries, which then holds back the weight stream.

Throughput
----------

Every slice consumes one weight beat in every cycle, so one row block takes
256 cycles. The tile sustains one row block every 256 cycles, including
back-to-back vectors of one row block each, when every stream runs at full rate.
Table builds are hidden behind the lookups of the previous vector.

Arithmetic
----------

The results are defined bit for bit by the rules in the plan (Arithmetic). In
short, activations are quantized to INT8 per slice by their absolute maximum,
turned into lookup tables, and combined with the INT4 weights in integer
arithmetic. Block sums are scaled and summed in FP32. Special values behave as
follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Input
     - Outcome
   * - Subnormal or zero activation
     - Counts as zero.
   * - Infinity or NaN among a slice's activations
     - Every result of that vector is NaN (0x7FC00000).
   * - Slice absmax below 2^-119
     - The slice contributes zero, or NaN with an infinite or NaN block scale.
   * - Subnormal block scale
     - Counts as zero of its sign.
   * - Infinity or NaN block scale
     - IEEE 754 outcome, with NaN as 0x7FC00000.
   * - FP32 result below 2^-126 in magnitude
     - Zero of its sign.

Register port
-------------

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, and keeps them stable until ``reg_ack`` rises. The tile makes the access and raises ``reg_ack``, and for
a read ``reg_rdata`` is valid while ``reg_ack`` is high. The requester then lowers
``reg_req``, and the tile lowers ``reg_ack``. A new request may start once
``reg_ack`` is low. The request and the acknowledge cross between ``reg_clk``
and ``clk`` through two-flop synchronizers. ``reg_ack`` rises at the earliest on
the third rising edge of ``reg_clk`` after the edge that samples ``reg_req``
high, and the ``clk`` side makes the access on the third rising edge of ``clk``
after the ``reg_clk`` edge that samples the request. ``reg_ack`` then rises on
the third ``reg_clk`` edge after the ``clk`` edge of the access. It falls on
the third ``reg_clk`` edge after the ``clk`` edge that clears the ``clk`` side's
acknowledge, which is the third ``clk`` edge after the ``reg_clk`` edge that
samples ``reg_req`` low. ``clk`` must run faster than ``reg_clk``.
``reg_clk`` may stop while the port is idle, with ``reg_req`` and ``reg_ack``
low, and the ``clk`` domain runs without it.


.. list-table::
   :header-rows: 1
   :widths: 10 22 16 14 38

   * - Address
     - Register
     - Access
     - Reset
     - Content
   * - 0x0
     - ``ID``
     - read, writes ignored
     - 0x4147000C
     - 0x4147, version 0x00, ``ROWS``
   * - 0x1
     - ``SCRATCH``
     - read, write
     - 0
     - Free for software
   * - 0x2
     - ``RESULT_COUNT``
     - read, write clears
     - 0
     - Results transferred on ``res_``
   * - 0x3
     - ``VECTOR_COUNT``
     - read, write clears
     - 0
     - Activation vectors fully loaded
   * - 0x4
     - ``ACT_DROP_COUNT``
     - read, write clears
     - 0
     - Partial activation vectors dropped
   * - 0x5
     - ``PAIR_DROP_COUNT``
     - read, write clears
     - 0
     - Weight vectors dropped and table sets released by tag
   * - 0x6
     - ``STATUS``
     - read, writes ignored
     - 0
     - [0] results waiting in the FIFO, [2:1] tables built whose weights have
       not started, [31:3] read 0
   * - others
     - none
     - none
     - none
     - Read 0, writes ignored

Counters are 32 bits wide and wrap. A write to a counter clears it whatever the
data. When a clear and an increment fall in the same cycle, the clear wins and
the increment is lost. The tile registers each result transfer and counts it
on the next ``clk`` edge, so a read of ``RESULT_COUNT`` made on edge *c*
returns the transfers up to edge *c* - 2, and a clear made on edge *c* clears
those up to edge *c* - 1, because the increment of the transfer on edge *c* - 1
falls on edge *c* and the clear wins. ``VECTOR_COUNT`` and ``ACT_DROP_COUNT``
count a vector no earlier than the transfer of its beat 255 or of the early
``act_first``, and within 16 cycles after that beat leaves on ``fwd_``.
``PAIR_DROP_COUNT`` counts a dropped weight vector or a released table set no
earlier than the weight vector's ``w_first`` transfer, and within 16 cycles
after its fourth beat is accepted.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain. Each
may be asserted alone. While a domain is in reset, no port behind it accepts a
transfer.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Outcome
   * - ``rst_n`` low
     - ``w_ready``, ``act_ready``, ``res_valid`` and ``fwd_valid`` are low. Every
       vector in the tile, built or in flight, is lost, and the counters and
       ``SCRATCH`` return to 0.
   * - ``rst_n`` ends
     - Activation beats are accepted and dropped until ``act_first``, and weight
       beats until ``w_first``, so both streams restart at a vector boundary.
       Dropped beats are not forwarded and not counted.
   * - ``rst_n`` during a register access
     - An access that the ``clk`` side has taken completes: a write is lost to
       the reset, and a read returns the value from before it. An access not yet
       taken waits and is made once the reset ends.
   * - ``reg_rst_n`` low
     - ``reg_ack`` is low. The ``clk`` domain keeps running.
   * - ``reg_rst_n`` during a register access
     - The request is withdrawn for at least one ``reg_clk`` cycle, which the
       faster ``clk`` side always sees, so the access in progress ends there. A
       request still held when the reset ends is made again as a new access, so
       a write can be made twice with the same data. An acknowledge that was
       high before the reset counts only after it has been seen low.

A request or a stream beat presented in the first cycle after a reset ends is
handled like any other.

Each reset acts three cycles after it is sampled, because it passes a two-flop
synchronizer and a distribution register. If edge E is the first rising edge of
``clk`` that samples ``rst_n`` low, the tile is in reset from edge E + 3, and
``w_ready``, ``act_ready``, ``res_valid`` and ``fwd_valid`` are low after that
edge. Transfers on edges E to E + 3 still take place and are lost. A register
access whose ``clk`` edge falls on E + 3 or later is not made in reset. It
waits and is made from edge R + 3. If edge R is
the first that samples ``rst_n`` high, the tile leaves reset after edge R + 2,
and ``w_ready`` and ``act_ready`` are high after edge R + 3. A pulse sampled low
on *n* edges resets the tile on *n* edges. ``reg_rst_n`` acts in the same way on
``reg_clk``, with ``reg_ack`` low from edge E + 3. The register port also ignores
``reg_req`` while ``reg_rst_n`` passes its synchronizer and after the reset,
so that an access begun just before the reset is cleared before a new one is
taken. It samples ``reg_req`` again first on ``reg_clk`` edge R + 6, so at the rated
clocks a request held through the reset is acknowledged on edge R + 9.

Scan
----

In shift mode ``scan_en`` and ``scan_mode`` are both 1, and every port is timed
against its clock at 10 ns. The tile has 12 chains, each in one clock domain.
Chains 0 to 7 run through the four slices, two each (chain 2\ *s* + *c* through
chain *c* of ``u_slice``\ *s*), and chains 8 and 9 through the front end. The
top level's own core clock registers fill chain 10 and are added to chains 0 to
9 as far as that balances the lengths. Chain 11 holds the ``reg_clk``
registers. ``scan_out`` of an unstitched netlist is 0.
