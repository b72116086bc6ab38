Mutants of the first bench
==========================

The first mutant run on the tile bench caught 25 of 30 in the draw over all
modules, one short of the bar, and 16 of 20 in control logic::

    all      83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    control  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

Each survivor was read against the specification. Three had a specified
behaviour that no run checked, and got a test:

- a single-flop acknowledge synchronizer, caught by a check that ``reg_ack``
  rises no earlier than the third ``reg_clk`` edge after the request is sampled;
- the conversion of block sums with their leading bit at 14, caught by a new
  ``arith`` case with block sums at every leading-bit position;
- a zero flag of the quantize factor path, caught by the all-tiny vector of
  ``arith``, whose rows must come out as signed zeros.

``arith`` also drives rows of near-cancelling block products through every
normalization shift of the FP32 adders, and a new ``reset_pulse`` run applies
short ``rst_n`` pulses around row-block ends.

After these, the run gave 27 of 30 and 16 of 20, and coverage reached 100% of
lines (980) and branches (579). The survivors left have no behaviour at the
ports that tells them apart from the design:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test shows it
   * - a term of the scale unit's clock-gate enable
     - a neighbouring term of the same valid train is high whenever it is
   * - a term of the build pipeline's clock-gate enable
     - the build valids form one contiguous train
   * - an inverted clock pin of one result FIFO entry
     - the entry loads half a cycle early with the same data, and credits keep
       it from being read in the cycle it is written
   * - the reset term of a weight stage's data gate
     - it only loads data that nothing reads before the next valid beat
   * - the scale unit's gate frozen at its tail
     - it resumes intact at the next load and shows only on ``res_data`` while
       ``res_valid`` is low
   * - a combine valid left unreset
     - one spurious beat is flushed before any vector reaches the slice
   * - the reset value of the scale unit's row counter
     - every load sets it before use

The leading-zero counts 26 and 27 of the FP32 adder, a survivor of an earlier
draw, are out of reach of the arithmetic, and counter wrap would take 2^32
events.

Mutants of the partition draws
------------------------------

The sign-off draws of the slice (``u_slice0``) and the front end ran the nine
bench runs that their design descriptions listed, which left out ``arith`` and
``reset_pulse``. Ten slice mutants and seven front-end mutants survived. Both
descriptions now list the tile's runs, and three runs were strengthened or
added:

- ``workload`` fails when the first results of two consecutive vectors are
  further apart than 256 cycles for each row block of the first (interface
  document, Throughput).
- ``arith`` has a vector whose slices each take an absmax for which an integer
  accumulator below 2^24 times the dequantize factor rounds up to a power of
  two, with rows of 17-bit block sums against odd scale significands, whose
  25-bit products are exact ties.
- ``absmax`` has a half-step vector with ties to even in its last group,
  followed by a vector whose quantize factor has an odd significand. Three more
  vectors bring in the absmax (exponent field 120) after or beside a value of
  exponent field 118, which is smaller in bits 4:3 and larger in bits 2:1, once
  for each comparison of the running maximum, and once beside a value that
  differs from it only in the two low mantissa bits.
- the new ``vector_holds`` run stops the weights at vector boundaries for up
  to 1,000 cycles and lets one vector through at a time, so that a build frees
  one activation side while the other still waits for its own build.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - slice, all
     - 26 of 30
     - 29 of 30
   * - slice, control
     - 14 of 20
     - 17 of 20
   * - front end, all
     - 26 of 30
     - 29 of 30
   * - front end, control
     - 17 of 20
     - 20 of 20

The two handoff mutants of table ready (the read side inverted in the busy
update, and the side index stuck at 1) hold back every second build by one
vector, so every second vector of the workload takes 512 cycles (384 a block on
average) and the throughput check fails. The rounding carry into the exponent
of the block multiplier is caught by the new ``arith`` vector, and a majority
bit of its carry-save tree and the zero sign of the row adder by the ``arith``
rows that were already there. The lost reset of the scale unit's valid train
leaves a partial valid after a short ``rst_n`` pulse in ``reset_pulse``, which
the label queue's assertion on a sum with no label stops. In the front end the
two absmax comparator mutants and the trailing-zero register of slice 1's
quantize factor loaded outside group 0 are caught by ``absmax``, the held flag
of activation side 1 by ``vector_holds``, and the stall term and the forward
buffer's reset by ``reset_pulse``.

The survivors left have no behaviour at the tile's ports:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test shows it
   * - ``build_grant[0]`` of ``u_slice0`` stuck at 1
     - the front end takes the AND of the grants of all four slices, and the
       other three run in lockstep with it and grant side 0 only when it is due
   * - the scale unit's ``final_phase`` set at every row end (two mutants) or
       reset to 1
     - it only selects the multiplier operands while ``running`` is low, whose
       products reach ``p_data`` only while ``p_valid`` is low
   * - generate bit 14 of the low prefix tree of lane 2 in slice 0 stuck at 0
     - in a model of the lane's carry-save rows, none of the 16,384 pairs of
       quantize-factor significand and activation mantissa has a carry out of
       bit 22 that bit 14 alone generates

A one-line fault outside the draws
----------------------------------

The fault reads the dequantize special flag of the front end's build
(``rtl/gemv_front_build.sv``, ``dequantize_special``) with ``level_group[0:0]``
in place of ``level_group[1:0]``, so that slices 2 and 3 take the flags of
slices 0 and 1. A special value in slice 0 or 1 makes every row NaN anyway, so
only a special slice 2 or 3 beside a finite slice 0 or 1 shows it at the
tile's ports. The ``special`` case now ends with two such vectors (tags 6 and
7): a NaN in slice 2 alone, then an infinity in slice 3 alone.

The tile bench's ``special`` run (``tb/run.sh special``, Verilator, seed 1),
built from a copy of the RTL with the fault and these case files, fails on the rows of both vectors (first error: tag 06 row 0 gives
``3f498099`` where ``7fc00000`` is expected), and passes on the design.
