include = "signoff/resampler.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/resampler/synth/resampler.v"
def = "build/resampler/final.def"
gds = "build/resampler/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/resampler.sdc"]
vars = { mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/resampler.sdc"]
vars = { mode = "shift" }

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/sim/fakeregfile_32x46.sv"]

[[macro]]
name = "resampler_tile"
lef = "build/resampler_tile/resampler_tile.lef"
gds = "build/resampler_tile/final.gds"
lib = { slow = "build/resampler_tile/resampler_tile_slow.lib", fast = "build/resampler_tile/resampler_tile_fast.lib", typical = "build/resampler_tile/resampler_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, the chains are stitched after placement, and the inferred clock gates take test_mode on their test enable in the layout"
