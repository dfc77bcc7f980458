# Tile routing

set clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M2-M6

# Route globally
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $::env(LEVEL_DIR)/congestion.rpt -verbose

# Judge the global routes' timing
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# Check antennas on the global routes
# The kit's technology LEF states no antenna rules, so both checks must come out at zero.
set antennas [check_antennas]
puts "antenna violations after global routing: $antennas"
repair_antennas

# Route in detail
detailed_route -output_drc $::env(LEVEL_DIR)/route_drc.rpt -verbose 1
set antennas [check_antennas]
puts "antenna violations after detailed routing: $antennas"

# Count the cells before fill
report_design_area
source $::env(FLOW_DIR)/report_cells.tcl
report_cell_counts

# Fill the gaps in the rows
# Decap cells are left out, since after routing their M1 can break spacing to the wires.
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement -verbose

# Count the signal nets that have pins but no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "unrouted nets: $unrouted"

# Save the routed tile before extraction, which drops the router's patches
save_stage route
write_def $::env(LEVEL_DIR)/final.def
write_verilog $::env(LEVEL_DIR)/final.v

# Extract with the platform's rules and time the routed tile
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/final.spef
read_spef $::env(LEVEL_DIR)/final.spef
report_clock_latency
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
