Release 1.1
===========

Release 1.1 is commit 00032ab, which records the figures of the closing run
of commit dd60cd5, with the records and documents of the commits after it.
The commits between dd60cd5 and 00032ab change only the tools' README and
the record of figures, no input of the flow. The release has release 1.0's
frozen RTL, floorplan and tile, and a new supply for the bank block
(``runs/2026-12-25-bank-supply.rst``): a grid of M5, M6 and M7 straps over
each bank, and bump pad columns 20 um apart over the bank block, which the
integration notes give. Release 1.0 (commit c1442fb) stays buildable as it
was.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - resampler_tile
     - resampler
   * - ``make signoff SIGNOFF_RECORD=--record``, clean checkout of commit
       dd60cd5, empty build folder, 8 threads (56 minutes)
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 30 passed
   * - ``signoff run ... --release``, on the closing run's build at commit
       00032ab, each into a folder of its own
     - SIGNOFF PASS, 29 passed, the record check among them
     - SIGNOFF PASS, 31 passed, the record check among them
   * - CI (``.ci/run``, the test command ``make ci``), in a clean clone of
       commit 00032ab with an empty HOME
     - passed: every target of ``make ci`` ran without a failure, in 28
       minutes
     -

``make signoff`` ends with exit status 1, because the project's own drop
check at the timer's default activity (``make ir-drop``) fails in the tile
and for both levels, as in release 1.0; that miss is listed in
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
     - pass in both modes at both corners: slow setup +11.7 ps, hold
       +26.4 ps, fast hold +4.8 ps, skew 56.3 ps, insertion 451.7 ps, no
       unconstrained endpoint
   * - ``make layout-shares``
     - pass: 98.83% of flops gated, 16.82% SLVT
   * - ``make power-ratios``
     - pass: idle 1.00%, partial load 78.44%
   * - ``make ir-drop-workload`` (banks at 1.5 mW)
     - pass: tile 0.679% and 0.656%, top 0.984% and 0.792%, both levels
       1.662% and 1.448%
   * - ``make ir-drop`` (the timer's default activity)
     - fail, listed: tile 2.138% and 1.642% against 0.8%, both levels
       3.118% and 2.571% against 2.5%
   * - ``make handoff-check``
     - pass

Sign-off of the top, from the closing run:

::

    PASS  ir           2 of 2 items passed, 969 s
    PASS  routing      6 of 6 items passed, 1017 s
    PASS  drc          3 of 3 items passed, 1440 s
    PASS  slack        36 of 36 items passed, 443 s
    PASS  electrical   13 of 13 items passed, 440 s
    SIGNOFF PASS resampler: 30 passed; not applicable: frozen, antenna, faults, record

The drop check reads 1.47% (10.28 mV) on VDD at g_bank[38] and 1.40%
(9.82 mV) on VSS at g_bank[13], with each bank at its Liberty power and the
tiles at their own run's 37.3 mW.

Against release 1.0
-------------------

The new grid changed the top's placement: its global placement and repair
gave 83,221 cells in place of 83,102, and every later stage followed. The
tile is the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Top sign-off setup slack
     - +18.6 ps (adc_valid to u_adc_input.port_correction[9])
     - +11.3 ps (u_tile7 to u_rotator.fine_lane[1532])
   * - Top sign-off hold slack
     - +4.0 ps
     - +6.3 ps
   * - Top power in sign-off
     - 699.8 mW
     - 698.2 mW
   * - Sign-off drop at the banks' pins, VDD and VSS
     - 3.28% and 2.27% (open)
     - 1.47% and 1.40%
   * - Flat timing, slow corner setup and hold; fast corner hold
     - +16.8, +23.4, +4.7 ps
     - +11.7, +26.4, +4.8 ps
   * - Clock skew and largest insertion across both levels
     - 55.0 and 456.4 ps
     - 56.3 and 451.7 ps
   * - Own drop at the workload, banks at 1.5 mW: top VDD and VSS
     - 0.822% and 0.986%
     - 0.984% and 0.792%
   * - Own drop at the workload: both levels VDD and VSS
     - 1.501% and 1.642%
     - 1.662% and 1.448%
   * - Own drop at the timer's default activity: both levels (listed miss)
     - 2.981% and 2.663%
     - 3.118% and 2.571%
   * - Idle and partial-load ratios
     - 1.04% and 78.45%
     - 1.00% and 78.44%
   * - Gated flops and SLVT share
     - 98.83% and 17.32%
     - 98.83% and 16.82%
   * - Top cells after the hold round, wire length
     - 97,908, 943,508 um
     - 95,112, 948,626 um

Three figures got worse. The setup slack follows the new draw: its worst
paths now run from u_tile7's results into the rotator's fine stage, where
release 1.0's worst path was an ADC port correction, and both levels' flat
timing follows it. The skew grew by 1.3 ps with the new clock tree. The own
drop check's VDD figure at the top is now set by a clock leaf buffer of the
new placement, clkbuf_leaf_41_u_read_gate_u_cell_west_gated at x = 377.6 um,
y = 204.9 um, beside the north bank row, where release 1.0's worst cell was
a clock buffer at x = 377.9 um, y = 129.3 um; both stand at the west edge of
the bank block, where the grid of the cell rows is unchanged, and the cause
was not analysed further. Every one of these figures is within its limit
but the listed miss at the timer's default activity.

Hand-off
--------

``make handoff`` at commit 00032ab in the closing run's checkout, with a
clean tree, builds the views and the manifest, which names commit
00032abd5ded for every entry. The committed views in ``handoff/`` equal the
build (sign-off's rebuilt check), and ``make handoff-check`` passed in the
closing run. The first entries:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 (first 16)
   * - build/handoff/resampler/resampler.lef
     - 475,646
     - 52750ae92f0477bf
   * - build/handoff/resampler/resampler_slow.lib
     - 8,431,840
     - 6ced5f84fa895425
   * - build/handoff/resampler/resampler_typical.lib
     - 8,410,111
     - 47785e824ad9fc8d
   * - build/handoff/resampler/resampler_fast.lib
     - 8,268,940
     - f5d573bbdf843562

Not run or checked
------------------

The release runs and CI ran on the closing run's build and commit, not on
the records commit that follows them, which changes only documents. The
bank figures of the power table rest on the Liberty of a stand-in macro
and are estimates. The top's utilization stays at 51% against the
specification's 62%, and the tile's own drop at the timer's default
activity stays over its share; both are listed in ``signoff/pending``.
