Top sign-off, second pass
=========================

The top was signed off with ``signoff run signoff/resampler.toml`` three
times on the layouts of ``runs/2026-12-24-top-timing.rst``, each in full
(every mode at the slow, typical and fast corners), each after the tile's
PASS on the same tile GDS (``runs/2026-12-23-tile-signoff.rst``, fourth run).

Run on X8
---------

::

  SIGNOFF FAIL resampler (not signed off): 23 passed; failed: equiv, rtl,
  electrical, record; open: ir, drc, slack

Setup passed in every mode and corner (+21.0 ps worst). Electrical passed,
so its pending row had to go (the fail under electrical said so). The other
misses, and what followed, are in ``runs/2026-12-24-top-timing.rst``: hold
at the ADC port registers (-10.5 ps, FF) and of the core reset in scan shift
(-77.3 ps), the head registers of the chains (equiv and rtl: 16 tile inputs
differ), 1,930 M7 pads under M7's minimum height (drc, M7.W.5), and 14.9% of
drop on VDD (ir). The record check failed because the figures had moved from
the recorded ones.

Run on C50d
-----------

::

  SIGNOFF FAIL resampler (not signed off): 25 passed; failed: grid, drc,
  constrained; open: ir

Slack passed in full (36 of 36 items), and so did electrical, equiv and rtl.
The misses: 12 M7 patches cut off from VSS (grid), 61 markers of M9.W.5 on
the 4.4 um M9 straps (drc), core_rst_n timed for setup with its hold cut in
scan shift (constrained), 9.1% of drop at a tile's supply pin (ir).

A run on C50l was stopped once CI's early check had shown that the limits
allow no bound longer than one functional period (sdc), which that layout's
constraints set in scan shift.

Run on C50n (commit c27f970)
----------------------------

The run of ``signoff run signoff/resampler.toml --record`` on the layout of
commit c27f970, built by make at 8 threads, with the tile's PASS on the same
tile GDS, ended::

  SIGNOFF OPEN resampler (not signed off): 28 passed; open: ir; not
  applicable: frozen, antenna, rebuilt, faults, record

Passed: lock, size, design, structure, bench, placement, crossings,
coverage, equiv, grid, gatesim, parasitics, electrical, slack, corners,
macros, rtl, power, lvs, mutants, routing, drc, clocks, constrained,
exceptions, sdc, levels, goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst over modes and corners
     - +14.2 ps
   * - Hold slack, worst over modes and corners
     - +0.6 ps
   * - Timed endpoints, exceptions, excepted endpoints
     - 78,410, 8 and 198
   * - Cells at synthesis
     - 61,084
   * - Cell area, core area, die area
     - 14,545, 95,659 and 97,082 um2
   * - Wire length
     - 895,030 um
   * - Power (sign-off's own reading)
     - 768.0 mW

The open item::

  OPEN  ir  0 of 2 items passed
    fail drop/VDD: 6.5684 % (at most 1.7), 46 mV at u_tile0 (204.012, 209.154)
    fail drop/VSS: 4.3631 % (at most 1.7), 30.5 mV at g_bank[39].u_bank.u_ram (424.942, 12.384)

It stands in ``signoff/pending`` (DR26). The drc check ran the deck on 207
of the die's 1,035 windows, as it does on every run. The first start of this
run was stopped by the machine's memory limit while the top's scan shift
simulation was being built beside it; the run above was started again with
nothing else running. ``--record`` rewrote the top's rows of
``runs/signoff.csv``.

A clean checkout of commit c27f970, run through ``.ci/run`` with an empty
HOME (17 minutes 44 seconds, exit 0), rebuilt both levels' GDS byte for byte
the same as the ones signed off here (top 3e26c62e..., tile 308c55c9...).

Run on L2 (commit d3dcde6)
--------------------------

The layout of commit d3dcde6 was rebuilt by make at 8 threads on a replaced
machine from an empty build folder. The tile was signed off again first
(``signoff run signoff/resampler_tile.toml --record``: SIGNOFF PASS
resampler_tile, 26 passed, setup +16.9 ps, hold +8.9 ps, 38.0 mW, its
recorded figures unchanged). A first top run, started before the tile's,
failed levels ("no run of its own has judged this GDS") and counted the
tiles at 0 mW in its drop check. The top's run of
``signoff run signoff/resampler.toml --record`` after the tile's ended::

  SIGNOFF OPEN resampler (not signed off): 28 passed; open: ir; not
  applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - C50n
     - L2
   * - Setup slack, worst over modes and corners
     - +14.2 ps
     - +15.6 ps
   * - Hold slack, worst over modes and corners
     - +0.6 ps
     - +0.9 ps
   * - Cell area
     - 14,545 um2
     - 14,143 um2
   * - Wire length
     - 895,030 um
     - 874,590 um
   * - Power (sign-off's own reading)
     - 768.0 mW
     - 765.5 mW

The open item is the same as on C50n::

  OPEN  ir  0 of 2 items passed
    fail drop/VDD: 6.5681 % (at most 1.7), 46 mV at u_tile0 (204.012, 209.154)
    fail drop/VSS: 4.3757 % (at most 1.7), 30.6 mV at g_bank[39].u_bank.u_ram (424.942, 12.384)

The mutants check passed with one survivor, mutant 9
(``g_feeder[5].u_feeder.lane_valid[4]`` stuck at 1), which changes no port
value (``runs/2026-12-23-coverage.rst``).

A clean checkout of commit 06ce3e1, run through ``.ci/run`` with an empty
HOME (17 minutes 15 seconds, exit 0), rebuilt both levels' GDS byte for byte
the same as the ones signed off in run L2 (top c2d7f4b9..., tile
308c55c9...), and its route check passed on the final top.
