Top timing closure
==================

The routed top of commit 9f53be9 missed setup by 347 ps and hold by 143 ps
(160 ps at the fast corner) after extraction, and its placement by 327 ps.
These runs found the causes and took the top to positive setup and hold at
both corners by the flow's own timing. Every run was made in a checkout of
its own with its own build folder, from the committed tile and the top's
synthesized netlist. Slacks are at the slow corner unless marked fast.

Cause: the west band was full
-----------------------------

The worst placed path of X0 ran from ``u_phase.group_delta[158]`` in the west
band to ``u_phase.position_mu[191]`` at x = 361 um, in the east band, and on
to ``g_feeder[6].u_feeder.lane_mu[11]`` at x = 397 um, whose only load is a
pin on the tile's west edge at x = 50 um::

     59.1  u_phase.group_delta[158]$_DFFE_PP_/QN   (40.1, 53.2)
    ...    load_slew28982 .. load_slew28989        (71 .. 325, 53.7)
    ...    remap32867, remap33923, remap33470      (220, 113, 243)
   1022.5  u_phase.position_mu[191]$_DFFE_PP_/D    (360.6, 38.1)
   slack -327.0

The cell area per 10 um column showed why: the west band (x 0 to 50 um) held
its rows at 68 to 75%, the placer's density target of 70%, while the channels
between the tiles held only four rows each once the tiles' 2 um keep-outs
were taken off. The west band's logic had nowhere to go but along the
channels, and the placer carried some of it to the east band.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS / TNS
     - After the trees
     - Routed setup / hold
     - Fast hold
   * - X0
     - commit 9f53be9
     - -327.0 ps / -21.7 ns
     - -272 ps
     - -347.0 / -143.2 ps
     - -158.0 ps
   * - X1
     - tiles keep two rows (0.54 um) above and below instead of 2 um, so each
       channel holds 15 rows
     - -122.3 ps / -3.3 ns
     - -144.0 ps
     - not routed
     -
   * - X3
     - placement density target 0.80 instead of 0.70
     - -116.1 ps / -2.1 ns
     - -162.0 ps
     - not routed
     -
   * - X4
     - X1 and X3, and the supply vias of the grid mended (below)
     - -129.1 ps / -4.5 ns
     - -180.9 ps
     - -115.5 / +5.1 ps
     - -6.3 ps

X4 routed with 0 violations. Its remaining misses were the tiles' results into
the rotator's fine stage (-115 ps), the scan inputs into the tiles (-71 ps)
and chain ends into scan outputs (-50 ps), and hold at the ADC port registers
at the fast corner.

Interfaces of the tile and the scan ports
-----------------------------------------

The tile's result buffers were sized for the 3 fF load of the tile's
constraints, so a result left the tile with up to 0.74 ns of slew into the
top's 34 fF. The results are now sized for 20 fF. The rotator's fine stage
turns the results through three AO32 levels (135 ps in X7) ahead of its
registers, which the tile's output budget of 200 ps had left out: the
budget is now 335 ps. The tile repairs hold with a 20 ps margin, since with
10 ps the rebuilt tile ended 3.4 ps short at the fast corner after routing.

The scan outputs sat below the west band, while nine chains end in the east
band. The stitch now moves each scan output along the south edge to below its
chain's last register, and orders each chain so that it ends at its output's
edge. A tile's scan input stands up to 200 um from its pin. Run X8 started
each chain at the top's register nearest its scan input, which then drove
the tile's scan input; sign-off's equivalence check compares the tiles'
inputs with scan_en at 0 and found those 16 inputs changed, so the head
registers were withdrawn (C50). After routing the scan inputs meet their
half-period budget through repeaters (+27.6 ps into u_tile0 in C50).

With ideal clocks, placement timed the tiles' results a whole tile tree late
and their inputs as early. Placement and the stitch now give the tiles' clock
pins the planned lead of 250 ps and the banks' pins their 80 ps
(``flow/resampler/planned_latency.tcl``), so that repair works on the paths
that the trees will leave.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed (stitched) WNS
     - After the trees
     - Routed setup / hold
     - Fast hold
   * - X5
     - X4, results sized for 20 fF, tile hold margin 20 ps, top hold margin
       15 ps, scan outputs moved
     - -175.0 ps (scan outputs before the stitch)
     - -15.7 ps
     - -29.0 / -0.5 ps
     - -6.1 ps
   * - X6
     - X5, a slew and setup repair round on the routed top, then a hold round
       at the fast corner
     - as X5
     - as X5
     - -48.7 ps after the round
     - +5.1 ps
   * - X7
     - X6, planned clock arrivals in placement, setup repair after the stitch
     - -204.4 ps (scan inputs; functional paths -20.7 ps)
     - -44.9 ps
     - -25.5 / +12.9 ps
     - +5.1 ps
   * - X8
     - X7 without the slew and setup round, head registers on the chains,
       result budget 335 ps, M7 reserve 10%, hold round margin 2 ps
     - -16.5 ps / -1.2 ns
     - +34.7 ps
     - +9.8 / +16.8 ps
     - +2.2 ps

The slew and setup round of X6 inserted 703 buffers on 454 long wires by
the placement estimate and left setup 20 ps worse, so the top runs the setup
part alone (C50c). The hold round at the fast corner repairs only where extraction misses
hold: with a margin of 5 ps it took 6,386 buffers on 825 endpoints in X7,
with 2 ps 5,543 on 497 endpoints in X8, where the worst was -11.3 ps. The
place stage itself still reads -208.2 ps in X8, on the scan inputs into the
tiles, which the stitch then moved behind their head registers; the stitched
placement is the one that carries the chains. The head registers were
withdrawn later (C50b).

Supply grid vias
----------------

The sign-off deck found V6 cuts 34 nm apart (the rule is 45 nm) in the M5 to
M8 via stacks, M6 pads 1.6 um tall in the same stacks (at most 0.64 um) and
M7 pads as long as the tiles' M6 supply pins in their M6 to M8 arrays (at
most 0.64 um wide). The stacks now use a cut pitch of 0.34 by 0.08 um and at
most six rows of cuts, and the tiles' arrays are split into single cuts every
0.5 um. Read from the grid's database, the new grid has no M6 pad over
0.64 um tall, no M7 pad over 0.64 um wide, and V6 cuts at least 48 nm apart
(the old one: 2,308 and 64 pads). With the tiles' arrays split, M7 over the
tiles keeps only a single cut's pad in each of its tracks at each supply pin,
so global routing now reserves 10% of M7 instead of 30%, and the clock nets
that cross the tile column no longer overflow in the channels.

Global routing of X8 ends with 75 tracks of overflow on 75 gcell edges (103
in X7), and detailed routing with 0 violations and 0 unrouted nets.

Supply mesh and the sign-off of X8
----------------------------------

The sign-off command ran in full on X8 (tile and top). The tile passed
(``runs/2026-12-23-tile-signoff.rst``, fourth run). The top's setup passed in
every mode and corner, and its electrical check passed, so that check's
pending row was removed. It missed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause, and what followed
   * - slack
     - hold -10.5 ps at FF (535 endpoints), -9.3 ps at SS, all from the ADC
       and timing_correction ports into their port registers; -77.3 ps in
       shift mode from core_rst_n into the reset synchronizer
     - a port path sees only its capture clock, and sign-off's extraction
       read those clocks later than the flow's: the hold round now keeps
       15 ps more at the registers behind input ports. The core reset is
       asynchronous in shift mode too, so its hold check is dropped there
       as in func mode.
   * - equiv, rtl
     - 16 of 7,248 tile inputs differ (the tiles' scan inputs)
     - the head registers of X8, withdrawn
   * - ir
     - 14.9% VDD, 10.3% VSS
     - the mesh, below

The top's own drop check on X4, read layer by layer, showed 118 mV in the
first rail row above each bank row: the banks' grid stopped 2 um round each
bank, and the core's M5 straps began 14 nm above that rail, which then
reached M5 only at the ends of the bank band, 65 um apart. With the banks'
grid stopped at 1.9 um, M5 straps every 2.7 um (three more east of the
banks), an M8 strap over every tile supply pin (1.7 um, the widest that
keeps wide-metal spacing at a 2.7 um pitch) and M9 straps of 4.4 um, the own
check read (run G1):

.. list-table::
   :header-rows: 1

   * - Grid
     - Top VDD / VSS
     - Both levels VDD / VSS
   * - X4 grid
     - 16.9% / 6.2%
     - 15.2% / 7.6% (commit 9f53be9)
   * - G1 grid
     - 1.64% / 2.01%
     - 3.94% / 3.80%
   * - C50c (G1 grid)
     - 1.54% / 2.02%
     - 3.84% / 3.81%

The new mesh takes about 8% of the M5 tracks in the bands (4% before).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stitched placement
     - Routed setup / hold
     - Fast hold
   * - G1
     - X8 with the new mesh
     - as X8
     - +26.0 / +8.1 ps before the hold round
     - +2.4 ps
   * - C50b
     - G1 without the head registers, port hold margin 15 ps, core reset
       without hold check in shift mode
     - -209.9 ps (scan inputs into the tiles)
     - -1.8 / +18.4 ps
     - +1.6 ps (with the port margin)
   * - C50c
     - C50b with a setup round on the routed top (5 cells resized)
     - -209.9 ps
     - +4.9 / +18.5 ps
     - +1.6 ps (with the port margin)
   * - C50d
     - C50c with the tiles fed through M7 straps (below)
     - -209.9 ps
     - +7.0 / +19.0 ps
     - +1.8 ps (with the port margin)

The sign-off deck found 1,930 M7 pads under M7's minimum height of 44 nm
(M7.W.5) in X8: the split single cuts between the tiles' M6 pins and the M8
straps carry M7 pads 32 nm tall. In C50d the tiles' pins reach M8 through
0.288 um M7 straps over each tile, two every 10.8 um. Read from the grid's
database, no M7 pad is over 640 nm wide and no M6 pad over 640 nm tall. Since global routing now
sees the supply on M7, its overflow fell to 22 tracks.

The sign-off command on C50d passed slack in every mode and corner (36 of
36 items), electrical, equiv and rtl, and failed three checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause, and what followed
   * - grid
     - 12 M7 shapes cut off from VSS at the top edge
     - the cuts of the twelve single-row stacks had been taken out, which
       left the grid's own M7 patches behind. Those patches make the stacks'
       M7 pads 70 nm tall, within M7's minimum height, so the stacks now
       stay as the grid builds them; without them the top edge's VSS rails
       had no feed (6.1% of drop in the own check of C50j).
   * - drc
     - 61 markers of M9.W.5 (M9 at most 2 um wide)
     - M9 straps are now 1.7 um every 2.7 um, like M8
   * - constrained
     - core_rst_n timed for setup with its hold cut in scan shift
     - the reset keeps a bound of one shift period there
   * - ir
     - 9.1% on VDD at u_tile0's supply pin
     - the tiles' M7 straps are now 0.544 um every 2.7 um

Flat timing across both levels then showed two more effects. Hold buffers
that the port margin put on eq_ready's paths to the banks' read enables and
the read side's clock gates left setup 2.8 to 20 ps short, so the banks and
eq_ready are left out of the margin. And an output's hold counts against the
registers' mean clock arrival, which across both levels, with the tiles'
registers in, stands later than at the top alone: the outputs' hold read
about 30 ps worse at the fast corner in flat timing than in the flow and in
sign-off, which time the top with the tiles' views.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Flat setup (slow) / hold (fast)
   * - C50d
     - as above
     - 8,552
     - -2.8 ps / not run
   * - C50e
     - banks out of the port margin
     - 8,526
     - +2.9 / -4.1 ps (scan_out[8])
   * - C50g
     - every core output with twice the margin
     - 13,331
     - -30.3 ps / not run (12 router violations)
   * - C50h
     - only the scan outputs with twice the margin
     - 9,195
     - -27.0 / not run (eq_ready into the read side's clock gates)
   * - C50j
     - eq_ready out of the port margin, setup repaired to 12 ps, tiles' M7
       straps 0.544 um every 2.7 um
     - 7,707
     - +11.4 / +10.0 ps
   * - C50l
     - C50j with M9 straps of 1.7 um, the single-row stacks kept, and the
       core reset bounded in shift mode (the constraints' change redid
       synthesis)
     - 9,048
     - +10.6 / -0.7 ps (eq_data outputs)
   * - C50m
     - C50l with every core output at twice the margin
     - 14,740
     - -11.8 ps / not run
   * - C50n
     - C50l with the core reset a plain input in scan shift again, its hold
       repaired as scan shift times it
     - 9,053
     - +10.6 / -0.7 ps (eq_data outputs)

Between runs that differ only in the repair, the slack moves by 10 to 30 ps,
since each builds its trees and routes anew. C50l bounded the core reset to
one shift period in scan shift, which the limits do not allow (at most one
functional period, sign-off sdc check), so C50n times it there as a plain
input again and lets the hold round repair its hold; synthesis and the
layout up to routing came out the same as C50l's. C50n is the flow of
commit c27f970. Global routing ends with 32 tracks of overflow, detailed
routing with 0 violations and 0 unrouted nets, and the top has 105,598 cells
after the hold round. Its setup round found +0.2 ps and resized 9 cells.
After the hold round the top reads +10.4 ps of setup and +16.8 ps of hold at
the slow corner, and +1.5 ps of hold at the fast corner with the port
margin. The
stitched placement misses by 205.6 ps on the scan inputs into the tiles,
where placement times the tiles' clock pins 250 ps early and the nets are
not yet buffered; its functional paths are within 18.3 ps. The own drop
check reads 1.62% on VDD and 2.10% on VSS at the top, and 3.92% and 3.89%
across both levels.

Utilization
-----------

With the channels holding rows, two runs tried a smaller top. The tile's
outline follows the top's (its rows fill the column of a 2:1 die), and at
62% the tile shrank to 73 rows, too few for its 376 inputs two tracks apart
(PPL-0111).

.. list-table::
   :header-rows: 1

   * - Run
     - Top
     - Stitched placement
     - After the trees
     - Global route overflow
     - Detailed route
   * - U56
     - 56%, die 439.0 x 219.5 um, tile 315.6 x 21.3 um
     - -25.9 ps
     - +23.0 ps
     - 469
     - 0 violations, setup +3.7 ps, hold -17.8 ps before the hold round
   * - U62b
     - 62%, tile kept at 77 rows for its pins, die 425.8 x 218.4 um
       (1.95:1)
     - -21.0 ps
     - +8.7 ps
     - 301
     - did not converge: 8 to 170 violations in the rotator strip
       (x = 348 um) over 100 passes; stopped

The flow keeps the top at 50%.

The tiles' planned clock lead, counted twice
--------------------------------------------

The stitched placement of C50n missed by 205.6 ps on the scan inputs into
the tiles. The tile's timing view carries the tile's own clock tree as its
clock pin's insertion (min and max clock tree path arcs), which the timer
already takes as the pin's lead under ideal clocks: 197.6 ps at the slow
corner. The placement stages gave the same pins the planned 250 ps on top,
so the tiles were clocked 447.6 ps early there, and every path into a tile
was short by the tree that the view already held. The banks' planned lead
matched no pin at all: its filter named ``clk*`` while the banks' clock pins
are ``rclk`` and ``wclk`` (a timer warning, no error).

``flow/resampler/planned_latency.tcl`` now gives the tiles no lead of its
own, and the banks' 80 ps on every pin whose name ends in ``clk``; it stops
with an error unless it finds two clock pins on each bank (with the old
filter it stopped: "found 0 clock pins on 40 banks"). The place and stitch
stages now depend on that script.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stitched placement
     - After the trees / after setup repair
     - Global route
     - Routed setup, slow / hold, fast
   * - L1
     - C50n with the tiles' lead counted once and the banks' lead on their
       pins (commit 39887c7)
     - +30.2 ps (functional paths +36.7 ps)
     - as L2
     - as L2
     - sign-off: +15.6 ps setup (slow, func), +1.1 ps hold (fast)
   * - L2
     - L1 with 6 ps more hold kept at the equalizer outputs in the hold
       round (commit d3dcde6)
     - +30.2 ps
     - -157.7 ps / -28.1 ps; -30.4 ps after the hold round's setup pass
     - -30.1 ps, 35 tracks of overflow on 35 gcell edges
     - +1.0 ps / +1.6 ps; slow hold +21.1 ps

L1 and L2 differ only after detailed routing, in the hold round. Before the
scan stitch, the placement stage of both reads -135.7 ps on the tiles' scan
outputs into the top's scan outputs, nets that the stitch replaces (its
functional paths -10.9 ps). The tile placed at +28.6 ps. After global routing
the worst path is ``scan_in[0]`` into ``u_tile0``; detailed routing reads
-4.0 ps, and the setup round on the routed top takes it to +1.05 ps without
reaching its 12 ps margin. The hold round then adds 7,382 buffers (92,682 to
100,064 cells) and reads +1.64 ps of hold at the fast corner; the final
database, timed again at the slow corner in a session of its own
(``flow/final_timing.tcl``), reads +1.04 ps of setup and +21.1 ps of hold.
Detailed routing ends with 0 violations, 0 unrouted nets and 0 antenna
violations.

Across both levels (``make flat-timing``, L2) the fast corner's hold on the
equalizer outputs now meets: +2.8 ps, where C50n read -0.7 ps; L1 read
-0.8 ps there, which the 6 ps output margin of L2 cured. The slow corner
reads +8.2 ps of setup and +21.1 ps of hold, skew 53.3 ps, insertion
435.2 ps, no flop off its target and the banks 98.6 ps early.

The flow of commit d3dcde6 was rebuilt from an empty build folder on a
replaced machine at 8 threads: the tile's and the top's GDS came out the
same, byte for byte (SHA-256 308c55c9b5706635... and c2d7f4b944687b9c...).

Rail drop and the M5 straps (M5)
--------------------------------

At the workload's activity the own drop check read the top at 1.444% on VDD
and 1.742% on VSS (share 1.7%), worst at a clock buffer in the east band
(419.4, 83.2 um). The same check, run from a copy with one group of layers
at near-zero resistance, showed where the drop lies:

.. list-table::
   :header-rows: 1

   * - Layers at near-zero resistance
     - VDD
     - VSS
   * - none
     - 1.444%
     - 1.742%
   * - M1 and M2 rails
     - 0.773%
     - 0.997%
   * - M5 straps
     - 1.329%
     - 1.458%
   * - M8 and M9 mesh
     - 1.255%
     - 1.515%
   * - M7
     - 1.420%
     - 1.719%

Run M5 (commit c5b0f6a) put the M5 straps 1.35 um apart, alternating, so
that each net has one every 2.7 um. Global routing ended with 75 tracks of
overflow (35 before), detailed routing with 0 violations, and the final top
read +10.5 ps of setup and +8.1 ps of hold at the slow corner and +1.64 ps
of hold at the fast one. The own drop check read 0.832% and 1.330% with the
previous netlist's activity (0.906% and 1.539% at the timer's default
activity). Sign-off, run in full with the tile's PASS, ended::

  SIGNOFF FAIL resampler (not signed off): 27 passed; failed: slack; open: ir

  fail hold/func/FF: -0.00035 ns (at least 0),
    u_adc_input.port_sample[1143]$_DFFE_PP_/QN to u_history.history_word[1143]$_DFFE_PP_/D

with setup +11.6 ps and the drop 6.57% on VDD at u_tile0 and 4.31% on VSS at
g_bank[39]. Commit 06ce3e1 put the straps back at 5.4 um, so the signed-off
layout stays that of L2. The next run keeps the denser straps and gives the
hold round margin for this register-to-register path.
