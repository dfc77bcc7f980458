Own checks on the first tile route and the placed top
=====================================================

Three scripts measure what the sign-off command does not: flat timing across
the top and its tiles (``scripts/flat_timing.tcl``), static IR drop from the
bump pads (``scripts/ir_drop.tcl``) and the gated-flop share, SLVT share and
utilization of a layout (``scripts/layout_shares.tcl``). Each prints FIGURE
lines and a verdict, and exits non-zero on a miss or a missing input. They ran
on the tile's first routed database (extracted SPEF) and on the top's placed
database, whose parasitics are estimated from placement
(``scripts/level_views.tcl`` writes its netlist and the estimate as SPEF). The
top has no clock tree and no scan chains yet, so every top figure below is an
early estimate.

Inputs
------

Each script reads its inputs from the environment, so that you can point it
at any stage of either level.

.. list-table::
   :header-rows: 1

   * - Script
     - Variables
   * - flat_timing.tcl
     - CORNER, MODE, LIB_FILES (the corner's cells), MACRO_LIBS (the bank),
       TOP_NETLIST, TILE_NETLIST, TOP_SPEF, TILE_SPEF, SDC_FILE, REPORT_DIR
   * - ir_drop.tcl
     - START_DB and the stage variables of the flow at the typical corner,
       REPORT_DIR, TILE_IR (the tile's result, for the top), and optionally
       ACTIVITY_FILE with ACTIVITY_SCOPE
   * - layout_shares.tcl
     - LEVEL, LAYOUT (an .odb, or a DEF with TECH_LEF, CELL_LEFS and
       MACRO_LEFS), REPORT_DIR, TILE_SHARES (the tile's result, for the top)

Run the tile before the top for the drop and the shares, because the top
reads the tile's power, drop and counts from its result file. Flat timing runs
once for each corner and mode, each in a session of its own.

Flat timing
-----------

The top netlist was linked with the routed tile netlist as the module of
u_tile0 to u_tile7, with the tile's SPEF read into each copy and the top SDC
in each mode. The tile SDC is not applied: inside the flat design its ports
are internal pins, and the top SDC names only ports, clocks and the bank's
library cell, so no constraint is lost. Clocks are propagated, and an arrival
is taken midway between its early and late value. The common target is the
mean arrival of every core_clk flop of both levels, and the banks' clock pins
are kept apart from it.

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Setup into / out of tiles (ps)
     - Hold into / out of tiles (ps)
   * - slow, func
     - -6,208
     - -6,247
     - -3,674 / -1,519
     - -891 / -6,059
   * - slow, shift
     - -7,242
     - -6,247
     - +3,655 / +3,111
     - -891 / -6,059
   * - fast, func
     - -1,993
     - -2,526
     - -1,219 / -558
     - -386 / -2,283
   * - fast, shift
     - -5,660
     - -2,526
     - +4,362 / +4,132
     - -386 / -2,283

.. list-table::
   :header-rows: 1

   * - Clock figure
     - Slow
     - Fast
     - Limit
   * - Tile flops (27,600)
     - 2,084 to 2,120 ps
     - 1,014 to 1,031 ps
     -
   * - Tile tree from its clock pin
     - 186 to 223 ps
     - 122 to 140 ps
     - 250 ps budget
   * - Top flops (15,641)
     - 1,764 to 6,718 ps
     - 872 to 2,790 ps
     -
   * - Bank clock pins (80)
     - 6,258 to 6,453 ps
     - 2,667 to 2,756 ps
     -
   * - Insertion (late)
     - 7,826 ps
     - 3,181 ps
     - 650 ps
   * - Skew across both levels
     - 4,954 ps
     - 1,918 ps
     - 120 ps
   * - Flops more than 60 ps off target
     - 43,241 of 43,241
     - 43,241 of 43,241
     - 0
   * - Bank offset ahead of the flops
     - -3,304 ps
     - -1,318 ps
     - about +80 ps planned

Every run fails, as expected before the top has a tree. The script says so
itself::

  note: 0% of the sampled top flop clock nets are driven by a buffer or inverter,
  so the top has no clock tree yet and its clock figures are of unbuffered nets

The tile figures are already real: its own tree spans 186 to 223 ps at the slow
corner, inside the 250 ps budget, with 37 ps of spread inside a copy. The
other failures are 15,739 unconstrained endpoints, all scan inputs of the top
left on no net because its chains are not stitched yet, and setup and hold
paths whose clock arrives through the unbuffered gated nets of the top.

On the tile's clock-tree database (estimated parasitics) the tile flops spread
over 1,764 to 2,032 ps, because u_tile_clock's registers in the top were
counted as tile flops. The script now takes only the instances u_tile0 to
u_tile7 as tiles, which gave the table above.

Shares and utilization
----------------------

A flop counts as gated when the first cell ahead of its clock pin that is
neither buffer nor inverter is a clock gate. A tile flop that the tile's clock
pin drives directly counts as gated when the top drives that pin from a gate.
The SLVT share is judged over the cells that carry logic. Taps, fill and decap
are left out, and the share with them is printed beside it. Utilization is the
cell area without taps, fill and decap, over the tile core, and for the top
over what the tiles, the banks with their 2 um halos and the channels leave.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile (routed)
     - Top (placed)
     - Both levels (tile 8 times)
     - Limit
   * - Gated flops
     - 3,450 of 3,450 (30 on the clock pin)
     - 15,228 of 15,734, 8 of 8 tiles behind a root gate
     - 98.83%
     - at least 95%
   * - SLVT cells
     - 12.22% (10.91% with physical-only cells)
     - 6.60%
     - 10.79% (10.30%)
     - at most 32%
   * - Utilization
     - 75.6% (68% at the floorplan)
     - 78.6%
     -
     - 68% and 62% at the floorplan

The routed tile carries 57,329 physical-only cells, 5,817 of them SLVT fill,
which is why the two SLVT figures differ there. Both levels pass.

Static IR drop
--------------

The drop was solved at the typical corner (nom_voltage 0.7 V in its Liberty),
with M8 and M9 at 8.45 and 8.89 milliohm per micron from the extraction
rules, each bank at 1.5 mW and each tile at its own run's power. The tile is
fed along its M6 supply pins. The top is fed from pads of 16 um on a 40 um
pitch for each rail, VSS offset by half a pitch in x and y, the array centred
on the die, each pad feeding the M9 straps under it at points 1 um apart.
No activity file exists yet, so cell power rests on the default input
activity of 0.1 and is an estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - VDD
     - VSS
     - Limit
   * - resampler_tile (routed)
     - 107.4 mW, 16.9 W/mm2
     - 16.0 mV, 2.29%
     - 11.8 mV, 1.69%
     - 0.8%
   * - resampler (placed)
     - 1,022 mW in all, 10.7 W/mm2
     - 89.3 mV, 12.76%
     - 196.7 mV, 28.10%
     - 1.7%
   * - Both levels
     -
     - 15.04%
     - 29.80%
     - 2.5%

The power density drives most of the miss. The drop shares were planned for
about 1.6 W/mm2 from the clock pins and banks, six to ten times less. The tile alone draws
107 mW at the default activity. The top's worst VDD point lies at the east
edge (x = 436 um), 17 um east of the last VDD feed point, since only pads
that lie wholly on the die are counted. The worst VSS point is the root clock
gate of u_tile5 at (361.7, 29.7) um. Its drop falls from 191 mV to 145 mV
within 3 um along the row, which points to a rail segment with a poor path to
the mesh.

The solver draws each tile's current from a single node inside the tile, so
the tile pins read 366 mV. That figure is printed but not judged. The solver
also warns that each tile's M6 pins are joined to the top's M8 over only part
of their area (a third of u_tile1's VDD pin), because the M8 straps of a net
stand 10.8 um apart over tile straps 5.4 um apart.

Checks seen to fail on bad inputs
---------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Result
   * - flat_timing.tcl
     - the top's SPEF given as the tile's
     - ``FAIL the SPEF for resampler_tile describes 'resampler'``, exit 1
       before any timing
   * - ir_drop.tcl
     - one feed point for each pad (IR_FEED=point)
     - VDD 13.54% and VSS 28.76%, against 12.76% and 27.34% with pad feeds on
       the same database, exit 1
   * - layout_shares.tcl
     - SLVT limit set to 10%
     - ``FAIL SLVT cells 12.81% above 10%``, exit 1

The drop check fails on the real input too, so its bad-input run shows only
that a single point per pad reads higher. A case that passes with pad feeds
and fails with point feeds is still to be seen.

Open
----

- The top's clock tree, scan chains, routing and extraction: until then its
  timing, clock and drop figures are estimates.
- Activity from the testbench's workload for the drop. The tile's
  contribution scales with it.
- The bank model has the typical corner only, so bank timing rests on the 10%
  derate of the top SDC.
- A separate SPEF for each corner. The tile's single extracted SPEF served
  both corners.
- The pad pattern is an assumption. The architecture gives the size and pitch
  of the pads, not their offset between rails or their place on the die.
