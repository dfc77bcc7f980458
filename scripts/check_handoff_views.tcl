# Hand-off views of the top in a parent

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# Read the abstract and every timing view, and link a parent that instantiates the top
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_liberty $::env(BANK_LIB)
read_verilog $::env(PARENT_NETLIST)
link_design $::env(PARENT)

# Check the abstract's outline and class
set master [[ord::get_db] findMaster resampler]
if {$master eq "NULL" || $master eq ""} {
    error "no LEF macro resampler in $::env(VIEW_LEF)"
}
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set width [$master getWidth]
set height [$master getHeight]
puts [format "handoff views: resampler is a %s of %.3f x %.3f um" [$master getType] [expr {$width / $units}] [expr {$height / $units}]]
if {[$master getType] ne "BLOCK"} {
    fail "the abstract is of class [$master getType], not BLOCK"
}

# Find the edge of a pin shape, or none
proc pin_edge {box width height} {
    if {[$box xMin] == 0} { return west }
    if {[$box xMax] == $width} { return east }
    if {[$box yMin] == 0} { return south }
    if {[$box yMax] == $height} { return north }
    return none
}

# Check that every signal pin lies on an edge, and count pins by group, edge and layer
set signal_pins {}
set supply_layers {}
set groups {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict incr supply_layers "$name [[$box getTechLayer] getName]"
            }
        }
        continue
    }
    lappend signal_pins $name
    set group [regsub {\[\d+\]$} $name ""]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set edge [pin_edge $box $width $height]
            if {$edge eq "none"} {
                fail "pin $name has a shape off the edges"
            }
            dict incr groups "$group $edge [[$box getTechLayer] getName]"
        }
    }
}
puts "handoff views: [llength $signal_pins] signal pins"
dict for {key count} $groups {
    puts "handoff views: pins $key: $count"
}

# Check that the supply pins stand on M8 and M9 alone
foreach name {VDD VSS} {
    set layers {}
    dict for {key count} $supply_layers {
        lassign $key net layer
        if {$net eq $name} {
            lappend layers $layer
            puts "handoff views: supply pin $name on $layer: $count shapes"
        }
    }
    if {[lsort $layers] ne {M8 M9}} {
        fail "supply pin $name is on [expr {[llength $layers] ? [lsort $layers] : "no layer"}], not M8 and M9"
    }
}

# Check that the obstructions cover the die on M1 to M7 and leave M8 and M9 open
set covered {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[regexp {^M\d$} $layer] && [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend covered $layer
    }
    if {$layer in {M8 M9}} {
        fail "an obstruction on $layer"
    }
}
set covered [lsort -unique $covered]
puts "handoff views: obstructions over the whole die on [join $covered {, }]"
if {$covered ne {M1 M2 M3 M4 M5 M6 M7}} {
    fail "the whole die is blocked on [join $covered {, }], not on M1 to M7"
}

# Check that each timing view has the abstract's pins
foreach lib $::env(VIEW_LIBS) {
    set cells [get_lib_cells -quiet [file rootname [file tail $lib]]/resampler]
    if {![llength $cells]} {
        fail "$lib has no library [file rootname [file tail $lib]] with cell resampler"
        continue
    }
    set lib_pins {}
    foreach pin [get_lib_pins -of_objects $cells] {
        dict set lib_pins [get_name $pin] 1
    }
    set missing {}
    foreach name $signal_pins {
        if {![dict exists $lib_pins $name]} {
            lappend missing $name
        }
    }
    set extra [dict keys [dict remove $lib_pins {*}$signal_pins]]
    set lib_pins [dict keys $lib_pins]
    puts "handoff views: [file tail $lib]: [llength $lib_pins] pins, [llength $missing] missing, [llength $extra] not in the abstract"
    if {[llength $missing] || [llength $extra]} {
        fail "[file tail $lib] and the abstract differ in pins: [lrange [concat $missing $extra] 0 9]"
    }
}

# Check that the parent's instance is linked on every pin
set instance [[ord::get_db_block] findInst u_resampler]
set open {}
foreach iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [[$iterm getMTerm] getName]
    }
}
puts "handoff views: u_resampler of $::env(PARENT) linked, [llength $open] signal pins unconnected"
if {[llength $open]} {
    fail "u_resampler has unconnected pins: [lrange $open 0 9]"
}

# Time the parent through the view
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set timed 0
set ports [concat [all_inputs -no_clocks] [all_outputs]]
foreach port $ports {
    if {abs([get_property $port slack_max]) < 1e6} {
        incr timed
    }
}
puts "handoff views: $timed of [llength $ports] ports timed through the view"
if {!$timed} {
    fail "no port is timed through the view"
}

if {[llength $failures]} {
    puts "handoff views: FAIL ([llength $failures] misses)"
    error "[llength $failures] misses"
}
puts "handoff views: PASS"
