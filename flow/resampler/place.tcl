# Top placement

source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Place globally against timing
if {![info exists ::global_placement_options]} {
    set ::global_placement_options {}
}
global_placement -timing_driven -density 0.70 {*}$::global_placement_options

# Repair slew, load and fan-out
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup on ideal clocks
# SLVT twins may replace LVT cells on failing paths, since the top uses under a tenth of the
# 32% that the specification allows.
estimate_parasitics -placement
repair_timing -setup
detailed_placement

check_placement -verbose

# Report the placed timing
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew input_pins}
report_design_area
source $::env(FLOW_DIR)/report_cells.tcl
report_cell_counts

save_stage place
