# Top detailed routing

set clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M2-M7

source $::env(FLOW_DIR)/route_finish.tcl
