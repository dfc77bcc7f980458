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
