# Top detailed routing

set clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
# Route clock nets on M5 to M7
# On the lower layers the routed clock wires came out resistive enough to put some registers 340 ps
# behind the others, so the clock nets keep to the layers that the tree was priced on.
set_routing_layers -signal M2-M7 -clock M5-M7

source $::env(FLOW_DIR)/route_finish.tcl

# Repair setup on the extracted timing, without the slew round
# On the top, the slew round buffered 454 long wires by the placement estimate and left setup
# 20 ps worse after routing, so ECO_SLEW is 0 here. Setup is repaired to a margin of 12 ps: the
# hold round that follows costs a few, and across both levels, with the tiles' registers in the
# mean clock arrival, the input ports' paths read up to 9 ps worse than at this level alone.
set ::env(ECO_SLEW) 0
set ::env(ECO_SETUP_MARGIN) 12
source $::env(FLOW_DIR)/eco.tcl
