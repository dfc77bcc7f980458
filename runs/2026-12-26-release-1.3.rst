Release 1.3
===========

Release 1.3 mends a design fault of the control block, the core reset's
stated minimum length, two checks that CI ran on less than the requirements
ask, and documents that no longer matched the design. The tile's RTL and
layout are release 1.2's (its constraints differ by a comment, and its
views and final DEF are the same byte for byte); the top has a new
synthesis, floorplan position of the tile column, placement and routing.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Change
     - Test that shows it
   * - Torn register transfer on an asynchronous fall of ahb_hresetn
     - ``rtl/resampler_control.sv``, ``rtl/ahb_registers.sv``: both
       handshakes' fabric halves, and the registers that a transfer to the
       core carries or decides (CONTROL, STEP, the clear and send requests,
       ready, status valid), follow fabric_running, the one register of the
       pin, which also feeds the core's reset synchronizer. The AHB data
       phase keeps the pin.
     - ``make reset-pin-check`` (``scripts/reset_pin_check.py``): fails on
       the synthesized netlist of release 1.2's RTL with 10 registers,
       passes on release 1.3's synthesized and final netlists (below)
   * - Core reset's minimum length
     - plan and integration notes: core_rst_n at least 16 core_clk cycles,
       and 4 ahb_hclk cycles plus 5 core_clk cycles (13.7 ns at the nominal
       periods); the specification's testbench with
       ``CORE_RESET_RETURN_CYCLES`` = 5
     - ``bash tb/run.sh``: 12 of 12 on release 1.2's RTL and on release
       1.3's
   * - CI's route check of the tile read the log from before its hold round
     - ``make check-route`` gives the tile the hold round's log for the
       router's figures, a slow-corner timing session of the final database
       (``build/resampler_tile/logs/final_timing.log``) and the hold round's
       fast-corner hold, as the top has
     - a hold-round log with 3 violations and -2.1 ps of fast-corner hold
       fails the new invocation (2 failed); the old invocation, on the
       routing log alone, passed
   * - CI left coverage out
     - ``make signoff-function`` runs ``--only
       lock,design,bench,mutants,coverage`` at both levels
     - PASS at both levels, coverage 3 of 3 items each (below)
   * - Comments
     - the tile's scan outputs' load, the global router's overflow setting
       (now failing on overflow), design review DR18's covering check
     -
   * - Interface document and integration notes
     - ten rules that a reader had to guess or read wrongly (registers,
       HREADYOUT, busy, the status bound, bounds at other clock periods, a
       stopped core_clk)
     -

The fault and its check
-----------------------

ahb_hresetn may fall at any time. In release 1.2 the register sender's
launch (``launch = idle && send && !reset``) and the status receiver's
capture took the pin through ``fabric_handshake_reset``, and the registers
that a transfer carries took it through their synchronous reset. A fall
within the setup window of an ahb_hclk edge could resolve differently in the
request flop and in each of the 26 held-data flops, and fabric_running, the
register through which the reset reaches the core, could still sample the
pin high. The core could then capture a word mixed from the old and new
CONTROL/STEP values (for example STEP 0x7FFFFF) and run on it until the
reset values arrived. Simulation resolves every flop alike, so no testbench
run can show it.

``scripts/reset_pin_check.py`` traces the pin forward through combinational
cells of the top's gate-level netlist to every register, counts a clock
gate's enable as the next-state logic of each register that the gate clocks,
and fails on any register but fabric_running and the AHB data phase
(read_index, write_control_phase, write_step_phase). On the synthesized
netlist of release 1.2's RTL (commit f823854):

::

    fail  u_control.u_ahb_registers.step: 24 flops sample ahb_hresetn (... by clockgate$_564/ENA)
    fail  u_control.u_register_sender.held_data: 26 flops sample ahb_hresetn (... by clockgate$_567/ENA)
    fail  u_control.u_register_sender.request: 1 flops sample ahb_hresetn (...request$_SDFFE_PP0P_/D)
    fail  u_control.u_status_receiver.acknowledge: 1 flops sample ahb_hresetn (...)
    fail  u_control.u_status_receiver.data: 17 flops sample ahb_hresetn (... by clockgate$_569/ENA)
    reset pin check: 14 endpoints, 10 failed

(the other five failures: clear_request, control_enable, ready,
register_send, status_valid). On release 1.3's synthesized netlist:

::

    pass  u_control.fabric_running: 1 flops, allowed
    pass  u_control.u_ahb_registers.read_index: 10 flops, allowed
    pass  u_control.u_ahb_registers.write_control_phase: 1 flops, allowed
    pass  u_control.u_ahb_registers.write_step_phase: 1 flops, allowed
    reset pin check: 4 endpoints, 0 failed

With the mend, a fall of the pin reaches every flop of both crossings, the
registers they carry and the core's synchronizer through fabric_running
alone, at the same edge; the word in flight goes out whole or not at all.
fabric_running has the rest of an ahb_hclk period (2.5 ns) to settle before
the flops that it resets sample it. The data phase still follows the pin, so
HREADYOUT is high from the first edge that samples the pin low and the first
transfer after the release is taken. The load after a fabric reset starts
one ahb_hclk edge later than before, which the interface document's bounds
count. The testbench (12 of 12), and the specification's bench, mutants and
coverage at both levels pass on the new RTL (``make signoff-function`` on
commit d22c4b9's RTL):

::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed      (tile; top 16 of 16)
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed

The top's first layout
----------------------

The new RTL gives the top a new synthesis, and the floorplan split the bands
by cell area as before. The first run of the top (commit d22c4b9's inputs,
8 threads) stalled in detailed routing: 204 violations after the main pass
and its retry rounds, all at x = 357.25 to 357.32 um, just east of the
tiles' east edge, along all eight tiles (M6 spacing to fixed shapes, M7
shorts between the tiles' result nets), and extraction refused the layout.

The tiles had moved 0.108 um east (x 49.680 um in place of 49.572), since the
west band's cell area had grown. The top's M5 straps stand at fixed places
on the die, and the M7 straps over each tile at fixed places on the tile;
the grid was drawn for the two to stand 0.675 um apart. Off that phase, the
via stacks of the M5 strap at x = 357.287 um stood 0.13 um from the tiles'
east edge and 0.27 um from the tiles' last M7 strap (0.38 um in release
1.2), where every result net leaves the tile. The floorplan now snaps the
tile column to the grid's phase (commit 45106f5) and keeps the banks where
the split puts them. For release 1.2's netlist this is the place it had.

With it, the main pass left 24 violations at the tiles' east edge, and the
flow's two rounds that reroute the violating nets closed them: 0
violations, 0 unrouted nets; setup -55.7 ps after extraction and +12.0 ps
after the setup round; the hold round (944 violations after its edits,
then 0) left fast-corner hold at +1.6 ps.

Gate-level runs at power-up
---------------------------

The first closing run (commit dc1635c) failed sign-off's gate-level check
of the tile: all 12 runs from the first random start stopped at 2 ns, the
first ahb_hclk edge, on the held_data_settled assertion of the status
receiver. These runs keep the top's RTL around the tile's netlist and start
every flop at random values. The fabric half's reset now comes from
fabric_running, so at power-up it sees one ahb_hclk edge of random state
before the reset arrives, and a random request met changing held data.
Nothing is judged before reset has acted, so the assertion now starts at the
receiver's first reset (commit 2f93ae2), with a flag kept out of synthesis;
the top's synthesized netlist is the same byte for byte. With it, sign-off's
gate-level check passes 24 of 24 items at both levels on the layout of
commit dc1635c (runs with ``--only gatesim``, each into its own folder), the
twelve testbench runs pass, and a sender whose reset clears its held data
(a scratch copy of the RTL) still fails test=core_reset on the assertion at
1,775 ns. The first closing run was stopped in the top's sign-off; its
tile sign-off had 27 passed and failed gatesim alone.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - resampler_tile
     - resampler
   * - ``make signoff SIGNOFF_RECORD=--record``, clean checkout of commit
       2f93ae2, empty build folder, 8 threads (2 hours 50 minutes, with
       CI running beside it for the first hour)
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 30 passed
   * - ``signoff run ... --release``, on the closing run's build at commit
       8087ef5 (the closing run's record), each into a folder of its own
     - SIGNOFF PASS, 29 passed, the record check among them
     - started at 09:43 on the same build; when this record was written it
       had passed lock, rebuilt, size, design, structure, placement, bench,
       coverage, crossings, grid, equiv, gatesim, macros, mutants,
       parasitics, electrical, slack, corners and power, and was still in
       the remaining groups (the clock check took 84 minutes in the closing
       run); its verdict is not part of this record
   * - CI (``.ci/run``, the test command ``make ci``), in a clean clone of
       commit 2f93ae2 under the project's parent folder, with an empty HOME
     - passed: every target of ``make ci`` ran, and the log ends with the
       last target's pass and no make error, in 70 minutes beside the
       closing run
     -

The closing run's layout is that of the exploration run of this session
at the same flow inputs, byte for byte (final DEF and netlist of both
levels), and the tile's final DEF and views equal release 1.2's.

Sign-off of the top in the closing run (excerpt):

::

    PASS  gatesim      24 of 24 items passed, 725 s
    PASS  electrical   13 of 13 items passed, 1192 s
    PASS  slack        36 of 36 items passed, 1221 s
    PASS  lvs          7 of 7 items passed, 1922 s
    PASS  ir           2 of 2 items passed, 2105 s
    PASS  routing      6 of 6 items passed, 2709 s
    PASS  drc          3 of 3 items passed, 3813 s
    PASS  clocks       16 of 16 items passed, 5038 s
    SIGNOFF PASS resampler: 30 passed; not applicable: frozen, antenna, faults, record

The drop check reads 1.46% (10.2 mV) on VDD at g_bank[38] and 1.40%
(9.8 mV) on VSS at g_bank[13], as in release 1.2. The clock check took 84
minutes in place of release 1.2's 34; its two audit sessions run on one
thread each, and took 57 minutes of processor time in an earlier run of
the same layout that was stopped unfinished.

``make signoff`` ends with exit status 1, because the project's own drop
check at the timer's default activity (``make ir-drop``) fails in the tile
and for both levels, as in releases 1.0 to 1.2; that miss stays listed in
``signoff/pending``. Every other own check passes in the same run:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result in the closing run
   * - ``make four-state``, ``make operand-hold``, ``make scan-input-proof``
     - pass
   * - ``make reset-pin-check``
     - pass on the top's final netlist: only fabric_running, read_index,
       write_control_phase and write_step_phase sample ahb_hresetn
   * - ``make tile-scan-shift``, ``make top-scan-shift``
     - pass, 2 of 2 and 17 of 17 chains
   * - ``make equivalence-tile``, ``make equivalence-top``
     - both final netlists proven equal to the RTL
   * - ``make flat-timing``
     - pass in both modes at both corners: slow setup +11.2 ps, hold
       +23.7 ps, fast hold +4.0 ps, skew 51.0 ps, insertion 472.7 ps, no
       flop off the 409.1 ps target, banks 72.5 ps early, no unconstrained
       endpoint
   * - ``make layout-shares``
     - pass: 98.83% of flops gated, 18.05% SLVT cells, both levels
   * - ``make ir-drop`` (timer's default activity; listed miss)
     - fail: tile 2.741% on VDD and 2.002% on VSS (as in release 1.2), both
       levels 3.558% and 2.984%; the top alone 0.817% and 0.982%
   * - ``make power-ratios``
     - pass: idle 1.01%, partial 78.23%; full load 410.43 mW
   * - ``make ir-drop-workload`` (banks at 1.5 mW)
     - pass: tile 0.621% and 0.682%, top 0.917% and 0.831%, both levels
       1.538% and 1.513%
   * - ``make handoff-check``
     - pass

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Top sign-off: setup, hold, power, clock skew, clock slew, port skew
     - +17.5 ps, +7.2 ps, 675.0 mW, 48.2 ps, 43.2 ps, 29.5 ps
     - +20.2 ps, +3.7 ps, 676.7 mW, 47.7 ps, 42.4 ps, 21.6 ps
   * - Tile sign-off: setup, hold, power
     - +27.1 ps, +3.9 ps, 35.6 mW
     - the same
   * - Full-load standard-cell power (``make power-ratios``)
     - 408.54 mW (tiles 299.21, top 109.33)
     - 410.43 mW (tiles 299.20, top 111.23)
   * - Idle and partial-load ratios
     - 1.02% and 78.32%
     - 1.01% and 78.23%
   * - Flat timing: slow setup and hold, fast hold, skew, insertion
     - +15.1, +26.2, +5.6, 47.6, 446.0 ps
     - +11.2, +23.7, +4.0, 51.0, 472.7 ps
   * - Own drop at the workload: top, both levels (VDD and VSS)
     - 0.905/0.880%, 1.526/1.562%
     - 0.917/0.831%, 1.538/1.513%
   * - Cells: top synthesized (sign-off's count), placed, routed; top wire
     - 61,118, 83,221, 91,571; 958,345 um
     - 61,395, 83,636, 91,564; 966,466 um

Figures that got worse, none of them past a limit:

* Full-load power, 408.54 to 410.43 mW: all of it in the top (109.33 to
  111.23 mW), whose netlist, placement, clock trees, hold cells and routing
  are new. This is 4.94% below release 1.1's 431.78 mW, and 0.24 mW over
  the 5% that release 1.2 reached. ``make power-classes`` on the closing
  run's build, against release 1.2 (run R5 of
  ``runs/2026-12-25-power-recovery.rst``): repair buffers 24.31 mW against
  22.48 (+1.83: 11.88 functional, 5.84 to and 5.77 from the tiles and
  banks, 0.81 at ports and scan paths), registers and functional logic
  61.84 against 61.46 (+0.38), clock buffers 12.10 against 11.90 (+0.20,
  823 cells against 805), hold buffers other than those from the input
  ports 2.66 against 3.26 (-0.60), clock gates, port delay cells and the
  input ports' hold buffers within 0.09. The new placement's timing repair
  took the power; the tile is unchanged (37.43 mW a copy).
* Top hold in sign-off (+7.2 to +3.7 ps), flat fast-corner hold (+5.6 to
  +4.0 ps) and flat slow setup (+15.1 to +11.2 ps): a new placement and hold
  round; the top's own setup in sign-off improved (+17.5 to +20.2 ps).
* Flat insertion (446.0 to 472.7 ps) and target (388.2 to 409.1 ps), skew
  47.6 to 51.0 ps: the top's new clock trees; all within the limits of
  650 ps and 120 ps.
* Sign-off's clock check took 84 minutes in place of 34.
