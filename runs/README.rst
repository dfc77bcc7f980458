Runs
====

Each row is a run that decided something. The records beside this file give
the paths, the diagnosis and the fix. Slack is setup slack at the slow corner
in func mode with ideal clocks, 5% derates and the uncertainties. Routing
columns stay empty until a level is routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells (placed)
     - Utilization
   * - L = 4 trial
     - resampler_tile
     - placement
     - +24.8
     - 0
     - not run
     - not run
     - not run
     - 24,689
     - 68% at floorplan
   * - L = 4 trial
     - resampler
     - placement
     - -213.4
     - -30,445
     - not run
     - not run
     - not run
     - 65,304
     - 62% at floorplan
   * - L = 4, 50% trial
     - resampler
     - placement
     - -198.6
     - -6,626
     - not run
     - not run
     - not run
     - 68,334
     - 50% at floorplan
   * - L = 5 first placement
     - resampler_tile
     - placement
     - +13.7
     - 0
     - not run
     - not run
     - not run
     - 31,750
     - 68.0% at floorplan, 72.2% placed
   * - L = 5 first placement
     - resampler
     - placement
     - -272.5
     - -149,879
     - not run
     - not run
     - not run
     - 89,371
     - 62.1% at floorplan
   * - L = 5, positions pipelined
     - resampler
     - placement
     - -289.5
     - not recorded
     - not run
     - not run
     - not run
     - 91,094
     - 62.3% at floorplan, 80.0% placed
   * - L = 5, positions per group (run 2)
     - resampler
     - placement
     - -222.0
     - not recorded
     - not run
     - not run
     - not run
     - 91,622
     - 62.0% at floorplan, 75.3% placed
   * - L = 5, clock channel cut (run 14)
     - resampler
     - placement
     - -243.6
     - -83,588
     - not run
     - not run
     - not run
     - 91,883
     - 61.7% at floorplan, 75.4% placed
   * - L = 5, bank halos abutted (run 15)
     - resampler
     - placement
     - -179.4
     - -11,261
     - not run
     - not run
     - not run
     - 89,139
     - 61.7% at floorplan, 75.3% placed
   * - L = 5, SLVT repair (run 16)
     - resampler
     - placement
     - -124.9
     - -2,419
     - not run
     - not run
     - not run
     - 89,356
     - 61.7% at floorplan
   * - L = 5, valids from the count (run 17)
     - resampler
     - placement, scan stitch
     - -115.5, -95.0 after the stitch
     - -2,540, -1,850
     - not run
     - not run
     - not run
     - 90,111
     - 61.7% at floorplan
   * - L = 5 routed tile
     - resampler_tile
     - detailed routing, extracted
     - +12.0 (sign-off +10.0)
     - 0
     - +18.9 slow, +7.9 fast (sign-off)
     - none over raw capacity
     - 0
     - 34,277 and 52,878 fillers
     - 68% at floorplan
   * - Top, trees and first route (B5, 62%)
     - resampler
     - detailed routing with overflow let stand
     - -95.4 after the trees
     - -18,011
     - +4.8 after the trees
     - 11,642
     - 23,599 (extraction refused)
     - 101,958
     - 61.7% at floorplan
   * - Top at 50%, channels kept clear (U50c)
     - resampler
     - global routing
     - -153.0 after the trees
     - -8,886
     - +5.0 after the trees
     - 1
     - not run
     - not read
     - 50.1% at floorplan
   * - Tile, pins two tracks apart
     - resampler_tile
     - detailed routing, extracted, sign-off
     - +13.1 (sign-off +8.4)
     - 0
     - +13.0 slow (sign-off +2.0)
     - none
     - 0
     - 36,130
     - 68% at floorplan
   * - Top, commit 9f53be9
     - resampler
     - detailed routing, extracted, sign-off
     - -347.0 (sign-off -367.1)
     - -38,769
     - -143.2 slow (sign-off -159.6 fast)
     - 46 (let stand)
     - 0
     - 100,671
     - 49.8% at floorplan
   * - Top, channel rows and density 0.80 (X4)
     - resampler
     - detailed routing, extracted
     - -115.5 (placed -129.1)
     - -21,083
     - +5.1 slow, -6.3 fast
     - 109
     - 0
     - 94,200
     - 49.9% at floorplan
   * - Top, tile results for the rotator, scan outputs moved (X5)
     - resampler
     - detailed routing, extracted
     - -29.0
     - -1,175
     - -0.5 slow, -6.1 fast
     - 108
     - 0
     - not read
     - 49.9% at floorplan
   * - Tile, results sized for 20 fF and budgeted 335 ps
     - resampler_tile
     - detailed routing, extracted, sign-off
     - +11.4 (sign-off +16.9)
     - 0
     - +10.5 fast (sign-off +8.9)
     - none
     - 0
     - 35,183
     - 68% at floorplan
   * - Top, X8 (sign-off)
     - resampler
     - detailed routing, extracted, sign-off
     - +9.8 (sign-off +21.0)
     - 0
     - +16.8 slow, +2.2 fast (sign-off -77.3 shift, -10.5 fast)
     - 75
     - 0
     - 100,162
     - 49.9% at floorplan
   * - Top at 62%, tile kept at 77 rows (U62b)
     - resampler
     - detailed routing, stopped
     - +8.7 after the trees
     - not read
     - not read
     - 301
     - 8 to 170, not converging
     - not read
     - 62.0% at floorplan
   * - Top, commit c27f970 (C50n)
     - resampler
     - detailed routing, extracted, sign-off
     - +10.4 (stitched placement -205.6)
     - 0
     - +16.8 slow, +1.5 fast with the port margin
     - 32
     - 0
     - 105,598
     - 49.9% at floorplan
   * - Top, tiles' clock lead counted once (L1, commit 39887c7)
     - resampler
     - detailed routing, extracted, sign-off
     - +30.2 stitched (sign-off +15.6)
     - 0
     - sign-off +1.1 fast
     - 35
     - 0
     - not read
     - 49.9% at floorplan
   * - Top, 6 ps output hold margin (L2, commit d3dcde6)
     - resampler
     - detailed routing, extracted, sign-off
     - +30.2 stitched; +1.0 routed, final
     - 0
     - +21.1 slow, +1.6 fast
     - 35
     - 0
     - 100,064 after the hold round
     - 49.9% at floorplan
   * - Top, M5 straps every 2.7 um for each net (M5, commit c5b0f6a)
     - resampler
     - detailed routing, extracted, sign-off
     - +34.0 stitched; +10.5 routed, final (sign-off +11.6)
     - 0
     - +8.1 slow, +1.6 fast (sign-off -0.35 fast)
     - 75
     - 0
     - 100,389 after the hold round
     - 49.9% at floorplan
   * - Tile outline planned for the top at 53% (76 rows)
     - resampler
     - global routing
     - -180 to -200 at global route (rotator stages)
     -
     - not run
     - 0
     - not run
     - not read
     - 53.1% at floorplan
   * - Top at 62%, channel mouths cut (U62-2)
     - resampler
     - detailed routing
     - -22.6 after the hold round
     -
     - +1.8 fast
     - 0
     - 0 signal, 1,580 on the supply grid
     - 93,195 after the hold round
     - 62.0% at floorplan
   * - Closing run (commit 0a530d4), tile
     - resampler_tile
     - detailed routing, extracted, sign-off
     - +22.2 routed; sign-off +25.3
     - 0
     - sign-off +5.0
     - 0
     - 0
     - 32,898 routed
     - 68.0% at floorplan
   * - Closing run (commit 0a530d4), top
     - resampler
     - detailed routing, extracted, sign-off
     - +30.5 routed, final; sign-off +43.5
     - 0
     - +21.6 slow, +1.7 fast; sign-off +9.9
     - 0
     - 0
     - 94,631 after the hold round
     - 51.0% at floorplan
   * - M27, M5 straps every 2.7 um clear of the tiles' M7 straps, top
     - resampler
     - detailed routing, extracted, sign-off
     - +27.4 routed; sign-off -12.1 (hold buffers on u_phase.threshold[286])
     - 0
     - +1.6 fast; sign-off +5.0
     - 0
     - 0
     - 97,483 after the hold round
     - 51.0% at floorplan
   * - M28, hold rounds with the slow corner's setup, top
     - resampler
     - detailed routing, extracted, sign-off
     - +22.4 routed; sign-off +16.4
     - 0
     - +1.6 fast; sign-off +4.0; electrical: 0.393 ns at two test enables
     - 0
     - 0
     - 97,908 after the hold round
     - 51.0% at floorplan
   * - M29, held test-control buffers over 60 um made BUFx12f at the stitch stage, top
     - resampler
     - detailed routing, four violations left (dropped)
     - -69.3 at global route; -83.3 on the global routes after detailed routing
     -
     - -10.9 at global route
     - 1 track during global routing
     - 4
     - 88,300 after the tree
     - 51.0% at floorplan
   * - Closing run (commit c1442fb), tile
     - resampler_tile
     - detailed routing, extracted, sign-off
     - +22.2 routed; sign-off +25.3
     - 0
     - sign-off +5.0
     - 0
     - 0
     - 32,898 routed
     - 68.0% at floorplan
   * - Closing run (commit c1442fb, run M30), top
     - resampler
     - detailed routing, extracted, sign-off
     - +22.4 routed, final; sign-off +18.6
     - 0
     - +1.5 fast; sign-off +4.0
     - 0
     - 0
     - 97,908 after the hold round
     - 51.0% at floorplan
   * - U4, attempt 4: U62-2's floorplan on the flow of release 1.0 (1.949:1), top
     - resampler
     - detailed routing, hold round
     - -58.3 at global route; +13.2 final
     - 0
     - +26.7 slow
     - 0
     - 0
     - 95,772 after the hold round
     - 62.0% at floorplan
   * - U5, attempt 5: clock channel as a plain one (2:1), top
     - resampler
     - global routing
     - -334.2 at global route
     - -
     - -2.6 at global route
     - on M2, M4 and M6 at the channel mouths; 78,503 violations foreseen
     - not run
     - 91,654 after the trees
     - 62.3% at floorplan
   * - U10, attempt 6: row-grid column, clock channel twice a plain one, top
     - resampler
     - detailed routing, stalled; stopped
     - -72.1 at global route
     - -
     - +3.0 at global route
     - 0; 13,111 foreseen
     - 30 after rerouting, at the channels' east ends
     - -
     - 61.9% at floorplan
   * - U13, attempt 7: plain channels' 30 um east ends rowless, top
     - resampler
     - detailed routing, hold round
     - -24.7 final
     - -1,199
     - +27.2 slow
     - 0
     - 0
     - 97,381 after the hold round
     - 61.9% at floorplan
   * - U22, attempt 7 with the test controls held through global placement and setup repair on the global routes, top
     - resampler
     - detailed routing, hold round
     - -13.0 final
     - -147
     - +23.2 slow
     - 0
     - 0
     - 94,307 after the hold round
     - 61.9% at floorplan
   * - U30, attempt 7 with clock buffers on the fine stage's late registers (branch utilization-62, not kept), top
     - resampler
     - detailed routing, hold round; sign-off's timing checks
     - +4.1 final; sign-off -7.0
     - 0; sign-off -17.4
     - +23.1 slow; sign-off +3.4
     - 0
     - 0
     - 94,475 after the hold round
     - 61.9% at floorplan
   * - U33, U30 with the tile's results budgeted 365 ps, top
     - resampler
     - detailed routing, hold round; sign-off's timing checks
     - +10.3 final; sign-off +7.1
     - 0
     - +23.7 slow; sign-off +2.0
     - 0
     - 0
     - -
     - 61.7% at floorplan
   * - Clean run of branch utilization-62 (not kept), top
     - resampler
     - detailed routing, extracted, sign-off
     - sign-off +7.1
     - 0
     - sign-off +2.0
     - 0
     - 0 (sign-off DRC passes)
     - 95,570 after the hold round
     - 61.7% at floorplan
   * - U34, attempt 8: the tile's grid with one more M5 pair at its east edge (branch utilization-62, not kept), tile
     - resampler_tile
     - detailed routing, sign-off
     - sign-off +10.8
     - 0
     - sign-off +12.7
     - 0
     - 0 (sign-off DRC passes)
     - 28,764
     - 68% at floorplan
   * - U34, top
     - resampler
     - detailed routing, hold round; sign-off's timing checks
     - -189.3 final; sign-off -198.6
     - sign-off -23,410
     - +0.66 final; sign-off +8.6
     - 0
     - 0
     - -
     - 61.7% at floorplan
   * - U35, U34 with every net of 64 loads or more held through global placement, top
     - resampler
     - detailed routing, stopped
     - -35.5 global route
     - -
     - -57.4 global route
     - 0
     - 311 to 531, stalled
     - -
     - 61.7% at floorplan
   * - U36, U34 with the repeater trees of registers of 64 loads or more held through global placement, top
     - resampler
     - global routing, stopped
     - -577.5 global route
     - -
     - -
     - 0
     - not run
     - -
     - 61.7% at floorplan
   * - U37, U34 with 252 fine-stage cells moved back to the strip after global placement, top
     - resampler
     - detailed routing, stopped
     - -134.6 global route
     - -5,492 global route
     - -46.4 global route
     - 50 edges
     - 63,489 to 174,252, stopped
     - -
     - 61.7% at floorplan
   * - S0, release 1.0's top rebuilt, sign-off's drop check alone
     - resampler
     - detailed routing, sign-off ir
     - +22.4 routed, final
     - 0
     - +1.5 fast
     - 0
     - 0
     - -
     - 51.0% at floorplan; drop 3.28% VDD, 2.27% VSS at g_bank[37]
   * - S1, a grid of M5, M6 and M7 straps over each bank, top
     - resampler
     - detailed routing, sign-off ir
     - -89.2 global route; +11.3 routed, final
     - 0
     - +3.8 global route; +1.8 fast
     - 0
     - 0
     - 95,112 after the hold round
     - 51.0% at floorplan; drop 2.17% VDD at g_bank[37], 1.82% VSS at g_bank[12]
   * - S2, S1's layout with pad columns 20 um apart over the bank block
     - resampler
     - sign-off ir
     - as S1
     - 0
     - as S1
     - 0
     - 0
     - 95,112
     - 51.0% at floorplan; drop 1.47% VDD at g_bank[38], 1.40% VSS at g_bank[13]
   * - Closing run of release 1.1 (commit dd60cd5), tile
     - resampler_tile
     - detailed routing, extracted, sign-off
     - +22.2 routed; sign-off +25.3
     - 0
     - sign-off +5.0
     - 0
     - 0
     - 32,898 routed
     - 68.0% at floorplan
   * - Closing run of release 1.1 (commit dd60cd5), top
     - resampler
     - detailed routing, extracted, sign-off
     - +11.3 routed, final; sign-off +11.3
     - 0
     - +1.8 fast; sign-off +6.3
     - 0
     - 0
     - 95,112 after the hold round
     - 51.0% at floorplan; sign-off drop 1.47% VDD, 1.40% VSS
   * - G4, tile: clock gates drive their own registers (after the trees)
     - resampler_tile
     - clock trees, hold and setup rounds
     - +21.4 placement estimate
     - 0
     - +20.8
     - not run
     - not run
     - 32,581
     - 68.0% at floorplan; 288.15 mW for 8 tiles at full load, after the trees (301.66 before)
   * - G5, top: G4 and the remaining leaf buffers sized for their load
     - resampler
     - clock trees, hold and setup rounds
     - +40.1 placement estimate
     - 0
     - +14.9
     - not run
     - not run
     - 88,029
     - 51.0% at floorplan; 102.42 mW at full load, after the trees (111.15 before)
   * - R1, tile G4 and top G5, the top drawn anew from the new tile's view
     - resampler
     - detailed routing, stopped
     - -63.9 global route
     - -782 global route
     - -7.3 global route
     - 0
     - 325
     - 90,499 before the routed hold round
     - 51.0% at floorplan; violations at the tiles' window pins
   * - R4, R1 with the top planned on release 1.1's tile view
     - resampler
     - detailed routing, extracted
     - +17.7 routed, final
     - 0
     - +1.1 fast
     - 0
     - 0
     - 94,940 after the hold round
     - 51.0% at floorplan; 410.70 mW at full load, both levels (431.78 in release 1.1)
   * - R5, R4 with a second delay cell at the ADC and correction ports
     - resampler
     - detailed routing, extracted
     - +14.9 routed, final
     - 0
     - +1.9 fast
     - 0
     - 0
     - 91,571 after the hold round
     - 51.0% at floorplan; 408.54 mW at full load, both levels, 5.38% below release 1.1
   * - Closing run of release 1.2 (commit 0b78438), tile
     - resampler_tile
     - detailed routing, extracted, sign-off
     - +19.2 routed; sign-off +27.1
     - 0
     - sign-off +3.9
     - 0
     - 0
     - 32,581 routed
     - 68.0% at floorplan
   * - Closing run of release 1.2 (commit 0b78438), top
     - resampler
     - detailed routing, extracted, sign-off
     - +14.9 routed, final; sign-off +17.5
     - 0
     - +1.9 fast; sign-off +7.2
     - 0
     - 0
     - 91,571 after the hold round
     - 51.0% at floorplan; sign-off drop 1.46% VDD, 1.40% VSS; 408.54 mW at full load
