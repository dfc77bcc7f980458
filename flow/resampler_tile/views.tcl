# Tile abstract and timing view

# Time a routed tile on its propagated tree and extracted parasitics
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
if {$routed} {
    set clock_tree_built 1
}
source $::env(FLOW_DIR)/load.tcl
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $::env(LEVEL_DIR)}]
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
    report_clock_latency
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_tns -min
} else {
    estimate_parasitics -placement
}

# Write the abstract once, from the slow session
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/resampler_tile.lef
}

# Write this corner's timing view
write_timing_model -library_name resampler_tile_$::env(VIEW_CORNER) $view_dir/resampler_tile_$::env(VIEW_CORNER).lib
puts "wrote the $::env(VIEW_CORNER) view"
