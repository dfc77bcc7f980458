Cell growth of the top and the tile
===================================

The top grows from 61,084 cells at synthesis to 100,064 after the routed hold
round, the tile from 28,571 to 35,183. These runs break that growth down by
stage, find the endpoints and clock relations that take the hold buffers, and
try three changes. The layout is that of commit d3dcde6. Each stage's
database was read with ``scripts/stage_cells.tcl`` through ``make run-script``
and tabulated with ``scripts/stage_growth.py``. The hold paths come from
``scripts/hold_paths.tcl`` at the fast corner, as the flow's hold rounds time
them, and ``scripts/hold_growth.py`` sorts them. Cells are counted as the
flow's reports count them, without macros, taps and fill. Every run here used
4 threads. Rerun from ``stitch.odb`` with 4 threads, the top reproduced the
build's 100,064 cells exactly, and the figures below compare runs made so.

Growth by stage
---------------

The build keeps no database between the routed setup round and the routed
hold round, since both write ``route.odb``. Those two rows are read from
``route.log`` and ``hold_eco.log``. Area is the standard-cell area without
taps, which add 5,668 cells (165.3 um2) at the top and 628 (18.3 um2) in the
tile at the floorplan.

.. list-table:: Top
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - What changed
   * - Synthesis
     - 61,084
     - 9,219.1
     -
   * - Floorplan
     - 61,094
     - 9,221.9
     - 10 clock-gate copies
   * - Scan swap
     - 61,094
     - 10,371.4
     - 15,768 flops made scan flops
   * - Placement repair
     - 82,278
     - 12,488.6
     - 16,165 repair buffers, 2,952 port buffers, 2,191 tie cells (2,080 at
       the banks), 132 rebuilt gates, 256 cells removed
   * - Stitch
     - 81,873
     - 12,517.6
     - repair of the chains: 1,701 buffers added, 2,113 removed
   * - Clock trees
     - 83,428
     - 12,842.3
     - 1,599 clock buffers, 430 repair buffers, 13 hold buffers, 491 repair
       buffers removed
   * - Hold round
     - 97,987
     - 13,999.6
     - 14,559 hold buffers
   * - Setup round after the trees
     - 92,682
     - 13,558.8
     - 5,123 hold buffers and 532 repair buffers removed, 293 repair and 54
       hold buffers added
   * - Global routing
     - 92,682
     - 13,558.8
     - none (no antenna to repair)
   * - Routed setup round
     - 92,682
     - 13,559.2
     - 3 cells resized
   * - Routed hold round
     - 100,064
     - 14,143.2
     - 7,382 hold buffers

Of the 38,980 cells added, 21,184 come from placement repair and 16,885 are
hold buffers. The clock trees take 1,599.

.. list-table:: Tile
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - What changed
   * - Synthesis, floorplan
     - 28,571
     - 4,064.3
     -
   * - Scan swap
     - 28,571
     - 4,315.8
     - 3,450 flops made scan flops
   * - Placement repair
     - 31,701
     - 4,579.7
     - 3,148 repair buffers and inverters, 489 port buffers, 507 removed
   * - Stitch
     - 31,702
     - 4,579.8
     - 2 scan input buffers, one tie cell removed
   * - Clock tree and setup repair
     - 33,129
     - 4,767.0
     - 360 clock buffers, 2,196 repair buffers, 691 rebuilt gates, 1,847
       cells removed
   * - Hold round
     - 35,183
     - 4,924.9
     - 2,054 hold buffers
   * - Setup round, routing, routed hold round
     - 35,183
     - 4,917.8
     - 2,088 cells resized, no hold buffer after routing

Where the top's hold buffers go
-------------------------------

Every hold path that takes buffers runs from core_clk to core_clk, apart
from 54 endpoints of the hold round on ahb_hclk, since hold between the two
clocks is not timed. The table sorts the 16,885 hold buffers of
the routed top by the path that runs through them, timed on its extracted
parasitics at the fast corner. Skew is the capture arrival less the launch
arrival, less the CRPR.

.. list-table::
   :header-rows: 1

   * - Paths
     - Hold buffers
     - Launch, capture (ps)
     - CRPR (ps)
     - Skew (ps)
   * - ADC samples and timing correction to the port registers
     - 6,608
     - 233.8, 261.4
     - 0
     - 27.6
   * - Scan hops between registers
     - 4,827
     - 225.1, 260.1
     - 30.1
     - 4.8
   * - Output registers to the equalizer outputs
     - 2,909
     - 221.2, 269.0
     - 5.3
     - 42.5
   * - Functional paths between registers
     - 1,111
     - 224.8, 260.0
     - 23.6
     - 11.6
   * - AHB, scan and eq_ready inputs, banks, tiles
     - 108
     -
     -
     -
   * - On no path under 40 ps of slack
     - 1,322
     -
     -
     -

The hold round itself, on the placement estimate of ``tree.odb`` with its
15 ps margin, found 9,780 endpoints below the margin, of which 2,113 missed
hold:

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Missing hold
     - Buffers
     - Slack (ps)
     - Skew (ps)
     - Data (ps)
   * - Scan hops
     - 6,654
     - 792
     - 7,704
     - +7.8
     - 10.5
     - 31.4
   * - ADC and correction ports
     - 1,297
     - 1,278
     - 5,417
     - -28.0
     - 30.5
     - 14.9
   * - Functional paths
     - 1,724
     - 36
     - 1,211
     - +8.5
     - 17.7
     - 38.4

Three causes account for nearly all of them.

The port paths take 9,517 buffers. The ADC inputs and the equalizer outputs
have a least delay of 0 from the mean clock arrival, and the reference pin and
the register share no clock path that CRPR could credit, so the 5% derates on
both sides of about 245 ps of insertion at the fast corner count in full. An
ADC port register sees its capture clock 30.5 ps after the early reference,
and with 8 ps of uncertainty and 4.4 ps of hold time it needs 43 ps, against
15 ps of data path. It took 5.1 buffers of 10 ps on average. On the equalizer
side the output registers launch at 221.2 ps (their mean arrival is 4.6 ps
ahead of all registers') against the reference's late 269.0 ps, and 1,018 of
the 1,602 outputs missed hold by up to 8.3 ps after routing before any margin.
The cause lies in the insertion delay and the locked port budgets. It does not
lie in the bank lead or the tile: the banks' clock pins stand 94 ps (slow) and
48 ps (fast) ahead of the registers, enough for their 50 ps hold time, and
take 28 buffers. The tiles' registers stand within 2 ps (slow) and about
4 ps (fast) of the top's, and the paths into and out of the tiles take 9.

The scan hops take most of the rest, and they are bought by the hold round's
15 ps margin on branches that share little of the tree. Only 792 of 6,654 hop
endpoints missed hold, and 6,547 of them joined registers of two clock gates,
whose CRPR (29 ps) leaves the derates below the gates as skew. The chains run
by place alone, and 7,737 of their 15,751 hops cross from one gate to another.

The setup round after the trees removes 5,123 of the 14,559 hold buffers as
spare area, since its session sees the slow corner only. The fast hold of
``cts.odb`` then reads -11.4 ps on the placement estimate, and the routed hold
round puts back 1,125 buffers on scan hops and 720 on functional paths beside
the 4,188 that the port paths take after routing.

Changes tried
-------------

Each run starts from the build's saved placement (``place.odb``), or from the
tree rebuilt from its ``stitch.odb``, and goes through the routed hold round. The tile's views were
the build's in every top run.

.. list-table:: Top
   :header-rows: 1

   * - Run
     - Change
     - Hold round
     - Routed hold round
     - Cells
     - Final setup (slow)
   * - Build
     - none
     - 14,559
     - 7,382
     - 100,064
     - +1.04 ps
   * - M5
     - 5 ps hold margin, 15 ps kept at the 1,654 port registers
     - 11,125
     - 9,591
     - 100,356
     - not timed
   * - K
     - hold buffers held through the setup round
     - 14,559
     - 5,452
     - 103,416
     - not timed
   * - A
     - scan chains kept by clock gate (commit f2c7e99)
     - 9,523
     - 7,953
     - 98,661
     - +3.61 ps
   * - B
     - delay cells at the ADC sample, correction and equalizer ports (commit
       67db6db)
     - 11,278
     - 5,429
     - 95,421
     - -3.45 ps
   * - A and B
     -
     - 6,187
     - 5,435
     - 92,442
     - +4.56 ps
   * - A, B, no routing reserves
     - with commit eac9817 (the overflow record)
     - 6,187
     - 5,534
     - 92,541
     - -11.56 ps

The routed hold round on one routed database with other margins took 7,382
buffers (15 ps at the port registers, 6 ps at the outputs), 7,867 (15, 0),
6,687 (0, 6) and 6,343 (0, 0), so the margins are not what drives that round.
A lower hold-round margin and held hold buffers (M5, K) moved the buffers to
the routed round and were dropped. Every run routed with 0 violations and
met hold at the fast corner after extraction (+1.6 to +1.9 ps).

B's miss of -3.45 ps is on ``scan_in[0]`` to ``u_tile0/scan_in[0]``, which
has no delay cell and stood at +1.04 ps in the build. The miss of the last run
is on ``eq_ready`` to ``g_bank[35].u_bank.u_ram/ren_in``: the routed hold
round, which times the fast corner alone, put two buffers (23 ps each at the
slow corner) on the net of eq_ready that feeds the banks' read enables.

.. list-table:: Tile
   :header-rows: 1

   * - Run
     - Hold round
     - Cells
     - SLVT
     - Routed setup
     - Fast hold
   * - Build
     - 2,054
     - 35,183
     - 14.0%
     - +11.40 ps
     - +10.53 ps
   * - A
     - 1,389
     - 32,898
     - 21.1%
     - +22.17 ps
     - +5.09 ps
   * - A, no routing reserve
     - 1,389
     - 32,898
     - 21.1%
     - +22.21 ps
     - +4.77 ps

In the tile 2,127 endpoints fell below the hold round's 20 ps margin, of which
34 missed hold. The scan hops took 1,898 of the 2,054 buffers at +14.1 ps of
slack on average, 1,122 of them between two clock gates. The feeder inputs
lane_mu (11 endpoints, -13.5 ps) and scan_in (2, -27.6 ps) miss for the same
reason as the top's ports. With A the chains' own setup repair at the stitch
raised SLVT from 16.3% to 26.0%, and the setup round left 21.1%. The scan
wiring grew from 23.5 to 46.8 mm at the top and from 5.5 to 16.2 mm in the
tile.

Not checked
-----------

No sign-off, flat timing, scan shift simulation of the new chain order,
equivalence, drop or power run was made, so the port and electrical checks of
the delay cells, the chains and the tile's SLVT share in the power ratios
are open. The top was not run behind a tile rebuilt with A. The hold round of
the routed top still times the fast corner alone, which is how eq_ready's net
got its buffers. The build's ``final_timing.log`` is older than its
``route.odb`` (11:37 against 14:42) and reads +10.50 ps; that database times
at +1.04 ps.
