Design review
=============

The plan was reviewed against the implementation requirements before design
work started, by working concrete cases through it. Each finding below keeps
its identifier. The last column names the testbench run (``test=NAME`` of
``tb/resampler_tb.sv``) or the flow result that covers it. The status of each
run is in the README and in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR1
     - serious
     - eq_ready registered at its pin decides a transfer one edge late, so a
       word is lost or repeated when eq_ready falls, or the rate halves and
       the FIFO overflows after 64 cycles.
     - eq_ready drives the enables of the output register and the read
       pipeline directly (423 ps budget).
     - test=stall (eq_ready toggling every cycle and at random, word by
       word); test=workload figure input_words_per_kcycle = 1000
   * - DR2
     - serious
     - The platform's macro model ORs writes into the old row and ignores
       the mask, so a rewritten row reads old OR new.
     - The project's own model of fakeregfile_32x46
       (``rtl/sim/fakeregfile_32x46.sv``), used by every RTL and netlist run.
     - test=workload and test=random wrap the FIFO many times
   * - DR3
     - serious
     - A gap in adc_valid puts an invalid word into the windows of the last
       lanes of the word before it.
     - The history advances, and positions are released, only on accepted
       words.
     - test=gaps, test=idle
   * - DR4
     - serious
     - A five-stage log rotator crosses the middle of the east band with
       2,480 wires against about 2,670 tracks.
     - Three fine stages and a 4:1 group select (about 1,840 crossings),
       long wires on M5 and M7.
     - top global-route congestion map
   * - DR5
     - serious
     - An insertion split of 250 ps in the top and 300 ps in the tile gives
       300 ps of skew and thousands of hold buffers.
     - Every flop of both levels balanced to one target arrival, the tile
       tree budgeted at 250 ps, the banks clocked early by design.
     - flat timing script (insertion, skew, bank offset)
   * - DR6
     - serious
     - eq_valid has no reset pin, so a word is offered while the core is in
       reset. A tile whose root gate is closed sees no edge during reset.
     - eq_valid and eq_overflow ANDed with the synchronized reset after their
       port registers, HREADYOUT forced high in fabric reset, the
       synchronized reset ORed into every clock-gate enable.
     - test=core_reset; ``scripts/four_state.sh`` (four-state run from
       power-up, both resets at their minimum length)
   * - DR7
     - serious
     - A two-flop synchronizer on ahb_hresetn loses the first AHB write after
       reset.
     - The AHB data phase uses ahb_hresetn directly; the registers that a
       transfer to the core depends on follow its register, fabric_running,
       one edge later (see DR18).
     - test=fabric_reset, test=both_resets (access in the first cycle after
       the reset)
   * - DR8
     - serious
     - After a core reset alone, words are resampled at the reset step until
       the register copies arrive.
     - The core ignores adc_valid and holds eq_valid low until the first
       register load. The first word uses the loaded step with zero
       correction.
     - test=core_reset (non-default STEP, output checked from the first
       accepted word)
   * - DR9
     - serious
     - A tile root gate enabled by valids inside the tile never opens again
       after idle.
     - The enable is the OR of the tile's lane valids in its feeder register,
       held for the tile's depth by a shift register in the top.
     - test=idle
   * - DR10
     - serious
     - A write pointer modulo 1,024 breaks at L = 5 and cannot tell full
       from empty.
     - The pointer is a row, a lane and a wrap bit.
     - test=overflow (exactly 32 S samples fit)
   * - DR11
     - minor
     - The latency table was one stage short.
     - The pipeline table in the specification counts every edge.
     - test=workload figure latency_cycles, test=partial
   * - DR12
     - serious
     - Point feeds at 40 um per rail exceed the top's share of the drop.
     - Feed over each 16 um pad's area on the M9 straps.
     - sign-off ir check of the top
   * - DR13
     - serious
     - The outline left too little area for the top's cells.
     - The outline follows the synthesized area.
     - first synthesis and the CI floorplan check
   * - DR14
     - minor
     - 96 bits of edge samples run the length of the west band.
     - Copies beside the feeders that use them.
     - placed timing of the feeder paths
   * - DR15
     - minor
     - Tiles 5 and 6 have ten window starts at L = 5.
     - The specification lists the starts for each L.
     - model self-check of the windows; test=limits
   * - DR16
     - minor
     - Gating rotator positions with their tiles drops samples that land in
       the banks beside stopped tiles.
     - The rotator input stage is gated by tile, later stages by the rotated
       valid mask.
     - test=partial
   * - DR17
     - serious
     - core_rst_n falls at an arbitrary point of the cycle. With only its
       release synchronized, eq_valid falls in the middle of a cycle, inside
       the equalizer's setup window.
     - The assertion is synchronized too. eq_valid and eq_overflow change
       only at a core_clk edge, and the reset's minimum length includes the
       synchronizer.
     - test=core_reset (eq_valid checked at every edge of core_rst_n)
   * - DR18
     - serious
     - A fabric reset clears STEP while the core captures it, so the step
       multiples take a torn value. A core reset clears the overflow count
       while the fabric captures it. ahb_hresetn may fall at any time, so a
       fall near an ahb_hclk edge reaches each flop that samples it on its
       own side of that edge.
     - Both handshakes send from holding registers that no reset clears,
       reloaded only while the handshake is idle and after the receiving
       half has been reset. No flop of either handshake, and no register
       that a transfer carries or that decides one, samples ahb_hresetn:
       they follow its register, fabric_running, which alone of them samples
       the pin, so a fall of the pin reaches all of them at the same edge.
     - Every run checks, at each capture of either handshake after the
       receiver's first reset, that the held data stood still for a period
       before it (the held_data_settled assertion in
       ``rtl/handshake_receiver.sv``). test=fabric_reset puts the
       fabric reset in each cycle of a register transfer; test=core_reset
       puts the core reset at each core_clk edge of a status transfer. A
       sender whose reset clears its held data fails test=core_reset on that
       check. Simulation resolves a late pin edge the same way in every flop,
       so ``make reset-pin-check`` traces the pin through the top's final
       netlist and fails on any other register that samples it.
   * - DR19
     - serious
     - Clearing and setting CONTROL.enable had two readings (mask the input,
       or restart), which give different streams and may withdraw an
       offered word.
     - Disable only stops accepting words. Everything else is kept, and the
       first word after enable uses correction 0.
     - test=registers (disable with eq_ready low in mid-traffic)
   * - DR20
     - serious
     - The top's cells grow by about 40% from synthesis to the routed
       layout (repair, clock trees, 12,000 hold buffers). At 62% the west
       band overflows into the channels between the tiles, whose wires
       overflow global routing (19,806).
     - Channels kept clear by soft blockages, and the top planned at 50%.
       The gap to the specification's 62% is listed as a miss.
     - Global routing of the top (runs/2026-12-23-top-backend.rst)
   * - DR21
     - serious
     - The top draws 789 mW on 0.097 mm2, about five times the power
       density that the drop estimate took, so the static drop reads 13%
       on VDD against a share of 1.7%.
     - A denser supply mesh (DR25) took the own drop check of both levels
       from 15.2% to 3.9%, and of the top's share from 16.9% to 2.1%. What
       remains is listed as a miss (DR26).
     - Sign-off ir check of the top (runs/2026-12-23-top-signoff.rst,
       runs/2026-12-24-top-timing.rst)
   * - DR22
     - serious
     - The west band's logic fills its rows at the placer's density target,
       and the channels between the tiles held four rows each once the tiles'
       2 um keep-outs were taken off, so the phase accumulator's copies and a
       feeder spilled along a channel to the east band (placed -327 ps,
       routed -347 ps).
     - The tiles keep two rows above and below instead of 2 um, so each
       channel holds 15 rows beside the tiles' pins, and placement aims at
       a density of 0.80.
     - Top placement and routing, runs X1 to X8
       (runs/2026-12-24-top-timing.rst)
   * - DR23
     - serious
     - The tile's result budget of 200 ps left out the three AO32 levels of
       the rotator's fine stage ahead of its registers, and its result
       buffers were sized for 3 fF, so results left the tile with up to
       0.74 ns of slew and missed the fine stage.
     - Results are budgeted 335 ps and sized for 20 fF.
     - Sign-off electrical and slack checks of the top; flat timing out of
       the tiles
   * - DR24
     - moderate
     - The scan outputs stood below the west band, but nine chains end in the
       east band, 350 um away, and a scan output is timed at half the period
       in func mode too.
     - The stitch moves each scan output along the south edge below its
       chain's last register.
     - Sign-off output_setup items of the top
   * - DR25
     - serious
     - The banks' grid stopped 2 um round each bank, 14 nm short of the
       first rail row above each bank row, which then reached M5 only at the
       ends of the bank band (118 mV). The M5 to M8 via stacks broke V6
       spacing and the M6 maximum width, and the tiles' M6 to M8 arrays the
       M7 maximum width.
     - The banks' grid stops 1.9 um round them. M5 straps every 2.7 um,
       three more east of the banks, M8 and M9 straps of 1.7 um every 2.7 um
       (M8 over every tile supply pin), via stacks with a cut pitch and at
       most six rows, and the tiles reached through M7 straps of 0.544 um.
     - Own drop check; sign-off grid, ir and drc checks of the top
   * - DR26
     - serious
     - Sign-off adds the 1.5 mW per bank of the limits to the 7.2 mW that the
       bank's Liberty gives, so each bank counts 8.7 mW and the bank band
       about 26 W/mm2. The drop estimate of DR12 took 1.5 mW per bank in
       all, so the limit as written does not state that assumption.
     - The locked limits no longer add the 1.5 mW, so each bank counts at
       its Liberty power of 7.2 mW, still above the specification's 1.5 mW
       per macro. With the grid mended (DR32, DR33, DR36) only the banks'
       own pin nodes stand over the share in sign-off (3.28% and 2.27%; no
       standard cell over 1.7%), and the own check at 1.5 mW per bank
       passes (0.822% and 0.986%); listed as a 'tool:' row with the own
       check standing in.
     - Sign-off ir check of the top
   * - DR27
     - moderate
     - Hold at the registers behind input ports read 12.7 ps worse in
       sign-off than in the flow's own extraction, since a port path sees
       only its capture clock. In scan shift the asynchronous core reset
       was timed for hold into its synchronizer (-77 ps).
     - The hold round after routing keeps 15 ps more at those registers
       (the banks and eq_ready aside, whose setup has no room), and repairs
       the core reset's hold as scan shift times it, where the reset is a
       plain input.
     - Sign-off hold items of the top
   * - DR28
     - serious
     - Placement gave the tiles' clock pins a planned lead of 250 ps on top
       of the lead that the tile's timing view already holds as its clock
       tree arcs (197.6 ps), and the banks' planned lead matched no pin
       (their clock pins are rclk and wclk), so the stitched placement
       missed by 205.6 ps on the scan inputs into the tiles.
     - The tiles get no planned lead of their own, the banks' lead goes on
       every pin ending in clk, and the script stops unless it finds two
       clock pins on each bank.
     - Stitch stage of the top (runs/2026-12-24-top-timing.rst, runs L1
       and L2)
   * - DR29
     - moderate
     - The route check read the top's hold from the routing stage, before
       the hold round, so it failed a layout whose final hold met, and it
       never read the final database's setup at the slow corner.
     - The final database is timed at the slow corner in a session of its
       own, and the check reads the router's figures from the hold round,
       setup and hold from that session, and fast hold from the hold round.
     - make check-route in CI
   * - DR30
     - serious
     - At the workload's activity the top's drop on VSS read 1.742% against
       its 1.7% share, of which 0.75% lay in the M1 and M2 rail segments
       between the M5 straps, 5.4 um apart for each net.
     - M5 straps for each net every 2.7 um read 0.832% and 1.330%, but
       that layout missed sign-off hold by 0.35 ps, so the straps stand at
       5.4 um again and the miss is listed.
     - make ir-drop-workload (runs/2026-12-24-own-checks.rst, run M5 of
       runs/2026-12-24-top-timing.rst)
   * - DR31
     - minor
     - The testbench's core reset run wrote STEP 0x4F0F0F to the design but
       left its reference at the previous step. No output is compared in
       that part of the run (eq_ready is held low), so no check was wrong,
       but a later comparison there would have used the wrong step. Mutant
       9 (one feeder lane valid stuck at 1) changes no port value and is
       caught only by a check inside the design, which sign-off does not
       allow in the bench.
     - The core reset run sets its reference to the STEP that it writes
       during reset. An own test of the specification's rule that invalid
       lanes hold their data registers checks every lane at the top and in
       the tile, and fails with 55 misses on lane 29 under mutant 9's
       change. Sign-off still lists the mutant as a survivor, since it counts
       only its own bench.
     - make operand-hold in CI (runs/2026-12-24-operand-hold.rst); test
       core_reset
   * - DR32
     - serious
     - The drop solver joins each supply pin shape of a macro at one node at
       its centre, so each tile's current entered the top's grid at the
       middle of its 305 um M6 pins, and sign-off read 6.57% at u_tile0's pin.
     - The tile's abstract cuts its supply pins into pieces one strap pitch
       long; the tile's database keeps whole pins.
     - Top sign-off ir check (runs/2026-12-24-top-drop.rst)
   * - DR33
     - serious
     - The VSS bump columns stood 32 um short of the east edge, beside the
       banks, so the east band's VSS current ran along M8 to them.
     - VSS pads stand in the VDD pads' columns, offset by half a pitch in
       y only, which the integration notes give.
     - Top sign-off ir check, make ir-drop-workload
       (runs/2026-12-24-top-drop.rst)
   * - DR34
     - moderate
     - The tile's timing view carries the arc from its scan inputs without
       the scan enable's condition, so functional timing read -13.1 ps from
       scan_in[0] into u_tile0 across the die.
     - The functional constraints drop the setup of these paths, with a
       structural proof from both final netlists and a static crossing
       entry; hold stays, and flat timing drops the same paths.
     - make scan-input-proof in CI, make flat-timing
   * - DR35
     - moderate
     - The test controls are held constant by case analysis, so repair saw
       no slew on their trees and setup repair removed their buffers as
       spare area; sign-off read 0.386 ns at clock gates' test enables.
     - The top's stitch stage repairs the trees with the case analysis
       lifted, sizes their buffers to BUFx6f and holds them.
     - Top sign-off electrical check (runs/2026-12-24-closing.rst)
   * - DR36
     - serious
     - The core's M5 straps, every 2.7 um for each net as the own drop check
       at the workload needs (1.876% on VSS at 5.4 um), stood 1.38 um past a
       multiple of 1.35 um, so every other one met a tile's M7 strap, and
       their via stacks to M8 broke V7 spacing at the tiles' edges (36 faults
       in sign-off's DRC).
     - The straps stand 0.947 um past a multiple of 1.35 um, 0.675 um from
       the centre of each tile M7 strap.
     - Top sign-off drc and ir checks, make ir-drop-workload
       (runs/2026-12-24-top-drop.rst)
   * - DR37
     - serious
     - The top's hold rounds ran at the fast corner alone, so they could not
       see the setup that their buffers took: 34 ps of buffers on the data
       pin of u_phase.threshold[286], shared by a short path and the long
       path from the ADC port corrections, left sign-off's setup 12.1 ps short.
     - The hold rounds load the slow corner too and keep the setup slack
       they see there.
     - Top sign-off slack check (runs/2026-12-24-top-drop.rst)
   * - DR38
     - moderate
     - The held test-control trees are sized once, at placement; routing
       took one net of a BUFx6f from a 114 um box over 252 um of wire, and
       sign-off read 0.393 ns at two clock gates' test enables.
     - After routing, the hold round lifts the case analysis, and a held
       buffer whose loads come within 10% of the slew limit is made BUFx12f
       and its nets routed again.
     - Top sign-off electrical check

Bank supply
-----------

The bank block's supply was changed for release 1.1 (section Supply of the
plan), and the change was reviewed again from the requirements and the
changed plan alone, by working the cases below through it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR39
     - moderate
     - The plan gave no drop for the new grid. Halving the pad column pitch
       over the banks cuts the spread from the pads to about half (6.9 of
       13.3 mV, in a spreading model of the review), which leaves about 5 mV of the
       top's 11.9 mV for the bank's own grid, where release 1.0's took
       9.6 mV.
     - The plan states a margin of at least 1.5 mV on each rail at the
       banks' pins. Sign-off's drop check reads 1.47% on VDD and 1.40% on
       VSS with the new grid and pads.
     - Top sign-off ir check (runs S2 and the closing run of release 1.1)
   * - DR40
     - moderate
     - Only VDD has a strap on the bank's centre line, where the drop
       analysis takes each stripe's current in. Each VSS stripe's 0.94 mA
       crosses 0.56 um of 0.096 um M4 to the nearest VSS straps, 1.3 to
       1.7 mV that VDD does not lose.
     - None to the grid: VDD, 17 um from its nearest pad row at the outer
       bank rows, was the rail with the larger spread. The plan now says
       what VSS loses, and each rail is judged on its own.
     - Top sign-off ir check, VSS item (run S2: 1.40%)
   * - DR41
     - moderate
     - The pad pattern was not given fully enough to build: the x origin of
       the columns, which columns are added, their phase in y, and the
       20 um bump pitch inside every column, which over the bank block
       becomes a 20 by 20 um grid. Staggering the rails in the added
       column would cut the spread further.
     - The integration notes give the pad centres of both rails, the added
       column, the bump pitch and the current per pad. Staggering was not
       taken: the regular pattern meets the share, and a staggered column
       changes the feed of the rest of the die, which was not run.
     - Integration notes, section Supply; signoff/resampler_feed.toml
   * - DR42
     - minor
     - No via rule of the kit generates V4 arrays on 0.312 and 0.6 um M5 or
       V5 arrays under 0.544 um M6; if the grid generator skipped those
       crossings, a bank would be left unconnected.
     - The generator builds the arrays from single cuts; the routed DEF has
       V4 arrays of 5 and 10 cuts, V5 of 28 and 49, V6 of 49 and V7 of 147,
       and sign-off's grid and DRC checks pass on them. A second row of V4
       cuts was not taken.
     - Top sign-off grid and drc checks (closing run of release 1.1)
   * - DR43
     - minor
     - "Straps of 1.7 um every 2.7 um" reads as a pitch for each net, which
       would overlap VDD and VSS.
     - The plan says each net every 5.4 um, VDD and VSS 2.7 um apart.
     - Plan, section Supply
   * - DR44
     - minor
     - The pads beside the bank block were said to feed three times the
       mean; the bank block's power density is 3.7 times the die's.
     - The plan gives the current per pad instead: about 41 mA for each of
       the ten VDD pads that flank the bank block, against a mean of 18 mA.
     - Plan, section Supply
   * - DR45
     - minor
     - A tile height of 21.9 um and a channel of 5.13 um do not add up to a
       multiple of the 5.4 um strap pitch, on which the tiles' supply pins
       rely.
     - The plan gives the tile height as 21.87 um (81 rows), which with the
       channel makes 27.0 um.
     - Plan, section Floorplan
   * - DR46
     - minor
     - The section cited a run record by its file name and called the
       requirements the specification.
     - It cites the record by its title and says the requirements.
     - Plan, section Supply

Power recovery
--------------

The clock structure, the ADC ports' delay cells and the top's planning view
were changed for release 1.2 (section Power of the plan), and the change was
reviewed again from the requirements and the changed plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR47
     - serious
     - The top is planned against the routed tile view of release 1.1, which
       a clean checkout of release 1.2 cannot build; either the clean build
       needs another checkout or a build product is committed.
     - Not changed: the view is committed as a generated file that names its
       generator and the commit of its layout, as the hand-off views are, and
       a clean checkout builds from it. The plan says so, and that the view is
       replaced when the tile's ports, outline or clock budget change.
     - ``make signoff`` from a clean checkout of release 1.2 (closing run)
   * - DR48
     - moderate
     - The top's floorplan would stay on the old tile outline while the
       tile's outline follows its netlist; one more tile row would squeeze a
       channel or move the tile's supply pins off the straps.
     - The planning view replaces only the tile's timing; the tile's abstract
       is read as built, so the top's floorplan follows the tile's outline.
       The tile's RTL is frozen and its abstract of release 1.2 equals that of
       release 1.1. The plan says so.
     - Closing run of release 1.2: the tile LEF is unchanged and the floorplan
       check passes
   * - DR49
     - moderate
     - Boundary paths between tiles and top are placed against the old tile
       view; a tile clock arrival moved by 10 ps could fail a path that the
       top's placement left with less slack.
     - The trees, hold and setup rounds, routing and every check time the
       tile as built, so such a path is repaired after the trees and judged
       by sign-off and flat timing across both levels.
     - Top sign-off setup and hold in every mode and corner; ``make
       flat-timing`` (closing run of release 1.2)
   * - DR50
     - moderate
     - A gate that drives its registers has no slew bound of its own, and
       the trees are not built again after the edit, so the arrival shifts
       could use up the skew limit in either mode.
     - The plan states that the edit is not bounded by itself and what checks
       it afterwards: sign-off's clock slew check (60 ps at TT) and flat
       timing's skew (120 ps) and target (60 ps) in both modes. A bound in the
       edit was not added.
     - Tile and top sign-off clock checks; ``make flat-timing`` in both modes
       (closing run of release 1.2)
   * - DR51
     - minor
     - The plan did not say what a remaining leaf buffer becomes when even
       BUFx8 misses 45 ps.
     - It keeps the builder's size; the plan says so.
     - Plan, section Power; ``flow/gate_leaves.tcl``
   * - DR52
     - minor
     - Removing some 6,000 cells could lift the SLVT share over 32% if the
       removed cells were not SLVT; the plan gave neither share for the
       release.
     - The new gates keep their threshold voltage and the delay cells are
       LVT; the release record gives both shares.
     - ``make layout-shares`` (closing run of release 1.2)
   * - DR53
     - minor
     - Every ADC port takes a second delay cell whatever its register's
       arrival, and the setup side at the slow corner was not shown.
     - The registers' arrivals lie close to the mean that the port budgets
       count from (sign-off's port skew), so their hold needs are alike; the
       setup side is checked by sign-off with both cells in place.
     - Top sign-off setup and port checks (closing run of release 1.2)
   * - DR54
     - minor
     - The idle figure rests on gating near the roots of the trees, which
       the plan's section Power did not describe; the counts of leaf buffers
       read as one for each gate.
     - The section names the tile gates and the region gates that stop at
       idle, and gives the leaf buffers as one behind each gate that drives
       a group of registers, 951 of 1,056 and 215 of 240.
     - ``make power-ratios``, idle run (closing run of release 1.2)
