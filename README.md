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

The picture is the placed top of the run recorded in `runs/2026-12-23-first-placement.rst`
(tiles in the middle column, banks in the east band, ADC pins west, equalizer
pins east).

## Status

The design is **not signed off**. Both levels are synthesized and placed at
full size. Clock trees, routing, GDS and the full sign-off run are not done
yet. Every miss stands in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1000 input words per 1,000 cycles | 1000 | testbench workload, RTL, commit b8e4d0a |
| Latency, ADC word to equalizer | at most 22 cycles | 17 | testbench workload, RTL, commit b8e4d0a |
| Testbench, 12 runs | all pass | 12 of 12 (Verilator and the four-state simulator) | commit b8e4d0a |
| Mutants, top and tile | 85% and 70% | pass at both levels | sign-off function group, commit b8e4d0a |
| Tile placed setup slack, slow corner | at least -37 ps (5%) | +13.7 ps | tile placement, L = 5 |
| Top placed setup slack, slow corner | at least -37 ps (5%) | **-289 ps (open)** | top placement, L = 5 |
| Tile utilization at floorplan | 68% | 68.0% | floorplan check |
| Top utilization at floorplan | 62% | 62.3% | floorplan check |
| SLVT share | at most 32% | tile 14.2%, top 9.3% (placed) | placement reports |
| Clock insertion, skew | 650 ps, 120 ps | not measured (no clock tree yet) | |
| Idle and partial-load power | 14%, 82% | not measured (no routed netlist yet) | |
| Gated flops | at least 95% | 2,736 of 2,760 tile flops behind gates at L = 4 synthesis; not read from a routed database | |
| Static IR drop | 2.5% (0.8% tile, 1.7% top) | not measured | |

Open work, in order: the top's setup timing (the phase accumulator's step
multiples and thresholds, spread over the west band, miss by up to 289 ps after
placement), scan stitching, clock trees, routing, the project's own checks
(flat timing, power ratios, gated-flop and SLVT shares, four-state run), and
the full sign-off run at both levels.

## Using the repository

You need the machine's synthesis, layout and simulation tools, OpenROAD,
Verilator, Python 3 and the sign-off command `signoff`. Which tool runs each
step, and their versions, is in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the sign-off function checks (lock, design, bench, mutants) at both levels, both levels through placement, the floorplan check and the early sign-off checks |
| `make place` | synthesis, floorplan, grid, scan flop swap and placement of the tile, then the top |
| `bash tb/run.sh` | the twelve testbench runs in Verilator |
| `python3 tests/test_model.py` | the reference model's tests |
| `python3 model/gen_cases.py` | regenerates the vectors in `tests/cases/` from the model |

Build products go to `build/`. The specification is `doc/plan.rst`, the
ports and registers are in `doc/interface.rst`, and the review findings are in
`doc/design_review.rst`. Runs are recorded in `runs/`.
