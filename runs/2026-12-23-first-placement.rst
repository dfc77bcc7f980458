First placement at L = 5
========================

Both levels were synthesized, floorplanned, given their grid, swapped to scan
flops and placed with the flow of this repository at LANES_PER_TILE = 5.

The tile met the clock after placement with +13.7 ps of setup slack (31,750
cells, 14.2% SLVT, 68.0% utilization at the floorplan).

The top missed by 272.5 ps. Every failing path was in the phase
accumulator, for example::

  Startpoint: u_phase.delta[10]$_DFFE_PP_
  Endpoint: u_phase.position_valid[25]$_DFFE_PP_
  ... ten repeaters of fan-out, about 290 ps, then a four-operand add
  -272.53   slack (VIOLATED)

  Startpoint: u_phase.threshold[9]$_DFFE_PP_
  Endpoint: u_phase.phase[3]$_DFFE_PP_
  ... seven repeaters, 200 ps of wire, then compare and select
  -266.09   slack (VIOLATED)

The accumulator (40 lane adders built from the step excess, and the
thresholds of the phase loop) is large, and placement spread it over the
height of the 28.6 um west band, so both its lane positions and the loop
itself paid for long wires.

The lane positions were then taken off the loop's cycle: the loop registers a
copy of the phase and the lane multiples, and the positions follow one edge
later, with one more register stage for the window samples. Latency grew from
16 to 17 edges (limit 22). The synthesis estimate improved from 89 ps short to
49 ps short, but the placed top still missed by 289.5 ps, now on the
multiples::

  Startpoint: u_phase.delta[8]$_DFFE_PP_
  Endpoint: u_phase.multiple[1051]$_DFFE_PP_
  -289.49   slack (VIOLATED)

The cause is the same: the step excess fans out to 40 multiples spread over
the band. The next fixes are a compact region for the accumulator in the
west band, registered copies of the step excess beside groups of lanes, and
a cheaper threshold calculation for the loop. The top's outline is also
tight: port buffers and repair grow its cells by 25 to 30%, so the bands fill
to 80% and more after placement (a 50% outline on the L = 4 netlist cut TNS
from -30,445 to -6,626 ps, but the requirements fix the starting
utilization at 62%).

Not run: clock trees, routing, hold, power and the full sign-off.
