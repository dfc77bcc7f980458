Release 1.0
===========

Release 1.0 is commit c1442fb, the commit of the closing run, with the
records and documents of the commits after it, which change no input of the
flow. Its layouts are those of the closing run (``runs/2026-12-25-closing.rst``),
which ran ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of
that commit with an empty build folder. It replaces the release record of
commit 0a530d4, whose top also missed the project's own drop check at the
specification's 1.5 mW per bank.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - resampler_tile
     - resampler
   * - ``make signoff``, clean checkout of commit c1442fb
     - SIGNOFF PASS, 28 passed
     - SIGNOFF OPEN, 29 passed, open: ir
   * - ``signoff run ... --release``, on the working build of the same
       layout (GDS byte for byte the clean run's) with the closing run's
       record
     - SIGNOFF PASS, 29 passed
     - SIGNOFF FAIL, 30 passed; failed: ir (a release run admits no open
       item, so the drop counts as failed; every other check passes, the
       record check among them)
   * - CI (``.ci/run``, the test command ``make ci``), in a clean clone of
       commit c1442fb with an empty HOME
     - passed, exit status 0, in 21 minutes
     -

What is signed off
------------------

The tile is signed off by the sign-off command: SIGNOFF PASS in the closing
run. The top is not: every check but the static drop passes, and the drop
stands in ``signoff/pending`` as a row that starts with 'tool:'. The
sign-off command counts each bank at its Liberty power, 7.2 mW at the
workload, where the specification's drop estimate takes 1.5 mW for each
SRAM macro; it reads 3.28% on VDD and 2.27% on VSS at the banks' own pin
nodes and no standard cell over the top's share of 1.7%. The project's own
check at the workload's activity with each bank at 1.5 mW stands in and
passes (top 0.822% and 0.986%, both levels 1.501% and 1.642%). Also listed:
the top's utilization of 51% against the specification's 62%, after three
attempts at 62% (``runs/2026-12-24-utilization.rst``), and the tile's own
drop at the timer's default activity.

Hand-off
--------

``make handoff`` builds the views from the routed databases, and ``make
handoff-check`` checks the top's Liberty against the routed top at its ports
and reads its LEF and Liberty into a parent; it passed in the closing run.
The committed views are in ``handoff/``, and sign-off's rebuilt check held
them equal to the closing run's build. The manifest,
``build/handoff/manifest.tsv``, lists each file with its SHA-256, the commit
and the step that made it; the GDS, netlists and SPEF stay in the build
folder. Its entries, from ``make handoff`` in the closing run's checkout
(the manifest marks the commit "c1442fb357b4-dirty", since the run's
``--record`` had rewritten ``runs/signoff.csv`` there):

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 (first 16)
   * - build/handoff/resampler/resampler.lef
     - 475,652
     - 16baeeca6f05dd97
   * - build/handoff/resampler/resampler_slow.lib
     - 8,401,847
     - 56305e4ef03125a7
   * - build/handoff/resampler/resampler_typical.lib
     - 8,337,422
     - c5cc83ec67825b14
   * - build/handoff/resampler/resampler_fast.lib
     - 8,271,185
     - 324375b3af677985
   * - build/handoff/resampler/resampler_func.sdc
     - 1,312,771
     - 8aeaafd87640df90
   * - build/handoff/resampler/resampler_shift.sdc
     - 1,314,882
     - 542e1b9bb6047abb
   * - build/handoff/resampler_tile/resampler_tile.lef
     - 106,924
     - e655e3a5b2d5761a
   * - build/handoff/resampler_tile/resampler_tile_slow.lib
     - 1,556,892
     - 7a70dfec39e01751
   * - build/handoff/resampler_tile/resampler_tile_typical.lib
     - 1,568,769
     - b7a3571ac7a245e4
   * - build/handoff/resampler_tile/resampler_tile_fast.lib
     - 1,513,270
     - d7e3cfda31f845f5
   * - build/handoff/resampler_tile/resampler_tile_func.sdc
     - 293,748
     - ea4dd75b8f9b7c7a
   * - build/handoff/resampler_tile/resampler_tile_shift.sdc
     - 295,109
     - 822a388d660022ab
   * - build/resampler/final.gds
     - 214,632,474
     - 93f3180896f2d4c3
   * - build/resampler/final.v
     - 28,607,128
     - 97fa13c766df9c0c
   * - build/resampler/final.spef
     - 145,156,899
     - 4bc5472e537690ab
   * - build/resampler_tile/final.gds
     - 45,938,240
     - a3f8bfe4859c5d9b
   * - build/resampler_tile/final.v
     - 6,339,199
     - 2602a91be579998c
   * - build/resampler_tile/final.spef
     - 44,761,944
     - b46c4533d66e5a4e

The user guide for the engineer who places the block is
``doc/integration.rst``; the power report is ``runs/2026-12-24-power.rst``
(its method; the closing run's figures are in the integration notes) and the
latency report ``runs/2026-12-24-latency.rst``.
