Top utilization of 62%
======================

The requirements start the top at 62% at the floorplan. Run U62b of the top
timing record did not converge in detailed routing at 62%, with 8 to 170
violations at the east edge of the tile column. These runs reproduce that
congestion with the current flow, find where it lies, and make two attempts.
Every run used ``TOP_UTILIZATION=0.62`` on make's command line and 4 threads,
so the committed flow stays at the main line's 51%.

At 62% the 2:1 outline is shorter than the tile column, so the top's
floorplan now keeps the column's height and narrows the die (commit
129ac2b). With the 77-row tile of the main line the die is 425.682 x
218.430 um (1.95:1), as in U62b, and the rotator strip between the tiles and
the banks is 17.7 um wide, 21.7 um with the keep-outs on either side.

Congestion was read in two ways. Global routing on the full capacity of every
layer ends without overflow even where detailed routing cannot follow, so
each global route was also read by ``tools/routability.tcl``, which routes a
copy without the last-resort tracks and writes the crowded places with the
violations that it foresees for a first detailed routing pass. The pictures
draw those places (five or more violations) as green boxes over the layout
(``scripts/congestion_picture.tcl``, run through openroad on the global route
DEF).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Die
     - Global route overflow, foreseen violations
     - Detailed route violations / passes
     - Setup / hold (slow)
     - Cells
   * - R0
     - commit 129ac2b, tile of 76 rows, M5 straps every 2.7 um a net
     - 429.786 x 218.160 um
     - 0, 6,431
     - 14,516 to 30 in 10 passes, then 27 to 550 over 38 more; stopped
     - -48.9 / +14.9 ps at global route
     - 90,134 after the trees
   * - A1 (attempt U62-1)
     - R0 with the tile's results 3 um from its corners (commit 3536f70)
     - as R0
     - 0, 8,261
     - not run
     - -68.9 / -11.3 ps at global route
     - 87,439 after the trees
   * - R1
     - main's flow (commit fac6809): tile of 77 rows, M5 straps every 1.35 um
     - 425.682 x 218.430 um
     - 2 tracks, 35,696
     - not run
     - -691.5 / -15.5 ps at global route
     - 87,494 after the trees
   * - A2w
     - R1 with the channel mouths cut and 4 um of the west band given to
       the rotator strip
     - as R1
     - 0, 8,354
     - not run
     - -153.0 / +10.4 ps at global route
     - 95,849 after the trees
   * - A2 (attempt U62-2)
     - R1 with the channel mouths cut (commit 573020c)
     - as R1
     - 0, 9,482
     - signal nets 18,555 to 0 in 12 passes; 1,580 on VDD (below)
     - -22.6 / +29.9 ps after the hold round, fast hold +1.8 ps
     - 93,195 after the hold round

Cause
-----

The detailed routing of R0 stalled at 27 to 550 violations. All 264 in its
report after the first 23 passes lay between x = 349.5 and 355.9 um, astride
the tiles' east edge at 352.67 um, and at the height of the tiles' corners:
y = 0.1 to 0.9 um below u_tile7, and 22.8 to 27.0, 50.2 to 55.2 and 75.7 to
83.6 um, where the channels between u_tile7 to u_tile4 open into the rotator
strip. They were shorts and spacing faults on M2, M4 and M6, for example::

   Short M6 (352.2, 24.1) net:_017190_ net:_057630_
   Metal Spacing M2 (352.5, 24.9) net:net7006 net:_017367_

There the tiles' result pins run to within 0.3 um of the corners on M4 and
M6, the rotator's vertical wires pass along the tile edge, and the channels'
last 30 um are open to cells, whose M2 pins stood in the rows right at the
corners. The routability map of R0 put 3,429 of its 6,431 foreseen
violations between x = 350 and 370 um, the heaviest at those corners.

The main line's grid of commit 2f5f1a0 doubled the M5 straps in the bands.
In R1 the router's M5 resources fell from 1,217,812 to 1,094,669 and M3's by
5%, and the strip, whose vertical tracks carry the rotator's group stage
along the whole column, overflowed. Global routing took long detours: the
worst path ran from ``u_tile7/result[137]`` through a 66 fF net with 554 ps
of slew into ``u_rotator.fine_lane[57]`` (-691.5 ps). The map crowded the
whole strip, the channel mouths and the first bank column beside u_tile2 to
u_tile4, and in less measure the west band.

.. figure:: ../doc/images/utilization_62_r1.png

   Run R1 (commit fac6809 at 62%): crowded places of its global route.

Attempts
--------

Attempt U62-1 kept the tile's results 3 um from its east corners, in the
middle 15.6 um of the edge (280 slots for 207 outputs). It crowded the
pins instead: 5.2% of the die asked for more than detailed routing fills
(3.6% in R0), the foreseen violations rose to 8,261, now along the whole
east edge of u_tile1 to u_tile5, and setup at global route fell to -68.9 ps.
It was not routed in detail, and the merge with main dropped it.

Attempt U62-2 cuts the rows out of each plain channel's east mouth, from
4 um inside the channel to 3 um into the strip, so that no cell stands at
the tiles' east corners. On R1's flow the foreseen violations fell from
35,696 to 9,482, the tracks above 115% of what detailed routing fills from
3,037 to 1,359, and global routing ended without overflow and without the
detours (setup -95.7 ps, on the tiles' results into the rotator's fine
stage). Detailed routing closed every signal net in 12 passes::

   18555, 9959, 7343, 4486, 2882, 161, 9, 8, 8, 4, 2, 0

and again after the routed setup round and after the hold round (4,802 hold
buffers, 431 to 0 in 6 passes). No net is unrouted and no antenna is left.
After the hold round the final slow timing reads -22.6 ps of setup (TNS
-133.7 ps) and +29.9 ps of hold, with ``scan_in[0]`` into u_tile0 worst and
the group stage's select ``u_write_control.group_shift`` into
``u_rotator.bank_data`` at -15.2 ps. Hold at the fast corner is +1.8 ps.

.. figure:: ../doc/images/utilization_62_a2.png

   Run A2 (commit 573020c at 62%): crowded places of its global route.

A2w also gave the rotator strip 4 um of the west band's width (strip 21.7 um,
west band 36.1 um). It foresaw 8,354 violations, little fewer than A2, but
the phase accumulator ran out of room: placement ended at -203.8 ps, global
routing at -153.0 ps on ``u_phase.step_part`` into ``u_phase.threshold``, and
7,456 more cells than A2 stood after the trees. The widening was not kept.

What limits it
--------------

The detailed router still reports 1,580 violations in A2, every one on VDD:
V7 cut shorts and spacing and M5 spacing in the supply wiring, every 5.4 um
along the lower edges of u_tile6 and u_tile3 (and at u_tile5 and u_tile2).
The rule check of the grid stage alone finds them before any signal is
routed (168 in x = 40 to 120 um, y = 20 to 40 um), and the grid of the main
line's own floorplan at 51% shows 450 of them in x = 40 to 140 um, so they
come from the supply grid of commits 2f5f1a0 and 6b089bb and not from the
utilization.

The outline is 1.95:1, since the 77-row tile column is taller than a 2:1
die of 62%, and the floorplan check allows 2 +- 0.05 (it misses by 0.0012).
Setup misses by 22.6 ps after the hold round. The tiles' results reach the
fine stage across the strip, and the group stage spreads every fine-stage
register over the whole column, so timing and the strip's vertical tracks
limit the top at 62%.

Not run or checked
------------------

Sign-off, the flat timing across both levels, the drop check and the
floorplan check were not run on A2. The detailed routing of A1, R1 and A2w
was not run. R0 and A1 used a 76-row tile and the grid from before commit
2f5f1a0, so they compare with each other and not with R1 and A2. A2 was run
from a tree that still held the strip widening at 0 um, which leaves the
floorplan as commit 573020c builds it.
