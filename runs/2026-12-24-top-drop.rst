Top static drop
===============

Sign-off judged the top's static drop at 6.57% on VDD at u_tile0's supply pin
and 4.38% on VSS at g_bank[39], against the top's share of 1.7%, on the
layout of commit d3dcde6 (run L2). With the locked limits as they now stand,
where each bank counts at its own Liberty power (about 7.2 mW at the
workload) and no longer at that plus 1.5 mW, a sign-off run of the ir check
alone on the same layout (``signoff run signoff/resampler.toml --only ir``)
read 6.57% on VDD and 3.69% on VSS. The two figures have different causes.

Drop at the tiles' supply pins
------------------------------

The drop solver joins each supply pin shape of a macro at one node at the
shape's centre. The tile's abstract had four M6 pins of 305 um for each net,
so each tile's 54 mA entered the top's grid at the middle of those straps.
In sign-off's run the pin node of u_tile0 read 654.0 mV (46 mV of drop),
while the top's own cells beside the tile read 696.7 to 699.4 mV, and its
current file carried 8.7 mA through the single M6 segment on either side of
each pin's centre, into the nearest two M7 straps. The layout spreads the
same current over 57 M7 straps along each pin.

The tile's abstract now cuts each M6 supply pin into pieces one strap pitch
long (5.4 um), each holding one of the top's M7 straps of its net. The
pieces abut, so the pins still cover all of the strap metal, and the tile's
own database keeps whole pins for its own drop. A copy of the drop analysis
in the open router, with the same layout, banks at 7.2 mW and tiles at
38 mW, read 43.5 mV at the tile pin nodes with whole pins and 1.1 mV with the
pieces. Sign-off's run on the layout with the pieces read 1.2 mV at
u_tile0's pin node.

Drop at the banks
-----------------

The 40 banks draw about 287 mW at their Liberty power in the east band, each
6.08 by 16.8 um, about 70 W/mm2 over a bank. For the worst bank (g_bank[37]
or g_bank[39], in the south bank row), the grid has four M5 straps of each
net over the bank, 44 V4 arrays of two cuts onto its eleven M4 stripes of
each net, twelve M5 to M8 via stacks of six cuts each, and three M8 to M9
arrays of 15 by 15 cuts for VDD (VSS three as well).

The bump pattern left the east band fed from one side on VSS. The pads of 16
um on a 40 um pitch for each rail stood with VSS offset by half a pitch in x
and y, and on a die 440 um wide the last VSS column stood at x = 400 um, 32
um from the east edge. Sign-off's current file carried 6.5 to 7.4 mA along
each M8 VSS strap westward at x = 409 to 413 um. The VSS pads now stand in
the VDD pads' columns, offset by half a pitch in y only, so that both rails
have a column about 12 um from the east and west edges; the integration
notes give the pattern. The open router's copy of the analysis read 4.24% on
VSS with this pattern against 6.56% before, with VDD unchanged.

A trial with each net's bank straps every 0.72 um in place of 1.44 um cut the
drop at a bank by about a fifth in the same copy of the analysis (grid only,
banks at 7.2 mW: 3.30% to 2.64% on VDD), but its global routing timed the
rotator's stages 200 ps short. That run also had a tile outline of 76 rows,
which later proved to be the cause of the rotator's miss, so the bank straps
were not tried again at 0.72 um on the final floorplan.

Rows between the outer bank rows and the core edge
--------------------------------------------------

On the smaller die (439.56 um), the own drop check read 63 mV (9.0%) on VSS
at the read side's cells above the north bank row. The bank grid ends at the
banks' halos and no M8 VSS strap crosses those rows, so their VSS rails ran
about 25 um on M2 to the bands beside. The eight rows there (five above, three
below) are cut, and the cells move into the bands.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Sign-off VDD
     - Sign-off VSS
     - Own check, workload activity, top VDD and VSS
   * - L2
     - commit d3dcde6, banks at 7.2 + 1.5 mW
     - 6.57% at u_tile0's pin
     - 4.38% at g_bank[39]
     - 1.444%, 1.742%
   * - ir alone on L2
     - commit d3dcde6, banks at 7.2 mW
     - 6.57% at u_tile0's pin
     - 3.69% at g_bank[39]
     - not run
   * - R6
     - pin pieces, VSS pads in the VDD columns, M5 straps every 2.7 um
     - 3.27% at g_bank[37] (tile pins 1.2 mV, worst cell 9.6 mV, 1.37%)
     - 2.27% at g_bank[37] (worst cell 9.3 mV, 1.33%)
     - 0.764%, 0.903% (tile 0.679%, 0.656%; both levels 1.443%, 1.559%)

Run R6 was a working build on the way to the closing layout; its DRC found
V7 spacing faults where the denser M5 straps' via stacks met the tiles' M7
straps, so the closing layout keeps the M5 straps at 5.4 um. The closing
run (commit 0a530d4) reads 3.28% on VDD and 2.27% on VSS, both at
g_bank[37]'s pin node, 1.2 mV at the tiles' pins, and 1.60% and 1.83% at its
worst standard cells: 38 cells between the bank columns at x 399 um, y 81.5
um stand over 1.7% on VSS, in the banks' current.

On the layout of run R6, only the banks' own pin nodes stood above 1.7%: the
worst standard cell reads 1.37% on VDD and 1.33% on VSS, with each bank drawing
its Liberty power of 7.2 mW. The specification's drop estimate takes 1.5 mW
for each SRAM macro. The own check at that power passed on R6 (0.903% on
VSS), whose M5 straps stood every 2.7 um for each net, but misses in the
closing run (1.876% on VSS at the rotator's cells, x 378 um), whose M5 straps
stand 5.4 um apart again because the denser straps' via stacks met the
tiles' M7 straps. Straps every 2.7 um placed clear of the tiles' M7 straps
are the next step.

M5 straps every 2.7 um, clear of the tiles' M7 straps
------------------------------------------------------

The faults of run R6 stood where an M5 strap's via stack to M8 met the end of
a tile's M7 strap in a channel: the M5 straps were centred 1.38 um past a
multiple of 1.35 um from the die's west edge, and the tiles' M7 straps, every
2.7 um, are centred 0.272 um past a multiple of 2.7 um, so every other M5
strap sat on one (x = 54.0 and 59.4 um among them). The core's M5 straps now
keep each net every 2.7 um, centred 0.947 um past a multiple of 1.35 um, 0.675
um from the centre of the nearest tile M7 strap; the strip east of the banks
keeps its doubled straps between them. Run M27 (this grid, on the hold round
of the closing layout) passed sign-off's DRC, and its own check at the
workload's activity and 1.5 mW per bank read 0.807% on VDD and 0.997% on VSS
at the top, 1.485% and 1.653% for both levels, all within their shares.

With the banks at 7.2 mW each (``IR_BANK_MW=7.2``, a diagnosis that the
check never passes), the same own check on the same layout reads 3.423% on
VDD and 3.274% on VSS, with its worst nodes at g_bank[2]'s and g_bank[37]'s
pins, beside sign-off's 3.28% and 2.27% at g_bank[37]. So, with the grid as
it now stands, the banks' power alone takes the top over its share: at the
specification's 1.5 mW per macro the top reads under 1% on both nets.

Run M27 missed setup in sign-off by 12.1 ps (u_adc_input.port_correction[11]
to u_phase.threshold[286] at the slow corner): the hold rounds, at the fast
corner alone, had put 34 ps of buffers on that register's data pin, which a
short path from step_part[286] shares with the long one. The hold rounds of
the top now run with the slow corner loaded as well, so that they keep the
setup slack they see (run M28: setup +16.4 ps, hold +5.0 ps in sign-off). Run
M28's sign-off then read 0.393 ns of slew at two clock gates' test enables
on one held test-control net that routing had taken over 252 um of wire; the
hold round now also makes a held test-control buffer BUFx12f where its loads
come within 10% of the limit after routing (run M30). A first fix, run M29,
made BUFx12f at the stitch stage every held buffer whose loads spanned more
than 60 um (41 buffers); the placement that followed differed enough that
the top's tree came out 25 ps shorter to the tiles, global routing read
-69.3 ps and detailed routing left four violations, so the fix went to the
routed database instead, where it sized one buffer (rebuffer4803) and left
the rest of the layout as it was.

What was not checked
--------------------

The open router's copy of the analysis models feed points as single points
and reads about 1.8 times sign-off's drop on the same layout; it served to
compare grid changes, not to judge them. No run moved bump pads over the
band beyond the 40 um pitch of the integration notes.
