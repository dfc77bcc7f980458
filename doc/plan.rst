PASTORALE-TRS resampler specification
=====================================

The resampler is the receive timing resampler of a 100G coherent DSP. It takes
the four 8-bit tributaries of the ADC interface (XI, XQ, YI, YQ), 40 samples of
each per core clock, and resamples them to 1.5 samples per symbol for DP-QPSK
at 27 to 36 GBd. A phase accumulator places the output phases of each input
word. Each output phase runs in its own lane, which interpolates every
tributary with a cubic Lagrange Farrow filter. A rotator writes the variable
number of results at the write pointer of a banked elastic FIFO, and the FIFO
sends words of 40 samples to the equalizer. Configuration and status use
AHB-Lite on the fabric clock.

The ports, registers and the outcome of every collision are given in the
interface specification (the PASTORALE-TRS interface document). This document gives the
function, the sizes, the pipeline, the floorplan and the clocking. The
reference model in ``model/`` implements every rule below bit for bit.

Sizes
-----

The package parameter ``LANES_PER_TILE`` (L) sets every width. It is 5, the
value whose tile came nearest the planned 35,000 cells at the first synthesis
(the sizing record in ``runs/``). The plan's figures at L = 4 (32 samples, 32
banks, 28.8 GBd) scale as the table shows, and the partial load of 24 of 32
lanes becomes 30 of 40 lanes at the same largest step of 4/3.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - At L = 5
   * - Tiles
     - 8
     - 8
   * - Samples per clock, lanes, FIFO banks (S)
     - 8 L
     - 40
   * - Output word
     - 40 S bits
     - 1,600 bits
   * - FIFO rows
     - 32
     - 32
   * - FIFO capacity
     - 32 S samples
     - 1,280 samples
   * - Tile window (W)
     - ceil((L - 1) s_max) + 4
     - 10 samples
   * - Lane offset in the window
     - 0 to W - 4
     - 0 to 6
   * - Top symbol rate
     - 28.8 L / 4 GBd
     - 36 GBd

Here s_max = 4/3 + 32767 x 2^-24 is the largest step. The window starts
that feeder t must offer are i = L t to min(S - 1, ceil((L t + 1) s_max) - 1):

.. list-table::
   :header-rows: 1

   * - L
     - W
     - Starts for tiles 0 to 7
   * - 2
     - 6
     - 2, 3, 3, 4, 5, 5, 4, 2
   * - 3
     - 7
     - 2, 3, 4, 5, 6, 7, 6, 3
   * - 4
     - 9
     - 2, 3, 5, 6, 7, 9, 8, 4
   * - 5
     - 10
     - 2, 4, 5, 7, 9, 10, 10, 5

The model prints this table (``python3 model/trs_model.py --starts``).

Measured size
~~~~~~~~~~~~~

The requirements estimate 35,000 placed cells for each tile and 30,000 for
the top, about 310,000 in all, at L = 4. At L = 5 the build of commit
d3dcde6 (run L2) has these standard cells, without macros, fill and taps
(``make cell-groups``):

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesis
     - Placed
     - Routed
   * - Tile, each
     - 35,000
     - 28,571
     - 31,701
     - 35,183
   * - Top
     - 30,000
     - 61,084
     - 82,278
     - 100,064
   * - All, top and 8 tiles
     - 310,000
     - 289,652
     - 335,886
     - 381,528

The tile comes in 9% under its estimate when placed, and its routed cells
include 2,054 hold buffers and a tree of 360 clock buffers. The top is twice
its estimate at synthesis and 2.7 times it when placed, which sets the total
8% over. Its cells go to the groups below. A register counts with its
module, a clock gate with the registers it drives, logic with the nearest
register that it feeds, and a buffer in front of a tile, a bank or an output
port with the register that drives it.

.. list-table::
   :header-rows: 1

   * - Top group (modules)
     - Synthesis
     - Placed
     - Routed
     - Of which hold buffers
   * - ADC port registers (u_adc_input)
     - 1,412
     - 2,806
     - 10,402
     - 7,537
   * - Sample history (u_history)
     - 5,504
     - 5,897
     - 7,162
     - 1,115
   * - Phase accumulator (u_phase)
     - 15,039
     - 18,581
     - 18,953
     - 637
   * - Feeders and tile clock gates (g_feeder, u_tile_clock)
     - 15,286
     - 19,279
     - 19,742
     - 808
   * - Rotator and FIFO write side (u_rotator, u_write_control)
     - 16,669
     - 23,560
     - 25,425
     - 1,947
   * - FIFO banks' tie cells and their buffers (g_bank)
     - 0
     - 2,080
     - 2,080
     - 0
   * - FIFO read side and output register (u_read_output)
     - 6,669
     - 9,183
     - 13,857
     - 4,694
   * - Registers, handshakes and reset copies (u_control and the top's own
       registers)
     - 505
     - 641
     - 794
     - 146
   * - Port buffers, tie cells, tile scan outputs before the stitch
     - 0
     - 251
     - 50
     - 1
   * - Clock tree buffers
     - 0
     - 0
     - 1,599
     - 0
   * - Top
     - 61,084
     - 82,278
     - 100,064
     - 16,885

Of the four things that the requirements place at the top, the phase
accumulator, the feeders and the rotator each hold about half the top's
estimate at synthesis. At L = 4 the top had already synthesized to 41,544
cells (run record *Trial synthesis and sizing*). Layout adds about 39,000
cells, of which 16,885 are hold buffers, 7,537 of them in front of the ADC
port registers, whose port paths keep 15 ps more hold than the others
(review finding DR27).

Number formats
--------------

An input sample is 8-bit two's complement. An output sample is 10-bit two's
complement with an LSB of one quarter of the input LSB. A sample of the
internal word is 32 bits, {YQ, YI, XQ, XI}, with XI in bits 7 to 0. An output
sample is 40 bits, {YQ, YI, XQ, XI}, with XI in bits 9 to 0.

Phase accumulator
-----------------

Steps and phases are fixed-point numbers in units of 2^-24 input samples.

1. The nominal step is 2^24 + f, where f is the STEP register (at most
   0x555555).
2. The step of an accepted word w is s_w = max(2^24, 2^24 + f + c), where c is
   the ``timing_correction`` (signed 16 bits) that arrived with the previous
   accepted word. For the first word accepted after a core reset or after the
   block is enabled, c = 0. The value of f is the one that the core holds in
   the cycle after the previous accepted word arrived (for the first word, in
   the cycle in which it arrives).
3. The phase phi (25 bits, below the previous word's step) starts at 0 after
   a core reset. The
   positions of word w are p_k = phi + k s_w for k = 0 to S. They are 30-bit
   unsigned numbers.
4. Lane k (0 to S - 1) is valid when p_k < S x 2^24. The valid lanes are
   always 0 to n - 1, with n from floor(S x 2^24 / s_max) to S (29 to 40 at
   L = 5, 23 to 32 at L = 4).
5. The next phase is phi' = p_n - S x 2^24.
6. Lane k takes the integer position i_k = the integer part of p_k (bits 29 to 24)
   and the interval mu_k = bits 23 to 18 of p_k (6 bits, truncated).

Only accepted words advance the phase, the step and the sample history. A word
is accepted when adc_valid is high, the core is out of reset, the first
register load after reset has completed, and CONTROL.enable is set.

Windows
-------

Lane k of word w interpolates between x[i_k] and x[i_k + 1] from the taps
x[i_k - 1], x[i_k], x[i_k + 1] and x[i_k + 2]. The sample index e runs over
the extended word: e = -1 is sample S - 1 of the previous accepted word, e = 0
to S - 1 are the samples of w, and e = S and S + 1 are samples 0 and 1 of the
next accepted word. Word w is therefore processed when the next accepted word
arrives. After a core reset, the previous word's sample is 0, so its register
is reset (a four-state simulation would otherwise carry X into lane 0, whose
weight on it is 0).

Tile t serves lanes L t to L t + L - 1. Its window is the W samples
x[b], ..., x[b + W - 1] with b = i_{Lt} - 1. Samples past e = S + 1 read as 0;
they reach only invalid lanes. Lane j of the tile takes its taps at offset
o_j = i_{Lt+j} - i_{Lt} in the window, that is window samples o_j to o_j + 3.
A tile with no valid lane takes no window, and its feeder register holds.
The data registers of a lane hold in every cycle in which its data is not
valid, so the taps, the interval and the operands of its three Horner
multipliers do not toggle in an idle or partly loaded lane.

Farrow interpolator
-------------------

Each tributary of each lane computes, with a, b, c, d the taps x[i - 1], x[i],
x[i + 1], x[i + 2] as signed integers and m the 6-bit interval:

.. list-table::
   :header-rows: 1

   * - Step
     - Value (exact integer arithmetic, floor division)
     - Width
   * - Third difference
     - d3 = (d - a) + 3 (b - c)
     - 11 bits
   * - Sub-filter c3
     - c3 = floor(d3 x 2731 / 64)
     - 17 bits
   * - Sub-filter c2
     - c2 = (a + c - 2 b) x 128
     - 18 bits
   * - Sub-filter c1
     - c1 = (c - a) x 128 - c3
     - 18 bits
   * - Sub-filter c0
     - c0 = b x 256
     - 16 bits
   * - Horner step 1
     - h2 = c2 + floor(c3 x m / 64)
     - 18 bits
   * - Horner step 2
     - h1 = c1 + floor(h2 x m / 64)
     - 19 bits
   * - Horner step 3
     - h0 = c0 + floor(h1 x m / 64)
     - 20 bits
   * - Round half up
     - r = floor((h0 + 32) / 64)
     - 15 bits
   * - Saturate
     - y = min(511, max(-512, r))
     - 10 bits

The sub-filters c0 to c3 carry 8 fractional bits. They are the Lagrange
coefficients c1 = x1 - x0/2 - x-1/3 - x2/6, c2 = (x-1 + x1)/2 - x0 and
c3 = (x2 - x-1)/6 + (x0 - x1)/2, with 1/6 taken as 2731/16384. Every floor of
a negative number rounds toward minus infinity (an arithmetic right shift of
the exact product). The widths hold every value that 8-bit taps can give, so
the result does not depend on them. The error against exact cubic Lagrange
interpolation is below 0.05 input LSB before rounding.

Compaction and FIFO
-------------------

The FIFO holds 32 rows of S samples in S banks. Bank b holds lane position b
of every row. The write pointer is a row (0 to 31), a lane (0 to S - 1) and a
wrap bit. The read pointer is a row and a wrap bit.

1. Results of word w are taken in lane order. If n does not exceed the free
   space, 32 S minus the samples written and not yet read (counted before any
   read in the same cycle), lane j is written to bank (lane + j) mod S, at the
   pointer's row if lane + j < S and at the next row otherwise. The pointer
   then advances by n.
2. Otherwise the word is dropped whole: no sample of it is written, the
   sticky overflow flag is set, the overflow count increments (it saturates
   at 0xFFFF), and eq_overflow is high for one cycle.
3. A row is complete when the write pointer has passed it. Complete rows are
   sent in order, sample j of the word from bank j, as eq_data. A word on
   eq_data is held until eq_ready is high at a rising edge of core_clk.
4. A row counts as read when it leaves the banks. The three stages behind
   them (the banks' read register, the read data register and the output
   register) hold three more rows, so with eq_ready low the block holds 35
   rows before the first word is dropped.

Each bank is one fakeregfile_32x46 macro (32 words of 46 bits, one write and
one read port) behind the wrapper ``fifo_bank_ram``. Bits 39 to 0 of a word
hold a sample, and bits 45 to 40 are written as 0 with their write mask off.
The project's simulation model of the macro behaves as follows, and every RTL
and netlist simulation uses it:

- At a rising edge of wclk with wen_in high, the bits of word waddr_in whose
  wmask_in bit is 1 take wdata_in. The other bits keep their value.
- At a rising edge of rclk with ren_in high, rdata_out takes word raddr_in as
  it was before any write at the same edge. With ren_in low it holds.

Pipeline
--------

Each cycle ends with the rising edge of core_clk that captures its stage. The
count starts at the edge (E0) that samples word w at the ADC ports.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - E0
     - ADC port registers take w and its correction
   * - E1
     - phase loop registers phi', and a copy of phi and s_w of w is taken
       beside each feeder group; history takes w; step and thresholds for
       w + 1
   * - E2
     - each group's position register takes phi + k s_w for its lanes; window stage takes the
       window samples of w (needs w + 1 in the port registers, so one edge
       later for each cycle that w + 1 is late)
   * - E3
     - window multiplexer into the feeder registers
   * - E4
     - tile: tap select
   * - E5
     - tile: sub-filters
   * - E6 to E8
     - tile: Horner steps 1 to 3
   * - E9
     - tile: round and saturate (tile output register); FIFO write decision
   * - E10, E11
     - rotator stages
   * - E12
     - bank write
   * - E13
     - bank read of a complete row
   * - E14
     - read data register
   * - E15
     - output register: eq_valid high with the row
   * - E16
     - the equalizer takes the row

With consecutive accepted words and eq_ready high, the first word that holds
samples of w is taken at E16, or at E17 when only the samples of w + 1 complete
that row. The bench figure latency_cycles counts these edges (limit 22).

Floorplan
---------

The top is a 2:1 outline with three vertical regions. Data flows from west to
east, and lane positions run from north to south in every region.

.. list-table::
   :header-rows: 1

   * - Region
     - Width at L = 5
     - Contents
   * - West band
     - 49.2 um
     - ADC pins and port registers in sample order, sample history, phase
       accumulator, feeder t beside tile t, registers and AHB block with the
       south pins at its south end
   * - Tile column
     - 308.1 um
     - u_tile0 (north) to u_tile7 (south) in R0, inputs west and results
       east, plain channels of 5.13 um and a 10.53 um clock channel between
       u_tile3 and u_tile4
   * - East band
     - 81.9 um
     - rotator strip (21.8 um), the bank block of eight rows of five banks
       (50.4 um, row r beside tile r), read side (9.7 um) and equalizer pins

The tiles stand at whole multiples of the 5.4 um strap pitch, so that every
tile's M6 supply pins lie under the top's M8 straps. Each bank has a 2 um
keep-out, and the keep-outs of a bank row abut, because a gap between them
would only hold rows too narrow for the registers that the banks need. The
tiles keep 2 um at their west and east edges, where their pins are, and two
rows (0.54 um) above and below, so that each plain channel holds 15 rows.

The outline follows from the utilizations. The tile core is sized so that the
tile's scan netlist fills 68% of it, which gives a die of 308.1 x 21.87 um. The
top die (440.6 x 220.3 um) is sized so that the top's scan netlist fills 50%
of what the tile column, the banks with their keep-outs and the channels
leave (20,774 um2). This misses the 62% of the requirements: the top's cells
grow by about 40% through repair, clock trees and hold buffers, and at 62%
global routing overflowed (see the review table, DR20). The band widths
divide the area left by the cell area of each band's logic. The tile column
then moves to the nearest place in phase with the top's M5 straps: the M7
straps over the tiles stand 0.675 um from the nearest M5 strap, which keeps
the M5 straps' via stacks clear of the tracks that leave the tiles' east
pins. The banks keep the place that the split gives them.

The clock channel's rows are cut back to the bands and the channel is
blocked, so that it carries only the trunk and the few nets from west to
east. Soft placement blockages keep the middle of the plain channels free of
cells and leave 80 um open at their west ends, beside the tiles' inputs, and
30 um at their east ends, beside the results. The west ends take the feeders
and the phase accumulator's copies that the west band cannot hold beside
their tiles. Full channels drew a fifth of the top's cells into strings
across the column, whose wires overflowed global routing.

Before the clock trees are built, placement times the tiles' clock pins
250 ps ahead of the registers (the tile's tree budget) and the banks' pins
80 ps ahead, as the trees will deliver them.

Supply
~~~~~~

The top's supply grid has M1 and M2 rails along the rows, M5 straps of each
net every 2.7 um (three more east of the banks), and M8 and M9 straps of
1.7 um, each net every 5.4 um and VDD and VSS 2.7 um apart, the widest that
keeps the 1 um spacing of wide metal. Every tile M6 supply pin lies under an
M8 strap of its net, and M7 straps of 0.544 um, each net every 5.4 um, over
each tile join the two. The supply enters on M9 at bump pads of 16 um, 40 um
apart for each rail (DR12). The pads of both rails share the columns, VSS
offset by 20 um in y, so each column has a pad every 20 um. Over the bank
block one more column of both rails stands halfway between the two regular
columns that flank it (DR41), so that the pads there stand on a 20 by
20 um grid. The integration notes give the pad centres.

The static drop limit of 2.5% (17.5 mV at the typical 0.7 V) is shared as
1.7% for the top and 0.8% for the tile. The requirements' estimate of
1.5 mW per SRAM macro puts the 40 banks at 86 mA. Sign-off counts each
bank at its Liberty power instead, 7.2 mW at the workload, or 10.3 mA, so
that the bank block draws about 0.41 A of the top's 1.0 A from a tenth of
its area. The grid is designed to that figure, with a margin of at least
1.5 mV (0.2%) on each rail at the banks' pins.

The drop analysis takes a bank's current in at the middle of each of its
eleven M4 pin stripes of each net, and the stripes are 0.096 um high
(0.487 ohm a square), so each bank has a grid of its own inside its keep-out:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps over each bank
     - Reason
   * - M5
     - VDD 0.6 um on the bank's centre line and 0.312 um 1.44 um to each
       side, VSS 0.312 um 0.72 um and 2.16 um from the centre line
     - the centre strap's V4 arrays (10 cuts) stand on the VDD stripes'
       middles; the VSS stripes' current crosses 0.56 um of M4 (DR40)
   * - M6
     - 0.544 um under each M8 strap of its net
     - spreads each M8 crossing's current across the bank
   * - M7
     - 0.544 um over the three VDD straps and the two outer VSS straps
     - V7 arrays of 147 cuts to each M8 strap of the net

Where straps of one net cross, via arrays of 28 to 147 cuts join them, in
place of release 1.0's stacks of six cuts from each M5 strap to M8. At
10.3 mA, release 1.0's bank grid alone took 9.6 mV, and the spread from pads
40 um apart along M8 and M9 to the middle bank column took 13.3 mV (run
record "Bank supply at the banks' Liberty power"). The spread around a pad grows with
its current, and the ten VDD pads that flank the bank block have the
banks' 0.41 A to feed besides their share of the rest, about 41 mA each
against a mean of 18 mA, so the pad columns over the bank block stand at
half the pitch.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (func)
     - Period (shift)
     - Uncertainty setup, hold
   * - core_clk
     - core_clk
     - 740.7 ps
     - 10 ns
     - 22 ps, 8 ps
   * - ahb_hclk
     - ahb_hclk
     - 2.5 ns
     - 10 ns
     - 75 ps, 8 ps

The two clocks are asynchronous. The modes are func (scan_en = 0,
test_mode = 0) and shift (scan_en = 1, test_mode = 1).

core_rst_n is asynchronous at its pin in both directions. It enters a
two-flop synchronizer on core_clk, and every core register, clock-gate enable
and output gate uses the synchronizer's output, so that no core output changes
except at a core_clk edge. ahb_hresetn may be asserted at any time and is
released synchronously to ahb_hclk, as AHB-Lite allows. Only the AHB data
phase and one register of the pin, fabric_running, sample the pin: the data
phase so that the first transfer after the release is taken, and
fabric_running for everything that a transfer to the core depends on. Both
handshakes' fabric halves, the CONTROL and STEP registers, the send request
and the core's copy of the reset follow fabric_running, one ahb_hclk edge
after the pin, so that a fall of the pin near an edge reaches all of them at
the same edge and no word crosses torn (``make reset-pin-check`` holds the
netlist to this). Each reset also reaches the other domain through a two-flop
synchronizer, and each half of each handshake is held in reset while either
reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Reason
   * - core_rst_n
     - 16 core_clk cycles, and 4 ahb_hclk cycles plus 5 core_clk cycles
       (13.7 ns, or 18.5 core cycles, at the nominal periods)
     - synchronizer (2 to 3 cycles), one reset edge for every gated register,
       the core reset's copy in the fabric domain (2 to 3 ahb_hclk cycles),
       and the register request that the copy clears, seen by the core
       before it leaves reset (one ahb_hclk cycle, then 2 to 3 core_clk
       cycles)
   * - ahb_hresetn
     - 4 ahb_hclk cycles and 8 core_clk cycles
     - the fabric reset's register and its copy in the core domain (one
       ahb_hclk edge, then 2 to 3 core cycles) clear the core half of both
       handshakes, and the cleared acknowledge returns (2 to 3 ahb_hclk
       cycles)

Registers that control the datapath (valids, pointers, phase, counters) are
reset synchronously. Datapath registers have no reset. The synchronized reset
is ORed into every clock-gate enable, so gated registers see edges during
reset. The tiles with their feeders, and the east band (FIFO write and read
sides and the equalizer port gating), take registered copies of the
synchronized reset, one edge later. The reset's minimum length covers that
edge, and the copies keep the reset net inside each region.

Power
-----

The requirements set two ratios of standard-cell power at TT, 25 C: idle
(input valid low) at most 14% of full load, and 24 of 32 lanes at most 82%,
with at least 95% of the flops behind clock gates. At five lanes a tile these
are 30 of 40 lanes at the largest step. Full load is the testbench's workload
at step 1.0. Standard-cell power is the design's total less the banks, plus
the clock ports' nets.

At full load every clock gate is open, so the clock network's own cells
count in full. Release 1.1 spent 79.7 mW of 431.8 mW in the timer's clock
group, and 43.3 mW in the leaf buffers that the tree builder put behind the
clock gates: one leaf buffer behind each gate that drives a group of 13 to 15
registers, 951 of the top's 1,056 gates and 215 of each tile's 240, all but
one of them BUFx12f (run record *Power recovery at full load*). The clock
structure is therefore:

* The trees are built from the clock ports to every gate, as before. A gate
  whose registers lie within 40 um of it (half the perimeter of the box round
  gate and registers) and number at most 20 then drives them itself: it is
  made ICGx4 (within 20 um) or ICGx5, of its own threshold voltage, and the
  leaf buffer behind it goes. ICGx4 and ICGx5 have the clock-pin load of
  ICGx2, so the tree above the gate stays as it was built. The trees are not
  built again after the edit: the registers of a changed gate arrive earlier
  by what the gate's new delay on their load saves on the old gate and leaf
  buffer, which the runs measured at up to about 10 ps, and the clock slew
  at them is not checked by the edit itself. Both are checked afterwards:
  sign-off's clock check holds every register's clock slew within 60 ps at
  TT, and flat timing across both levels holds the skew within 120 ps and
  every register within 60 ps of its target, in both modes.
  In release 1.2 this holds for 179 of the tile's 240 gates and for 815 of
  the top's 1,056.
* In the top, each leaf buffer that remains is the smallest of BUFx4, BUFx6f
  and BUFx8 that keeps its registers' clock slew within 45 ps at the slow
  corner on the placement estimate; where none does, it keeps the size that
  the builder gave it. The tile keeps the builder's sizes: there the smaller
  buffers cost more hold and setup cells than they saved.
* The ADC sample and timing-correction ports (1,296 of them) pass through two
  HB4xp67 delay cells (LVT), the equalizer outputs through one. Their port
  budgets count from the mean clock arrival with a least delay of 0, and
  sign-off's clock check holds their registers' arrivals close to that mean
  (20 ps of port skew in release 1.1), so every one of them needs about the
  same hold: with one delay
  cell, hold repair put three or four buffers behind each. A second delay
  cell gives that hold for a fraction of their power. The setup of these
  paths is checked by sign-off at the slow corner with both cells.

The top's synthesis, floorplan, grid, scan swap, placement and stitch time
the tile by a fixed planning view, the tile's routed slow view of release 1.1
(``flow/resampler/tile_plan_slow.lib``, committed with its origin), so that a
new tile layout leaves the top's netlist and placement as they are. The tile's
abstract is read as built, so a tile of another outline or pin placement
still moves the top's floorplan with it. The trees, hold and setup rounds,
routing, sign-off and flat timing read the tile's views as built, so that a
difference between the planning view and the built tile at the boundary is
repaired after the trees and judged at sign-off; the planning view is
replaced when the tile's ports, outline or clock budget change.

At idle the tiles' clocks stop at their gates in the top (u_tile_clock, one
gate at each tile's clock pin) and the history, FIFO write and read regions'
clocks at their region gates; what keeps running at idle is the trees above
those gates.

Release 1.2 draws 408.5 mW of standard-cell power at full load, 5.4% below
release 1.1, with idle and partial-load ratios of 1.0% and 78.3%, and the
shares of gated flops and SLVT cells that the run record *Release 1.2* gives.

Test
----

Every flop except the reset and handshake synchronizers is a scan flop. The
chains are stitched by location inside each level and each clock domain.
Every clock gate takes test_mode on its test-enable pin.

The top has 17 chains: 16 on core_clk, each through one chain of a tile
and then through a slice of the top's registers, and one on ahb_hclk. The
scan pins stand on the south edge. Each scan output stands below the last
register of its chain, and each chain ends at the south end of its slice,
since in func mode the scan ports are timed at half the period like every
other port.
