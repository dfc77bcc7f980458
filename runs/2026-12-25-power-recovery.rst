Power recovery at full load
===========================

These runs take back standard-cell power that the implementation added to
release 1.1 (commit 00032ab), at its causes, with the RTL, constraints,
floorplan, outline and supply of release 1.1. The goal of release 1.2 is a
full-load standard-cell power at least 5% below release 1.1's, measured the
same way, with every check of release 1.1 holding.

How power is measured
---------------------

Full-load standard-cell power is the power ratios' workload run
(``make power-ratios``): the routed netlists of both levels with their
extracted SPEF, the testbench's workload at step 1.0 simulated at gate level
for 1,000 core cycles, the activity of every net given to its pins, and the
router's timer at TT, 25 C. Standard-cell power is the design's total less
the banks, plus the two clock ports' nets, as ``tests/power/ratios.py``
prints it. Release 1.1's closing run gives 431.78 mW: 312.56 mW in the eight
tiles and 119.21 mW in the top.

``make power-classes`` (``scripts/power_cells.tcl``,
``scripts/power_classes.py``) runs the same analysis and sorts every cell of
the top and of u_tile0 into the class of the step that made it: clock
buffers and clock gates (the cells on the clock network), registers, hold
buffers (named ``hold``) and repair buffers (the placement and timing
repairs' buffers), each by the path it sits on (scan path when all it feeds
is scan inputs, from input ports, to output ports, to or from the tiles and
banks, functional otherwise), port buffers and the port delay cells, tie
cells, rebuilt gates, and the rest as functional logic. Its sum counts u_tile0
eight times, which is 0.3 to 0.4 mW above the ratios' figure, since u_tile7
carries less traffic.

``scripts/stage_power.sh`` does the same for a stage database: it writes the
stage's netlist and placement wire estimate, and runs the workload alone
(``scripts/power_ratios.sh --workload-only``). Every change below was judged
with it after the clock trees (``cts.odb``, after the trees, the hold round
and the setup round), the tile against release 1.1's routed top and the top
against release 1.1's routed tile. Stage figures sit about 11 mW (tiles) and
8 mW (top) below the routed ones, and compare only with each other.

Release 1.1 by class
--------------------

``make power-classes`` on the closing run's build of release 1.1. Power is in
mW at full load; the tile's figures are for one copy.

.. list-table:: Top
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Power
   * - Registers
     - 15,782
     - 5,752.5
     - 43.38
   * - Clock buffers
     - 1,622
     - 361.2
     - 24.97
   * - Functional logic
     - 43,744
     - 4,301.3
     - 17.71
   * - Repair buffers, functional paths
     - 10,269
     - 980.6
     - 11.31
   * - Repair buffers from the tiles and banks
     - 1,935
     - 179.2
     - 4.93
   * - Repair buffers to the tiles and banks
     - 2,637
     - 223.0
     - 4.81
   * - Clock gates
     - 1,056
     - 292.5
     - 3.79
   * - Hold buffers from the input ports (ADC samples, timing correction)
     - 5,180
     - 413.1
     - 3.28
   * - Hold buffers, functional paths
     - 3,377
     - 266.0
     - 1.59
   * - Port delay cells (HB4xp67)
     - 2,869
     - 292.8
     - 1.43
   * - Hold buffers on scan paths
     - 1,864
     - 143.1
     - 0.90
   * - Hold buffers to the tiles and banks
     - 311
     - 22.9
     - 0.35
   * - Repair buffers to the output ports, on scan paths, from the input ports
     - 1,702
     - 216.8
     - 0.68
   * - Rebuilt gates, hold buffers to the output ports, port buffers, tie cells
     - 2,764
     - 152.8
     - 0.09
   * - Top
     - 95,112
     -
     - 119.21

.. list-table:: Tile, one copy
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Power
   * - Functional logic
     - 23,474
     - 2,927.0
     - 14.40
   * - Registers
     - 3,450
     - 1,258.3
     - 11.12
   * - Clock buffers
     - 352
     - 82.3
     - 5.47
   * - Repair buffers, functional paths
     - 3,317
     - 223.3
     - 2.76
   * - Repair buffers from the input ports
     - 739
     - 67.4
     - 2.11
   * - Port buffers
     - 470
     - 37.0
     - 1.11
   * - Repair buffers to the output ports
     - 332
     - 28.4
     - 0.92
   * - Clock gates
     - 240
     - 66.5
     - 0.89
   * - Hold buffers, repair buffers on scan paths, rebuilt gates
     - 524
     - 43.3
     - 0.33
   * - Tile
     - 32,898
     -
     - 39.11

By the timer's groups, both levels: clock 79.66 mW (18.5%), registers
132.35 mW, logic 219.76 mW.

The five largest classes that the implementation added, over both levels:

.. list-table::
   :header-rows: 1

   * - Class
     - Both levels (mW)
     - What made it
   * - Clock buffers
     - 68.7 (top 25.0, tiles 8 x 5.5)
     - The tree builder puts a cluster buffer behind every clock gate and
       sized almost all of them BUFx12f for the gate's 13 to 15 registers:
       951 leaf buffers behind gates in the top (15.4 mW) and 215 in each
       tile (3.5 mW), 43.3 mW together. An ICGx2 reaches about 55 ps of slew
       at the slow corner on that load, against the tree's aim of 45 ps. A
       BUFx12f's internal power alone is about 8.5 uW at full load.
   * - Repair buffers on functional paths
     - 33.4 (top 11.3, tiles 8 x 2.8)
     - Long wires and setup repair. In the top 2,677 nets are long wires
       (the rotator, the feeders and the bank block span the die); run T1
       below shows that these buffers come back after placement if the
       placer's own repair passes are left out.
   * - Repair buffers from the tiles' input ports
     - 17.0 (tiles 8 x 2.1, top 0.1)
     - The window bus: 739 repair buffers in each tile (866 with its port
       buffers) carry its 320 window bits from
       the west edge to the 7,015 pins of five lanes spread over 325 um.
   * - Port buffers and delay cells, hold buffers
     - 16.4 (tiles 8 x 1.1 port buffers; top 6.1 hold buffers and 1.4
       delay cells)
     - Sign-off asks a buffer at each tile port; the ADC and correction
       ports' hold from the mean clock arrival with a least delay of 0 took
       a delay cell and three or four hold buffers each.
   * - Repair buffers to and from the tiles and banks
     - 9.7 (top)
     - The wires between the tiles' results, the rotator and the banks.

Changes judged after the clock trees
------------------------------------

Figures are mW at full load from ``scripts/stage_power.sh`` on ``cts.odb``:
the eight tiles' sum for a tile change, the top for a top change. Setup and
hold are the router's own worst slacks at the end of the stage, on
placement estimates (setup at the slow corner, hold at the fast one).
Every run used 4 threads.

.. list-table:: Tile (release 1.1 at this stage: 301.66 mW, setup +21.0 ps, hold +26.3 ps)
   :header-rows: 1

   * - Run
     - Change
     - Tiles (mW)
     - Setup, hold (ps)
     - Kept
   * - C1
     - tree slew aim 60 ps in place of 45
     - 306.43
     - +36.4, +32.0
     - no: 944 hold buffers on scan paths (93 before) and 1,580 rebuilt
       gates (181)
   * - C2
     - BUFx4 as the cluster buffer
     - 302.89
     - +25.8, +27.8
     - no: more buffers (383)
   * - C3
     - no BUFx12f below the root, slew aim 60 ps
     - 300.33
     - +27.7, +22.8
     - no: 1.3 mW
   * - C4
     - C3, and placement without the placer's own repair passes
     - 303.79
     - +27.5, +28.8
     - no
   * - G1
     - gates within 20 um of their registers made ICGx4, and the tree
       built only above the gates and behind the other gates
     - 285.64 (every gate ICGx4, no tree behind any)
     - -18.6, +20.3 (trees behind the gates over 20 um)
     - no: with no tree behind any gate the clock slew reached 166 ps at the
       slow corner; with trees behind the far gates, these are not balanced
       against the gates that drive their registers (54 ps of skew)
   * - G2
     - those gates made ICGx4 before the tree
     - not measured
     - +24.2, +27.9
     - no: the builder still put a buffer behind every gate (359)
   * - G3
     - after the tree, the leaf buffer moved in front of the gate as a
       BUFx2, the gate made ICGx4 (registers within 20 um)
     - 294.39
     - +21.5, +21.5
     - no: G4 gains more
   * - G3b
     - G3 with ICGx5 for registers within 40 um
     - 295.50
     - +22.8, +25.2
     - no
   * - G4
     - G3b without the buffer: the gate drives its registers, the leaf
       buffer goes
     - 288.15
     - +21.4, +20.8
     - yes
   * - G5
     - G4, and the remaining leaf buffers made the smallest that keeps 45 ps
     - 293.19
     - +20.3, +26.5
     - no: 1,105 hold buffers on scan paths and 1,420 rebuilt gates
   * - G6
     - G4 with ICGx8DC for registers within 80 um
     - 294.09
     - +27.1, +20.6
     - no
   * - A1
     - G3 with the router's power price in placement (tools/)
     - 298.04
     - +30.4, +31.6
     - no: fewer gates close to their registers (118 of 240)
   * - A2
     - G3 with a power recovery round of repair_timing
     - as G3
     - as G3
     - no: the round changed no cell

.. list-table:: Top (release 1.1 at this stage: 111.15 mW, setup +46.1 ps, hold +15.0 ps)
   :header-rows: 1

   * - Run
     - Change
     - Top (mW)
     - Setup, hold (ps)
     - Kept
   * - T1
     - timing-driven placement without its own repair passes (5,108 fewer
       cells after placement)
     - 111.29
     - +21.9, +28.2
     - no: the buffers came back as repairs of 2,677 long wires
   * - C5
     - tree slew aim 60 ps
     - 108.88
     - +36.1, +14.9
     - no: with G3b it gained 0.4 mW and left 1.1 ps of hold
   * - C6
     - no BUFx12f below the root, slew aim 60 ps
     - 114.13
     - +33.3, +15.1
     - no: 2,226 clock buffers
   * - G1
     - as the tile's G1
     - 120.49
     - -254.1, -392.0
     - no: the tiles' clock pins arrived 95 ps early
   * - G3
     - as the tile's G3
     - 105.94
     - +41.9, +14.9
     - no
   * - G3b
     - G3 with ICGx5 for registers within 40 um
     - 104.86
     - +36.4, +14.9
     - no
   * - G4
     - as the tile's G4
     - 104.03
     - +43.5, +28.0
     - no: G5 gains more
   * - G5
     - G4, and the remaining leaf buffers made the smallest that keeps 45 ps
     - 102.42
     - +40.1, +14.9
     - yes
   * - G6
     - G5 with ICGx8DC for registers within 80 um
     - 103.60
     - +42.6, +16.2
     - no
   * - A1, A2
     - as the tile's
     - 108.74; as G3
     - +41.3, +14.9
     - no

The leaf sizing (G5) helps the top and not the tile: in the tile the smaller
leaf buffers shifted the arrivals of whole gates' registers, and hold and
setup repair added more cells than the buffers saved. Clock slew at the
registers, timed at TT on the placement estimate, stayed within 43.5 ps in
the tile and 39.7 ps in the top with G4 and G5, against sign-off's 60 ps.

Routed runs
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Result
   * - R1
     - tile G4 and top G5, 8 threads; the new tile's view gave the top a new
       synthesis and placement
     - the tile routes clean; the top's detailed routing stalls at 325
       violations (M6 spacing, M7 shorts) at the tiles' window pins, where
       320 pins fill almost every M6 track of a tile's west edge and the
       top's first M7 strap over the tile stands 2 um east of it
   * - R2
     - R1 with the window nets kept below M7
     - the same first pass, 318 violations after the first retry
   * - R3
     - R1 with obstructions on M5 and M7 from each tile's west edge to 2.6 um
       inside it, 4 threads
     - 705 violations
   * - R3b
     - top G5 on release 1.1's netlist and placement, with release 1.1's tile
     - routes clean in the first pass
   * - R4
     - tile G4, top G5, and the top's synthesis, floorplan, grid, scan swap,
       placement and stitch reading release 1.1's tile view
       (``flow/resampler/tile_plan_slow.lib``), 8 threads
     - the top's netlist, floorplan and placement equal release 1.1's byte
       for byte; both levels route clean; 410.70 mW (4.88% below release 1.1)
   * - R5
     - R4 with a second delay cell at the 1,296 ADC sample and
       timing-correction ports
     - both levels route clean; 408.54 mW (5.38% below release 1.1)

The second delay cell (R5) follows from R4's breakdown: one HB4xp67 left
each of these ports' registers 30 to 40 ps short of hold at the fast corner,
and hold repair put 4,507 buffers behind them (3.10 mW). With two delay cells,
133 hold buffers remain there (0.08 mW) and the delay cells draw 0.53 mW
more; the top's hold rounds inserted 5,170 and 4,308 buffers in place of
7,620 and 5,895. These paths keep some 300 ps of setup.

R5 by class, against release 1.1 (mW at full load):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1
     - R5
   * - Top: clock buffers, cells
     - 24.97, 1,622
     - 11.90, 805
   * - Top: clock gates
     - 3.79
     - 8.14
   * - Top: hold buffers from the input ports, cells
     - 3.28, 5,180
     - 0.08, 133
   * - Top: port delay cells, cells
     - 1.43, 2,869
     - 1.95, 4,165
   * - Top: other hold buffers
     - 2.84
     - 3.26
   * - Top: repair buffers
     - 21.73
     - 22.48
   * - Top: registers and functional logic
     - 61.09
     - 61.46
   * - Top
     - 119.21
     - 109.33
   * - Tile: clock buffers, cells
     - 5.47, 352
     - 2.72, 173
   * - Tile: clock gates
     - 0.89
     - 1.89
   * - Tile: the rest
     - 32.75
     - 32.82
   * - Tile, one copy
     - 39.11
     - 37.43

The clock gates' power grows because they now drive their registers' clock
pins and wires, which the leaf buffers drove before; what goes is the leaf
buffers' internal power and input load. By the timer's groups, both levels:
clock 56.93 mW (79.66), registers 132.70 mW (132.35), logic 218.91 mW
(219.76).

Figures that got worse
----------------------

The R5 row of the release record gives the closing run's figures. Those
worse than release 1.1 there are listed with their cause in
``runs/2026-12-25-release-1.2.rst``.

The top's own drop at the workload
----------------------------------

Release 1.1's own drop check at the workload read 0.984% on VDD at the top
(6.89 mV), against release 1.0's 0.822%, at the rail node x = 377.622 um,
y = 204.930 um that two cells share: ``clkbuf_0__019846_``, the first
buffer behind the read side's west clock gate copy (18.1 uW at full load),
and the leaf buffer ``clkbuf_leaf_41_u_read_gate_u_cell_west_gated``
(26.1 uW), both BUFx12f, placed at x = 377.136 um in rows 754 and 755, one
above the other, at the east end of those rows, where they meet the bank
block. Their 44.2 uW (63 uA) enter the VDD rail at one node. Along that rail
the drop is 1.2 mV up to x = 368 um and rises to 6.9 mV at the two buffers
(5.0 mV at x = 376.9 um, 2.1 mV at x = 372.7 um), while the M5 straps
2.7 um apart and their vias stand as over the rest of the rows: the rise is
the two buffers' current in the rail and the vias of its last straps. Release
1.0's worst node, at the same row ends 75 um further south, fed one clock
buffer. The placement of these two tree buffers, not the supply, made the
difference. With the gates driving their registers in release 1.2, the
check's figure is in the release record.

Bank pins with the regular pad array
------------------------------------

``scripts/ir_drop.tcl`` now prints the worst drop at the banks' pins, and
with ``IR_FEED_REGULAR=1`` it leaves out the pad columns over the bank
block (a diagnosis, marked as a failure). On release 1.1's routed top, at the
workload's activity with the banks at 1.5 mW each (``make ir-drop-workload
OWN_DIR=...``):

.. list-table::
   :header-rows: 1

   * - Pads
     - Banks' pins VDD, VSS
     - Worst cell of the top VDD, VSS
   * - Regular 40 um array alone
     - 0.493% (g_bank[37]), 0.390% (g_bank[12])
     - 1.014%, 0.924%
   * - With the columns over the bank block (release 1.1)
     - 0.360% (g_bank[39]), 0.319% (g_bank[14])
     - 0.984%, 0.792%

At the banks' Liberty power (7.2 mW each), sign-off's check on the grid of
release 1.1 with the regular array alone read 2.17% on VDD and 1.82% on VSS
at the banks' pins (run S1 of ``runs/2026-12-25-bank-supply.rst``, tiles
counted at no power), against the top's share of 1.7%.
