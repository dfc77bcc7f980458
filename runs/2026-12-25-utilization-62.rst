Top utilization of 62%, attempts 4 to 7
=======================================

Release 1.0 plans the top at 51%. These runs take the top to the
specification's 62% with the frozen RTL, after the attempts of
``runs/2026-12-24-utilization.rst``. The flows of these runs were kept on a
branch, ``utilization-62``, that was never merged and was later lost with the
machine that held it, so none of them can be built from this repository:
the figures below are records of those runs, and the flow changes are
described here, not kept. The main line stays at 51%, as released. Every run sets ``TOP_UTILIZATION=0.62``
on make's command line. Runs U4 to U11 were placed and globally routed with 4
threads (``PNR_THREADS=4``), U4 detailed-routed with 8; U12 onwards ran every
stage with 8 threads, the flow's default. Slack is setup slack at the slow
corner in func mode as the flow reads it after the hold round (``final``),
unless a stage is named. The foreseen violations come from
``tools/routability.tcl`` on the global route, the crowded-place pictures from
``scripts/congestion_picture.tcl``.

Attempt 4: the floorplan of attempt U62-2 on the current flow
--------------------------------------------------------------

Run U4 is commit 573020c's floorplan (rows cut out of the plain channels' east
mouths, 4 um into the channel and 3 um into the strip; the die kept as tall as
the tile column and narrowed, 425.682 x 218.430 um, 1.949:1) on the flow of
release 1.0, with its grid of M5 straps every 2.7 um clear of the tiles' M7
straps and its hold rounds that load the slow corner.

* Global routing: no overflow, 12,425 violations foreseen (9,482 in A2), the
  tightest place 128% at the channel mouths; setup -58.3 ps, hold +6.8 ps, on
  ``u_tile1`` results into ``u_rotator.fine_lane``.
* Detailed routing: 20,773 violations to 0 in 17 passes, and clean again in
  the setup and hold rounds. No supply fault is left: the V7 and M5 faults of
  A2 were the old grid's.
* Final: setup +13.2 ps, hold +26.7 ps slow, 95,772 cells after the hold
  round.
* The same floorplan with the global placement seeds 2 and 3 read -35.9 and
  -65.1 ps after global routing (the last round in their logs was two and one
  tracks short): the result is not a chance draw.

Attempt 4 closes timing and routing, but its outline of 1.949:1 misses the
floorplan check's 2 +- 0.05 by 0.001, since the column with its 10.53 um
clock channel is 216.27 um tall, 4.3 um more than the core of a 2:1 die at
62%.

.. figure:: ../doc/images/utilization_62_u4.png

   Run U4: crowded places of its global route.

What the clock channel carries
------------------------------

In the routed top of release 1.0, horizontal wires were counted where they
cross lines across each channel. The clock channel carried 0 to 3 nets across
its middle (x = 60 to 320 um), a plain channel 23 or 24; at the tiles' east
edge both carried about 200 (205 and 202). In U4, 134 to 168 nets ran along
the clock channel 5 to 10 um inside the tiles' east edge, and 439 M7 segments
over the tiles ended inside it, against 245 to 340 in a plain channel: the
rotator strip's wires leave it through the channels' east ends onto M7 over
the tiles, and most at mid-column, where the group stage crosses the column.
In a plain channel of 5.13 um, about 50 nets ran 18 um inside the tiles' east
edge, 150 at 10 um and 240 at 2 um (U4).

Attempt 5: a column of plain channels
--------------------------------------

The clock channel made as wide as a plain one (5.13 um) gives a column of
210.87 um and a 2:1 die of 427.140 x 213.570 um at 62.3%.

* U5 (the channel open like the others, rows cut out of every east mouth):
  global routing ended with overflow on M2, M4 and M6, every overflowing edge
  at x = 344.85 um, just inside the channels' east mouths, among rotator
  cells in the channels' east ends; setup -334.2 ps on detours; 78,503
  violations foreseen, 53,766 of them in the strip (6,976 in U4). The strip's
  middle was 73 to 89% full, and its ends nearly empty.
* U6 (U5 with a partial blockage that holds the strip to 65%): placement
  repair began at -958 ps; stopped.
* U7 (the channel of plain width blocked, as the clock channel is): the
  select registers ``u_write_control.fine_shift[0]`` and ``[1]`` stood 250 um
  west of the strip, and global routing read -1,285 ps.
* U8 and U9 (U5 and U7 with each register of a wide select, and its buffers,
  moved to the centre of its loads after global placement): -320.7 and
  -482.6 ps after global routing.

.. figure:: ../doc/images/utilization_62_u5.png

   Run U5: crowded places of its global route.

Attempt 6: a clock channel twice a plain one, on the row grid
-------------------------------------------------------------

The tiles leave the 5.4 um strap pitch for the row grid, so that the plain
channels can narrow while the clock channel stays about twice as wide and
blocked. The M7 straps over each tile join its M6 pins to the M8 straps at
any offset.

* U10 (plain channels of 4.59 um, clock channel 9.45 um; die 428.220 x
  214.110 um, 61.9%): global routing without overflow, -72.1 ps, 13,111
  violations foreseen. Detailed routing came down from 22,415 to 131 in 25
  passes and stalled; after two rounds of rerouting 30 were left, all at x =
  343 to 346 um, where the rows of the channels' east ends stop, and at the
  column's north-east corner.
* U11 (4.32 and 10.8 um): -96.5 ps after global routing.
* U12 and U15 (the rows cut back 8 and 18 um): the stall moved to the new row
  ends, 17 to 23 violations in U12 and 277 to 422 in U15; stopped.

.. figure:: ../doc/images/utilization_62_u10.png

   Run U10: crowded places of its global route.

Attempt 7: rowless channel ends, placement and routed repairs
-------------------------------------------------------------

With the rows cut out of the whole 30 um of each plain channel's east end
(U13), detailed routing closed in 8 passes and stayed clean in every run that
followed. The remaining runs worked on timing:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Final setup (ps)
     - TNS (ps)
     - Cells
   * - U13
     - rows cut out of the plain channels' 30 um east ends
     - -24.7
     - -1,199
     - 97,381
   * - U14
     - U13 with a higher price of period in the routed repair
     - -23.0 (the repair only resized; not kept)
     - -1,134
     - 97,381
   * - U16
     - each tile's fine-stage registers held in an inclusive region beside it
     - placement repair began at -2,668; stopped
     -
     -
   * - U17
     - the same registers set out beside their tiles and held through global
       placement
     - 16 tracks of overflow, 200,044 first-pass violations; stopped
     -
     -
   * - U18
     - U13 with one 0.192 um step kept in hand in the column
     - -53.0
     - -9,409
     - 97,886
   * - U19
     - the tile's result budget 395 ps in place of 335 (results 46 ps
       earlier at the worst pin)
     - -54.3
     - -2,666
     - 97,428
   * - U20
     - the core's M5 straps kept out of the rowless channel parts
     - -130.4
     - -20,284
     -
   * - U21
     - scan enable and test mode held unbuffered through global placement
     - -33.0
     - -2,013
     - 94,141
   * - U22
     - setup repair on the global routes
     - -13.0
     - -147
     - 94,307
   * - U23
     - U22 with a higher price of period in that repair (taken back; GR
       -147.2)
     - stopped
     -
     -
   * - U24
     - U22 with a setup margin of 60 ps in the tree stages
     - -25.2
     - -416
     -
   * - U25
     - U22 with one clock buffer on each register short of setup whose
       outputs have room, and one on its scan input
     - -7.4 (core reset synchronizer to the read side's clock gate)
     - -7.4
     -
   * - U26
     - U25 and a second routed repair
     - +4.2
     - 0
     -
   * - U27
     - U26 taking registers under 15 ps of slack
     - +4.1
     - 0
     -
   * - U28
     - U27 with up to three buffers a register
     - -6.9 (eq_ready into the read side's clock gates, after the hold round)
     - -106
     -
   * - U29
     - U28 on the fine stage's registers alone
     - -6.9 (the same paths)
     - -105
     -
   * - U30
     - U27 on the fine stage's registers alone, one buffer each (90
       registers)
     - +4.1
     - 0
     - 94,475

U32 (U30 with up to two buffers a register) read -6.9 ps on the same
eq_ready paths as U28 and U29. U30 and U32 both carry about 48 ps of hold
buffers on eq_ready's tree, but in U32 the port's delay counts from a clock
arrival 22 ps later (eq_ready's buffer output at 757.8 ps against 735.3 ps):
the port budgets are timed from the register clock pin nearest the mean
arrival, which the clock buffers can move. In U29 the hold round's session,
which loads the fast and the slow corner, read the worst setup 17 ps better
than the slow corner alone. Neither effect was pursued further.

U31 (U30 with the tile's result budget back at 335 ps, the tile of release
1.0) read -41.7 ps after the repair on the global routes, and its detailed
routing stalled at 250 to 280 violations after 13 passes; it was stopped.
A build of U30's flow from an empty build folder repeated U30 exactly
(+4.14 ps setup, +23.14 ps hold, 90 fine-stage registers and 180 buffers in
the clock ECO).

From U13 on the worst paths all ran from the tiles' results into
``u_rotator.fine_lane``. The fine stage is clocked some 30 ps ahead of the
west band and of the tiles' registers that launch into it (slow corner clock
arrivals in U22: fine stage 390 ps on average, phase accumulator 419 ps,
feeders 418 ps), and the registers that missed kept 328 ps or more of slack on their
outputs, which the clock buffers of U25 onwards spend. Some fine-stage
registers stood far from their tiles (those of samples 13 to 17, 100 um
south, beside ``u_tile7``), and the cyclic shift gives u_tile0's fine stage
inputs from u_tile7, 190 um away. Run to run, changes that should not matter
moved the result by 30 ps or more (U13 against U18, U19 against U20): the
strip and the west band are both at their limits at 62% (in U21 the phase
accumulator's worst path was -5 ps as well).

Sign-off on the best layout
---------------------------

The sign-off command's timing checks (parasitics, corners, slack) were run on
U30's layout alone. Parasitics and corners passed; slack failed:

::

    fail setup/func/SS: -0.006972 ns (at least 0), u_tile6/result[168] to
      u_rotator.fine_lane[1448]$_DFFE_PP_/D; 4 of 37542 endpoints miss, by
      0.01739 ns in all
    figures: setup_slack_ns=-0.006972 hold_slack_ns=0.00338

Sign-off reads that path 11 ps worse than the flow's extraction (+4.1 ps);
in release 1.0 the difference was 4 to 6 ps. The tile with the result
budget of 395 ps was run through the whole sign-off: its drop check failed
(VSS 0.817%, limit 0.8%, 5.72 mV at ``output527``, the result drivers at its
north-east corner; its power rose from 37.3 to 38.2 mW), and every other
check of release 1.0 passed but the record and the rebuilt views, which
follow the new layout.

Run U33: the tile's result budget at 365 ps
-------------------------------------------

U33 is U30 with the tile's result budget at 365 ps (140 ps for the wire), so
that the tile's result drivers grow less. The
top's synthesis, which reads the tile's new timing view, gave 62,000 cells
(10,454 um2), so the die became 429.300 x 214.650 um (2:1, 61.7% of
16,939 um2) with plain channels of 4.59 um and a 9.80 um clock channel. The
tile passed the sign-off command's checks but the record and the rebuilt
views, which follow the new layout: its drop reads within 0.8% again, DRC and
LVS pass. The top,
with 58 fine-stage registers clocked later, read +10.3 ps of setup and
+23.7 ps of hold after the hold round, and sign-off's timing checks passed:

::

    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    figures: period_ns=0.7407 setup_slack_ns=0.007091 hold_slack_ns=0.001966

Clean run of the branch
-----------------------

``make signoff SIGNOFF_RECORD=--record`` ran from a clean checkout of the
branch's last commit of U33's flow (with its hand-off views, supply feed
points and routed picture committed) with an empty build folder, on 8
threads, and built U33's layouts again. Its verdicts:

::

    SIGNOFF PASS resampler_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 2 pins over; worst clockgate$_1031/SE 0.6136 ns (at most 0.32), clockgate$_1035/SE 0.6135 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.3444 % (at most 1.7), 23.4 mV at g_bank[37].u_bank.u_ram (394.972, 12.096)
            fail drop/VSS: 5.3243 % (at most 1.7), 37.3 mV at g_bank[38].u_bank.u_ram (405.07, 11.328)
    PASS  drc          3 of 3 items passed

The tile is signed off at this budget as at release 1.0's (setup +17.7 ps,
hold +13.6 ps, 38.5 mW, die 6,741 um2), and ``signoff run --release``
passed on it too. The top passes timing, DRC, LVS, routing, grid, power, the
rebuilt views and every function check, but fails the electrical check at
two clock gates' test enables: a held BUFx6f of the test mode tree in the
east band, made BUFx12f by the hold round, drives them 305 um away in the
west band. The drop at the banks' pins, with the banks at their Liberty
power, rose from 3.28% and 2.27% at 51% to 3.34% and 5.32%. The top reads
setup +7.1 ps and hold +2.0 ps, 712.5 mW, a die of 92,149 um2 (goal at most
96,607 um2, passes) and 95,570 cells after the hold round; its verdict:

::

    SIGNOFF FAIL resampler (not signed off): 28 passed; failed: electrical; open: ir; not applicable: frozen, antenna, faults, record

The run took 75 minutes. Its own checks: four-state, operand hold, scan
input proof, equivalence of both final netlists, flat timing in both modes
at both corners, the gated and SLVT shares and the hand-off check pass; the
scan shift simulation passes every chain (tile 2 of 2, top 17 of 17); the
power ratios read 0.99% idle and 78.40% partial. The drop at the workload's
activity with each bank at 1.5 mW, the check that stands in for sign-off's
drop, now fails for the tile: 0.961% on VDD against its 0.8% (VSS 0.695%);
the top reads 0.954% and 1.626% against 1.7%, both levels 1.915% and 2.321%
against 2.5%. At the timer's default activity the tile reads 1.689% and
1.767%, the top 1.728% on VSS (over 1.7%), both levels 2.790% and 3.494%.
So at 62% the drop row no longer has a passing own check to stand in for
it, besides the electrical miss. The hold round of the flow now gives a
held test-control load more than 100 um from its buffer a held BUFx12f of
its own, halfway to it; that change was
started in a trial run from the clean run's build, whose top did not repeat
the clean run's routing (44 to 210 violations in the routed repair rounds),
and was stopped: it is not yet run through.

Attempt 8: the tile's east M5 pair
----------------------------------

The tile's drop at the workload peaked at its south-east corner: 6.73 mV at
x = 306.6 um, y = 0.8 to 1.9 um, among the result drivers (``output567``,
``rebuffer2549``), where the tile's M5 comb ends 3.1 um short of the core's
east edge (its last pair at x = 303.72 and 303.91 um) and the rails take
their current from one side. The tile's grid got one more M5 pair, 0.5 um
inside the core's east edge.

Run U34 is the branch, with the hold round above, and that grid:

* Tile: routed clean, setup +11.4 ps in the flow. The drop at the workload,
  read with the activity of the clean run (whose names the new netlist keeps
  but for some repair buffers: 40.37 mW against 39.37), fell from 0.961% to
  0.739% on VDD (5.17 mV, now at mid-tile) and read 0.720% on VSS: within
  the tile's 0.8%. The sign-off command on the tile (``--out`` of its own,
  6 cores) passed every check but the rebuilt views and the record, which
  follow the new layout: setup +10.8 ps, hold +12.7 ps, drop, DRC, LVS,
  mutants and the gate-level simulation pass; 38.75 mW.
* Top: the top's synthesis reads the tile's timing view, and with the new
  view gave 16,793 um2 (16,939 in the clean run), so the die became
  428.760 x 214.380 um with a clock channel of 9.53 um, and every later
  stage was a new draw. Setup read -298.4 ps after the clock tree, -260.4 ps
  on the global routes and -218.7 ps after their repair (-131.4 and -43.7 ps
  in the clean run), -189.6 ps after detailed routing (0 violations) and
  -189.3 ps after the hold round. The worst path left ``u_tile2``'s result
  at the tile's east edge, ran west along a channel to an AOI21 of the fine
  stage at x = 40 um in the west band (its select from a buffer of
  ``u_write_control.fine_shift[0]``'s tree at x = 73 um in a channel), and
  back east to ``u_rotator.fine_lane[603]``: 25 buffers each way. Of the
  cells that drive the fine-stage registers through logic, 2,761 of 10,630
  stood west of x = 320 um (in the channels and the west band) at placement
  and 2,531 of 10,136 at global routing, against 2,676 of 10,418 and 2,143
  of 9,801 in the clean run.

Three changes to the top's placement were tried on U34, each judged at
global routing or in detailed routing, and none kept:

* U35: every signal net of 64 loads or more (154 nets with the test
  controls) held through global placement, as the test controls are. The
  fine stage drew together (1,697 of its 8,901 cells west of x = 320 um at
  global routing) and setup read -196.7 ps on the global routes and -35.5 ps after
  their repair; but the global route asked 12% more tracks (2,059,009
  against 1,842,374), 6% of the die above what detailed routing can fill
  (135% at the tiles' west edge), and detailed routing stalled between 311
  and 531 violations at the strip's channel mouths (x = 351 to 358 um,
  y = 52 and 111 um) after 15 minutes; it was stopped.
* U36: only the repeater trees of registers that reach 64 loads or more
  held (65 nets). The fine-stage selects, rebuilt after their registers were
  centred, missed at placement (``fine_shift[0]`` to ``fine_lane[1123]``,
  -265.9 ps), and setup read -577.5 ps on the global routes, with 13% of the
  die above what detailed routing can fill; stopped at global routing.
* U37: each fine-stage cell other than a repeater that stood west of the
  column's east edge after global placement (252 cells) moved to the centre
  of the fine-stage registers that it reaches. Setup read -134.6 ps after the
  repair on the global routes (``u_write_gate.u_cell_west/ENA``, its enable
  through a NAND in the west band; fine-stage paths -78 to -119 ps), with 50
  gcell edges short of tracks in the strip at y = 80 to 100 um; detailed
  routing began at 151,312 violations, all at x = 340 to 380 um and y = 40
  to 150 um, and swung between 63,489 and 174,252 in eight passes; it was
  stopped. The same move limited to cells west of the column itself found
  none after global placement (the west-band mux of U34 is placed later, by
  the repairs), so that run would have been U34 and was stopped.

U34 was then run again from the same files and repeated exactly (-189.26 ps
after the hold round). Its hold round split the two far test-control loads
of the clean run's electrical miss (``load_slew22535`` and
``load_slew22456``, each with one load, behind held BUFx12f at (218.7,
120.3) and (200.6, 88.0) um before legalisation), and the sign-off
command's timing checks on that layout (``--only
parasitics,electrical,corners,slack``, an ``--out`` of its own) passed the
electrical check, which the clean run had failed:

::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.19863 ns (at least 0), u_tile2/result[123] to u_rotator.fine_lane[603]$_DFFE_PP_/D; 400 of 37542 endpoints miss, by 23.41 ns in all
    PASS  corners      11 of 11 items passed
    figures: period_ns=0.7407 setup_slack_ns=-0.19863 hold_slack_ns=0.00862

``tools/routability.tcl`` on the global routes foresaw 11,547 violations
in the clean run (7,461 of them in the strip, x = 350 to 372 um), 40,063 in
U34 (17,757) and 156,767 in U37 (113,069).

.. figure:: ../doc/images/utilization_62_u34.png

   Run U34: crowded places of its global route, in the west band and the
   strip, most at mid-column.

.. figure:: ../doc/images/utilization_62_u37.png

   Run U37: with the fine stage's cells held to the strip, the whole strip
   is crowded.

What limits the top at 62%
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the clean run's routed top (attempt 7), the vertical wire in the rotator
strip (x = 351.3 to 369.7 um, 18.4 um wide) was 65,080 um on M3, 45,074 um on
M5 and 38,780 um on M7, 60%, 55% and 64% of those layers' tracks over the
full height of 212.5 um, against 34%, 34% and 29% in the west band, 33%
(M5) and 26% (M7) over the bank block beside it, and 1.6% of M7 over the
tiles, which the strip's wires reach only through the channels' east ends
(counted from the routed DEF by x alone). The strip carries the eight tiles'
1,600 results in, the fine stage's shifts, and the group stage, whose every
bit takes one fine-stage register of each tile and so spans the column. At
51% the strip is 21.8 um wide; at 62%, with the bands shared out by the
synthesised cell area of the logic beside each, it is 18.4 um, and the west
band, the only band from which it could take width, holds 7,433 um2 of
cells in its 8,925 um2 after routing (83%). The runs of attempts 7 and 8
show what that leaves: cells that global placement or the repairs put out
of the strip lengthen the fine-stage paths by up to 200 ps, and cells held
in it stall detailed routing at its channel mouths; between these, the same
top flow gave +7.1 ps (clean run) and -189.3 ps (U34) with two routings of
the tile. A top at 62% that closes for any routing of the tile needs more
room for the strip's wires, whose number the frozen RTL's group stage sets,
than the bands give at this utilization.

Not run or checked
------------------

The whole sign-off of the top, the flat timing across both levels, the drop
checks, the scan shift simulation, the equivalence and the floorplan check
were run on no layout of attempt 7 before the clean run of the branch but as
stated above; the floorplan check
passed on U22's placed database (2.000:1, 61.8% of 16,752 um2, widest channel
10.58 um). The runs U4 to U11 were judged at global route with 4 threads and
would not repeat at 8. The flows of U30, U33 and U34 were committed on the
branch only, which was lost, and the other runs were made from working
copies that differed from it or from the main line as their rows say: none
of these flows is kept. Attempt 8's top went through no sign-off check but
the four timing checks above, its tile through the whole sign-off command
but with the committed views of attempt 7 (so its rebuilt check failed), and
neither went through the project's own checks but the tile's drop at the
workload, which was read with the clean run's activity rather than a
simulation of U34's netlists.
