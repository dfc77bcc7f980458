Power ratios on the routed netlists
===================================

The idle and partial-load ratios were measured on the routed top of commit
d3dcde6 (run L2 of ``runs/2026-12-24-top-timing.rst``) with its eight routed
tiles, and the gated-flop and SLVT shares were read from the routed databases
of both levels. Every figure meets its limit. ``make power-ratios`` ran on
commit 25a1d79 and ``make layout-shares PNR_THREADS=4`` on commit 4e271da,
whose layout scripts give the layout of d3dcde6. The split by kind below was
printed from the same outputs by ``tests/power/ratios.py`` of commit 4e271da.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Routed, L2
   * - Idle over full load
     - at most 14%
     - 0.92% (idle_ratio 0.0092)
   * - 30 of 40 lanes over full load
     - at most 82%
     - 78.21% (partial_ratio 0.7821)
   * - Flops behind clock gates, both levels
     - at least 95%
     - 98.83% (42,876 of 43,382)
   * - SLVT cells, both levels
     - at most 32%
     - 12.14% (46,334 of 381,528)

The figures repeat those that ``runs/2026-12-24-own-checks.rst`` gives for L2.

Activity
--------

The specification's cases are stated at 4 lanes a tile. At 5 lanes a tile
they scale with the lanes: full load is 40 lanes at step 1.0 (36 GBd, the
28.8 GBd of the specification), and the partial load of 24 of 32 lanes
becomes 30 of 40 at the largest step (27 GBd, the long-reach 21.6 GBd). The
script runs the three testbench runs that hold these states:

.. list-table::
   :header-rows: 1

   * - Run
     - Window start
     - Core cycles
     - State in the window
   * - workload
     - 190,915 ps
     - 1,000
     - STEP 0, 996 words of 40 lanes and 4 of 39, eq_ready high, after 200
       valid words
   * - partial
     - 216,099 ps
     - 600
     - STEP 0x555555, every word 30 lanes, eq_ready high, after 200 valid
       words
   * - idle
     - 619,040 ps
     - 400
     - adc_valid low, 64 cycles after the first traffic has drained

The lane counts in the window come from the reference model, replaying each
case's vectors in the order the testbench repeats them. The partial case
reaches 31 and 29 lanes only in its first two words and in words 164 and
195, all before the window. In the netlist run, u_tile0 to u_tile5 were
clocked at all 1,200 edges of the partial window and u_tile6 and u_tile7 at
none, which ``tests/power/ratios.py`` now requires of that run.

For each run, ``scripts/power_ratios.sh`` runs the testbench on the RTL
inside ``tests/power/power_harness.sv`` to find the window, then simulates the
routed top netlist with eight copies of the routed tile netlist at zero
delay, with the platform's cell models and the project's models of the bank
and the clock gate, seed 1, and counts the activity of every net over the
window. The testbench checks every output word on the fly, and the harness
checks that the netlist run reaches its window at the same time. Each cell
pin takes the activity of its net (``tests/power/pin_activity.py``), and all
1,447,793 pins of both levels were annotated in every run. The router's timer
then reads the TT libraries at 25 C (LVT, SLVT and the RVT port drivers), the
bank's Liberty, the functional constraints, the top's extracted SPEF and the
tile's extracted SPEF in each copy.

Results
-------

Power is in mW at TT, 25 C. Standard-cell power is the design total less the
banks, plus the switching of the two clock port nets, which no cell drives
(0.003 mW). The clock tree is the timer's clock group (clock buffers, clock
gates and the cells they drive on the clock path); registers and logic are
its sequential and combinational groups. Each group spans both levels.

.. list-table::
   :header-rows: 1

   * - Run
     - Standard cells
     - Clock tree
     - Registers
     - Logic
     - Tiles (8)
     - Top
     - Banks (separate)
   * - workload
     - 439.24
     - 78.89 (18.0%)
     - 132.27 (30.1%)
     - 228.07 (51.9%)
     - 318.26
     - 120.98
     - 297.17
   * - partial
     - 343.53
     - 62.96 (18.3%)
     - 103.48 (30.1%)
     - 177.09 (51.5%)
     - 235.48
     - 108.05
     - 297.50
   * - idle
     - 4.05
     - 2.03 (50.1%)
     - 1.00 (24.6%)
     - 1.03 (25.3%)
     - 1.15
     - 2.91
     - 5.16

Internal, switching and leakage power of the standard cells are 233.62,
204.76 and 0.85 mW at full load, 183.12, 159.51 and 0.90 mW at partial load,
and 1.62, 0.92 and 1.50 mW at idle. From the script's output::

  workload   tiles 0 to 7 (mW): 39.84 39.89 39.88 39.85 39.89 39.83 39.80 39.28
  partial    tiles 0 to 7 (mW): 39.07 39.18 39.41 39.09 39.18 39.37 0.10 0.09
  idle       tiles 0 to 7 (mW): 0.14 0.14 0.14 0.14 0.14 0.14 0.14 0.14

  FIGURE idle_ratio 0.0092
  FIGURE partial_ratio 0.7821
  POWER PASS

At partial load the six working tiles draw nearly what they draw at full
load, and the two idle tiles only their leakage, because their root gates
hold. The top keeps 89% of its full-load power (108.05 of 120.98 mW), since
its input side, the sample history and the feeders run at every word
whatever the lane count. The partial ratio is therefore about
(6 x 39.2 + 108.1) / 439.2. With the same split it would reach 82% only if
the top drew about 2.9 times its full-load power. At idle the clock tree is
half of what is left, because it still toggles at every edge up to the
clock gates.

Against the placed netlists (``runs/2026-12-23-power.rst``) the routed run
reads:

.. list-table::
   :header-rows: 1

   * - Netlists
     - Workload (mW)
     - Partial (mW)
     - Idle (mW)
     - Clock tree at full load
     - idle_ratio
     - partial_ratio
   * - placed, no clock tree
     - 442.08
     - 349.86
     - 2.75
     - 47.07
     - 0.0062
     - 0.7914
   * - routed, L2
     - 439.24
     - 343.53
     - 4.05
     - 78.89
     - 0.0092
     - 0.7821

The placed run was made on an earlier top (99,783 instances) without clock
trees, so the rows show the trend only. The clock group grew by 31.8 mW at
full load, the tiles rose from 263 to 318 mW and the top fell from 179 to
121 mW, and both ratios stayed within their limits.

Gated flops and SLVT
--------------------

``scripts/layout_shares.tcl`` read ``route.odb`` of each level, the tile
first:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - SLVT
     - Flops
     - Behind a gate
     - Utilization
   * - resampler_tile
     - 35,183
     - 4,934 (14.02%)
     - 3,450
     - 3,420, and 30 on the clock pin
     - 77.5%
   * - resampler
     - 100,064
     - 6,862 (6.86%)
     - 15,782
     - 15,276; 506 not behind a gate
     - 68.2%
   * - Both levels, tile 8 times
     - 381,528
     - 46,334 (12.14%)
     - 43,382
     - 42,876 (98.83%)
     -

The tile's 30 flops on its clock pin count as gated because the top drives
every tile's clock pin from a root gate (8 of 8 found). The first of the
top's ungated flops that the log names are the reset synchronizers
(``u_control.u_core_reset_sync`` and its like), which must see every edge.
With the physical-only cells (fill, taps) the SLVT share is 9.94%.

Left out
--------

- Glitches: the netlists run at zero delay, so glitch power is not counted.
  This lowers the datapath's switching at full and partial load more than at
  idle, so both ratios read low by an unknown amount.
- The banks: they are left out of the ratios, as the limits are on
  standard-cell power. Their power comes from the Liberty of a stand-in macro
  with a typical corner only and is an estimate (about 7.4 mW each at full
  and partial load, and 0.13 mW each at idle, all of it leakage).
- Corners: TT, 25 C and the libraries' nominal supply only. Leakage at a hot
  corner would raise the idle figure more than the others.
- Parasitics: one extracted SPEF for each level, the tile's read into all
  eight copies.
- Data: the vectors of ``tests/cases/`` (band-limited QPSK with noise),
  repeated. Other data change the datapath's switching.
- Register traffic on AHB, scan, resets and the first words after an
  enable: none of them fall in a window. eq_ready stays high, so no stall is
  in a window either.
- Seeds: only seed 1. The seed moves the fabric clock's phase and the random
  choices of the testbench, not the vectors.

Not run: other seeds, other corners, a timed (glitch-aware) simulation.

Running it again
----------------

On a later layout, rebuild both levels and run, from the checkout::

  make power-ratios
  make layout-shares PNR_THREADS=4

``make power-ratios`` pins the router to 4 threads itself and takes the
simulator's 4 threads from ``tools/``. Here it took 3 minutes 22 seconds,
with about 4.3 GB in its largest process. It writes ``build/power/RUN/`` for each
run (``groups.json``, ``parts.txt``, ``power.log``, ``signature.json``) and
prints both tables above, the tile split and the FIGURE lines, ending with
``POWER PASS`` or ``POWER FAIL``. ``tests/power/ratios.py build/power``
prints them again from those files. ``make layout-shares`` prints the FIGURE
lines of the shares and writes ``build/own_checks/shares_*.log``. Replace the
figures in this record, and name the commit whose layout they read.
