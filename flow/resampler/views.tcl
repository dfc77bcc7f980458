# Top abstract and timing view

# Time the routed top on its propagated trees and extracted parasitics
set clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
report_worst_slack -max
report_worst_slack -min

# Write this corner's timing view
set corner $::env(VIEW_CORNER)
write_timing_model -library_name resampler_$corner $::env(VIEW_DIR)/resampler_$corner.lib
puts "wrote the $corner timing view"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
    # Turn the M8 and M9 straps into the supply pins
    # The parent joins the block only at its M9 straps, through bumps over them. The straps become pins
    # and the rest of the supply wiring is dropped in this session, so that the abstract blocks M1 to
    # M7 over the whole die and leaves M8 and M9 to the pins.
    set block [ord::get_db_block]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set straps {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
                    lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        if {![llength $straps]} {
            error "$name has no M8 or M9 straps"
        }
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        set bpin [odb::dbBPin_create $bterm]
        foreach strap $straps {
            odb::dbBox_create $bpin {*}$strap
        }
        $bpin setPlacementStatus FIRM
        puts "$name: [llength $straps] supply pin shapes on M8 and M9"
    }

    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/resampler.lef
    puts "wrote the abstract"
}
