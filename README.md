# PASTORALE-TRS receive timing resampler

PASTORALE-TRS is the receive timing resampler of a 100G coherent DSP. It takes
four 8-bit ADC tributaries, 40 samples each per 1.35 GHz clock, resamples them
to 1.5 samples per symbol with a cubic Lagrange Farrow interpolator in each of
40 lanes, and packs the results through a rotator into a 40-bank elastic FIFO
that feeds the equalizer. It is hardened in ASAP7 as eight identical tiles
(`resampler_tile`, five lanes each) under a top (`resampler`) that holds the
phase accumulator, the feeders, the rotator, the FIFO banks (fakeregfile_32x46)
and the AHB-Lite registers. The sizing parameter LANES_PER_TILE is 5 (see
`runs/2026-12-23-sizing.rst`).

![Routed top](doc/images/resampler_routed.png)

The picture is the routed top of release 1.3 (tiles in the middle column,
banks in the east band, ADC pins west, equalizer pins east), drawn by
`flow/picture.tcl` from its final DEF.

## Status

Release 1.3 passes the sign-off command at both levels: **SIGNOFF PASS**
for the tile and for the top. Its closing run is `make signoff
SIGNOFF_RECORD=--record` from a clean checkout of commit 2f93ae2 with an
empty build folder: SIGNOFF PASS resampler_tile (28 passed) and SIGNOFF
PASS resampler (30 passed), with gate-level runs, timing in every mode and
corner, DRC, LVS, electrical, the static drop, rebuilt views and goals
among the passed checks. `signoff run --release` on the same build, at
commit 8087ef5 (the closing run's record): SIGNOFF PASS for resampler_tile
(29 passed); the top's release run, started on the same build, had passed
19 of its groups (timing, gate-level runs and electrical among them) when
this record was written, and its verdict is not part of it. Both levels are
routed to GDS at full size with no router violation and no unrouted net
(`runs/2026-12-26-release-1.3.rst`).

Release 1.3 mends a fault of the control block: ahb_hresetn may fall at any
time, and it reached the register handshake's request and held data, and
the registers that a transfer carries, directly, so that a fall near an
ahb_hclk edge could send the core a torn CONTROL/STEP word. These now follow
one register of the pin, as the core's copy of the reset does, and `make
reset-pin-check` holds the netlist to that. The core reset's stated minimum
length now covers the return of the register request that it clears, CI's
route check reads the tile's hold round as it reads the top's, and CI runs
the coverage check. The tile is release 1.2's, byte for byte; the top has a
new netlist, placement and routing, with its tile column kept in phase with
its M5 straps (`doc/plan.rst`, sections Floorplan and Clocks, resets and
modes).

Still open, as listed misses in `signoff/pending`: the top's utilization of
51% against the specification's 62%, after eight attempts at 62%
(`runs/2026-12-25-utilization-62.rst`), and the tile's own drop at the
timer's default activity, where it passes at the workload's. The
requirements count a design signed off when one clean run gives SIGNOFF
PASS at every level and the project's own checks pass, so with these two
misses the design is not yet signed off in full. The RTL froze at commit
777607e (`runs/2026-12-23-rtl-freeze.rst`); since then only the control
block's reset of release 1.3 has changed it.

Figures are from the closing run of release 1.3 unless a row says otherwise. Which tool
runs each step is in `tools/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1000 input words per 1,000 cycles | 1000 | testbench workload, RTL |
| Latency, ADC word to equalizer | at most 22 cycles | 16 to 17 at steps 1.0, 7/6 and 4/3 | testbench, `runs/2026-12-24-latency.rst` |
| Testbench, 12 runs | all pass | 12 of 12 in Verilator | `bash tb/run.sh` |
| Invalid lanes hold their multiplier operands | no change while invalid | 0 misses in 297,592 top and 22,939 tile operand-group cycles; fails with 55 misses on sign-off's surviving mutant 9 | `make operand-hold`, `runs/2026-12-24-operand-hold.rst` |
| Four-state run after reset | no unknown control output | pass | `make four-state` |
| Tile sign-off | SIGNOFF PASS | PASS, 28 checks; setup +27.1 ps, hold +3.9 ps, 35.6 mW; `signoff run --release` PASS, 29 checks | closing run of release 1.3 |
| Top sign-off | SIGNOFF PASS | PASS, 30 checks; setup +20.2 ps, hold +3.7 ps over every mode and corner; gate-level runs, DRC, LVS, electrical, drop, rebuilt views and goals pass; 676.7 mW; `signoff run --release` not finished when recorded | closing run of release 1.3 |
| Die area | tile at most 6,760 um2, top at most 96,607 um2 | tile 6,724.5 um2 (307.476 x 21.870 um), top 96,606.5 um2 (439.560 x 219.780 um) | sign-off goals |
| Top utilization at floorplan | 62% | **51.0% (open)**; at 62% in a 2:1 outline (429.300 x 214.650 um, 61.7%, on the branch `utilization-62`, whose flows were not kept) `make signoff` from a clean checkout: tile SIGNOFF PASS; top setup and hold pass, DRC and LVS pass, electrical fails at two test-enable pins (0.614 ns), drop open, own drop check at the workload 0.961% in the tile against 0.8%; attempt 8 (run U34, same branch, not kept): tile drop 0.739%, electrical passes, top setup -198.6 ps in sign-off; at 62% in a 1.949:1 outline (run U4) routed clean with setup +13.2 ps (`runs/2026-12-25-utilization-62.rst`) | floorplan stage |
| Tile utilization at floorplan | 68% | 68.0% | floorplan stage |
| Clock arrival across both levels | every flop within 60 ps of one target, skew within 120 ps, insertion at most 650 ps, banks about 80 ps early | skew 51.0 ps, insertion 472.7 ps, no flop off the 409.1 ps target, banks 72.5 ps early (slow corner) | `make flat-timing` |
| Flat timing across both levels | no negative slack, no unconstrained endpoint | slow corner setup +11.2 ps, hold +23.7 ps; fast corner hold +4.0 ps; scan shift passes at both; no unconstrained endpoint | `make flat-timing` |
| Static IR drop | top share 1.7%, tile 0.8%, both levels 2.5% | sign-off, banks at their Liberty 7.2 mW: top 1.46% VDD and 1.40% VSS, both at banks' pins; tile 0.52%; own check at the workload's activity, banks at 1.5 mW: tile 0.621% VDD and 0.682% VSS, top 0.917% and 0.831%, both levels 1.538% and 1.513%; **at the timer's default activity tile 2.741% and 2.002%, both levels 3.558% and 2.984% (open)**, top 0.817% and 0.982% | top and tile sign-off, `make ir-drop-workload`, `make ir-drop` |
| Idle and partial-load power | 14% and 82% | idle 1.01%, partial 78.23% on the routed netlists | `make power-ratios`, `runs/2026-12-24-power.rst` |
| Full-load standard-cell power | release 1.2's goal: at least 5% below release 1.1's 431.78 mW (410.19 mW) | **410.43 mW, 4.94% below (tiles 299.20, top 111.23): 0.24 mW over the goal that release 1.2 met with 408.54 mW (top 109.33); the top's new layout draws 1.90 mW more, 1.83 mW of it in repair buffers** | `make power-ratios`, `runs/2026-12-26-release-1.3.rst` |
| Gated flops, SLVT share | at least 95%, at most 32% | 98.83% gated, 18.05% SLVT on the routed databases | `make layout-shares` |
| Equivalence of the final netlists | proof | tile and top proven (the top in two steps round the floorplan's clock-gate copies) | `make equivalence-tile`, `make equivalence-top`, `runs/2026-12-24-top-equivalence.rst` |
| Scan shift through every chain | pass | tile 2 of 2, top 17 of 17 | `make tile-scan-shift`, `make top-scan-shift` |
| Fabric reset pin | only fabric_running and the AHB data phase sample ahb_hresetn | pass on the final netlist; fails with 10 registers on release 1.2's RTL | `make reset-pin-check`, `runs/2026-12-26-release-1.3.rst` |
| Global routing | no overflow | 0 at both levels | route stages, `runs/2026-12-24-route-overflow.rst` |

What is open: the tile's own drop at the timer's default activity, where
it passes at the workload's, and the top's utilization, planned at 51%
against 62%, after eight attempts at 62%: the one that came nearest, in a
2:1 outline, fails the electrical check at two test-enable pins and the
tile's share of the drop at the workload, and the one that mends both misses
setup. Release 1.3's full-load power, 410.43 mW, is 0.24 mW over the 5%
below release 1.1 that release 1.2 met: the top's new layout draws 1.90 mW
more than release 1.2's, 1.83 mW of it in the timing repair buffers of its
new placement (`make power-classes`, `runs/2026-12-26-release-1.3.rst`). How the drop was brought down is in `runs/2026-12-24-top-drop.rst`
and `runs/2026-12-25-bank-supply.rst`, the cell growth in
`runs/2026-12-24-cell-growth.rst`, and the integration notes for the engineer
who places the block are in `doc/integration.rst`.

## Hand-off

`make handoff` builds the views for chip integration from the routed
databases of both levels, and `make handoff-check` checks the top's: its
Liberty against the routed top's own timing at the ports, and its LEF and
Liberty read into a parent. The LEF abstracts, the slow, typical and fast
Liberty views (functional mode) and each level's constraints of both modes
are committed in `handoff/`, and sign-off holds them equal to a fresh build;
`make handoff-update` copies a new build there. The GDS, final netlists and
parasitics stay build products, listed with their SHA-256, commit and
generating step in `build/handoff/manifest.tsv`. The top GDS holds the tile
layouts and empty bank cells, since the kit ships no layout for
fakeregfile_32x46. The release records are `runs/2026-12-26-release-1.3.rst`,
`runs/2026-12-25-release-1.2.rst`,
`runs/2026-12-25-release-1.1.rst` and, for release 1.0,
`runs/2026-12-25-release-1.0.rst`.

## Release 1.3

Release 1.3 is commit 8087ef5, which records the figures of the closing run
of commit 2f93ae2, with the records and documents of the commits after it,
which change no input of the flow (`runs/2026-12-26-release-1.3.rst`).
`make signoff` from a clean checkout: SIGNOFF PASS for resampler_tile (28
passed) and for resampler (30 passed). `signoff run --release`: SIGNOFF
PASS for resampler_tile (29 passed); for resampler it was still running
when this record was written. CI (`.ci/run`) ran in a
clean clone of commit 2f93ae2 with an empty HOME, and every target of `make
ci` passed. Release 1.3 has release 1.2's tile; the control block's reset
RTL, the top's netlist, tile column position, placement and routing differ.

## Release 1.2

Release 1.2 is commit 013bdb5, which records the figures of the closing run
of commit 0b78438 (the commits between change no input of the flow), with
the records of the commits after it (`runs/2026-12-25-release-1.2.rst`).
`make signoff` from a clean checkout: SIGNOFF PASS for resampler_tile (28
passed) and for resampler (30 passed). `signoff run --release`: SIGNOFF
PASS for resampler_tile (29 passed) and for resampler (31 passed). CI (`.ci/run`) passed in clean clones
of commit 8b0db6c, whose flow inputs equal 0b78438's, and of commit 882eb40,
the release-run record, with an empty HOME (exit status 0). Release 1.2 has release 1.1's RTL, constraints, floorplan, outline,
supply and feed points, and the top's netlist and placement of release 1.1;
the clock trees, hold cells and routing of both levels differ.

## Release 1.1

Release 1.1 is commit 00032ab, which records the figures of the closing run
of commit dd60cd5 (the commits between change no input of the flow), with
the records of the commits after it (`runs/2026-12-25-release-1.1.rst`).
`make signoff` from a clean checkout: SIGNOFF PASS for resampler_tile (28
passed) and for resampler (30 passed). `signoff run --release`:
SIGNOFF PASS for resampler_tile (29 passed) and for resampler (31 passed).
CI (`.ci/run`) passed in a clean clone of commit 00032ab with an empty
HOME. Release 1.1 has release 1.0's
RTL, floorplan and tile; the top's bank grid, its bump pads over the bank
block and, through them, its placement and routing differ.

## Release 1.0

Release 1.0 is commit c1442fb, the commit of the closing run, with the
records of the commits after it, which change no input of the flow
(`runs/2026-12-25-release-1.0.rst`). `make signoff` from a clean checkout:
SIGNOFF PASS for resampler_tile, SIGNOFF OPEN for resampler (open: ir, a
'tool:' row with the own check at 1.5 mW per bank standing in and passing).
`signoff run --release`: SIGNOFF PASS (29 passed) for resampler_tile,
SIGNOFF FAIL (30 passed; failed: ir) for resampler, since a release run
admits no open item. CI (`.ci/run`) passed on commit c1442fb in a clean clone with an
empty HOME.

## Planned size

| Level | Estimate | Synthesis | Placed | Routed |
|---|---|---|---|---|
| Tile, each | 35,000 | 28,571 | 31,701 | 32,581 |
| Top | 30,000 | 61,395 | 83,636 | 91,564 |

Counts are cells without macros, fill and taps, at LANES_PER_TILE 5: at
synthesis from `make cell-groups` (the top's of release 1.3 from sign-off's
count of the synthesized netlist), placed and routed from the stage logs of
the closing run of release 1.3 (routed: after the hold round); the
estimates are the requirements'.
Where the top's cells go is in `doc/plan.rst`, section Sizes (`make
cell-groups`).

## Using the repository

You need the machine's synthesis, layout, simulation and equivalence tools,
OpenROAD, KLayout, Verilator, Python 3 and the sign-off command `signoff`.
Which tool runs each step, and their versions, is in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the four-state run, the operand hold test, the sign-off function checks (lock, design, bench, mutants, coverage) at both levels, both levels through detailed routing and GDS, the tile's scan shift simulation, the scan input proof, the fabric reset pin check, the route and floorplan checks, the early sign-off checks and the equivalence proofs of both levels |
| `make signoff` | rebuilds both levels to GDS, runs the sign-off command on the tile and then the top, and runs the project's own checks |
| `make place`, `make top-final`, `make tile-final` | the flow up to placement, or to the GDS of a level |
| `make flat-timing`, `make ir-drop`, `make ir-drop-workload`, `make layout-shares`, `make power-ratios` | the project's own checks on the final databases (`make ir-drop-workload` needs the activity that `make power-ratios` writes) |
| `make power-classes`, `scripts/stage_power.sh` | full-load standard-cell power by level and cell class, on the routed netlists after `make power-ratios`, or on a stage database |
| `make ir-split IR_SPLIT_RUN=FOLDER` | the drop at two banks split by segment, from a sign-off run's drop files |
| `make operand-hold`, `make scan-input-proof`, `make reset-pin-check`, `make handoff`, `make handoff-check` | the operand hold test, the structural proof behind the functional exception on the tiles' scan inputs, the check that only fabric_running and the AHB data phase sample ahb_hresetn, and the hand-off views and their checks |
| `bash tb/run.sh` | the twelve testbench runs in Verilator |
| `python3 tests/test_model.py` | the reference model's tests |
| `python3 model/gen_cases.py` | regenerates the vectors in `tests/cases/` from the model |

Build products go to `build/`. Global routing fails on overflow;
`ROUTE_OVERFLOW=1` lets an experiment's top go on with overflow and gives its
detailed routing a time limit. The specification is
`doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the
review findings are in `doc/design_review.rst`. Runs are recorded in
`runs/`.
