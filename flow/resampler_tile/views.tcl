# Tile abstract and timing view

source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

# Write the abstract once, from the slow session
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(LEVEL_DIR)/resampler_tile.lef
}

# Write this corner's timing view
write_timing_model -library_name resampler_tile_$::env(VIEW_CORNER) $::env(LEVEL_DIR)/resampler_tile_$::env(VIEW_CORNER).lib
puts "wrote the $::env(VIEW_CORNER) view"
