Coverage, mutants and the four-state run
========================================

The sign-off coverage and mutant checks were run at both levels on the RTL of
commit 411852e, with the lane positions computed per tile group and the registered
reset copies. The top testbench keeps its twelve runs. The tile level uses the
same testbench, with ``u_tile0`` as the design.

Coverage
--------

Both levels were above the 90% goal before any change, so no run was extended
for coverage alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - resampler
     - 100% (392 of 392)
     - 99.5% (211 of 212)
   * - resampler_tile
     - 100% (45 of 45)
     - 100% (24 of 24)

One branch stays uncovered::

  rtl/core_registers.sv:51  core_registers  else  if (overflow_count != 16'hFFFF) begin

This is the saturation of OVERFLOW_COUNT at 0xFFFF. Reaching it takes 65,535
dropped words, which is about 66,000 core cycles of traffic with eq_ready low.
That adds about 20 s to a run in the four-state simulator, against 8 s for all
twelve runs now, and far more on netlists. No exclusion is written for it.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, before
     - All modules, after
     - Control logic, before
     - Control logic, after
   * - resampler
     - 26 of 30
     - 28 of 30
     - 19 of 20
     - 19 of 20
   * - resampler_tile
     - 28 of 30
     - 28 of 30
     - 16 of 20
     - 16 of 20
   * - resampler_tile, with the tile port testbench
     - not run
     - 30 of 30
     - not run
     - 20 of 20

Two top survivors were real gaps in the testbench, and ``test=overflow`` now
catches both.

- Mutant 7 lets ``clear_request`` hold for one cycle only. A clear written
  while the register handshake was idle went out at once, so no run noticed.
  The clear_overflow write now follows a STEP write back to back. It waits for
  that transfer and then commits while the acknowledge is still returning, so
  the clear must be held until the launch. The mutant leaves STATUS at 0x5.
- Mutant 10 inverts one bit in the status change compare, so the status
  handshake runs without a pause. The values still arrive, only later. The run
  now drops 20 single words with the FIFO full, 40 to 60 cycles apart, reads
  OVERFLOW_COUNT in every fabric cycle and times each count from its
  eq_overflow pulse. The design shows every count 4 ahb_hclk edges later in
  both simulators, and the mutant up to 8 or 9. The limit is 5 edges.

These survivors change no port value and are equivalent at the top:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reason
   * - 9
     - ``g_feeder[5].u_feeder.lane_valid[4]`` stuck at 1
     - Lane 29 is marked valid in every cycle. Its registers reload the same
       window, and its results are written only when the lane count exceeds
       29, when the lane is valid anyway. The tile's result valids are not
       used at the top. Only power changes.
   * - 11, 102
     - the clock gate of u_tile0 or u_tile7 always enabled
     - Every tile register has its own enable, and the stage valids are
       flushed before the gate closes. Only power changes.

At the tile level the top testbench cannot see the tile's ports, and six
mutants survive. Each one changes the tile's outputs only where the top does
not read them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What it changes
   * - 22
     - lane 4 ignores an offset of 3
     - Lane 4 takes offsets 4 to 6 in the design, so only a tile driven
       outside the design sees it.
   * - 31
     - the reset value of stage valid 4 of lane 2 is 1
     - result_valid[2] is high for one cycle after reset.
   * - 90
     - lane 3 ignores reset
     - result_valid[3] stays high after a reset that cuts a word.
   * - 97, 109, 116
     - the result register of one tributary loads in every cycle
     - The result changes without result_valid after a reset cuts a word.

The tile port testbench (``tests/tile/resampler_tile_port_tb.sv``) drives the
tile at its ports with random windows, offsets 0 to 6 on every lane, random
mu, valid densities from 0 to 100% and short resets. It checks every valid
result against the reference interpolator, result_valid in every cycle, and
that a result changes only behind a valid in the stage before it. Its seeds 1
to 4 pass on the RTL and fail on hand-made copies of mutants 22, 31, 90 and
97. With it added to a copy of the tile configuration as an extra bench, the
tile level caught 30 of 30 and 20 of 20. The configuration in ``signoff/``
does not list it yet, so the bound figures are those of the top testbench
alone.

Four-state run
--------------

``scripts/four_state.sh`` runs ``tests/four_state/four_state_tb.sv`` in the
four-state simulator. Everything starts unknown. Both resets are asserted at
power-up and released at their minimum lengths (ahb_hresetn after 4 ahb_hclk
edges, core_rst_n after 16 core_clk cycles), with eq_ready low. The harness
then checks the following for unknown bits:

- eq_valid and eq_overflow from the fifth core_clk edge of the reset on, and
  eq_data whenever eq_valid is high
- HREADYOUT and HRESP from the first ahb_hclk edge of the reset, and HRDATA on
  every read
- the control state behind them once the reset has ended: the valids of the
  feeders, tiles, write side and read stages, the FIFO pointers, the clock-gate
  enables, and both halves of both handshakes
- the core's enable and step once its first load has completed

After the reset it reads every register, writes STEP, and runs 150 cycles of
traffic with eq_ready random and 60 cycles with eq_ready low, so that words are
dropped. Seeds 1 to 3 (three phases of ahb_hclk) pass.

To check the script itself, a copy of ``fifo_read_output.sv`` without the reset
of ``output_valid`` was swapped in from the build folder::

  [12000] FAIL dut.u_read_output.output_valid has 1 unknown bits
  [14000] FAIL eq_valid has 1 unknown bits
  seed 1 FAIL (exit 1, FOUR-STATE FAIL 491 failures, ...)
  four-state: FAIL

The script exits 1 there and 0 on the RTL.

Runs and times
--------------

The twelve runs of the top testbench pass in Verilator (about 1.2 s in all)
and in the four-state simulator (about 8 s in all). The sign-off lock,
design, bench and mutants checks pass at the top. The testbench now expects
eq_valid and eq_overflow low four core_clk edges after core_rst_n falls, as
the interface specification now states.

Not run: the gate-level runs of the sign-off function group, and the
four-state run on netlists.

Mutant 9 on the layout of commit d3dcde6
----------------------------------------

Sign-off's mutant check of that layout passed with mutant 9 as its one
survivor. A check of the lane valids at the tile inputs, written from the
specification's rule that the valid lanes are always 0 to n - 1 with n from
29 to 40, caught it in a copy of the testbench (BENCH FAIL in the partial,
idle and workload runs, with the register forced to 1 in a copy of the
RTL). Sign-off's design check rejects a bench that reaches inside the design
(bench/inside), and its mutant build keeps no tile scope, so the check was
not committed and the survivor stays listed (DR31). The same work found
that the core reset run left its reference at the previous STEP after
writing 0x4F0F0F, where no output is compared.
