# Port timing of the routed top or of its timing view

# Load the routed top with its parasitics, or a parent that holds the timing view
# Both read the functional constraints without port drivers, as the view was written.
set from_layout [expr {[info exists ::env(START_DB)] && $::env(START_DB) ne ""}]
if {$from_layout} {
    set clock_tree_built 1
    source $::env(FLOW_DIR)/load.tcl
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF_FILE)
    puts "port timing: routed top $::env(START_DB) with $::env(SPEF_FILE)"
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(VIEW_LEF)
    read_liberty $::env(VIEW_LIB)
    read_liberty $::env(BANK_LIB)
    read_verilog $::env(PARENT_NETLIST)
    link_design $::env(PARENT)
    read_sdc $::env(SDC_FILE)
    # Propagate the clocks, so that the view's clock tree arcs count
    set_propagated_clock [all_clocks]
    puts "port timing: timing view $::env(VIEW_LIB) in $::env(PARENT)"
}

# Find each port's clock from its budget
set ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set clocks [get_property $port clock_domains]
    if {[llength $clocks] > 1} {
        error "[get_full_name $port] has budgets on [llength $clocks] clocks"
    }
    lappend ports [list $port [lmap clock $clocks {get_full_name $clock}]]
}

# Time every port from and to its clock's edge at the clock pin, without uncertainty
foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
}
foreach entry $ports {
    lassign $entry port clock
    if {$clock eq ""} continue
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
    }
}

# Write the setup and hold of each input and the longest and shortest clock-to-output of each output
# A port without a budget, or with no path under it, gets a dash.
set out [open $::env(PORT_TIMING_FILE) w]
puts $out "port\tdirection\tclock\tlate_ps\tearly_ps"
set timed 0
foreach entry $ports {
    lassign $entry port clock
    set direction [get_property $port direction]
    set late -
    set early -
    if {$clock ne ""} {
        set period [get_property [get_clocks $clock] period]
        set slack_max [get_property $port slack_max]
        set slack_min [get_property $port slack_min]
        if {abs($slack_max) < 1e6} {
            set late [format %.2f [expr {$period - $slack_max}]]
        }
        if {abs($slack_min) < 1e6} {
            set early [format %.2f [expr {$direction eq "input" ? -$slack_min : $slack_min}]]
        }
    }
    if {$late ne "-" || $early ne "-"} {
        incr timed
    }
    puts $out "[get_full_name $port]\t$direction\t$clock\t$late\t$early"
}
close $out
puts "port timing: [llength $ports] ports, $timed timed, written to $::env(PORT_TIMING_FILE)"
