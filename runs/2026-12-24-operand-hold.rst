Operand hold of invalid lanes
=============================

The implementation requirements (section 3, Targets) ask that lanes without
valid data hold their multiplier operands. Each lane of a tile registers its
taps and interval at E4 when its valid is high, and carries them through the
sub-filter and the three Horner steps, each stage enabled by the valid of
its data. The specification now states the rule in its Windows section
(commit 1adffcf).

Sign-off's mutant check of the top leaves one survivor, mutant 9:
``g_feeder[5].u_feeder.lane_valid[4]`` stuck at 1 (``rtl/window_feeder.sv``
line 74). It keeps lane 29 loading at every edge, and changes no port value,
because the FIFO writes only the first n results of a word. It also keeps
the history clock and the clock of ``u_tile5`` running while idle. Lane 29 is
invalid only in words of 29 lanes, which come at step 4/3 with large
positive corrections, and in gaps and idle cycles, where its inputs do not
move. The sign-off bench may not look inside the design, so the rule has a
test of its own.

The test
--------

``make operand-hold`` (``scripts/operand_hold.sh``) runs two benches in the
simulator, on the RTL of commit abeeac9.

- ``operand_hold_tile_tb`` drives ``resampler_tile`` with a new window,
  offsets and intervals at every edge, and valids that are full, a prefix of
  the lanes as under partial load, scattered, idle, and cut by a reset.
- ``operand_hold_top_tb`` drives ``resampler`` with random words: step 1.0,
  idle, 30 of 40 lanes at 4/3, 29 or 30 lanes at 4/3 with corrections of
  16,000 to 32,767, eleven steps from 1.0 to 4/3 with 10% gaps, and a core
  reset in mid-traffic at 7/6 with 20% gaps.

Each lane is checked through hierarchical references in four groups: the
taps and interval, and the operands of Horner steps 1 to 3 (c3, h2, h1 with
their intervals). A group must not change across an edge at which the valid
of its data is low. At the top that valid comes from the phase
accumulator's position valids and the feeder loads, not from the lane's own
valid input. A run fails on a miss, when a lane has no invalid cycle checked
in some group, and when a lane that can be invalid while its tile takes a
window never was (at the top lanes 29, 31 to 34 and 36 to 39, in the tile
every lane). It fails too when the simulator is missing or gives no
verdict.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Tile, group cycles checked
     - Tile misses
     - Top, group cycles checked
     - Top misses
     - Verdict
   * - ``make operand-hold`` (seed 1)
     - 22,939
     - 0
     - 297,592
     - 0
     - PASS
   * - seeds 2 and 3
     - 22,683 and 22,998
     - 0
     - 289,893 and 294,424
     - 0
     - PASS
   * - ``--mutate feeder`` (mutant 9)
     - 22,939
     - 0
     - 297,592
     - 55, all on lane 29
     - FAIL
   * - ``--mutate lane`` (tap registers load at every edge)
     - 22,939
     - 5,725
     - 297,592
     - 3,327
     - FAIL

Each run of both benches takes about a second. The mutations are applied by
sed to copies under ``build/operand_hold/mutant/``, and no RTL file is
changed. Lines from the seed 1 run and the mutant 9 run::

  lane 29: 1393 invalid cycles checked at the taps, 1394 at horner 1, 1396 at horner 2, 1398 at horner 3, 13 with other data at its inputs
  MISS at edge 1218: lane 29 changed its taps operands while invalid, 2adc497460e44f9cead81aeb2754b4ef7f to 39be61a15081f080d82475a081
  40 lanes, 297592 operand group cycles checked, 55 misses

Of the 55 misses under mutant 9, 13 are of the taps (one in each word of 29
lanes) and 42 are the Horner operands that follow them. The tile bench
passes under mutant 9, since the fault lies in the feeder.

Sign-off after the change
-------------------------

The sign-off function checks ran on commit 3c044fe, which also keeps the
core reset run's reference at the STEP that it writes during reset::

  SIGNOFF PARTIAL resampler (not signed off): 3 passed; not applicable: lock; ...
  PASS  mutants      2 of 2 items passed, 624 s
        note: survivor 9 (all): rtl/window_feeder.sv:74: g_feeder[5].u_feeder.lane_valid[4] stuck at 1 (Yosys's $dff, pin Q, bit 4 of 5)
  SIGNOFF PARTIAL resampler_tile (not signed off): 3 passed; not applicable: lock; ...

At the top 29 of 30 mutants are caught (one set aside) and 20 of 20 in
control logic. At the tile 30 of 30 and 20 of 20. Mutant 9 stays a survivor
there, because sign-off counts only its own benches, and ``make
operand-hold`` in CI covers it.

Not checked
-----------

The test runs on the RTL only, because it names registers inside the lanes.
Lanes 0 to 28 and the first lane of each tile are never invalid while their
tile takes a window, so at the top they are checked only in gaps, idle
cycles and resets, where their inputs hold. The tile bench checks every lane
against inputs that move at every edge.
