Bank supply at the banks' Liberty power
=======================================

Release 1.0's top ended SIGNOFF OPEN on the static drop alone: sign-off
counts each bank at its Liberty power, 7.2 mW at the workload (10.3 mA at
0.7 V), and read 3.28% on VDD and 2.27% on VSS at g_bank[37]'s own pin
nodes, against the top's share of 1.7%. These runs redesign the bank
block's supply on release 1.0's frozen RTL and floorplan. The tile is
unchanged.

Where the drop was
------------------

Run S0 is release 1.0's top, rebuilt from the main line before this work,
with ``signoff run signoff/resampler.toml --only ir`` into a folder of its
own. Sign-off takes a hardened block's power from that block's own
sign-off run, and the build folders of S0 to S2 held none of the tile, so
these three runs counted the tiles at no power: the top's power read about
400 mW in place of 700. The banks' nodes hardly see the tiles' current,
which enters through the tile column: S0 read 22.93 mV at g_bank[37] on
VDD against 22.94 mV in release 1.0's sign-off with the tiles at 37.3 mW
each, and 15.92 mV on VSS in both. The closing run counts the tiles.
``make ir-split IR_SPLIT_RUN=FOLDER`` gives the table below.
``scripts/ir_split.py`` reads sign-off's current and voltage files and the
supply shapes of the same database (``scripts/supply_shapes.tcl``). The
drop solver joins each M4 pin stripe of a bank at one node in the middle of
the stripe and ties a bank's stripe nodes together, so the bank's own grid
carries that bank's current alone, and each kind of segment's share of the
drop is its I^2 R summed over the bank and divided by the bank's current.
The rest, from the pads to the M8 nodes above the bank, runs through the
mesh that every load shares, and the script does not split it further.

.. list-table:: Release 1.0's drop at two banks by segment, in mV (run S0)
   :header-rows: 1

   * - Segment
     - g_bank[37] VDD
     - g_bank[37] VSS
     - g_bank[2] VDD
     - g_bank[2] VSS
   * - M4 pin stripes, to each stripe's node
     - 2.37
     - 2.47
     - 2.42
     - 2.24
   * - V4 arrays (2 cuts)
     - 1.48
     - 1.66
     - 1.52
     - 1.51
   * - M5 straps (0.12 um)
     - 1.55
     - 1.40
     - 1.49
     - 1.16
   * - V5, V6 and V7 of the stacks to M8 (6 cuts each)
     - 4.20
     - 4.19
     - 4.10
     - 3.20
   * - The bank's own grid
     - 9.61
     - 9.71
     - 9.54
     - 8.10
   * - Pads to the M8 nodes above the bank
     - 13.32
     - 6.21
     - 11.52
     - 5.13
   * - Drop at the bank's node
     - 22.93
     - 15.92
     - 21.06
     - 13.24

g_bank[37] is in the south bank row and g_bank[2] in the north row, both
in the middle column, x = 400.7 to 406.8 um. The V7 share rests on the
array's cut count, while the solver splits each stack's V7 into two
segments, so it is good to a few tenths of a millivolt.

The two parts have different causes. Inside the bank, the current of each
stripe crossed 0.38 um and 1.06 um of 0.096 um M4 to the two nearest V4
arrays of its net, two cuts each, and then ran along 0.12 um M5 to stacks
of six cuts per level. Outside it, the middle bank column stands 12 to
16 um from the pad columns at x = 372 to 388 and 412 to 428 um, and VDD's
nearest pad rows are 17 um from the outer bank rows. At the banks' power
the bank block draws about 0.41 A of the top's 1.0 A from a tenth of its
area, and the spread from each pad along M8 and M9, which hold the most
metal that their 1 um wide-metal spacing allows, held 13.3 mV of
g_bank[37]'s VDD drop. A grid inside the bank block could therefore bring
the bank's own 9.6 mV down, but not the spread, which alone stood at 1.9%.

Run S1: a grid of M5, M6 and M7 straps over each bank
-----------------------------------------------------

Each bank's grid now has a 0.6 um VDD strap on M5 on the bank's centre
line, where the solver takes each stripe's current in, two VDD straps of
0.312 um 1.44 um to each side, and four VSS straps of 0.312 um 0.72 um and
2.16 um from the centre line. M6 straps of 0.544 um lie under each M8 strap
of their net, and M7 straps of 0.544 um stand over the three VDD straps and
the two outer VSS straps. The crossings of one net have V4 arrays of 5 and
10 cuts, V5 arrays of 28 and 49, V6 arrays of 49 and V7 arrays of 147
(commit 655d6c3).

The new grid gave a new draw from placement on, and the top routed clean:
setup +11.3 ps and hold +1.8 ps in the flow after the hold round
(release 1.0: +22.4 and +1.5), global routing without overflow, no router
violation. Sign-off's drop check, with release 1.0's feed points:

::

    S0  VDD 3.28% (22.93 mV) at g_bank[37]   VSS 2.27% (15.92 mV) at g_bank[37]
    S1  VDD 2.17% (15.20 mV) at g_bank[37]   VSS 1.82% (12.72 mV) at g_bank[12]

The project's own check with the banks at 7.2 mW (``IR_BANK_MW=7.2 make
ir-drop-workload``) read 2.139% on VDD and 1.671% on VSS. The banks' own
grids no longer set the figure: g_bank[12] is a middle-column bank of the
sixth row, between VSS pad rows, and g_bank[37] is still the VDD worst,
17 um from VDD's nearest pad row.

Signal wire over the bank block (x = 380.5 to 427.0 um, y = 4.1 to
215.3 um), counted from the routed DEFs by ``scripts/track_use.py``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.0, signal tracks used
     - S1, signal tracks used
     - Release 1.0, supply metal
     - S1, supply metal
   * - M5
     - 30.0%
     - 28.4%
     - 8.4%
     - 17.7%
   * - M6
     - 36.8%
     - 35.9%
     - 0.4%
     - 5.6%
   * - M7
     - 23.6%
     - 21.9%
     - 0.0%
     - 15.9%

Run S2: pad columns 20 um apart over the bank block
---------------------------------------------------

The spread from the pads grows with each pad's current. The ten VDD pads
of the two columns that flank the bank block have the banks' 0.41 A to
feed on top of their share of the rest, about 41 mA each, against a mean
of 18 mA over the die's 55 VDD pads. One more
column of both rails now stands halfway between the two regular columns
that flank the banks (x = 399.78 um), with the regular rows, so that over
the bank block the columns stand 20 um apart; the rest of the die keeps
the 40 um array (commit 6d3547e, which also gives the pattern in the
integration notes). S2 is S1's layout with these feed points:

::

    S2  VDD 1.47% (10.28 mV) at g_bank[38]   VSS 1.40% (9.82 mV) at g_bank[13]

Both rails are within the top's 1.7%, and the own check with the banks at
7.2 mW read 1.538% on VDD and 1.299% on VSS at the top, and 2.217% and
1.955% for both levels.

Closing run
-----------

The closing run of release 1.1 (``runs/2026-12-25-release-1.1.rst``) built
S1's layout again from a clean checkout, byte for byte (the same final DEF
and GDS), and the sign-off command passed every check of both levels. Its
drop check, with the tiles at their own run's power, read what S2 read:
1.47% on VDD at g_bank[38] and 1.40% on VSS at g_bank[13].

.. figure:: ../doc/images/bank_grid_release_1_0.png

   Release 1.0's supply over g_bank[37], M4 to M7: four 0.12 um M5 straps of
   each net and stacks of six cuts to M8.

.. figure:: ../doc/images/bank_grid.png

   Release 1.1's supply over g_bank[37]: the 0.6 um VDD strap on the centre
   line, M6 straps under the M8 straps and M7 straps over the outer M5
   straps (``make doc/images/bank_grid.png``; release 1.0's picture is the
   same script on release 1.0's final DEF).

Not run or checked
------------------

S1 and S2 went through sign-off's ir check alone, with the tiles at no
power; a whole sign-off run of the top on the same layout (also without the
tile's run) passed every check but levels, which wants the tile's own run,
and record, whose power figure the missing tile power moved. The own drop
check ran on each run's routed database, not before routing, since the flow
reaches routing in about four minutes. No other supply design was routed. S0's split covers the bank's own grid
only; the share of the mesh was not split by layer, because the mesh
carries every load's current.
