# Tile abstract and timing view

# Time a routed tile on its propagated tree and extracted parasitics
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
if {$routed} {
    set clock_tree_built 1
}
source $::env(FLOW_DIR)/load.tcl
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $::env(LEVEL_DIR)}]
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
    report_clock_latency
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_tns -min
} else {
    estimate_parasitics -placement
}

# Write the abstract once, from the slow session
# Each M6 supply pin is cut into pieces, one around each of the top's M7 straps of its net, so that
# the top's drop analysis, which joins a macro pin shape at its centre, takes the tile's current in
# where the straps land rather than at the middle of a 300 um strap. The pieces abut, so the pins
# still cover all of the strap metal. Only the abstract changes: the tile's own database keeps
# whole pins, on which its own drop is judged.
if {$::env(VIEW_CORNER) eq "slow"} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set units [$block getDefUnits]
    set pitch [expr {round($::env(TILE_STRAP_PITCH) * $units)}]
    set strap_width [expr {round(0.544 * $units)}]
    set first_strap [dict create VSS [expr {round($::env(TILE_STRAP_OFFSET) * $units)}] \
        VDD [expr {round($::env(TILE_STRAP_OFFSET) * $units) + $pitch / 2}]]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set centre [expr {[dict get $first_strap $net_name] + $strap_width / 2}]
        set pieces 0
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set shapes {}
                foreach box [$bpin getBoxes] {
                    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                odb::dbBPin_destroy $bpin
                set new_pin [odb::dbBPin_create $bterm]
                foreach shape $shapes {
                    lassign $shape layer x0 y0 x1 y1
                    set edges [list $x0]
                    for {set x [expr {$centre + $pitch / 2}]} {$x < $x1} {incr x $pitch} {
                        if {$x - $pitch / 2 > $x0 && $x + $pitch / 2 < $x1} {
                            lappend edges $x
                        }
                    }
                    lappend edges $x1
                    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
                        odb::dbBox_create $new_pin $layer $left $y0 $right $y1
                        incr pieces
                    }
                }
                $new_pin setPlacementStatus FIRM
            }
        }
        puts "abstract: $net_name pins cut into $pieces pieces"
    }
    write_abstract_lef -bloat_occupied_layers $view_dir/resampler_tile.lef
}

# Write this corner's timing view
write_timing_model -library_name resampler_tile_$::env(VIEW_CORNER) $view_dir/resampler_tile_$::env(VIEW_CORNER).lib
puts "wrote the $::env(VIEW_CORNER) view"
