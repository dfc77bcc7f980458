# Timing of a routed level's final database at one corner, on its extracted parasitics
# The hold round runs at the fast corner; this session times the database that it wrote at the
# corner of the libraries given, and writes nothing.

set clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
if {![file readable $::env(LEVEL_DIR)/final.spef]} {
    error "no parasitics in $::env(LEVEL_DIR)/final.spef"
}
read_spef $::env(LEVEL_DIR)/final.spef
puts "final timing: [llength [[ord::get_db_block] getInsts]] instances from $::env(START_DB)"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew}
