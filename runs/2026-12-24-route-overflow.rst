Global route overflow against the layer reserves
================================================

Global routing of the layout of commit d3dcde6 ends with overflow at both
levels, the top with 35 tracks on 35 gcell edges and the tile with 2,466
tracks on 2,414 edges, while detailed routing is clean at both. The router's
own summary says that the overflow stands only against the reserves that the
flow takes off each layer::

   top:  [INFO GRT-9010] 35 gcell edges exceed the adjusted capacity by 35 tracks; all have free tracks.
   tile: [INFO GRT-9010] 2414 gcell edges exceed the adjusted capacity by 2466 tracks; all have free tracks.

The flow set a quarter of M2 to M6 aside in the tile, and 25% of M2, 5% of M3
to M6 and 10% of M7 at the top. These runs routed each level's saved
``cts.odb`` globally with other reserves, and routed in detail the settings
that gave no overflow, on 4 threads. No congestion picture was made.

Cause
-----

The tile is a strip of 307.5 by 21.9 um whose feeder inputs enter at the west
edge and whose results leave at the east edge, so its traffic runs along the
horizontal layers. Its overflow lies on those layers alone, from the build's
congestion report (GRT-0096), as used against the derated capacity:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Usage
     - Overflow
   * - M2
     - horizontal
     - 62.9%
     - 752
   * - M3
     - vertical
     - 31.6%
     - 4
   * - M4
     - horizontal
     - 84.9%
     - 986
   * - M5
     - vertical
     - 9.6%
     - 0
   * - M6
     - horizontal
     - 88.0%
     - 724

The reserve stands for the access to the cells' pins, which the router makes
from M2. M4 and M6 hold no cell pins, and the tile's own pins on them stand at
its two edges, yet they lost a quarter of their tracks (M6 lost 32% with its
supply straps) on a strip where they carry most of the wiring.

Every one of the top's 35 overflowed edges lies in the gcells from x = 356.3
to 358.0 um, which straddle the east edges of the tiles (at 357.75 um) at
their corners, where the channels meet the result pins. For example::

   Horizontal congestion  capacity:5 usage:8  bbox = (357.39, 164.16) - (357.96, 164.73)
   Horizontal congestion  capacity:4 usage:6  bbox = (357.39, 142.50) - (357.96, 143.07)

These gcells are mostly covered by the tile, so the reserve takes a share of
the few tracks that are left there. The top as a whole uses 19% of its
derated tracks.

Global routing with other reserves
----------------------------------

.. list-table::
   :header-rows: 1

   * - Reserves
     - Tile overflow
     - Top overflow
   * - flow (tile M2-M6 25%; top M2 25%, M3-M6 5%, M7 10%)
     - 2,466
     - 35
   * - M2 25%, M3 and up 5%
     - 8
     -
   * - M2 25%, M3 and up 0
     - 0
     - 20 (all on M2)
   * - M2 15%, M3 and up 0
     - 0
     - 7
   * - M2 10%, M3 and up 0
     -
     - 3
   * - M2 5%, M3 and up 0
     -
     - 3
   * - none
     - 0
     - 0

With the scan chains kept by clock gate (commit f2c7e99) the tile still had
one track over with 25% on M2 and none above it, and none without reserves.
The top, with the chains kept by clock gate and the port delay cells, had 39
with the flow's reserves and none without.

Detailed routing without reserves
---------------------------------

Commit eac9817 routes both levels globally without reserves. The detailed
router's time varies by up to a third between equal runs on this machine, so
two runs of each are given.

.. list-table::
   :header-rows: 1

   * - Level
     - Reserves
     - Violations by pass
     - Detailed routing (s)
     - Wire (um), vias
     - Setup after routing
   * - tile
     - flow
     - 4025, 1097, 328, 140, 53, 0
     - 5.7, 6.6, 7.6
     - 232,391, 338,031
     - +11.40 ps
   * - tile
     - none
     - 3815, 1153, 428, 213, 93, 0
     - 7.8, 8.4
     - 232,133, 342,222
     - +15.67 ps
   * - top
     - flow
     - 11263, 3833, 1677, 633, 326, 0
     - 34.5, 37.4
     - 847,636, 946,116
     - +1.04 ps
   * - top
     - none
     - 11556, 4219, 2007, 784, 442, 141, 0
     - 41.6, 35.3
     - 849,108, 949,047
     - +3.32 ps

Both levels routed with 0 violations and no unrouted net, the top in one pass
more. Setup after routing is the tile's routed setup round and the top's final
slow timing after its hold round. The top's routed hold round then took 8,364
buffers in place of 7,382, and its hold met at the fast corner (+1.47 ps).

The reserves did not match a shortage that the detailed router met, so both
levels route globally on the full capacity of every layer. The global router
itself puts 2.6% of the top and 7.9% of the tile above what detailed routing
can fill (GRT-9011) without reserves, against 2.5% and 3.3% with them, and
detailed routing still closed in the same number of passes or one more.

Not checked
-----------

Sign-off was not run on a layout routed without reserves, and neither the
antenna nor the DRC deck saw it. With the chains kept by clock gate and the
port delay cells as well, the top's final setup was -11.56 ps on ``eq_ready``
to ``g_bank[35].u_bank.u_ram/ren_in``, after the routed hold round put two
buffers on eq_ready's net (the cell growth record). ``ROUTE_OVERFLOW`` stays
at 1: the router ended with overflow and without an error even without
``-allow_congestion`` in the tile, so the setting does not catch this kind of
overflow either way.
