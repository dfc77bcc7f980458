# Cell counts of a placed level

# Print cells, flops, clock gates, the SLVT share and the utilization
proc report_cell_counts {} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDefUnits])}]
    set cells 0
    set slvt 0
    set flops 0
    set gates 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set cell_area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
        set area [expr {$area + $cell_area}]
        if {[$master isBlock] || [string match TAPCELL* $name]} {
            continue
        }
        incr cells
        if {[string match *_SL $name]} {
            incr slvt
        }
        if {[string match SDF* $name] || [string match DFF* $name]} {
            incr flops
        }
        if {[string match ICG* $name]} {
            incr gates
        }
    }
    set core [[$block getCoreArea] area]
    puts [format "cells %d, flops %d, clock gates %d, SLVT %d (%.1f%%)" $cells $flops $gates $slvt [expr {100.0 * $slvt / $cells}]]
    puts [format "area with taps and macros %.1f um2 in a core of %.1f um2, utilization %.1f%%" $area [expr {$core / $units / $units}] [expr {100.0 * $area * $units * $units / $core}]]
}
