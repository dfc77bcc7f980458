Top sign-off
============

The routed top of commit 9f53be9 (0 router violations, 0 unrouted nets,
GDS merged with the tile's and with empty bank cells) was run through
``signoff run signoff/resampler.toml`` in full, every mode at the slow,
typical and fast corners. The tile's PASS on the same GDS
(``runs/2026-12-23-tile-signoff.rst``) let the levels check pass. The run
took 37 minutes and ended::

  SIGNOFF FAIL resampler (not signed off): 23 passed; failed: structure, ir,
  drc, slack, electrical, exceptions, record; not applicable: frozen,
  antenna, rebuilt, faults

Passed: lock, placement, size, design, bench, grid, macros, coverage,
crossings, equiv, parasitics, corners, gatesim, rtl, power, routing,
mutants, lvs, clocks, constrained, sdc, levels, goals.

The failing items:

.. list-table::
   :header-rows: 1

   * - Check
     - Item and figure
     - Cause, and what was done
   * - slack
     - setup -367.1 ps (func, slow; 663 endpoints), hold -144.0 ps (slow) and
       -159.6 ps (fast), output setup -94.7 ps on scan_out[9] (func)
     - the phase accumulator's per-tile copies and the feeders are split by
       the crowded west band; late gated branches of the feeders. Open.
   * - slack
     - setup -4.37 ns in shift mode, core_rst_n into its synchronizer
     - the one-period bound met the 5 ns shift port budget; the bound now
       applies in functional mode only (the layout is unchanged)
   * - electrical
     - 548 pins over the 0.32 ns slew limit, worst 0.739 ns at
       u_tile3/result[37]
     - the tiles' result buffers are sized for 3 fF. Open.
   * - ir
     - 13.0% on VDD, 9.3% on VSS, against 1.7%
     - 789 mW on 0.097 mm2. Open.
   * - drc
     - V6.S.1-2-3 26,966, M6.W.2 443, M7.W.2 27, all in the supply grid
     - the grid's M5 to M8 via stacks have no cut pitch, and their pads
       exceed the maximum widths. Open.
   * - structure
     - ahb_hresp constant; ahb_hrdata[23] listed but not constant
     - the allow list now names ahb_hresp and drops bit 23
   * - exceptions
     - the hold false path on core_rst_n had no comment right above it
     - each of the two exceptions now has its own comment
   * - record
     - no row for resampler in runs/signoff.csv
     - the second run writes it (``--record``)

Figures of the run: 61,212 cells at synthesis, die 97,320 um2, core
95,895 um2, cell area 14,170 um2, wire length 1,039,100 um, power 789.3 mW,
78,410 timed endpoints, 8 exceptions covering 200 endpoints.

Second run
----------

The same layout (the constraint change moved only comments and the shift
mode, and make rebuilt the GDS byte for byte), with the allow list and the
exception comments mended and the layout's misses under sign-off keys in
``signoff/pending``, ran again with ``--record`` on commit abb055b::

  SIGNOFF OPEN resampler (not signed off): 25 passed; open: ir, drc, slack,
  electrical; not applicable: frozen, antenna, rebuilt, faults, record

Structure and exceptions pass, shift-mode setup passes with the reset bound
in functional mode only, and the run wrote the top's rows of
``runs/signoff.csv``. The open items are those of the table above, with the
same figures.
