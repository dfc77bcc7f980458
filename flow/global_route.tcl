# Global routing of a level, once its database is loaded and its layers are set

# Route globally, with room kept on the lower layers for pin access
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $::env(LEVEL_DIR)/congestion.rpt -verbose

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
