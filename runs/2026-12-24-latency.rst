Latency from the ADC port to the equalizer
==========================================

The implementation requirements (section 5, Known risks) allow at most 22
cycles from an ADC word to the first equalizer word that holds its samples,
without stalls. The specification's pipeline (Pipeline section) places the
equalizer's taking edge at E16, or at E17 when only the samples of the next
word complete the row.

What was run
------------

``bash tb/run.sh workload partial limits`` on commit 643451e, in Verilator,
seed 1, with eq_ready high and no gaps in adc_valid. For every accepted
word the testbench counts the core_clk edges from the edge that takes the
word at the ADC ports (E0) to the edge at which the equalizer takes the
first output word holding any of its samples, and prints one line for each
step::

  latency: step 1.0000 (STEP 0x000000, workload), 2398 words, 16 to 17 cycles from the ADC port edge to the equalizer's taking edge (2397 words at 16, 1 at 17), limit 22
  latency: step 1.3333 (STEP 0x555555, partial), 998 words, 16 to 17 cycles from the ADC port edge to the equalizer's taking edge (748 words at 16, 250 at 17), limit 22
  latency: step 1.1667 (STEP 0x2aaaaa, extremes), 248 words, 16 to 17 cycles from the ADC port edge to the equalizer's taking edge (212 words at 16, 36 at 17), limit 22

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Corrections
     - Words
     - At 16 cycles
     - At 17 cycles
     - Limit
   * - 1.0 (STEP 0x000000)
     - workload
     - small, both signs
     - 2,398
     - 2,397
     - 1
     - 22
   * - 7/6 (STEP 0x2AAAAA)
     - limits, case extremes
     - random, full range
     - 248
     - 212
     - 36
     - 22
   * - 4/3 (STEP 0x555555)
     - partial
     - small, both signs
     - 998
     - 748
     - 250
     - 22

The limits run also gives 16 to 17 cycles at 4/3 with large positive
corrections (limits_high, 185 and 63 words) and at the 1.0 floor
(limits_low, 247 and 1). The sign-off bench figure ``bench_latency_cycles``
reads 17 at both levels on the same commit.

Against the specification
-------------------------

The measurement agrees with the specification's pipeline. The table below
repeats it with the edge count from E0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Cycles from E0
     - Stage
   * - E0
     - 0
     - ADC port registers
   * - E1
     - 1
     - phase loop, history, step for the next word
   * - E2
     - 2
     - lane positions and window stage (one cycle later for each cycle that
       the next word is late)
   * - E3
     - 3
     - feeder registers
   * - E4 to E9
     - 4 to 9
     - tile: tap select, sub-filters, Horner steps 1 to 3, round and
       saturate
   * - E10 to E12
     - 10 to 12
     - rotator stages and bank write
   * - E13 to E15
     - 13 to 15
     - bank read, read data register, output register (eq_valid high)
   * - E16
     - 16
     - the equalizer takes the row

A word's first row is on eq_data after 15 edges and is taken at the 16th. A
row that the word starts but does not fill is completed by the next word,
one cycle later, and is taken at the 17th edge. At step 4/3 a word gives 30
samples, so one word in four starts a row at lane 0 and leaves it to its
successor, which is the 250 of 998 words above. At step 1.0 nearly every
word fills exactly one row. The largest figure, 17 cycles, is 5 cycles
inside the limit.

Not run
-------

The figures rest on the RTL. The gate-level runs of the sign-off function
group were not run, and latency with gaps in adc_valid or with eq_ready low
is outside the requirement and was not measured.
