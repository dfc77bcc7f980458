PASTORALE-TRS interface
=======================

This document gives what you see at the resampler's ports and registers. The
function behind them is in the specification (the PASTORALE-TRS resampler specification). Widths are given
at LANES_PER_TILE = 5 (S = 40 samples per clock).

Ports of ``resampler``
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     -
     - core clock, 1.35 GHz
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - adc_xi, adc_xq, adc_yi, adc_yq
     - in
     - 320 each
     - core_clk
     - sample s in bits 8 s + 7 to 8 s, two's complement
   * - adc_valid
     - in
     - 1
     - core_clk
     - the four tributaries hold a word
   * - timing_correction
     - in
     - 16
     - core_clk
     - signed step correction in units of 2^-24 samples, taken with each
       valid word
   * - eq_data
     - out
     - 1,600
     - core_clk
     - sample j in bits 40 j + 39 to 40 j, as {YQ, YI, XQ, XI}, 10 bits each
   * - eq_valid
     - out
     - 1
     - core_clk
     - eq_data holds a word
   * - eq_ready
     - in
     - 1
     - core_clk
     - the equalizer takes the word at this edge
   * - eq_overflow
     - out
     - 1
     - core_clk
     - high for one cycle for each dropped input word
   * - ahb_hclk
     - in
     - 1
     -
     - fabric clock, 400 MHz
   * - ahb_hresetn
     - in
     - 1
     - ahb_hclk
     - fabric reset, active low, asserted at any time and released
       synchronously
   * - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite,
       ahb_hsize[2:0], ahb_hburst[2:0], ahb_hprot[3:0], ahb_hwdata[31:0],
       ahb_hready
     - in
     -
     - ahb_hclk
     - AHB-Lite slave inputs
   * - ahb_hrdata[31:0], ahb_hreadyout, ahb_hresp
     - out
     -
     - ahb_hclk
     - AHB-Lite slave outputs
   * - scan_en, test_mode
     - in
     - 1 each
     -
     - scan shift enable, test mode (clock gates open)
   * - scan_in, scan_out
     - in, out
     - 17 each
     -
     - scan chains 0 to 15 in the core domain, 16 in the fabric domain

Transfers
---------

An ADC word is taken at a rising edge of core_clk with adc_valid high. It is
accepted only when the core is out of reset, its first register load has
completed (STATUS.ready) and CONTROL.enable is set. Other words are ignored,
and do not count anywhere.

A word on eq_data is taken at a rising edge of core_clk with eq_valid and
eq_ready both high. Once eq_valid is high, eq_valid and eq_data hold until
the word is taken. eq_ready may fall and rise in any cycle, and no word is
lost or repeated.

The output words carry the results in order, S to a word. The stream does not
depend on gaps in adc_valid or on eq_ready, except for dropped input words.

Registers
---------

The registers are 32 bits wide and are reached by AHB-Lite word transfers
(HSIZE = 2). Writes of other sizes are ignored. Reads of any size return the
whole register. Bits that no field names read as 0. Addresses that are not
listed read as 0 and ignore writes. HRESP is always OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x54525331
     - identification ("TRS1")
   * - 0x004
     - CONTROL
     - RW
     - 0x00000001
     - bit 0 enable; bit 1 clear_overflow (write 1 to clear the overflow
       flag and count, reads 0)
   * - 0x008
     - STEP
     - RW
     - 0x00000000
     - bits 23 to 0 f, the nominal step is 1 + f x 2^-24; bits 31 to 24 of
       a write are ignored, and a value above 0x555555 stores 0x555555
   * - 0x00C
     - STATUS
     - RO
     - 0x00000000
     - bit 0 ready (the core has loaded the registers since its last reset);
       bit 1 busy (a register transfer to the core is in flight, the load
       after a reset included); bit 2 overflow (sticky)
   * - 0x010
     - OVERFLOW_COUNT
     - RO
     - 0x00000000
     - bits 15 to 0, dropped input words, saturating at 0xFFFF

CONTROL and STEP are the core registers. Their values reach the core domain
through a request and acknowledge handshake. The core loads both from a
holding register that no reset clears, which the fabric side reloads only
while the handshake is idle.

- A write to a core register completes with HREADYOUT high when no transfer
  is in flight. Otherwise HREADYOUT is low until the previous transfer has
  been acknowledged. The write then completes, and a new transfer starts.
  HREADYOUT is low only in the data phase of a word write to CONTROL or STEP
  that waits. Every other transfer completes at once.
- Reads never wait. A read returns the register as written, so a read right
  after a write returns the new value, even before the core has loaded it.
- When a read finds ready set and busy clear, the core holds every value
  written before that read from the next core_clk edge on.
- A write while the core is in reset completes at once and takes effect when
  the core leaves reset.
- The core loads every core register after it leaves reset, and after a
  fabric reset alone it loads the reset values. Until the first load after a
  core reset, the core ignores adc_valid and holds eq_valid low. The first
  load completes at most 24 core_clk cycles after core_rst_n rises, at the
  nominal clock periods. When both resets are asserted, the bound counts from
  the later rise.
- The core takes a new STEP or CONTROL value between two accepted words, at
  most 24 core_clk cycles after the write completes at the nominal clock
  periods. Each word's step is computed wholly from the old value or wholly
  from the new one. A load that leaves CONTROL.enable at 1 is not a new
  enable.
- After a fabric reset alone, the core loads the reset values at most 24
  core_clk cycles after ahb_hresetn rises. STATUS.ready reads 0 from the
  reset until that load has been acknowledged.
- clear_overflow clears the flag and the count when the core loads that
  transfer. A word dropped in the same cycle is counted after the clear.

The overflow flag and count return to the fabric domain through a second
handshake of the same kind. STATUS and OVERFLOW_COUNT show the last values
received. A dropped word that finds the status handshake idle shows in both
from the fifth ahb_hclk edge after the core_clk edge that raises
eq_overflow: a read whose address phase ends at that edge or later returns
it. One that finds the handshake busy shows at most 8 core_clk cycles plus
12 ahb_hclk cycles after that edge.

At other clock periods, each bound of 24 core_clk cycles is 10 core_clk
cycles plus 4 ahb_hclk cycles, and the status bound for an idle handshake is
one core_clk cycle plus 4 ahb_hclk cycles.

Enable
------

Clearing CONTROL.enable stops the core accepting ADC words. Nothing else
stops or is cleared: words already accepted finish, the phase, the step
multiples, the sample history, the word that waits for its successor, the
partial FIFO row and the complete rows are kept, and complete rows still go
out to the equalizer. A word offered on eq_data stays valid until it is
taken. When enable is set again, the first accepted word takes the step from
STEP with a correction of 0, and completes the waiting word's window. The
output stream is then the same as if the words offered while disabled had
never been offered, except that the first word after the enable uses a
correction of 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - core_rst_n low
     - two or three core_clk edges later the core is in reset: accepted and
       waiting words, the FIFO contents and pointers, the phase and the
       overflow flag and count are lost. eq_valid and eq_overflow are low from
       the next edge on (three or four edges after core_rst_n falls). The
       fabric side shows STATUS.ready = 0, busy = 0, overflow = 0 and an
       overflow count of 0 once its copy of the reset arrives. Register
       values are kept.
   * - ahb_hresetn low
     - the registers take their reset values, HREADYOUT is high and transfers
       are ignored. The core keeps running with the values it holds, and
       loads the reset values after the reset ends.
   * - both
     - as both rows above.

A reset of either domain during a register or status transfer leaves the
receiving side with the complete old or complete new value, never a mix. After
the reset, the transfer is repeated with the sender's current values.

Ports and reset
---------------

While core_rst_n is low, adc_valid is ignored after two or three core_clk
edges, and eq_valid and eq_overflow are low after three or four. From the first ahb_hclk edge
that samples ahb_hresetn low, HREADYOUT is high and transfers are ignored.
HREADYOUT comes from registers only, because the AHB budgets of 1.25 ns at
the input and at the output leave no time for a path from pin to pin. The first AHB transfer after
ahb_hresetn rises is taken. The first ADC word that the core takes after a
core reset is the first one with adc_valid high after STATUS.ready rises in
the core domain.
