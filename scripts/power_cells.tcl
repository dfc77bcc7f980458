# Power of every standard cell of the top and of one tile, for scripts/power_classes.py
# Runs the power ratios' analysis of one run (tests/power/power.tcl: TT libraries, both netlists,
# both SPEFs, the run's pin activity; its reports go to OUT_DIR), then writes one line for each cell
# of the top and of the first tile to OUT_FILE: level, instance, master, area and its internal,
# switching, leakage and total power in watts.

source [file join [file dirname [info script]] .. tests power power.tcl]

set tiles [lsort $tiles]
if {[llength $tiles] != 8} {
    error "power cells: [llength $tiles] tiles, expected 8"
}
set corner [sta::cmd_scene]
set out [open $::env(OUT_FILE) w]
puts $out "level\tinstance\tmaster\tarea\tinternal\tswitching\tleakage\ttotal"
set tile [lindex $tiles 0]
foreach {level pattern} [list resampler * resampler_tile $tile/*] {
    set count 0
    foreach cell [get_cells $pattern] {
        set master [get_property $cell ref_name]
        if {$master in {resampler_tile fakeregfile_32x46}} {
            continue
        }
        set lib_cell [get_lib_cells -quiet */$master]
        if {$lib_cell eq ""} {
            # Fill and taps have no timing view and draw no power here
            continue
        }
        set name [get_full_name $cell]
        if {$level eq "resampler_tile"} {
            set name [string range $name [string length $tile/] end]
        }
        set area [get_property [lindex $lib_cell 0] area]
        puts $out [join [concat [list $level $name $master $area] [sta::instance_power $cell $corner]] "\t"]
        incr count
    }
    puts "power cells: $level $count cells"
}
close $out
