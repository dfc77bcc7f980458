# Routability of a saved stage

# Route a copy of the top's saved stage as its global routing does, on the full capacity of every
# layer, but without the closer tracks that an overfull die takes as a last resort, and write the
# places where detailed routing will crowd, in the form of a DRC report. Run it through
# make run-script LEVEL=resampler STAGE=global_route SCRIPT=tools/routability.tcl REPORT=FILE.
set clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0
set routes [check_routability -allow_congestion -keep_to_tracks -report_file $::env(REPORT)]
puts "routability: [expr {$routes ? {routes} : {stays open}}], crowded places in $::env(REPORT)"
