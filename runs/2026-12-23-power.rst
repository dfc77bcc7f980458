Power ratios on the placed netlists
===================================

The idle and partial-load ratios were measured on the placed netlists of both
levels with ``scripts/power_ratios.sh --placed``. Both meet their limits by a
wide margin at idle and by 2.9 points at partial load. The clock tree is not
built yet, so the clock figures below are partial, and the ratios must be
measured again on the routed netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Placed (top of 99,783 instances)
   * - idle_ratio
     - at most 0.14
     - 0.0062
   * - partial_ratio
     - at most 0.82
     - 0.7914

Method
------

For each of the testbench runs ``workload``, ``partial`` and ``idle``, the
script runs the bench on the RTL inside ``tests/power/power_harness.sv``, which
finds a steady-state window and prints its start. It then simulates the
gate-level top with eight copies of the tile netlist at zero delay, with the
platform's cell models, the project's own models of the bank and the clock
gate, and the same seed, and counts the activity of every net from the window
start. The harness checks that the netlist run finds its window at the same
time, and ends the run at the window's end. Every output word up to then is
checked by the bench on the fly.

The router links the top over the tile netlist, reads the TT libraries (LVT,
SLVT and the RVT port drivers, 25 C) with the bank's Liberty, the functional
constraints and the placement wire estimate of each level, and reads the
activity. ``tests/power/pin_activity.py`` first gives each cell pin the
activity of its net, because the simulator writes activity by net.
Standard-cell power is the design total less the banks, plus the switching of
the two clock port nets (see the approximations below).

.. list-table::
   :header-rows: 1

   * - Run
     - Window start
     - Core cycles
     - State
   * - workload
     - 190,915 ps
     - 1,000
     - 40 lanes valid (STEP 0, 36 GBd), eq_ready high, after 200 valid words
   * - partial
     - 216,099 ps
     - 600
     - 29 to 31 lanes valid (STEP 0x555555, 27 GBd), after 200 valid words
   * - idle
     - 619,040 ps
     - 400
     - adc_valid low, after the first traffic has drained (64 cycles)

Results
-------

All power figures are in mW at TT, 25 C. Clock is the router's clock group
(clock gates and the cells they drive on the clock path) plus the clock port
nets.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Internal
     - Switching
     - Leakage
     - Clock
     - Tiles
     - Top
     - Banks (separate)
   * - workload
     - 442.08
     - 197.64
     - 243.80
     - 0.65
     - 47.07 (10.6%)
     - 263.07
     - 179.01
     - 297.30
   * - partial
     - 349.86
     - 155.24
     - 193.95
     - 0.67
     - 37.47 (10.7%)
     - 194.34
     - 155.52
     - 297.61
   * - idle
     - 2.75
     - 0.98
     - 0.66
     - 1.11
     - 0.77 (27.9%)
     - 0.88
     - 1.87
     - 5.16

In the partial run, u_tile6 and u_tile7 take 0.07 and 0.06 mW against about
32.3 mW for each of the others, so their root gates hold. u_tile6 is clocked
only in the words with 31 lanes. The input side still runs at the full rate,
which is why the top keeps 87% of its full-load power and sets the ratio.
Every pin of the design had simulated activity in all three runs::

  saif        1347961
  unannotated     0

Before and after
----------------

The placed top changed between two runs of the day, and the synthesized
netlists give an earlier estimate without wires:

.. list-table::
   :header-rows: 1

   * - Netlists
     - Workload (mW)
     - Partial (mW)
     - Idle (mW)
     - idle_ratio
     - partial_ratio
   * - synthesized, no wires
     - 263.05
     - 204.31
     - 2.02
     - 0.0077
     - 0.7767
   * - placed, top of 91,670 instances
     - 363.79
     - 284.23
     - 2.86
     - 0.0078
     - 0.7813
   * - placed, top of 99,783 instances
     - 442.08
     - 349.86
     - 2.75
     - 0.0062
     - 0.7914

The partial ratio rises with the top's share of the power, because the top's
input side does not scale with the lane count. Between the two placements the
top grew by 8,113 instances and its full-load power from 100.9 to 179.0 mW,
while the tiles stayed at 263 mW.

Two faults of the method were found and fixed on the way. The router reads
activity by cell pin, but the simulator writes it by net, so the first
analysis found only 23,529 of 1,333,992 pins annotated (the clock gates and
banks) and priced the rest at default activity, which put the combinational
group at 1.33 W. Mapping nets to pins annotated all of them and gave 199 mW.
On the synthesized netlists the clock gates are named with a plain ``$``
(``clockgate$_1``), which the mapping first did not read, leaving 11,817
pins (1.00%) unannotated. After the fix the share is 100% and the workload
figure moved from 249.52 to 263.05 mW.

Checks that failed on bad inputs
--------------------------------

Each of these was run on purpose, with ``--reuse`` on copies of the activity:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - The partial run's activity in place of the workload's
     - ``FAIL  workload: only the tiles ['u_tile0', ... 'u_tile5'] are clocked``,
       exit 1
   * - The workload activity with u_tile7 removed
     - ``PIN ACTIVITY FAIL only 90.51% of the pins found their net``, exit 1
   * - A tile netlist that does not exist
     - ``POWER FAIL missing input build/h4/run1/missing_tile.v``, exit 1

Approximations
--------------

- No clock tree is built at placement, so no cell drives the clock port nets
  and the router gives them no power. The script prices them from their load
  and toggles (0.66 mW in every run, 24% of the idle figure). The routed
  netlist adds the tree and replaces this estimate.
- The simulation has zero delay, so glitches are not counted. This lowers the
  datapath's switching at full and partial load more than at idle.
- Wires are the placement estimate of each level, not extraction.
- Bank power comes from the Liberty of a stand-in macro (typical corner only)
  and is an estimate. It is about 7.4 mW per bank at full load, well above the
  1.5 mW per bank of the IR-drop budget.
- The scan inputs of the placed flops are not yet stitched, so their pin loads
  are missing. Scan is off in every run.
- Only seed 1 was run.

Not run: the routed netlists, the clock tree, other seeds and corners other
than TT.

Running it
----------

You need the simulator commands ``SIM_RUN`` and ``SIM_ACTIVITY_RUN`` from
the tool layer (``tools/``). Run the placed figures with::

  scripts/power_ratios.sh --placed --out build/power

and the routed ones by naming the netlists and parasitics of each level::

  scripts/power_ratios.sh --top TOP.v --top-spef TOP.spef --tile TILE.v --tile-spef TILE.spef

The script prints ``FIGURE idle_ratio`` and ``FIGURE partial_ratio`` and ends
with ``POWER PASS``, or ``POWER FAIL`` and exit 1 on a missed limit, a
missing input or a check of the activity. A full run takes about 4.5 minutes
on 4 threads.
