# Top global routing

set clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
# Route clock nets on M5 to M7
# On the lower layers the routed clock wires came out resistive enough to put some registers 340 ps
# behind the others, so the clock nets keep to the layers that the tree was priced on.
set_routing_layers -signal M2-M7 -clock M5-M7

# Route globally on the full track capacity of every layer
# Reserves of 25% on M2, 5% on M3 to M6 and 10% on M7 left 35 tracks of overflow, every one in the
# gcells that straddle the east corners of the tiles, where the channels meet the tiles' result
# pins, and each on an edge with free tracks. No reserve on M3 to M7 still left 20 on M2. The
# detailed router routed guides without any reserve clean, in one pass more and as long.
set_global_routing_layer_adjustment M2-M7 0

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
