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

The picture is the routed top of commit 9f53be9 (tiles in the middle column,
banks in the east band, ADC pins west, equalizer pins east), drawn by
`flow/picture.tcl` from its final DEF.

## Status

The design is **not signed off**. Both levels are routed to GDS at full size
with no router violation and no unrouted net. The tile passes the sign-off
command in full (SIGNOFF PASS resampler_tile, 26 passed,
`runs/2026-12-23-tile-signoff.rst`). The top's full sign-off run ends with
SIGNOFF OPEN (25 passed; open: ir, drc, slack, electrical;
`runs/2026-12-23-top-signoff.rst`, commit abb055b); its timing misses by far.
Every miss stands in `signoff/pending`. The RTL is frozen at commit
777607e (`runs/2026-12-23-rtl-freeze.rst`).

Figures are from the flow and runs of commit 9f53be9 unless a row says
otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1000 input words per 1,000 cycles | 1000 | testbench workload, RTL |
| Latency, ADC word to equalizer | at most 22 cycles | 17 | testbench workload, RTL |
| Testbench, 12 runs | all pass | 12 of 12 in Verilator | `bash tb/run.sh` |
| Four-state run after reset | no unknown control output | pass | `scripts/four_state.sh` |
| Tile sign-off | SIGNOFF PASS | PASS, 26 checks | tile sign-off run |
| Tile routed setup and hold | no negative slack | +8.4 ps and +2.0 ps | tile sign-off run |
| Top routed setup and hold, slow corner | no negative slack | **-347.0 ps and -143.2 ps (open)** | route stage, extracted |
| Top placed setup slack, slow corner | at least -37 ps | **-327.0 ps (open)** | place stage |
| Router violations, unrouted nets | none | 0 and 0 at both levels | route stages |
| Top utilization at floorplan | 62% | **49.8% (open: planned at 50%)** | floorplan stage |
| Tile utilization at floorplan | 68% | 68.0% | floorplan stage |
| Clock arrival, top registers / tile pins / banks | one target within 60 ps, banks about 80 ps early | registers 403 to 444 ps (mean 415), tile pins 190 ps, banks 342 ps (73 ps early) after the tree; flat across both levels after routing: skew 206.5 ps, 96 flops off target, insertion 610 ps (**open**) | top tree stage |
| Static IR drop, top share | 1.7% | **13.0% VDD, 9.3% VSS by sign-off; own check 15.2% and 7.6% across both levels (open)** | top sign-off run |
| Idle and partial-load power | 14% and 82% | idle 0.96%, partial 78.2% on the routed netlists | `scripts/power_ratios.sh` |
| Gated flops, SLVT share | at least 95%, at most 32% | 98.8% gated, 12.7% SLVT on the routed databases | `scripts/layout_shares.tcl` |
| Equivalence of the final netlists | proof | tile proven; **top no answer (open)** | `make equivalence-tile`, `make equivalence-top` |
| Scan shift through every chain | pass | tile 2 of 2; **top 0 of 17 (open)** | `make tile-scan-shift`, `make top-scan-shift` |

What is open, in order: the top's timing (the phase accumulator's per-tile
copies and the feeders are pulled apart by the crowded west band, and the
tiles' results reach the rotator late), the top's static drop, its
utilization against the plan, the top's equivalence proof and scan shift
simulation, and the flat timing across both levels.

## Using the repository

You need the machine's synthesis, layout, simulation and equivalence tools,
OpenROAD, KLayout, Verilator, Python 3 and the sign-off command `signoff`.
Which tool runs each step, and their versions, is in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the four-state run, the sign-off function checks (lock, design, bench, mutants) at both levels, both levels through detailed routing and GDS, the tile's scan shift simulation, the route and floorplan checks, the early sign-off checks and the tile's equivalence proof |
| `make signoff` | rebuilds both levels to GDS, runs the sign-off command on the tile and then the top, and runs the project's own checks |
| `make place`, `make top-final`, `make tile-final` | the flow up to placement, or to the GDS of a level |
| `make flat-timing`, `make ir-drop`, `make layout-shares`, `make power-ratios` | the project's own checks on the final databases |
| `bash tb/run.sh` | the twelve testbench runs in Verilator |
| `python3 tests/test_model.py` | the reference model's tests |
| `python3 model/gen_cases.py` | regenerates the vectors in `tests/cases/` from the model |

Build products go to `build/`. The top's global routing goes on with
overflow (`ROUTE_OVERFLOW=1`, the default while the floorplan is open) and
gives detailed routing a time limit; on the committed floorplan it ends
with next to none and the detailed route is clean. The specification is
`doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the
review findings are in `doc/design_review.rst`. Runs are recorded in
`runs/`.
