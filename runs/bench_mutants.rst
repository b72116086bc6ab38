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
