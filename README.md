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

The picture is the routed top (tiles in the middle column, banks in the east
band, ADC pins west, equalizer pins east), drawn by `flow/picture.tcl` from
its final DEF.

## Status

The design is **not signed off**. Both levels are routed to GDS at full size
with no router violation and no unrouted net. The tile passes the sign-off
command in full (SIGNOFF PASS resampler_tile, 26 passed). The top's full
sign-off run ends with SIGNOFF OPEN, 28 passed, open: ir
(`runs/2026-12-24-top-signoff.rst`, run on L2): its timing, electrical, DRC,
LVS, grid, equivalence and every other check pass, and its static drop
misses the top's share. Every miss stands in `signoff/pending`. The RTL is
frozen at commit 777607e (`runs/2026-12-23-rtl-freeze.rst`). How the top's
timing, supply grid and hold were closed is in
`runs/2026-12-24-top-timing.rst`, and the project's own checks in
`runs/2026-12-24-own-checks.rst`.

Figures are from the layout of commit d3dcde6 (run L2), built by make at 8
threads from an empty build folder, unless a row says otherwise. Later
commits change only the checks and the records, and one trial of denser M5
straps (run M5) that was put back.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1000 input words per 1,000 cycles | 1000 | testbench workload, RTL |
| Latency, ADC word to equalizer | at most 22 cycles | 17 | testbench workload, RTL |
| Testbench, 12 runs | all pass | 12 of 12 in Verilator | `bash tb/run.sh` |
| Four-state run after reset | no unknown control output | pass | `scripts/four_state.sh` |
| Tile sign-off | SIGNOFF PASS | PASS, 26 checks; setup +16.9 ps, hold +8.9 ps | tile sign-off, `runs/2026-12-24-top-signoff.rst` |
| Top sign-off | SIGNOFF PASS | **OPEN, 28 passed, open: ir**; setup +15.6 ps, hold +0.9 ps over every mode and corner | top sign-off, `runs/2026-12-24-top-signoff.rst` |
| Top routed setup and hold | no negative slack | slow corner +1.0 ps and +21.1 ps, fast corner hold +1.6 ps, on the final database | `make check-route` |
| Placed setup slack, slow corner | at least -37 ps | top +30.2 ps after the scan stitch, tile +28.6 ps | stitch and place stages |
| Router violations, unrouted nets | none | 0 and 0 at both levels | route stages |
| Top utilization at floorplan | 62% | **49.9% (open: planned at 50%)** | floorplan stage |
| Tile utilization at floorplan | 68% | 68.0% | floorplan stage |
| Clock arrival across both levels | every flop within 60 ps of one target, skew within 120 ps, insertion at most 650 ps, banks about 80 ps early | skew 53.3 ps, insertion 435.2 ps, no flop off the 386.9 ps target, banks 98.6 ps early (slow corner) | `make flat-timing` |
| Flat timing across both levels | no negative slack, no unconstrained endpoint | slow corner setup +8.2 ps, hold +21.1 ps; fast corner hold +2.8 ps; no unconstrained endpoint | `make flat-timing` |
| Static IR drop | top share 1.7%, tile 0.8%, both levels 2.5% | **own check at the workload's activity: tile 0.711% VDD and 0.669% VSS, top 1.444% and 1.742% (open on VSS), both levels 2.154% and 2.411%**; at the timer's default activity top 1.726% and 2.358%, tile 2.30% and 1.79%, both levels 4.03% and 4.15%; **sign-off 6.57% VDD at a tile supply pin, 4.38% VSS at a bank (open)** | `make ir-drop-workload`, `make ir-drop`, top sign-off |
| Idle and partial-load power | 14% and 82% | idle 0.92%, partial 78.2% on the routed netlists | `make power-ratios` |
| Gated flops, SLVT share | at least 95%, at most 32% | 98.83% gated, 12.14% SLVT on the routed databases | `make layout-shares` |
| Equivalence of the final netlists | proof | tile proven; **top no answer (open, last tried on commit c27f970)** | `make equivalence-tile`, `make equivalence-top` |
| Scan shift through every chain | pass | tile 2 of 2; top 17 of 17 on the layout of commit c27f970, **not run on L2** | `make tile-scan-shift`, `make top-scan-shift` |

What is open: the static drop, against a limit that, as written, adds the
stated bank power to the bank's own (DR26), and the top's own share of it on
VSS, which denser M5 straps cure in the own check (run M5) but whose layout
missed sign-off hold by 0.35 ps; the top's utilization against the plan
(planned at 50%, a trial at 62% did not route); the top's equivalence proof,
which the checker does not decide; the top's scan shift simulation on the
current layout; and the overflow that global routing leaves against its
layer reserves.

## Using the repository

You need the machine's synthesis, layout, simulation and equivalence tools,
OpenROAD, KLayout, Verilator, Python 3 and the sign-off command `signoff`.
Which tool runs each step, and their versions, is in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the four-state run, the sign-off function checks (lock, design, bench, mutants) at both levels, both levels through detailed routing and GDS, the tile's scan shift simulation, the route and floorplan checks, the early sign-off checks and the tile's equivalence proof |
| `make signoff` | rebuilds both levels to GDS, runs the sign-off command on the tile and then the top, and runs the project's own checks |
| `make place`, `make top-final`, `make tile-final` | the flow up to placement, or to the GDS of a level |
| `make flat-timing`, `make ir-drop`, `make ir-drop-workload`, `make layout-shares`, `make power-ratios` | the project's own checks on the final databases (`make ir-drop-workload` needs the activity that `make power-ratios` writes) |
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
