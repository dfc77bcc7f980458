Top clock trees and first routing
=================================

The top was taken from its stitched database through its clock trees, hold
and setup repair and global routing, and once through detailed routing with
the global route's overflow let stand. Every run used 8 threads. The tile is
the routed tile of the tile sign-off (``runs/2026-12-23-tile-signoff.rst``);
its layout, views and GDS were rebuilt several times during these runs and
came out byte for byte the same each time.

Clock trees
-----------

The architecture wants every register of both levels within 60 ps of one
target arrival, the tiles' clock pins early by the tile's own insertion, and
the banks about 80 ps ahead of the registers. The tree builder reads the
tiles' insertion from their timing views (``max_clock_tree_path``), so the
tiles came out balanced from the first run. The banks took four tries.

.. list-table::
   :header-rows: 1

   * - Run
     - Banks clocked by
     - Registers (slow), ps
     - Tile pins, ps
     - Banks (slow), ps
     - Banks ahead, slow / fast
   * - B1
     - gate nets, one buffer for 40 pins
     - 379 to 435, mean 402
     - 187
     - 567 to 1407
     - -555 / not read
   * - B2
     - gate nets, a buffer per bank row
     - 379 to 428, mean 402
     - 187
     - 373 to 508
     - -37 / not read
   * - B3
     - gate copies on a tree tap within 80 um
     - 384 to 425, mean 401
     - 181
     - 360 to 381
     - 28 / not read
   * - B4
     - gate copies on a tap within 300 um, with a repeater
     - 398 to 428, mean 411
     - 199
     - 380 to 402
     - 16 / -11
   * - B5
     - own gates, 80 ps insertion stated in the tree builder's view
     - 433 to 462, mean 448
     - 231
     - 358 to 381, mean 371
     - 77 / 45

In B1 the banks hung on their gates' output nets, which a gate's own drive
could not carry over 40 pins along the band. B2 to B4 took the banks off
the tree and drove them from a tree of their own, which stayed late: four
levels of buffers behind a gate copy cost 140 to 180 ps, and no tap early
enough lay within reach. B5 leaves the banks on their gates and gives the
tree builder a copy of the banks' Liberty (``flow/bank_tree_view.py``) whose
clock pins state 80 ps of insertion, so that the builder delivers them that
much early. At the fast corner the lead is 45 ps, and no bank input needs a
hold buffer (B4 had 1,563).

Hold repair still inserts about 12,000 buffers for some 4,200 endpoints at
the fast corner: 1,100 scan inputs and 1,600 data inputs between top
registers, where the 5% derates on clock paths of 300 ps (fast corner) that
share only the trunk cost about 20 ps, against register clock-to-output
times of 20 ps.

Timing after the trees
----------------------

After the tree, hold and setup stages of B5 the worst setup slack by
placement estimates is -95.4 ps (TNS -18.0 ns), hold +4.8 ps. The failing
groups:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst, ps
     - Path
   * - 313
     - -95.4
     - tile results to the rotator's fine stage (``u_rotator.fine_lane``)
   * - 169
     - -50.2
     - ``u_adc_input.port_correction`` to ``u_phase.threshold``
   * - 100
     - -63.0
     - register receiver to ``u_phase.step_part``
   * - 106
     - -60.9 to -23.2
     - phase, group copies and positions inside ``u_phase``
   * - 9
     - -28.4
     - eq_ready to the banks' read enables

The tile results leave the tile at 655 ps with a 198 ps slew into 34 fF,
and pass seven buffers and three mux levels to reach a fine-stage register
clocked from the write side's gate. In the earlier tree run B3, before the
tiles were put on tracks and the banks got their own ties, the same group
was at -3 ps.

Routing
-------

The first detailed route stopped with DRT-0073: none of the tiles' 4,032
pins had an access point, since the tiles had been placed exactly, off the
M4 and M6 tracks. They are now placed on tracks.

Global routing then ends with overflow in every run:

.. list-table::
   :header-rows: 1

   * - Run
     - Layer reserve
     - Overflow M2 / M4 / M6 / M7
     - Total
     - Worst place
   * - B3
     - 25% on M2 to M6
     - 7,368 / 5,812 / 5,425 / 4,877
     - 23,846
     - 154% at (360, 193) um
   * - B3
     - 25% on M2, 5% above
     - 4,515 / 1,025 / 980 / 4,938
     - 11,568
     - 159% at (360, 193) um
   * - B4, bank ties
     - 25% on M2, 5% above
     - 4,448 / 1,024 / 1,053 / 5,023
     - 11,642
     - 158% at (361, 25) um

Horizontal overflow lies at the tiles' east edge (x 320 to 400 um) in the
north and south thirds, and at the west edge (x 30 to 60 um); vertical
overflow on M7 over the whole tile column. The nets at the hot spots are the
rotator's. Its group stage gives each bank a 5:1 mux over the lanes 8, 16, 24
and 32 away, so about 4,000 wires of the 1,600-bit crossbar cross the
column's middle, against about 1,200 vertical tracks in the 18.7 um strip
between the tiles and the banks. Over the tiles only M7 is free, and it can
be reached only through the 6.2 um channels between the tiles. With the die
that the 62% utilization gives, the strip is where the tile column (325 um
wide at five lanes per tile) leaves it.

Detailed routing on that global route, with the overflow let stand
(``ROUTE_OVERFLOW=1``), went from 62,018 violations after its first pass to
23,705 after 180 s, and extraction refused the result (5,048 shorts).

Floorplan for routing
---------------------

A closer look at the congestion map corrected the diagnosis above. Each
6.21 um channel between two tiles still held eight full-width rows once the
halos were taken off, and the placer had put 22% of the top's cells there
(22,483 of 103,164 in run F0): glue logic, repair buffers and part of the
phase accumulator, strung across the tile column. The overflow lay in those
channels on M2, M4 and M6 and on M7 over the tiles, where channel cells reach
the next channel; the rotator strip itself overflowed little. The west band
was also over-full: 81% of its rows after placement against the placer's
density target of 70%, and 95% after the trees.

Soft placement blockages now keep the middle of each channel, and the bands
above and below the tile column, free of cells, with 80 um open at the west
end of each channel (for the accumulator's copies and the feeders) and 30 um
at the east end (for the rotator). The scan stitch folds a stray group of a
few flops into the chain cluster west of it, which the blockages otherwise
turned into a chain of its own. Runs at 4 to 8 threads, judged at global
routing after the trees and repair:

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Overflow
     - Setup / hold after the trees, ps
     - Setup TNS, ns
   * - F0
     - as committed (62%), no blockage
     - 19,806
     - -118.9 / -0.4
     - -19.3
   * - F7
     - 62%, blockages with 30 um ends
     - 58
     - -407.0 / +3.4
     - -22.9
   * - F11
     - 62%, 60 um open in the west
     - 10,842
     - -273.4 / +2.2
     - not read
   * - U50
     - 50%, no blockage
     - 2,093
     - -80.6 / +4.6
     - -2.2
   * - U50b
     - 50%, blockages with 30 um ends
     - 10
     - -145.9 / -10.7
     - -29.0
   * - U50c
     - 50%, 80 um open in the west, 30 um in the east
     - 1
     - -153.0 / +5.0
     - -8.9
   * - U55
     - 55%, as U50c
     - 229
     - -295.0 / +4.7
     - -51.9
   * - U45
     - 45%, as U50c
     - clock tree failed (CTS-0900, channels of 4.6 um)
     -
     -

The top's utilization enters the tile's outline too: at 50% the tile is
308.3 x 21.9 um in place of 325.1 x 20.8 um, so the west band grows from
37.8 to 49.2 um and the rotator strip from 16.7 to 21.5 um, in a die of
441.2 x 220.6 um (439.6 x 219.8 um at 62%). The flow now plans the top at
50%, which misses the specification's 62%; the cause is the growth of the
top's cells by about 40% from synthesis to the routed layout (repair,
clock trees and some 12,000 hold buffers), which the 62% outline leaves no
room for. U50c's worst paths were feeder outputs into the tiles (-120 ps),
chain ends into scan outputs in functional mode (-153 ps) and tile results
into the rotator (-41 ps).

Setup and hold read from the global routes are not reliable on this top:
in U50 a clock buffer driving 2.4 fF read 461 ps, and the estimate gave
-760 ps of hold on a path that extraction of the routed layout later read at
about -100 ps (run B5's trial sign-off). Detailed routing and extraction
judge these layouts.

First clean global route
------------------------

With the floorplan of U50c, global routing ended with one overflow, and the
detailed router came down from 12,248 violations to about 480 within ten
minutes and then stayed there; at its 900 s limit it stood at 1,293, all
within 0.3 um of the tiles' west edges (x 50.0 to 50.2 um) on M4, M5 and
their vias. The tiles' 376 input pins stood on neighbouring tracks, which
left no room for the vias that reach them. The tile now places its pins two
tracks apart (and within 0.3 um of its corners, since the default keep-out
left seven slots too few), which its own routing did not mind: the routed
tile reads +12.8 ps of setup and +12.9 ps of hold at the slow corner after
extraction, with no router violation.

A setup repair round on the extracted routed database (``flow/eco.tcl``)
runs when setup misses after routing: it takes out the fill, repairs,
legalizes and routes again only what changed. On the tile with neighbouring
pins it resized 16 cells (15 by threshold voltage) and took the tile from
-6.1 ps to +5.4 ps.
