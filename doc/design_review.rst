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
     - The fabric domain uses ahb_hresetn directly.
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
       while the fabric captures it.
     - Both handshakes send from holding registers that no reset clears,
       reloaded only while the handshake is idle and after the receiving
       half has been reset.
     - Every run checks, at each capture of either handshake, that the held
       data is the same as at the receiver's previous edge
       (``tb/handshake_hold_check.sv``). test=fabric_reset puts the fabric
       reset in each cycle of a register transfer; test=core_reset puts the
       core reset at each core_clk edge of a status transfer. A sender whose
       reset clears its held data fails test=core_reset on that check.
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
     - None yet; listed as a miss.
     - Sign-off ir check of the top (runs/2026-12-23-top-signoff.rst)
