rtl/resampler_pkg.sv
rtl/farrow_interpolator.sv
rtl/farrow_lane.sv
rtl/resampler_tile.sv
tests/tile/stage_hold_check.sv
tests/tile/resampler_tile_binds.sv
tests/tile/resampler_tile_tb.sv
