# Top placement

source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Give each bank tie cells of its own
# Synthesis left one tie cell of each kind for the unused data and mask pins of every bank, so
# two nets of 2,000 pins, buffered across the bank block, took the tracks where the bank pins
# meet the rotator and the read side.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tie_count 0
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne "fakeregfile_32x46"} {
        continue
    }
    set bank_ties {}
    foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal]} {
            continue
        }
        set tie_master ""
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set tie_master [[$driver getInst] getMaster]
            }
        }
        if {$tie_master eq "" || ![string match TIE* [$tie_master getName]]} {
            continue
        }
        set kind [$tie_master getName]
        if {![dict exists $bank_ties $kind]} {
            set tie [odb::dbInst_create $block $tie_master "[$bank getName]_[string tolower [string range $kind 0 4]]"]
            set tie_net [odb::dbNet_create $block "[$bank getName]_[string tolower [string range $kind 0 4]]_net"]
            foreach output [$tie getITerms] {
                if {[$output isOutputSignal]} {
                    $output connect $tie_net
                }
            }
            set box [$bank getBBox]
            $tie setLocation [expr {[$box xMin] - $units}] [expr {([$box yMin] + [$box yMax]) / 2}]
            $tie setPlacementStatus PLACED
            dict set bank_ties $kind $tie_net
            incr tie_count
        }
        $iterm disconnect
        $iterm connect [dict get $bank_ties $kind]
    }
}
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set output_net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output_net [$iterm getNet]
            }
        }
        if {$output_net ne "NULL" && [$output_net getITermCount] == 1 && [$output_net getBTermCount] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output_net
        }
    }
}
puts "bank tie cells: $tie_count"

# Time the macros' clock pins at their planned arrivals
source $::env(FLOW_DIR)/resampler/planned_latency.tcl

# Place globally against timing
if {![info exists ::global_placement_options]} {
    set ::global_placement_options {}
}
global_placement -timing_driven -density 0.80 {*}$::global_placement_options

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
