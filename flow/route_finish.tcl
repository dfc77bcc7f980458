# Detailed routing, fill and extraction of a level, after its global routing

# Route in detail
# A first pass on a global route with overflow gets a time limit, ROUTE_TIME_LIMIT seconds, and
# leaves its violations for the report.
if {[info exists ::env(ROUTE_TIME_LIMIT)] && $::env(ROUTE_TIME_LIMIT) ne ""} {
    detailed_route -output_drc $::env(LEVEL_DIR)/route_drc.rpt -verbose 1 -droute_time_limit $::env(ROUTE_TIME_LIMIT)
} else {
    detailed_route -output_drc $::env(LEVEL_DIR)/route_drc.rpt -verbose 1
}

# Route again the signal nets of any violation that the router left, from their global routes
# A long net over the tiles stayed shorted to the supply pads of the tiles' M6 to M8 vias on M7
# through every pass. Without its old wires the router may take another track, and a second try
# keeps the nets below M7, where the router's settings allow (tools/).
for {set round 0} {$round < 2} {incr round} {
    set stream [open $::env(LEVEL_DIR)/route_drc.rpt]
    set report [read $stream]
    close $stream
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
        if {$name ni {VDD VSS} && $name ni $nets} {
            lappend nets $name
        }
    }
    if {![llength $nets]} {
        break
    }
    puts "rerouting [llength $nets] nets of the router's violations: [lrange $nets 0 9]"
    if {$round > 0 && [info procs route_nets_below] ne ""} {
        route_nets_below $nets M6
    }
    global_route -start_incremental
    foreach name $nets {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(LEVEL_DIR)/route_drc.rpt -verbose 1
}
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

# Save the routed level before extraction, which drops the router's patches
save_stage route
write_def $::env(LEVEL_DIR)/final.def
write_verilog $::env(LEVEL_DIR)/final.v

# Extract with the platform's rules and time the routed level
# Extraction refuses a layout with shorts. After a first pass with violations left, the level is
# timed on its global routes instead, and no parasitics file is written.
file delete -force $::env(LEVEL_DIR)/final.spef
if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
    if {![info exists ::env(ROUTE_TIME_LIMIT)] || $::env(ROUTE_TIME_LIMIT) eq ""} {
        error $message
    }
    puts "extraction refused the layout: $message"
    puts "timing from the global routes, no parasitics written"
    estimate_parasitics -global_routing
} else {
    write_spef $::env(LEVEL_DIR)/final.spef
    read_level_spef $::env(LEVEL_DIR)/final.spef
}
report_clock_latency
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
