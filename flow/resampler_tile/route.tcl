# Tile routing

set clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M2-M6

source $::env(FLOW_DIR)/global_route.tcl
source $::env(FLOW_DIR)/route_finish.tcl
source $::env(FLOW_DIR)/eco.tcl
