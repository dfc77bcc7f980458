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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after placement"
