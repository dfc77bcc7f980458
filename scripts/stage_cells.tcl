# Cells of a saved stage

# Check the inputs
foreach name {START_DB CELLS_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "stage cells: FAIL ($name not set)"
        exit 1
    }
}
if {![file readable $::env(START_DB)]} {
    puts "stage cells: FAIL (no database $::env(START_DB))"
    exit 1
}

read_db $::env(START_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]

# Write one line an instance: name, master, area in um2
set stream [open $::env(CELLS_FILE) w]
set count 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    puts $stream [format "%s\t%s\t%.5f" [$inst getName] [$master getName] $cell_area]
    incr count
    set area [expr {$area + $cell_area}]
}
close $stream
puts [format "stage cells: %d instances, %.1f um2, from %s to %s" $count $area $::env(START_DB) $::env(CELLS_FILE)]
