Trial synthesis and sizing
==========================

The sizing parameter LANES_PER_TILE was set from the first synthesis of the
tile, as the architecture asks: the value in 2 to 5 whose tile comes nearest
35,000 cells.

The tile was synthesized alone at the slow corner (SS, LVT and SLVT libraries,
DFFHQx4 excluded, same-polarity registers, 2 threads) for each L, with the
package copied to a scratch folder for L other than 4.

.. list-table::
   :header-rows: 1

   * - L
     - Cells
     - Flops
     - Logic cells
     - SLVT
     - Worst slack (estimate)
   * - 2
     - 11,854
     - 1,372
     - 10,480
     - 26.5%
     - +6 ps
   * - 3
     - 18,793
     - 2,058
     - 16,733
     - 27.5%
     - +1 ps
   * - 4
     - 25,214
     - 2,744
     - 22,468
     - 22.0%
     - +1 ps
   * - 5
     - 31,821
     - 3,430
     - 28,389
     - 21.3%
     - +1 ps

Each lane adds about 6,600 cells. With every register kept (the register
policy that the equivalence checks need), L = 4 gives 25,680 cells and L = 5
gives 32,351. The flow's synthesis script, which also infers leaf clock gates,
gave 22,943 cells at L = 4.

Decision
--------

L = 5 comes nearest 35,000 (3,200 below it, against 9,800 below at L = 4), so
LANES_PER_TILE is 5. The plan's estimate of 4,000 scan flops per tile at
L = 4 was high: the RTL has 2,744.

The choice scales the top as the requirements state: 40 samples per clock,
40 banks, 1,600-bit output words, a FIFO of 1,280 samples and a top symbol
rate of 36 GBd at step 1.0 (27 GBd at the largest step). The partial-load
case keeps its share of lanes (30 of 40 at step 4/3, the 24 of 32 of the
plan).

Top
---

The top was synthesized at L = 4 with the tiles as black boxes: 41,544 cells
(11,854 flops, 808 clock gates, 6,338 um2 before the scan swap). That is more
than a third above the estimate of 30,000. The cells go to:

- inverters behind the registers, about 7,800, because the kit's plain and
  scan flops have only an inverted output once DFFHQx4 is excluded
- the rotator, about 13,300 cells
- the phase accumulator with its thresholds and position register, about
  12,400 cells
- the eight feeders, about 12,600 cells

The phase loop met the clock by about 11 ps on the synthesis estimate after
its multiples were replaced by thresholds for the ten lane counts that can
occur.
