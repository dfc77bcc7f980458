Tile sign-off
=============

The routed tile was signed off with ``signoff run signoff/resampler_tile.toml
--record``, on the flow of commit 1276b3b (the tile's RTL, constraints and
layout scripts are those of that commit, and its layout is the one that make
builds from them at 8 threads). The verdict::

  SIGNOFF PASS resampler_tile: 26 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults, record

The figures of the run, written to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst over modes and corners
     - +10.0 ps
   * - Hold slack, worst over modes and corners
     - +7.9 ps
   * - Cells at synthesis
     - 28,706
   * - Cell area, core area, die area
     - 4,871.9, 6,365.8 and 6,759.5 um2
   * - Power (sign-off's own reading)
     - 37.0 mW
   * - Timed endpoints, exceptions
     - 14,694 and 2

Notes that the command printed:

- coverage: 100% of lines and of branches by the top testbench alone.
- mutants: 93.3% over all modules and 80.0% in control logic by the top
  testbench alone. The tile's port bench lifts both to 100%, but only the
  design's own bench counts at a release.
- corners: one set of RC rules serves the slow and the fast corner.
- power: activity from a run without cell delays, so glitch power is left out.
- ir: static, with ideal supplies on the tile's M6 pin shapes. The drop of the
  tile as fed from the top's mesh is the project's own drop check, which is
  open (see ``signoff/pending``).

The first full run on the same layout failed the equivalence and RTL register
checks (3,420 of 3,450 registers): the layout ties every clock gate's test
enable to test_mode, which the RTL's gates do not see, and the configuration
held only scan_en at 0. With test_mode also held at 0 as a layout-inserted
function, both checks pass. The record check had no row yet; this run wrote
it.

Second run
----------

The tile was signed off again with ``signoff run signoff/resampler_tile.toml``
on the layout that make builds from the tile's unchanged RTL, constraints and
layout scripts. The GDS merge now writes no dates, so the tile's GDS comes
out the same, byte for byte, on every rebuild, as the levels check of the
top requires. The first attempt of this session failed the design check, because the top
testbench then reached inside the design for a handshake check; that check
moved into the receiver's RTL as an assertion. The verdict::

  SIGNOFF PASS resampler_tile: 27 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults

The figures are those of the first run (setup +10.0 ps, hold +7.9 ps, 28,706
cells at synthesis, 37.0 mW), and the record check passed against
``runs/signoff.csv``. This run's report is the one that the top's levels
check reads.

Third run, new outline
----------------------

With the top planned at 50% the tile's outline became 308.3 x 21.9 um (77
rows), and its pins stand two tracks apart (``runs/2026-12-23-top-backend.rst``).
A first run on that tile failed the electrical check by 4 ps (slew 0.324 ns
against 0.32 ns on four pins of one net), which the routing stage's repair
round now mends with a 10% margin. The run of
``signoff run signoff/resampler_tile.toml --record`` on the layout of commit
9f53be9 gave::

  SIGNOFF PASS resampler_tile: 26 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst over modes and corners
     - +8.4 ps
   * - Hold slack, worst over modes and corners
     - +2.0 ps
   * - Cell area, core area, die area
     - 5,089.1, 6,365.5 and 6,743.4 um2
   * - Wire length
     - 261,811 um
   * - Power (sign-off's own reading)
     - 40.7 mW

``--record`` rewrote the tile's rows of ``runs/signoff.csv``; this run's report
is the one that the top's levels check reads.

Fourth run, results sized for the rotator
-----------------------------------------

The tile's results are now sized for 20 fF and budgeted 335 ps, and the tile
repairs hold with a 20 ps margin (``runs/2026-12-24-top-timing.rst``). Its
synthesis changed with the constraints, so its outline became 308.1 x
21.9 um. The run of ``signoff run signoff/resampler_tile.toml --record`` on
the layout of commit 6bd9944, built by make at 8 threads, gave::

  SIGNOFF PASS resampler_tile: 26 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst over modes and corners
     - +16.9 ps
   * - Hold slack, worst over modes and corners
     - +8.9 ps
   * - Cells at synthesis
     - 28,571
   * - Cell area, core area, die area
     - 4,917.8, 6,347.5 and 6,724.5 um2
   * - Wire length
     - 232,391 um
   * - Power (sign-off's own reading)
     - 38.0 mW

``--record`` rewrote the tile's rows of ``runs/signoff.csv``.
