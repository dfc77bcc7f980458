include = "signoff/resampler_tile.limits.toml"
design = "designs/resampler_tile.json"

[files]
synth = "build/resampler_tile/synth/resampler_tile.v"
def = "build/resampler_tile/final.def"
gds = "build/resampler_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/resampler_tile.sdc"]
vars = { mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/resampler_tile.sdc"]
vars = { mode = "shift" }

# Hand-off views, committed for integration and held to the ones that make handoff builds
[[rebuilt]]
committed = "handoff/resampler_tile/*.lef"
built = "build/handoff/resampler_tile/*.lef"

[[rebuilt]]
committed = "handoff/resampler_tile/*.lib"
built = "build/handoff/resampler_tile/*.lib"

[[rebuilt]]
committed = "handoff/resampler_tile/*.sdc"
built = "build/handoff/resampler_tile/*.sdc"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, the chains are stitched after placement, and the inferred clock gates take test_mode on their test enable in the layout"

# Port budgets of the tile's own SDC, which the top's feeder and rotator registers set
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "result*"
modes = ["func"]
output_ns = [0.0, 0.120]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.160]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# The top's testbench cannot see the tile's valids or its results while no valid is set,
# so a bench of the tile's own ports joins the mutant and coverage checks.
[[extra_bench]]
top = "resampler_tile_port_tb"
files = ["tb/resampler_ref_pkg.sv", "tests/tile/resampler_tile_port_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
