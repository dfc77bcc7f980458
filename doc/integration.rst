PASTORALE-TRS integration notes
===============================

The resampler is delivered as one hard block, ``resampler``, for the receive
path between the ADC interface and the equalizer. It holds eight copies of the
hard tile ``resampler_tile`` in a column and 40 FIFO banks
(fakeregfile_32x46) in its east band, and it routes its signals on M1 to M7
under a supply mesh on M8 and M9. You place it as a macro with the ADC
interface to its west, the equalizer abutting its east edge and the fabric to
its south. The ports and registers are specified in the PASTORALE-TRS
interface document, and the function, floorplan and clocking in the
PASTORALE-TRS resampler specification.

Figures are from the layout of commit d3dcde6 (run L2), read from its final
DEF, the tile's LEF abstract and the runs named in each section. The top's
LEF abstract for placement is in the hand-off folder with the GDS, netlists,
SPEF, Liberty views and constraints. This guide describes the layout that it
abstracts.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Object
     - Size
     - Where
   * - ``resampler`` die
     - 440.640 x 220.320 um (2:1)
     - core 1.080 um inside each edge
   * - ``resampler_tile``, 8 copies
     - 307.476 x 21.870 um
     - R0, x 50.274 um, u_tile0 at the north (y 196.608 um) to u_tile7 at the
       south (y 2.112 um)
   * - fakeregfile_32x46, 40 copies
     - 6.080 x 16.800 um
     - R0, five columns at x 381.510 to 421.902 um, eight rows beside the
       tiles (row r beside u_tile r)

Everything inside the die belongs to the block. You need no halo round it
for the block's own sake: its pins stand on the die edge and its cells keep
1.080 um from it.

Pins
----

Every signal pin is a single shape on the die edge, 84 by 24 nm on M4,
69 by 32 nm on M6 or 24 by 84 nm on M5. Sample s of a word (0 to 39) has
its pins in slice s of the edge, counted from the north, each slice
5.454 um tall.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span along the edge
     - Layers
   * - West
     - adc_xi, adc_xq, adc_yi, adc_yq (1,280 pins, the 32 bits of sample s
       in slice s)
     - y 5.6 to 214.7 um
     - M4 and M6
   * - West
     - core_clk, adc_valid
     - y 109.200 and 109.164 um
     - M6, M4
   * - East
     - eq_data (1,600 pins, the 40 bits of sample j in slice j)
     - y 2.1 to 218.7 um
     - M4 and M6
   * - East
     - eq_ready, eq_valid, eq_overflow
     - y 109.200, 109.212 and 109.164 um
     - M6, M4, M4
   * - South
     - AHB-Lite (ahb_*), timing_correction, core_rst_n, test_mode, scan_en,
       scan_in[16:0]
     - x 1.1 to 50.3 um, below the west band
     - M5
   * - South
     - scan_out[16:0], each below the last register of its chain
     - x 2.2 to 385.6 um
     - M5

ahb_hclk stands at x 17.532 um and core_rst_n at x 41.532 um. The DEF has
no supply pins: the supply is taken from the M9 mesh (see Supply).

Layers and blockages
--------------------

The block's signals and clocks use M1 to M7, its tiles M1 to M6 inside their
outlines. M8 and M9 carry the supply mesh over the whole die: straps 1.7 um
wide every 2.7 um, VDD and VSS in turn, M8 running east to west and M9 north
to south. No routing layer up to M9 is left free over the block, so route
nothing of your own across it. The layers above M9 are yours, and the bump
pads that feed the mesh stand there (see Supply).

Inside the block, a hard placement blockage covers the clock channel between
u_tile3 and u_tile4 (x 48.3 to 359.8 um, y 105.0 to 115.6 um), and soft
blockages keep the middle of the other channels free. They matter only to a
rerun of the block's own flow.

Clocks
------

core_clk enters on the west edge at mid-height and ahb_hclk on the south
edge. The two clocks are asynchronous. core_clk is buffered from a root
buffer beside its pin to every top register, to the clock gates that drive
the eight tile clock pins and to the banks, and each tile adds its own tree.
ahb_hclk drives the fabric side's registers, at the south end of the west
band.

The port budgets are taken from the mean clock arrival at the block's
registers, not from the clock pin. Balance the registers of the ADC
interface and of the equalizer that talk to the block to that arrival:

.. list-table::
   :header-rows: 1

   * - core_clk, from the pin (ps)
     - Slow corner
     - Fast corner
     - Limit
   * - Mean arrival at the registers of both levels (the target)
     - 386.9
     - 247.6
     -
   * - Top registers (15,689 pins)
     - 351.9 to 405.1
     - 232.6 to 254.5
     -
   * - Tile registers (27,600 pins)
     - 373.9 to 402.4
     - 240.8 to 258.5
     -
   * - Tile clock pins
     - 165.5 to 174.7
     - 103.2 to 110.1
     -
   * - Banks (80 clock pins), ahead of the target
     - 98.6 earlier (279.4 to 302.9)
     - 52.2 earlier
     - about 80 planned
   * - Skew across both levels
     - 53.3
     - 25.9
     - 120
   * - Largest insertion
     - 435.2
     - 276.0
     - 650

These are the figures of ``make flat-timing`` (``scripts/flat_timing.tcl``)
on run L2, in the run record *Own checks on the routed levels*, and a rerun
on the same layout gave them again. No register is more than 60 ps from the
target. Arrivals are midway between the early and late values. ahb_hclk
reached its registers after 69 to 88 ps at the slow corner in the clock-tree
stage of the same build, on wires estimated from placement.

The banks are clocked about 80 ps early on purpose, so that their inputs
need no hold buffers.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Timing at the pin
     - Minimum length
   * - core_rst_n
     - asynchronous, both edges; it enters a two-flop synchronizer on
       core_clk
     - 16 core_clk cycles and 4 ahb_hclk cycles
   * - ahb_hresetn
     - synchronous to ahb_hclk, as AHB requires
     - 4 ahb_hclk cycles and 8 core_clk cycles

Both clocks must run while either reset is asserted, because each reset
reaches the other domain through a two-flop synchronizer and its length is
counted in cycles of both clocks. The specification sets no order between
them: either may be asserted alone, in mid-traffic, or both together. The
testbench asserts each at its minimum length, alone and together, and
releases core_rst_n at a random phase; its run with both resets asserts
ahb_hresetn first and releases it first. What each reset clears, and when
the ports ignore transfers, is in the interface document, sections Resets
and Ports and reset. After
core_rst_n rises, the core loads its registers within 24 core_clk cycles and
ignores adc_valid until then (STATUS.ready).

In functional mode core_rst_n is timed to its synchronizer within one core
period (740.7 ps) and has no hold check. In scan shift it is a plain input
at half the period.

Registers
---------

The block is an AHB-Lite slave with five 32-bit registers at offsets 0x000
to 0x010 (ID, CONTROL, STEP, STATUS, OVERFLOW_COUNT), reached by word
transfers. The map, the reset values and the rules for writes that meet a
transfer in flight are in the interface document, sections Registers and
Transfers. The slave answers every transfer with OKAY, and HREADYOUT comes
from a register.

Supply
------

VDD and VSS enter on the M9 straps. The block's drop was planned and checked
for bump pads of 16 um on a 40 um pitch for each rail, the VSS array offset
by half a pitch in x and y and the arrays centred on the die. On this die
that gives 55 VDD and 60 VSS pads; a pad feeds every M9 strap of its net
that it covers. If your bumps stand otherwise, the drop below no longer
holds.

The specification allows 2.5% of static drop for both levels together,
shared as 1.7% for the top and 0.8% for the tile, with 1.5 mW for each bank.
The project's own check (``scripts/ir_drop.tcl``, at TT and 0.7 V) reads, at
the activity of the testbench's full-load run:

.. list-table::
   :header-rows: 1

   * - Level
     - Power in the check
     - VDD
     - VSS
     - Limit
   * - resampler_tile
     - 39.15 mW
     - 0.711%
     - 0.669%
     - 0.8%
   * - resampler, with the tiles and banks
     - 491.77 mW (cells 118.59, banks 40 x 1.5, tiles 8 x 39.15)
     - 1.444%
     - 1.742%
     - 1.7%
   * - Both levels
     -
     - 2.154%
     - 2.411%
     - 2.5%

These figures are from ``make ir-drop-workload`` on run L2 and repeat those
of *Own checks on the routed levels*. The top misses its share on VSS by
0.04 points. The sign-off command reads 6.57% on VDD at u_tile0's supply pin
and 4.38% on VSS at g_bank[39], because it adds 1.5 mW to each bank's 7.2 mW
from the bank's Liberty (review finding DR26). Both misses are listed as
open. At the timer's default activity, in place of the testbench's, the own
check reads 4.03% and 4.15% for both levels.

Port budgets and timing views
-----------------------------

Every budget is taken from the core_clk or ahb_hclk edge at the block's
mean register arrival (see Clocks), with a BUFx2_ASAP7_75t_R driving each
input and 2 fF on each output. Every least delay is 0: the block's outputs
do not change before the edge at its mean arrival, and its inputs may change
right after that edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional budget
   * - adc_xi, adc_xq, adc_yi, adc_yq, adc_valid
     - core_clk
     - input arrives at most 370 ps after the edge
   * - timing_correction
     - core_clk
     - input at most 333 ps
   * - eq_ready
     - core_clk
     - input at most 296 ps
   * - eq_data, eq_valid, eq_overflow
     - core_clk
     - output needed 296 ps before the next edge
   * - ahb_* inputs and outputs
     - ahb_hclk
     - 1,250 ps each way
   * - core_rst_n
     - core_clk
     - half the period, and at most 740.7 ps to its synchronizer
   * - scan_in, scan_out
     - core_clk for chains 0 to 15, ahb_hclk for chain 16
     - half the period of the chain's clock
   * - scan_en, test_mode
     -
     - held at 0 in functional mode, at 1 in scan shift

In scan shift both clocks run at 100 MHz and every port has half the period.

Time the ports with the block's constraints, ``constraints/resampler.sdc``,
in its two modes (``mode`` set to ``func`` or ``shift``), at the slow corner
(SS, 0.63 V, 100 C) for setup and the fast corner for hold, with 5% on-chip
variation and the specification's uncertainties. Use the top's final
netlist and extracted SPEF, and either the tile's timing views of each
corner (``resampler_tile_slow.lib``, ``resampler_tile_fast.lib``), as the
flow and the sign-off command do, or the tile's netlist and SPEF in each
copy, as ``make flat-timing`` does. One SPEF of each level serves both
corners. The banks' Liberty has a typical corner only, so the constraints
derate the banks by 10%, and every bank path is an estimate. On run L2 the
sign-off command read +15.6 ps of setup and +0.9 ps of hold over every mode
and corner (run record *Top sign-off, second pass*), and flat timing
+8.2 ps of setup at the slow corner and +2.8 ps of hold at the fast corner.

Scan
----

Every flop is a scan flop except the 14 flops of the reset and handshake
synchronizers. Every clock gate (1,056 in the top and 240 in each tile)
takes test_mode on its test enable, so test_mode high opens every gate,
the tiles' root gates among them.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Path
     - Flops
   * - 0 to 15
     - core_clk
     - scan_in[k] into chain k mod 2 of u_tile(k div 2) (1,725 flops), then
       a slice of the top's registers to scan_out[k]
     - 2,701 to 2,708
   * - 16
     - ahb_hclk
     - the fabric side's registers
     - 87

To shift, hold scan_en and test_mode high and clock both clocks at up to
100 MHz. Capture with test_mode high and scan_en low is not timed as a mode
of its own. The order of every chain is in ``scan_chains.txt`` of each
level's build folder. The top's list names, for each chain, its ports, its
length and the tile chain that it continues, and then its own flops from
scan_in to scan_out. The project's shift simulation
(``scripts/scan_shift.py``, ``make tile-scan-shift`` and
``make top-scan-shift``) holds both resets asserted and every other
functional input at 0, and shifts a pattern through every chain. It passed
17 of 17 chains on the layout of commit c27f970 and has not been run on L2;
the tile's 2 chains pass on the current layout.

Power and latency
-----------------

Standard-cell power at TT and 25 C on the routed netlists of run L2, from
the run record *Power ratios on the routed netlists*:

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells
     - Banks (estimate)
     - Ratio to full load
     - Limit
   * - Full, 40 lanes at 36 GBd
     - 439.24 mW
     - 297.17 mW
     -
     -
   * - Partial, 30 of 40 lanes at 27 GBd
     - 343.53 mW
     - 297.50 mW
     - 78.21%
     - 82%
   * - Idle, adc_valid low
     - 4.05 mW
     - 5.16 mW
     - 0.92%
     - 14%

The sign-off command's own reading of the top is 765.5 mW. Bank figures come
from the Liberty of a stand-in macro and will change with the real one.

The latency from an ADC word to the first equalizer word that holds its
samples is 16 or 17 core_clk cycles without stalls (limit 22), in the
testbench's full-load run on the RTL that ``make power-ratios`` made on
commit 25a1d79. The latency run record of 2026-12-24 gives the measurement
in full.

Open items
----------

The block is not signed off. These misses stand in the pending list of the
sign-off configuration:

.. list-table::
   :header-rows: 1

   * - Item
     - State on run L2
   * - Static drop, top
     - own check 1.742% on VSS against 1.7%; sign-off 6.57% VDD and 4.38%
       VSS with its bank power (DR26)
   * - Top utilization
     - planned at 50% against the specification's 62%, since at 62%
       detailed routing did not converge
   * - Equivalence of the top's final netlist
     - no answer from the equivalence checker within its time limit;
       sign-off's own equivalence check passes
   * - Top scan shift simulation
     - passed on commit c27f970, not run on L2
   * - Global routing overflow
     - 35 tracks against the layer reserves; detailed routing is clean
