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

Figures are from the closing layout of release 1.2, built from commit
0b78438, and are read
from its final DEF, the hand-off abstracts and the runs named in each
section. Figures of an earlier layout say so. The hand-off views are
committed in ``handoff/``: for each level a LEF abstract, Liberty views at
the slow, typical and fast corners, and constraints for each mode
(``handoff/resampler/`` and ``handoff/resampler_tile/``). ``make handoff``
builds them with the GDS, netlists and SPEF and lists every file with its
commit in ``build/handoff/manifest.tsv``, and ``make handoff-check`` times
the top's ports through its slow view against the routed top and reads the
abstract and every timing view into a parent.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Object
     - Size
     - Where
   * - ``resampler`` die
     - 439.560 x 219.780 um (2:1)
     - core 1.080 um inside each edge
   * - ``resampler_tile``, 8 copies
     - 307.476 x 21.870 um
     - R0, x 49.572 um, u_tile0 to u_tile7 from north to south at y 196.032,
       169.152, 142.080, 115.008, 82.752, 55.680, 28.608 and 1.728 um
   * - fakeregfile_32x46, 40 copies
     - 6.080 x 16.800 um
     - R0, five columns at x 380.538, 390.636, 400.734, 410.832 and
       420.930 um, eight rows at y 198.480, 171.456, 144.480, 117.456,
       85.056, 58.080, 31.056 and 4.080 um (row r beside u_tile r, banks
       5r to 5r + 4 from west to east)

The top is planned at 51% (``TOP_UTILIZATION``), and the tile's outline is
kept at the size that it has for a top of 50%
(``TILE_OUTLINE_TOP_UTILIZATION``), 77 rows. The plain channels between the
tiles are 5.0 to 5.2 um tall, and the clock channel between u_tile3 and
u_tile4 is 10.4 um. The banks keep 2 um on every side, and the rows between
the outer bank rows and the core edge are cut across the bank block
(x 378.486 to 429.030 um, below y 22.95 um and above y 196.29 um), so that no
cell stands where the supply reaches its rails only through long M2 runs.

Everything inside the die belongs to the block. You need no halo round it
for the block's own sake: its pins stand on the die edge and its cells keep
1.080 um from it.

Pins
----

Every signal pin is a single shape on the die edge, 84 by 24 nm on M4,
69 by 32 nm on M6 or 24 by 84 nm on M5, as in the final DEF and
``handoff/resampler/resampler.lef`` (1,282 pins west, 1,603 east, 148 south).
Sample s of a word (0 to 39) has its pins in slice s of the core's height,
counted from y 218.700 um down, each slice 5.4405 um tall.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span along the edge
     - Layers
   * - West
     - adc_xi, adc_xq, adc_yi, adc_yq (1,280 pins, the 32 bits of sample s
       in slice s)
     - y 5.6 to 214.1 um
     - M4 and M6
   * - West
     - core_clk, adc_valid
     - y 108.944 and 108.924 um
     - M6, M4
   * - East
     - eq_data (1,600 pins, the 40 bits of sample j in slice j)
     - y 2.7 to 215.0 um
     - M4 and M6
   * - East
     - eq_ready, eq_valid, eq_overflow
     - y 108.944, 108.972 and 108.924 um
     - M6, M4, M4
   * - South
     - AHB-Lite (ahb_*), timing_correction, core_rst_n, test_mode, scan_en,
       scan_in[16:0]
     - x 1.1 to 49.6 um, below the west band
     - M5
   * - South
     - scan_out[16:0], each below the last register of its chain
     - x 1.9 to 430.0 um
     - M5

ahb_hclk stands at x 13.932 um and core_rst_n at x 30.876 um. The DEF has
no supply pins. The abstract gives VDD and VSS as the straps of the mesh,
81 of each net on M9 and 40 VDD and 39 VSS on M8 (see Supply).

Layers and blockages
--------------------

The block's signals and clocks use M1 to M7, its tiles M1 to M6 inside their
outlines. M8 and M9 carry the supply mesh over the whole die: straps 1.7 um
wide every 2.7 um, VDD and VSS in turn (each net every 5.4 um), M8 running east to west and M9 north
to south. No routing layer up to M9 is left free over the block, so route
nothing of your own across it. The layers above M9 are yours, and the bump
pads that feed the mesh stand there (see Supply).

Inside the block, a hard placement blockage covers the clock channel between
u_tile3 and u_tile4 (x 47.572 to 359.048 um, y 104.490 to 115.020 um), and
soft blockages keep the middle of the other channels free (x 129.572 to
327.048 um). They matter only to a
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
     - Limit
   * - Mean arrival at the registers of both levels (the target)
     - 388.2
     -
   * - Top registers (15,689 pins)
     - 366.6 to 414.2
     -
   * - Tile registers (27,600 pins)
     - 377.0 to 412.5
     -
   * - Tile clock pins
     - 189.1 to 196.9
     -
   * - Banks (80 clock pins), ahead of the target
     - 75.6 earlier (300.9 to 328.4)
     - about 80 planned
   * - Skew across both levels
     - 47.6
     - 120
   * - Largest insertion
     - 446.0
     - 650

These are the figures of ``make flat-timing`` (``scripts/flat_timing.tcl``)
at the slow corner in functional mode in the closing run of release 1.2
(``runs/2026-12-25-release-1.2.rst``), which also gives the fast corner and
scan shift. No register is off the target. Arrivals are midway between the
early and late values. ahb_hclk reached its registers after 69 to 88 ps at
the slow corner in the clock-tree stage of run L2 (commit d3dcde6) and has
not been read on the closing layout.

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
     - 16 core_clk cycles, and 4 ahb_hclk cycles plus 5 core_clk cycles
       (13.7 ns, or 18.5 core cycles, at the nominal periods)
   * - ahb_hresetn
     - asserted at any time, released synchronously to ahb_hclk
     - 4 ahb_hclk cycles and 8 core_clk cycles

Both clocks must run while either reset is asserted, because each reset
reaches the other domain through a two-flop synchronizer and its length is
counted in cycles of both clocks. Either clock may stop outside reset. While
core_clk is stopped, a word write to CONTROL or STEP that meets a transfer
in flight waits until core_clk runs again. The specification sets no order
between them: either may be asserted alone, in mid-traffic, or both
together. The testbench asserts each at its minimum length, alone and
together, and releases core_rst_n at a random phase; its run with both
resets asserts ahb_hresetn first and releases it first. core_rst_n's length
covers the register request that its copy in the fabric domain clears, which
the core must see fall before it leaves reset. What each reset clears, and
when the ports ignore transfers, is in the interface document, sections
Resets and Ports and reset. After core_rst_n rises, the core loads its
registers within 24 core_clk cycles and ignores adc_valid until then
(STATUS.ready).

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

VDD and VSS enter on the M9 straps. The block's drop is checked for bump
pads of 16 um on a 40 um pitch for each rail, the VSS pads in the VDD pads'
columns and offset by half a pitch in y only, and the array centred on the
die, so that both rails have a column 12 um from the east and the west edge.
Over the bank block the columns stand 20 um apart: one more column of both
rails stands halfway between the two regular columns that flank the banks.
Every column holds a pad every 20 um, the rails in turn, so over the bank
block the pads stand on a 20 by 20 um grid. The pad centres, from the die's
lower left corner:

.. list-table::
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
     - Pads over M9 straps
   * - VDD
     - 19.78 + 40 i (i = 0 to 10), and 399.78
     - 29.89 + 40 j (j = 0 to 4)
     - 60
   * - VSS
     - 19.78 + 40 i (i = 0 to 10), and 399.78
     - 9.89 + 40 j (j = 0 to 5)
     - 72

The feed points (``signoff/resampler_feed.toml``) are written by
``scripts/ir_drop.tcl`` from the routed layout. If your bumps stand
otherwise, the drop figures no longer hold.

What the parent must provide: the block has no supply layer above M9. Its
M9 straps must be fed at the pad centres above, by the package's bumps
there or by the parent's own grid above M9 joined to the block's M9 straps
at those places, each feed 16 um wide, with VDD and VSS held at their
nominal voltage there. Over the bank block this is a feed of each rail every
20 um in both directions, twice as dense as over the rest of the die. The
block's drop figures hold for those feeds only. A parent that can give the
regular 40 um array alone over the bank block should weigh these figures,
all at the banks' pins:

.. list-table::
   :header-rows: 1

   * - Feed over the bank block
     - Banks at their Liberty power (7.2 mW each)
     - Banks at the specification's 1.5 mW each
   * - Regular 40 um array
     - 2.17% on VDD, 1.82% on VSS (sign-off's check, run S1 of
       ``runs/2026-12-25-bank-supply.rst``, tiles at no power)
     - 0.493% on VDD, 0.390% on VSS (the project's check at the workload,
       release 1.1's layout, ``runs/2026-12-25-power-recovery.rst``)
   * - Columns 20 um apart (the block as delivered)
     - 1.46% on VDD, 1.40% on VSS (sign-off's check, closing run of release
       1.2)
     - 0.349% on VDD, 0.311% on VSS (the project's check, closing run of
       release 1.2)

The top's share of the static drop is 1.7%. With the regular array the banks
meet it only if the SRAMs that replace them draw about the specification's
1.5 mW.

The extra column is there because of the banks' power. At their Liberty
power (7.2 mW each at the workload) the 40 banks draw about 0.41 A of the
top's 1.0 A from a tenth of its area, and with pads 40 um apart the spread
along the M8 and M9 straps to the middle bank column took 13.3 mV of the
22.9 mV drop at g_bank[37] (``runs/2026-12-25-bank-supply.rst``). The ten
VDD pads of the two columns that flank the banks had about 41 mA each of the
banks' current to feed, against a mean of 18 mA over the die's 55 VDD pads. A grid
inside the bank block alone brought the banks to 2.17% on VDD against the
top's share of 1.7%.

Each bank has a grid of its own inside its keep-out: a 0.6 um VDD strap on
M5 along the bank's centre line and two more 1.44 um to each side, four VSS
straps of 0.312 um between them, M6 straps of 0.544 um under each M8 strap,
and M7 straps of 0.544 um over the VDD straps and the two outer VSS straps.
Every crossing of one net has a via array of 28 to 147 cuts.

The tile abstract's M6 supply pins are cut into pieces one strap pitch
(5.4 um) long, each holding one of the top's M7 straps of its net, so that
the drop analysis of the top feeds each tile along its whole width. The
tile's own database keeps whole pins.

The specification allows 2.5% of static drop for both levels together,
shared as 1.7% for the top and 0.8% for the tile, with 1.5 mW for each bank.
The sign-off command counts each bank at its Liberty power instead, and the
top's grid is designed to that figure.
With the bank grid and the extra column, sign-off's drop check reads 1.46%
on VDD and 1.40% on VSS, both at the banks' own pin nodes, in the closing
run of release 1.2 (``runs/2026-12-25-release-1.2.rst``). The project's own
check at the workload's activity, with each bank at the specification's
1.5 mW, reads 0.905% on VDD and 0.880% on VSS at the top, 0.621% and
0.682% in the tile, and 1.526% and 1.562% for both levels.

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
     - half the period of the chain's clock, without the setup of scan_in into the
       tiles (see below)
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
derate the banks by 10%, and every bank path is an estimate.

In functional mode the constraints drop the setup of the paths from the
scan_in ports into the tiles' scan inputs (``constraints/resampler.sdc``).
Those inputs reach only the scan inputs of scan flops whose enable is the
held-low scan_en, which ``make scan-input-proof`` shows on both final
netlists. Their hold stays timed, and scan shift times them at its own
period. Flat timing, where the tiles' pins are hierarchical, drops the same paths
through them. The sign-off command's timing figures and the flat timing of
the closing layout are in the release record.

Scan
----

Every flop is a scan flop except the 14 flops of the reset and handshake
synchronizers. Every clock gate (1,056 in the top and 240 in each tile)
takes test_mode on its test enable, so test_mode high opens every gate,
the tiles' root gates among them. Since release 1.2 the netlists hold clock
gates of three sizes, ICGx2, ICGx4 and ICGx5, of one function: a gate whose
registers stand close by drives them without a buffer between
(``flow/gate_leaves.tcl``).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Path
   * - 0 to 15
     - core_clk
     - scan_in[k] into chain k mod 2 of u_tile(k div 2), then a slice of
       the top's registers to scan_out[k]
   * - 16
     - ahb_hclk
     - the fabric side's registers

To shift, hold scan_en and test_mode high and clock both clocks at up to
100 MHz. Capture with test_mode high and scan_en low is not timed as a mode
of its own. The order of every chain is in ``scan_chains.txt`` of each
level's build folder. The top's list names, for each chain, its ports, its
length and the tile chain that it continues, and then its own flops from
scan_in to scan_out. The project's shift simulation
(``scripts/scan_shift.py``, ``make tile-scan-shift`` and
``make top-scan-shift``) holds both resets asserted and every other
functional input at 0, and shifts a pattern through every chain. Its results on
the closing layout are in the closing run record.

Power and latency
-----------------

Standard-cell power at TT and 25 C on the routed netlists of the closing
run of release 1.2 (commit 0b78438), from ``make power-ratios`` in that run; the run record
*Power ratios on the routed netlists* describes the method, on an earlier
layout, and *Power recovery at full load* breaks the full load down by cell
class (``make power-classes``):

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells
     - Banks (estimate)
     - Ratio to full load
     - Limit
   * - Full, 40 lanes at 36 GBd
     - 408.54 mW (release 1.1: 431.78 mW)
     - 297.32 mW
     -
     -
   * - Partial, 30 of 40 lanes at 27 GBd
     - 319.95 mW
     - 297.61 mW
     - 78.32%
     - 82%
   * - Idle, adc_valid low
     - 4.17 mW
     - 5.16 mW
     - 1.02%
     - 14%

The sign-off command's own reading of the closing layout's top is 675.0 mW. Bank figures come
from the Liberty of a stand-in macro and will change with the real one.

The latency from an ADC word to the first equalizer word that holds its
samples is 16 or 17 core_clk cycles without stalls (limit 22), in the
testbench's full-load run on the RTL that ``make power-ratios`` made on
commit 25a1d79. The run record *Latency from the ADC port to the equalizer*
gives the measurement in full (16 to 17 cycles at three steps, commit
643451e).

Open items
----------

Release 1.2 is signed off by the sign-off command at both levels. The
project's own misses stand with their figures in
``signoff/pending``, which is revised as the closing run is recorded, and
the README gives the state of each target.
