# Global routing of a level, once its database is loaded and its layers are set

# Route globally on the full track capacity of every layer
# A reserve of a quarter on M2 to M6 left 2,466 tracks of overflow on the horizontal layers of the
# tile, whose traffic all runs from the west edge to the east edge, on edges that still had free
# tracks. The detailed router routed guides without the reserve clean, in as many passes and as
# long, so the reserve stood for no real shortage.
set_global_routing_layer_adjustment M2-M6 0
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
