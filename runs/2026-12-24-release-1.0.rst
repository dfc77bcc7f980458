Release 1.0
===========

Release 1.0 is commit 0a530d4, the commit of the closing run, with the
records and documents of the commits after it, which change no input of the
flow. Its layouts are those of the closing run (``runs/2026-12-24-closing.rst``),
which ran ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout
of that commit with an empty build folder.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - resampler_tile
     - resampler
   * - ``make signoff``, clean checkout of commit 0a530d4
     - SIGNOFF PASS, 28 passed
     - SIGNOFF OPEN, 29 passed, open: ir
   * - ``signoff run ... --release``
     - SIGNOFF PASS, 29 passed (run on the working build of the same layout, with the closing run's record)
     - not run in this session: a whole top run takes about 36 minutes, and
       the release bars allow nothing open, so with the drop row open it
       cannot pass
   * - CI (``.ci/run``, the test command ``make ci``)
     - runs on the commit once it lands; not seen here
     -

What is signed off
------------------

The tile is signed off by the sign-off command: SIGNOFF PASS in the closing
run. The top is not: every check but the static drop passes, and the drop
stands in ``signoff/pending``. It exceeds the top's
share at the banks' own pins and at 38 cells between the bank columns, each
bank counted at its Liberty
power of 7.2 mW where the specification's drop estimate takes 1.5 mW, and
the project's own check at 1.5 mW per bank misses on VSS too (1.876%). The top's utilization of 51%
against the specification's 62% is listed too, with the three attempts at
62% (``runs/2026-12-24-utilization.rst``).

Hand-off
--------

``make handoff`` builds the views from the routed databases, and ``make
handoff-check`` checks the top's Liberty against the routed top at its ports
and reads its LEF and Liberty into a parent. The committed views are in
``handoff/``, and sign-off's rebuilt check held them equal to the closing
run's build. The manifest, ``build/handoff/manifest.tsv``, lists each file
with its SHA-256, the commit and the step that made it; the GDS, netlists
and SPEF stay in the build folder. Its main entries, from ``make handoff`` on the working build of the
closing layout:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 (first 16)
   * - build/resampler/final.gds
     - 207,819,312
     - 3a5f4a5f8fa77510
   * - build/resampler_tile/final.gds
     - 45,938,240
     - a3f8bfe4859c5d9b
   * - handoff/resampler/resampler.lef
     - 475,574
     - 15e02d4371ef3808
   * - handoff/resampler/resampler_slow.lib
     - 8,389,499
     - 7fa91586e5d021d2

The user guide for the engineer who places the block is
``doc/integration.rst``; the power report is ``runs/2026-12-24-power.rst`` and
the latency report ``runs/2026-12-24-latency.rst``.
