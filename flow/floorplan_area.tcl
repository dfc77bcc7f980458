# Cell area of a netlist after the scan swap

# Sum the cell area in square microns, counting each plain flop at its scan twin's size
proc scan_cell_area {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set units [expr {double([$block getDefUnits])}]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
            set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
    }
    return $area
}
