# Slew and setup repair on a routed level

# Repair on the extracted timing, and route the changes
# Slew gets a margin of 10%, since sign-off's extraction read 1% more than this one on a tile
# whose slews this one passed. The fill goes first, so that resized and new cells find room;
# global routing then follows only the nets that the repair touched, and the detailed router
# goes on from the standing wires.
set setup_slack [sta::worst_slack_cmd max]
puts "eco: worst setup slack [sta::format_time $setup_slack 2] after extraction"
set slew_round [expr {![info exists ::env(ECO_SLEW)] || $::env(ECO_SLEW)}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set setup_round [expr {$setup_slack < $setup_margin * 1e-12}]
if {$slew_round || $setup_round} {
    remove_fillers
    global_route -start_incremental
    if {$slew_round} {
        repair_design -slew_margin 10
    }
    if {$setup_round} {
        repair_timing -setup -setup_margin [expr {max(5, $setup_margin)}]
    }
    detailed_placement
    global_route -end_incremental
    source $::env(FLOW_DIR)/route_finish.tcl
} else {
    puts "eco: no repair needed"
}
