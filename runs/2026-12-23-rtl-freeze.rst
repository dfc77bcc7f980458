RTL freeze
==========

The RTL of both levels is frozen at commit 777607e (the receiver's handshake
assertion, the last RTL change). The files under ``rtl/`` have not changed
since, and a later change needs a reason from a report, a review finding or a
failing test, named in its commit.

Outline at the freeze
---------------------

The floorplan scripts derive each outline from the synthesized netlist of
that RTL: the tile's core holds its cells at the tile utilization, and the
top's cells fill the top utilization of what the tiles, the banks with their
halos and the channels leave. The top's utilization also sets the tile's
aspect, so both outlines follow from it.

.. list-table::
   :header-rows: 1

   * - Utilizations (tile, top)
     - Tile die, um
     - Tile core, um
     - Top die, um
     - Top core, um
   * - 68% and 62% (the specification's)
     - 325.134 x 20.790
     - 322.974 x 19.710
     - 439.560 x 219.780
     - 437.400 x 217.620
   * - 68% and 50% (the flow's since this session)
     - 308.340 x 21.870
     - 306.180 x 20.790
     - 441.180 x 220.590
     - 439.020 x 218.430

The first row is the outline of the placement runs up to commit f54dc41,
read from their floorplan logs. The flow now plans the top at 50%, because
the top's global route overflowed at 62% (19,806) and at 55% (229); see
``runs/2026-12-23-top-backend.rst``. At 68% and 50% the tile has 77 rows and
the top's west band, rotator strip, bank block and read side are 49.0, 21.7,
50.4 and 9.6 um wide.
