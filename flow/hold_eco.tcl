# Hold repair on a routed level at the fast corner

# Time the routed level at the fast corner on its extracted parasitics
set clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
read_spef $::env(LEVEL_DIR)/final.spef
set hold_slack [sta::worst_slack_cmd min]
puts "hold eco: worst hold slack [sta::format_time $hold_slack 2] at the fast corner after extraction"

# Repair hold where routing took more than the tree stage's margin, and route the changes
# The fill goes first, so that new buffers find room. Global routing then follows only the nets
# that the repair touched, and the detailed router goes on from the standing wires. A level that
# meets hold is left as it is, so that its database and views stay the same. The margin is kept
# small: at 5 ps the top took 6,386 buffers on 825 endpoints, where 6 ps were missing at worst.
if {$hold_slack < 0.0} {
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin 2
    detailed_placement
    global_route -end_incremental
    source $::env(FLOW_DIR)/route_finish.tcl
} else {
    puts "hold eco: no repair needed"
}
