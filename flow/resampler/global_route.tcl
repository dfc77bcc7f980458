# Top global routing

set clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
# Route clock nets on M5 to M7
# On the lower layers the routed clock wires came out resistive enough to put some registers 340 ps
# behind the others, so the clock nets keep to the layers that the tree was priced on.
set_routing_layers -signal M2-M7 -clock M5-M7

# Route globally, with room kept on M2 for pin access
# Above M2 the top needs nearly every track east of the tiles, where the bank pins, the rotator and
# the read side meet: a reserve of a quarter there left twice the overflow of one of 5%. M7 keeps
# 10%. When the tiles' M6 supply pins reached M8 through via arrays as long as the pins, whose M7
# pads global routing did not see, M7 needed 30%, and the clock nets that cross the tile column
# on M7 overflowed in the channels; the tiles now take their supply through M7 straps.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M6 0.05
set_global_routing_layer_adjustment M7 0.10
# A first pass may go on with overflow, to see the detailed router's faults, when the make
# variable ROUTE_OVERFLOW is 1; the faults are then listed as misses.
if {[info exists ::env(ROUTE_OVERFLOW)] && $::env(ROUTE_OVERFLOW) eq "1"} {
    global_route -congestion_report_file $::env(LEVEL_DIR)/congestion.rpt -verbose -allow_congestion
} else {
    global_route -congestion_report_file $::env(LEVEL_DIR)/congestion.rpt -verbose
}

# Judge the global routes' timing
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}

# Check antennas on the global routes
# The kit's technology LEF states no antenna rules, so both checks must come out at zero.
set antennas [check_antennas]
puts "antenna violations after global routing: $antennas"
repair_antennas

save_stage global_route
