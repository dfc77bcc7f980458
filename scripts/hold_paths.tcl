# Hold paths and hold buffers of a saved stage

# Check the inputs
foreach name {START_DB HOLD_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "hold paths: FAIL ($name not set)"
        exit 1
    }
}
file mkdir $::env(HOLD_DIR)
set stage [file rootname [file tail $::env(START_DB)]]

# Time the stage as the flow's hold round does
# A routed stage is timed on its extracted parasitics, named in HOLD_SPEF.
set clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    read_spef $::env(HOLD_SPEF)
} else {
    estimate_parasitics -placement
}
report_worst_slack -min
report_tns -min

# Write the worst path into every endpoint below the slack limit, in ps
set slack_max [expr {[info exists ::env(HOLD_SLACK_MAX)] ? $::env(HOLD_SLACK_MAX) : 15}]
set paths_file $::env(HOLD_DIR)/${stage}_paths.json
report_checks -path_delay min -format json -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max > $paths_file
puts "hold paths: paths with hold slack below $slack_max ps written to $paths_file"

# Follow every hold buffer to the first pins that no hold buffer owns
# A chain of hold buffers ends at registers, macros or ports, and each buffer is listed with them.
set block [ord::get_db_block]
proc hold_buffer {inst} {
    return [string match hold* [$inst getName]]
}
set buffers_file $::env(HOLD_DIR)/${stage}_buffers.tsv
set stream [open $buffers_file w]
set followed 0
set ends_seen {}
foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} {
        continue
    }
    incr followed
    set front [list $inst]
    set ends {}
    while {[llength $front]} {
        set next {}
        foreach buffer $front {
            set net [[$buffer findITerm Y] getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[hold_buffer $load]} {
                    lappend next $load
                } else {
                    lappend ends "[$load getName]/[[$iterm getMTerm] getName]"
                }
            }
            foreach bterm [$net getBTerms] {
                lappend ends [$bterm getName]
            }
        }
        set front $next
    }
    foreach end [lsort -unique $ends] {
        puts $stream "[$inst getName]\t[[$inst getMaster] getName]\t$end"
        dict set ends_seen $end 1
    }
}
close $stream
puts "hold paths: $followed hold buffers ahead of [dict size $ends_seen] pins, written to $buffers_file"
