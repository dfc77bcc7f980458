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

![Placed top](doc/images/resampler_placed.png)

The picture is the placed top of run 17 in `runs/2026-12-23-top-placement.rst`
(tiles in the middle column, banks in the east band, ADC pins west, equalizer
pins east).

## Status

The design is **not signed off**. The tile (`resampler_tile`) passes the
sign-off command in full (SIGNOFF PASS, `runs/2026-12-23-tile-signoff.rst`,
flow of commit 1276b3b). The top is placed and its scan chains are stitched;
its clock tree, routing, GDS and full sign-off run are not done. Every miss
stands in `signoff/pending`. The RTL is not frozen yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1000 input words per 1,000 cycles | 1000 | testbench workload, RTL, commit 3214397 |
| Latency, ADC word to equalizer | at most 22 cycles | 17 | testbench workload, RTL, commit 3214397 |
| Testbench, 12 runs | all pass | 12 of 12 in Verilator and the four-state simulator | commit 3214397 |
| Four-state run after reset | no unknown control output | pass (3 seeds) | `scripts/four_state.sh`, commit 3214397 |
| Coverage, lines and branches | 90% | top 100% and 99.5%, tile 100% and 100% | sign-off coverage check, commit 65276d5 and tile sign-off |
| Mutants, all and control | 26 of 30 and 14 of 20 | top 28 of 30 and 19 of 20, tile 28 of 30 and 16 of 20 | sign-off mutant check, commit 65276d5 |
| Tile routed setup and hold, slow and fast corners | no negative slack | +10.0 ps and +7.9 ps | tile sign-off, commit 1276b3b |
| Tile clock insertion and skew | 250 ps budget | 210 ps, 33 ps skew | tile sign-off |
| Tile router DRC, unrouted nets, LVS | none | 0, 0, LVS pass | tile sign-off |
| Top placed setup slack, slow corner | at least -37 ps (5%) | **-115.5 ps (open)**, -95.0 ps after the scan stitch, worst functional path -63.9 ps | run 17, commit 3214397 |
| Top utilization at floorplan | 62% | 61.7% | floorplan check, run 15 |
| Tile utilization at floorplan | 68% | 68.0% | floorplan check |
| SLVT share | at most 32% | 10.8% over both levels on the routed tile and an earlier placed top (runs/2026-12-23-own-checks.rst); the run 17 top has 9.9% of its cells in SLVT | `scripts/layout_shares.tcl`, placement report |
| Gated flops | at least 95% | 98.8% over both levels on the routed tile and an earlier placed top (runs/2026-12-23-own-checks.rst) | `scripts/layout_shares.tcl` |
| Idle and partial-load power | 14% and 82% | 0.6% and 79.1% on the placed netlists (estimate, no clock tree) | `scripts/power_ratios.sh`, runs/2026-12-23-power.rst |
| Clock insertion and skew across levels | 650 ps and 120 ps | not measured (no top clock tree) | |
| Static IR drop | 2.5% (0.8% tile, 1.7% top) | **fails** on the placed top at default activity (15.0% VDD, 29.8% VSS) | `scripts/ir_drop.tcl`, runs/2026-12-23-own-checks.rst |

Open work, in order: the top's placed setup slack (the tiles' results into
the rotator's fine stage, the position adders beside the feeders, and chain
ends far from their scan output ports), the top's clock tree with the banks
clocked early, routing and GDS, the flat timing and drop checks on the routed
top, the power ratios on the routed netlists, the top's scan shift
simulation, the equivalence proof in CI, and the RTL freeze.

## Using the repository

You need the machine's synthesis, layout and simulation tools, OpenROAD,
KLayout, Verilator, Python 3 and the sign-off command `signoff`. Which tool runs each
step, and their versions, is in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the four-state run, the sign-off function checks (lock, design, bench, mutants) at both levels, the tile through routing and GDS with its scan shift simulation and route check, the top through placement and scan stitching, the floorplan check and the early sign-off checks |
| `make place` | synthesis, floorplan, grid, scan flop swap and placement of the tile, its back end and routed views, then the top through placement |
| `make top-stitch` | the top's scan chains |
| `make flat-timing`, `make ir-drop`, `make layout-shares`, `make power-ratios` | the project's own checks on the final databases |
| `bash tb/run.sh` | the twelve testbench runs in Verilator |
| `python3 tests/test_model.py` | the reference model's tests |
| `python3 model/gen_cases.py` | regenerates the vectors in `tests/cases/` from the model |

Build products go to `build/`. The specification is `doc/plan.rst`, the
ports and registers are in `doc/interface.rst`, and the review findings are in
`doc/design_review.rst`. Runs are recorded in `runs/`.
