Top placement after the position change
=======================================

The placed top of the first L = 5 placement missed setup by 289 ps, on the
phase accumulator: the step register fed 39 lane multiples whose adders and
registers the placer spread over the 28.6 um west band and along the plain
channels between the tiles. These runs took the top from that netlist to the
one of this commit. All are top placements at the slow corner with ideal
clocks, 8 threads, func mode; each reads the tile's timing view as it stood
(placed views up to run 9, routed views from run 10 on). Runs 7 and 11
were dropped: a fence that the placer treated as exclusive stopped detailed
placement, and a clock latency on the tile pins counted the tile's tree
twice.

RTL change
----------

The lane positions are now formed beside each feeder group from a copy of the
phase and the step, the part S - k f of each loop threshold is registered from
the step, and the tiles with their feeders and the east band take registered
copies of the synchronized reset. The worst path moved from the multiples
(-289 ps) to the loop itself::

  u_phase.threshold[72] -> u_phase.phase[3]   -222.0 ps
  9 logic levels, 14 repeaters: the loop cells stood along the channels
  between the tiles, up to x = 364 um

Floorplan experiments
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - What the paths showed
   * - 2
     - positions per group, step parts, reset copies
     - -222
     - loop cells spread along the channels between the tiles
   * - 3
     - every row of the tile column cut
     - -1188
     - west band 94% full after repair, phase and feeder registers pushed
       into the east band
   * - 4
     - rows between the banks counted as east band room
     - -2177
     - rotator strip of 6.3 um, rotator spread into the bank block
   * - 5
     - those rows given to the read side first, density 0.80
     - -542
     - feeder registers 300 um from their tile pins
   * - 6
     - 30 um row aprons beside the bands
     - -1281
     - position registers in the east band
   * - 8
     - bank halos abutted, west band 41.3 um
     - -970
     - spill almost gone, position registers still east
   * - 9
     - register spreading off, tile gates reset by tile
     - -1444
     - west band clean, write control pulled into the west band
   * - 10
     - stray registers returned to their bands, routed tile views
     - -608
     - tile results to the rotator
   * - 12
     - column fully cut, stray registers returned
     - -734
     - rotator gates legalized into the west band
   * - 13
     - new cells moved out of the column after each repair
     - -1434
     - rotator gate clusters placed west by global placement
   * - 14
     - run 2's floorplan with the clock channel's rows cut, register
       spreading off, routed tile views
     - -243.6
     - phase logic in the west band (below)
   * - 15
     - run 14 with the bank halos abutted, west band 37.8 um
     - **-179.4**
     - tile scan outputs to the top's scan ports, then tile results to the
       rotator (-92 ps)

Cutting the rows of the whole column removes the overflow room that the west
band had used in the channels, and every way of handing that room back
(aprons, wider band, anchored registers) let some cluster of one band settle
in the other, because a cell that lands over a tile is legalized to the
nearest row. Run 14 keeps the plain channels' rows, cuts only the clock
channel's (whose rows had no taps), and turns off the placer's register
spreading, which had carried west band registers along long late paths.

Run 14
------

The worst endpoints by start and end (count, worst slack)::

     71  -243.6  u_phase.group_delta -> u_phase.position_mu
    244  -190.8  u_adc_input.port_correction -> u_phase.threshold
    230  -189.0  u_control.u_register_receiver.data -> u_phase.step_part
     19  -188.6  u_phase.phase -> u_phase.phase
      2  -181.9  u_tile1/scan_out -> scan_out
    129  -141.0  u_tile7/result -> u_rotator.fine_lane

The tile scan outputs reach the top's scan ports directly until the top's
chains are stitched behind them. The rest is the phase accumulator and its
inputs, which still spread beyond the west band's width. Run 14 has 91,883
cells, 75.4% of the core with taps and macros, 61.7% at the floorplan as the
specification defines it. The floorplan check passes.

Run 15
------

Abutting the banks' halos within each bank row takes the 2 um slivers of rows
between them, which no register could use, and gives the west band 37.8 um.
The phase accumulator then fits the band and its paths pass within 77 ps::

      2  -179.4  u_tile3/scan_out -> scan_out
     36   -91.9  u_tile6/result -> u_rotator.fine_lane
     94   -90.4  u_tile7/result -> u_rotator.fine_lane
     22   -76.8  u_phase.delta -> u_phase.group_delta
     28   -73.2  u_phase.group_delta -> u_phase.position_index
     20   -69.6  u_phase.phase -> u_phase.group_phase

TNS is -11,261 ps over 89,139 cells. The worst paths run from each tile's
scan output straight to the top's scan port, which the top's own chains take
over once they are stitched behind the tiles' chains.

Still open: the top's placed slack misses the -37 ps goal by 142 ps, by
55 ps without the scan outputs. The tile results of u_tile6 and u_tile7 reach
the rotator's fine stage over the south end of the east band, and the step
copies beside the feeders wait on the phase loop's registers.

Top scan chains
---------------

The stitch stage after run 15 puts the top's 15,720 scan flops on sixteen
core_clk chains behind the tiles' chains (977 or 978 flops each) and one
ahb_hclk chain of 87 flops, and writes the chain list. Setup then reads
-166.1 ps, now on chain ends far from their scan output ports::

     12  -166.1  u_adc_input.port_sample -> scan_out
     25  -152.4  u_phase.delta -> u_phase.group_delta
      1  -132.7  u_tile0/scan_out -> u_adc_input.port_sample
      1  -122.3  u_control.u_core_registers.overflow_count -> scan_out

No shift simulation has run through the top's chains yet, since the shift
script does not yet join the tiles' chain lists to the top's.

Runs 16 and 17
--------------

Setup repair may now swap LVT cells for their SLVT twins (run 16), since the
top used 8.4% SLVT against the 32% that the specification allows. Placement
then reads -124.9 ps (TNS -2,419 ps, SLVT 11.2%), all of the worst on the
tiles' scan outputs, and -78.2 ps after the stitch, on the lane valids::

      9   -78.2  u_phase.group_delta -> u_phase.position_valid

A lane is valid exactly when its index is below the word's count, which the
loop already forms, so each feeder group now takes a copy of the count with
the phase and the step, and the valids come from a compare of six bits in
place of the sign of a 31-bit sum (run 17). After the stitch::

      1   -95.0  u_adc_input.port_sample -> scan_out
     37   -63.9  u_tile0/result -> u_rotator.fine_lane
     20   -57.4  u_tile7/result -> u_rotator.fine_lane
      3   -50.2  u_phase.group_phase -> u_phase.position_mu

Run 17 places at -115.5 ps (TNS -2,540 ps) and stitches at -95.0 ps (TNS
-1,850 ps). The worst functional path is -63.9 ps, 27 ps short of the goal;
the rest are chain ends far from their scan output ports and the tiles'
results into the rotator's fine stage. The twelve testbench runs and the
four-state run pass on the changed RTL.
