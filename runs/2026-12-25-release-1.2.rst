Release 1.2
===========

Release 1.2 is commit 013bdb5, which records the figures of the closing run of
commit 0b78438, with the records and documents of the commits after it,
which change no input of the flow. It has release 1.1's RTL, constraints,
floorplan, outline, supply and feed points, and three changes of the
implementation (``runs/2026-12-25-power-recovery.rst``): the clock gates
drive their own registers where these stand close by, the top's remaining
leaf buffers are sized for their load, and the ADC sample and
timing-correction ports take a second delay cell; and the top's netlist and
placement are planned against release 1.1's tile view, so that they equal
release 1.1's. Release 1.1 (commit 00032ab) stays buildable as it was.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - resampler_tile
     - resampler
   * - ``make signoff SIGNOFF_RECORD=--record``, clean checkout of commit
       0b78438, empty build folder, 8 threads (57 minutes)
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 30 passed
   * - ``signoff run ... --release``, on the closing run's build at commit
       013bdb5 (the closing run's record), each into a folder of its own
     - SIGNOFF PASS, 29 passed, the record check among them
     - SIGNOFF PASS, 31 passed, the record check among them
   * - CI (``.ci/run``, the test command ``make ci``), in a clean clone of
       commit 8b0db6c with an empty HOME (its inputs of the flow equal
       0b78438's)
     - passed: every target of ``make ci`` ran without a failure, in 20
       minutes; passed again (exit status 0) in a clean clone of commit
       882eb40, the release-run record
     -

``make signoff`` ends with exit status 1, because the project's own drop
check at the timer's default activity (``make ir-drop``) fails in the tile
and for both levels, as in releases 1.0 and 1.1; that miss stays listed in
``signoff/pending``. Every other own check passes in the same run:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result in the closing run
   * - ``make four-state``
     - pass, three seeds, no unknown control output after reset
   * - ``make operand-hold``
     - pass, 0 misses in 22,939 tile and 297,592 top operand-group cycles
   * - ``make scan-input-proof``
     - pass on both final netlists
   * - ``make tile-scan-shift``, ``make top-scan-shift``
     - pass, 2 of 2 and 17 of 17 chains (longest 1,725 and 2,706 flops)
   * - ``make equivalence-tile``, ``make equivalence-top``
     - both final netlists proven equal to the RTL
   * - ``make flat-timing``
     - pass in both modes at both corners: slow setup +15.1 ps, hold
       +26.2 ps, fast hold +5.6 ps, skew 47.6 ps, insertion 446.0 ps, no
       flop off the 388.2 ps target, banks 75.6 ps early, no unconstrained
       endpoint
   * - ``make layout-shares``
     - pass: 98.83% of flops gated, 18.01% SLVT cells, both levels
   * - ``make ir-drop`` (timer's default activity; listed miss)
     - fail: tile 2.741% on VDD and 2.002% on VSS, both levels 3.660% and
       3.034%; the top alone 0.919% and 1.033%
   * - ``make power-ratios``
     - pass: idle 1.02%, partial 78.32%; full load 408.54 mW
   * - ``make ir-drop-workload`` (banks at 1.5 mW)
     - pass: tile 0.621% and 0.682%, top 0.905% and 0.880%, both levels
       1.526% and 1.562%; banks' pins 0.349% and 0.311%
   * - ``make handoff-check``
     - pass: 3,031 ports, largest difference 0.80 ps against 2.0 ps

Sign-off of the top, release run at commit 013bdb5 (excerpt):

::

    PASS  slack        36 of 36 items passed, 684 s
    PASS  power        4 of 4 items passed, 793 s
    PASS  ir           2 of 2 items passed, 1140 s
    PASS  routing      6 of 6 items passed, 1175 s
    PASS  drc          3 of 3 items passed, 1481 s
    PASS  clocks       16 of 16 items passed, 2057 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS resampler: 31 passed; not applicable: frozen, antenna, faults

The drop check reads 1.46% (10.25 mV) on VDD at g_bank[38] and 1.40%
(9.8 mV) on VSS at g_bank[13], with each bank at its Liberty power and the
tiles at their own run's 35.6 mW.

The closing run's layout is that of run R5 of
``runs/2026-12-25-power-recovery.rst``, byte for byte (final DEF and netlist
of both levels), and the top's netlist, floorplan and placement are those of
release 1.1.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Full-load standard-cell power (``make power-ratios``)
     - 431.78 mW (tiles 312.56, top 119.21)
     - 408.54 mW (tiles 299.21, top 109.33), 5.38% lower
   * - Timer's clock group, registers, logic at full load
     - 79.66, 132.35, 219.76 mW
     - 56.93, 132.70, 218.91 mW
   * - Idle and partial-load ratios
     - 1.00% and 78.44%
     - 1.02% and 78.32%
   * - Tile sign-off: setup, hold, power, clock skew, clock slew
     - +25.3 ps, +5.0 ps, 37.3 mW, 20.7 ps, 38.1 ps
     - +27.1 ps, +3.9 ps, 35.6 mW, 29.2 ps, 36.1 ps
   * - Top sign-off: setup, hold, power, clock skew, clock slew, port skew
     - +11.3 ps, +6.3 ps, 698.2 mW, 44.4 ps, 34.9 ps, 20.0 ps
     - +17.5 ps, +7.2 ps, 675.0 mW, 48.2 ps, 43.2 ps, 29.5 ps
   * - Sign-off drop at the banks' pins, VDD and VSS; tile
     - 1.47% and 1.40%; 0.53%
     - 1.46% and 1.40%; 0.52%
   * - Flat timing: slow setup and hold, fast hold, skew, insertion
     - +11.7, +26.4, +4.8, 56.3, 451.7 ps
     - +15.1, +26.2, +5.6, 47.6, 446.0 ps
   * - Own drop at the workload, banks at 1.5 mW: tile, top, both levels
       (VDD and VSS)
     - 0.679/0.656%, 0.984/0.792%, 1.662/1.448%
     - 0.621/0.682%, 0.905/0.880%, 1.526/1.562%
   * - Own drop at the timer's default activity: tile, both levels (listed
       miss)
     - 2.138/1.642%, 3.118/2.571%
     - 2.741/2.002%, 3.660/3.034%
   * - Gated flops, SLVT share
     - 98.83%, 16.82%
     - 98.83%, 18.01%
   * - Cells after the routed hold round: tile, top; top wire length
     - 32,898, 95,112; 948,626 um
     - 32,581, 91,571; 958,345 um

Figures that got worse, with their causes:

* Tile hold (+5.0 to +3.9 ps) and tile clock skew (20.7 to 29.2 ps): the
  registers of the 179 gates that now drive them arrive earlier than those
  behind the 61 gates that keep a tree, by up to about 10 ps, and the trees
  are not built again after the edit (review finding DR50).
* Top clock skew (44.4 to 48.2 ps), clock slew (34.9 to 43.2 ps) and port
  skew (20.0 to 29.5 ps): the same arrival shift in the top, and the
  registers that an ICGx4 or ICGx5 drives over up to 40 um now see a slower
  edge than behind a BUFx12f; the remaining leaf buffers were sized down to
  a 45 ps aim at the slow corner. Port skew stays within sign-off's limit.
* SLVT share (16.82% to 18.01%): the tile's setup rounds after the new trees
  took more SLVT cells (21.95% of the tile's cells); the limit is 32%.
* Top wire length (+1.0%): the new trees and hold cells.
* Own drop at the workload on VSS: tile 0.656% to 0.682% and top 0.792% to
  0.880%, both at the same clock buffers as in release 1.1
  (``clkbuf_4_2__f_clk`` in the tile, ``clkbuf_0_u_read_gate_u_cell_west_gated``
  in the top), each drawing the same power as before, placed 0.16 um and
  0.65 um from their old places by the legalization after the new trees,
  with other neighbours on their rails; both levels 1.448% to 1.562%.
* Own drop at the timer's default activity in the tile (listed miss, 2.138%
  to 2.741% on VDD): the worst node stays at the same spot (x = 122.9 um, the
  tile's south row), where the setup round after the new trees moved and
  resized the interpolator's adder cells (16 cells in, 20 out, 8 resized,
  among them ``clockgate$_196`` made ICGx4); the tile's median and 99th
  percentile drop are unchanged (3.6 mV and 11.6 mV) and its total power at
  that activity is 103.6 mW against 104.1 mW.
* Own drop at the workload on VDD at the top improved, 0.984% to 0.905%: its
  worst cell is now ``clkbuf_leaf_13_u_write_gate_u_cell_west_gated`` at
  x = 377.9 um, y = 133.1 um. The two buffers of release 1.1's worst node are
  now BUFx6f (the leaf sizing), the leaf buffer stands 3 um further north,
  and that rail node reads 3.8 mV in place of 6.9 mV.

Hand-off
--------

``make handoff`` at commit 013bdb5 in the closing run's checkout, with a
clean tree, builds the views and the manifest, which names commit
013bdb577b47 for every entry. The committed views in ``handoff/`` equal the
build (sign-off's rebuilt check, and a byte comparison of every view), and
``make handoff-check`` passed in the closing run. The first entries:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 (first 16)
   * - build/handoff/resampler/resampler.lef
     - 475,646
     - 52750ae92f0477bf
   * - build/handoff/resampler/resampler_slow.lib
     - 8,394,279
     - 5fc9e914f01329be
   * - build/handoff/resampler/resampler_typical.lib
     - 8,370,830
     - 1fc08f6dcb0c29f1
   * - build/handoff/resampler/resampler_fast.lib
     - 8,245,398
     - 70f912c854988b6b
