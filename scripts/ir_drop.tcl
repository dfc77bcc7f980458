# Static IR drop of a level

# Check the inputs
set missing {}
foreach name {DESIGN START_DB LIB_FILES REPORT_DIR PLATFORM_DIR FLOW_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        lappend missing "$name (not set)"
    }
}
if {![llength $missing] && ![file readable $::env(START_DB)]} {
    lappend missing "START_DB $::env(START_DB)"
}
set level [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : ""}]
set sources_only [expr {[info exists ::env(IR_SOURCES_TOML)] && $::env(IR_SOURCES_TOML) ne ""}]
if {$level eq "resampler" && !$sources_only} {
    if {![info exists ::env(TILE_IR)] || ![file readable $::env(TILE_IR)]} {
        lappend missing "TILE_IR (the tile's own result, for its power and drop)"
    }
}
if {[llength $missing]} {
    foreach item $missing {
        puts "ir drop: missing input $item"
    }
    puts "ir drop: FAIL (inputs missing, nothing solved)"
    exit 1
}
source $::env(FLOW_DIR)/load.tcl

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL  $message"
}

set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
puts "ir drop: $level from $::env(START_DB)"

# Shares of the 2.5% limit
set limits {resampler_tile 0.8 resampler 1.7}
set total_limit 2.5
if {[info exists ::env(IR_LIMIT_PCT)]} {
    dict set limits $level $::env(IR_LIMIT_PCT)
}
set limit [dict get $limits $level]

# Take the supply from the corner's Liberty
set stream [open [lindex $::env(LIB_FILES) 0] rb]
if {[string match *.gz [lindex $::env(LIB_FILES) 0]]} {
    zlib push gunzip $stream
}
set supply ""
while {[gets $stream line] >= 0} {
    if {[regexp {nom_voltage\s*:\s*([0-9.]+)} $line -> supply]} {
        break
    }
}
close $stream
if {$supply eq ""} {
    puts "ir drop: FAIL (no nom_voltage in [lindex $::env(LIB_FILES) 0])"
    exit 1
}
puts "supply $supply V from [file tail [lindex $::env(LIB_FILES) 0]]"
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Give M8 and M9 their resistance from the extraction rules
# The platform leaves both at zero, which the grid solver refuses. The rules give ohms per micron of
# a minimum-width wire, which is the unit of the layer's other values.
set stream [open $::env(PLATFORM_DIR)/rcx_patterns.rules]
set rules [read $stream]
close $stream
foreach layer {8 9} {
    if {![regexp "Metal $layer RESOVER 0\\s*\\nDIST count \\d+ width \[0-9.\]+\\s*\\n\\S+ \\S+ \\S+ (\[0-9.eE+-\]+)" $rules -> resistance]} {
        puts "ir drop: FAIL (no resistance of M$layer in the extraction rules)"
        exit 1
    }
    set_layer_rc -layer M$layer -resistance $resistance
    puts "M$layer resistance $resistance per um from the extraction rules"
}

# Read the activity, where a simulation gave one
if {[info exists ::env(ACTIVITY_FILE)] && $::env(ACTIVITY_FILE) ne ""} {
    if {[string match *.saif $::env(ACTIVITY_FILE)]} {
        read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FILE)
    } else {
        read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FILE)
    }
    puts "activity from $::env(ACTIVITY_FILE)"
} else {
    puts "note: no activity file, so cell power rests on the timer's default input activity and is an estimate"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Count the banks at 1.5 mW each, the specification's figure for an SRAM macro
# IR_BANK_MW sets another figure, for a run that shows what the banks' own power does to the drop;
# the check's verdict stands only at 1.5 mW.
set bank_mw 1.5
if {[info exists ::env(IR_BANK_MW)] && $::env(IR_BANK_MW) ne ""} {
    set bank_mw $::env(IR_BANK_MW)
    puts "note: banks counted at $bank_mw mW each, not the specification's 1.5 mW"
}
set bank_power [expr {$bank_mw * 1e-3}]
set banks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $bank_power
        incr banks
    }
}

# Count each tile at the power of its own run
set tiles 0
set tile_power 0.0
if {$level eq "resampler" && !$sources_only} {
    set stream [open $::env(TILE_IR)]
    set tile_result [dict create {*}[read $stream]]
    close $stream
    set tile_power [dict get $tile_result power_w]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "resampler_tile"} {
            set_pdnsim_inst_power -inst [$inst getName] -power $tile_power
            incr tiles
        }
    }
    puts [format "tiles %d at %.2f mW each, from %s" $tiles [expr {1e3 * $tile_power}] $::env(TILE_IR)]
}

# Report the power that the grid carries
with_output_to_variable power_text {report_power -digits 6}
# The Macro group holds the banks' and tiles' own views, whose power the solver takes from above.
set cell_power 0.0
set macro_power 0.0
foreach line [split $power_text \n] {
    regexp {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> macro_power
    if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> cell_power]} {
        break
    }
}
set cell_power [expr {$cell_power - $macro_power}]
set total_power [expr {$cell_power + $banks * $bank_power + $tiles * $tile_power}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
puts [format "power: cells %.2f mW, banks %d x %s mW, tiles %d, total %.2f mW, %.2f W/mm2 over the core" \
    [expr {1e3 * $cell_power}] $banks $bank_mw $tiles [expr {1e3 * $total_power}] [expr {$total_power / $core_area * 1e6}]]
if {$cell_power <= 0.0} {
    fail "no cell power reported"
}

# Feed points of a rail
# A tile is fed along the whole of its M6 supply pins, which the top's M8 straps cover. The top is fed
# from bump pads of 16 um on a 40 um pitch for each rail, in columns that hold both rails, with VSS
# offset by half a pitch in y, and the array centred on the die. A pad feeds the M9 straps of its net
# that it covers, at points 1 um apart. With IR_FEED=point a pad feeds one point only, at its middle,
# as a test of the spacing.
# With VSS offset in x as well, the die's 440 um left the VSS columns 32 um short of the east edge,
# where the banks draw most of the top's power, and the east band's current ran 32 um along M8.
set feed [expr {[info exists ::env(IR_FEED)] ? $::env(IR_FEED) : "pad"}]
set spacing 1.0

# IR_FEED_REGULAR=1 leaves out the columns over the bank block, for a run that shows what the
# regular 40 um array alone gives; like IR_BANK_MW, such a run is a diagnosis and no verdict.
set feed_regular [expr {[info exists ::env(IR_FEED_REGULAR)] && $::env(IR_FEED_REGULAR) eq "1"}]
if {$feed_regular} {
    puts "note: the regular 40 um pad array alone, without the columns over the bank block"
}

proc net_boxes {net layer} {
    global units
    set boxes {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            if {[[$wire getTechLayer] getName] eq $layer} {
                lappend boxes [list [expr {[$wire xMin] / $units}] [expr {[$wire yMin] / $units}] \
                    [expr {[$wire xMax] / $units}] [expr {[$wire yMax] / $units}]]
            }
        }
    }
    return $boxes
}

proc points_along {box spacing} {
    lassign $box x0 y0 x1 y1
    set points {}
    if {$x1 - $x0 >= $y1 - $y0} {
        set y [expr {($y0 + $y1) / 2}]
        for {set x [expr {$x0 + $spacing / 2}]} {$x < $x1} {set x [expr {$x + $spacing}]} {
            lappend points [list $x $y]
        }
    } else {
        set x [expr {($x0 + $x1) / 2}]
        for {set y [expr {$y0 + $spacing / 2}]} {$y < $y1} {set y [expr {$y + $spacing}]} {
            lappend points [list $x $y]
        }
    }
    return $points
}

proc feed_points {net_name} {
    global level block units feed spacing feed_regular
    set net [$block findNet $net_name]
    set points {}
    if {$level eq "resampler_tile"} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set shape [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
                        [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
                    lappend points {*}[points_along $shape $spacing]
                }
            }
        }
        return $points
    }
    set straps [net_boxes $net M9]
    set die [$block getDieArea]
    set die_width [expr {[$die dx] / $units}]
    set die_height [expr {[$die dy] / $units}]
    set pitch 40.0
    set pad 16.0
    set shift [expr {$net_name eq "VSS" ? $pitch / 2 : 0.0}]
    set x_first [expr {fmod($die_width / 2 - $pad / 2, $pitch) + $pad / 2}]
    set y_first [expr {fmod($die_height / 2 + $shift - $pad / 2, $pitch) + $pad / 2}]
    # Halve the column pitch over the bank block
    # At the banks' Liberty power the bank block draws two fifths of the top's current on a tenth of
    # its area, and the spread from pads 40 um apart along the thin M8 and M9 straps took the banks of
    # the middle column over the top's share, so a column of each rail stands halfway between the
    # regular columns wherever that falls over the bank block.
    set bank_left 1e9
    set bank_right -1e9
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
            set bank_left [expr {min($bank_left, [[$inst getBBox] xMin] / $units)}]
            set bank_right [expr {max($bank_right, [[$inst getBBox] xMax] / $units)}]
        }
    }
    set columns {}
    for {set x $x_first} {$x + $pad / 2 <= $die_width} {set x [expr {$x + $pitch}]} {
        lappend columns $x
        set middle [expr {$x + $pitch / 2}]
        if {!$feed_regular && $middle >= $bank_left && $middle <= $bank_right} {
            lappend columns $middle
        }
    }
    set pads 0
    foreach x $columns {
        for {set y $y_first} {$y + $pad / 2 <= $die_height} {set y [expr {$y + $pitch}]} {
            set under {}
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                set left [expr {max($x0, $x - $pad / 2)}]
                set right [expr {min($x1, $x + $pad / 2)}]
                set bottom [expr {max($y0, $y - $pad / 2)}]
                set top [expr {min($y1, $y + $pad / 2)}]
                if {$left < $right && $bottom < $top} {
                    lappend under [list $left $bottom $right $top]
                }
            }
            if {![llength $under]} {
                continue
            }
            incr pads
            if {$feed eq "point"} {
                set nearest [lindex [lsort -real -index 0 [lmap box $under {
                    list [expr {abs(([lindex $box 0] + [lindex $box 2]) / 2 - $x)}] $box
                }]] 0 1]
                lappend points [list [expr {([lindex $nearest 0] + [lindex $nearest 2]) / 2}] $y]
            } else {
                foreach box $under {
                    lappend points {*}[points_along $box $spacing]
                }
            }
        }
    }
    puts "$net_name: $pads pads over M9 straps, $feed feed"
    return $points
}

# Write the feed points as the sign-off configuration's supply sources, and stop, when asked
if {$sources_only} {
    set stream [open $::env(IR_SOURCES_TOML) w]
    puts $stream "# Supply feed points of $level: bump pads of 16 um on a 40 um pitch for each rail, with columns"
    puts $stream "# 20 um apart over the bank block, on the M9 straps that they cover, 1 um apart. Generated by"
    puts $stream "# scripts/ir_drop.tcl from the routed layout."
    puts $stream ""
    puts $stream "\[power\]"
    foreach net_name {VDD VSS} {
        set points [feed_points $net_name]
        if {![llength $points]} {
            fail "$net_name has no feed point"
        }
        set entries [lmap point $points {format {["M9", %.3f, %.3f]} {*}$point}]
        puts $stream "sources.$net_name = \[\n    [join $entries ",\n    "],\n\]"
    }
    close $stream
    puts "wrote $::env(IR_SOURCES_TOML)"
    exit [expr {[llength $failures] > 0}]
}

# Solve each rail
set worst {}
foreach {net_name voltage} [list VDD $supply VSS 0] {
    set points [feed_points $net_name]
    if {![llength $points]} {
        fail "$net_name has no feed point"
        continue
    }
    set vsrc $report_dir/ir_${level}_$net_name.vsrc
    set stream [open $vsrc w]
    foreach point $points {
        puts $stream [format "%.3f, %.3f, %.3f, %s" {*}$point $spacing $voltage]
    }
    close $stream
    puts "$net_name: [llength $points] feed points in $vsrc"

    set voltages $report_dir/ir_${level}_$net_name.csv
    analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $voltages -error_file $report_dir/ir_${level}_$net_name.errors

    # Take the worst drop from the voltage of every instance pin
    # The solver draws each tile's current from one node inside the tile, joined to the nearest pin
    # metal, so a tile's own pin voltage holds a resistance that the layout does not have. The level's
    # drop is taken over its own cells and the banks, and the tile pins are printed apart.
    set stream [open $voltages]
    gets $stream
    set drop 0.0
    set where ""
    set tile_drop 0.0
    set bank_drop 0.0
    set bank_where ""
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        set value [lindex $fields end]
        if {![string is double -strict $value]} {
            continue
        }
        set pin_drop [expr {abs($value - $voltage)}]
        if {[string match g_bank*.u_ram [lindex $fields 0]] && $pin_drop > $bank_drop} {
            set bank_drop $pin_drop
            set bank_where [lindex $fields 0]
        }
        if {[regexp {^u_tile[0-7]$} [lindex $fields 0]]} {
            set tile_drop [expr {max($tile_drop, $pin_drop)}]
        } elseif {$pin_drop > $drop} {
            set drop $pin_drop
            set where [join [lrange $fields 0 end-1] ,]
        }
    }
    close $stream
    set percent [expr {100.0 * $drop / $supply}]
    dict set worst $net_name $percent
    puts [format "FIGURE %s_ir_drop_%s_mv %.2f" $level $net_name [expr {1e3 * $drop}]]
    puts [format "FIGURE %s_ir_drop_%s_pct %.3f" $level $net_name $percent]
    puts "  worst at $where"
    if {$bank_where ne ""} {
        puts [format "  bank pins: worst %.2f mV (%.3f%%) at %s" [expr {1e3 * $bank_drop}] \
            [expr {100.0 * $bank_drop / $supply}] $bank_where]
    }
    if {$tiles} {
        puts [format "  tile pins, drawn at one node each: %.2f mV (%.3f%%), not judged" [expr {1e3 * $tile_drop}] [expr {100.0 * $tile_drop / $supply}]]
    }
    if {$percent > $limit} {
        fail "$net_name drop [format %.3f $percent]% over the $level share of $limit%"
    }
}

# Keep this level's power and drop for the top, and judge both levels together there
set stream [open $report_dir/ir_$level.tsv w]
puts $stream "power_w\t$cell_power"
dict for {net_name percent} $worst {
    puts $stream "drop_${net_name}_pct\t$percent"
}
close $stream
if {$level eq "resampler"} {
    dict for {net_name percent} $worst {
        set together [expr {$percent + [dict get $tile_result drop_${net_name}_pct]}]
        puts [format "FIGURE both_levels_ir_drop_%s_pct %.3f" $net_name $together]
        if {$together > $total_limit} {
            fail "$net_name drop of both levels [format %.3f $together]% over $total_limit%"
        }
    }
}

# Give the verdict
# A run with the banks at another power is a diagnosis, never the check's pass.
if {$bank_mw != 1.5} {
    fail "banks counted at $bank_mw mW, so this run is no verdict on the specification's budget"
}
if {$feed_regular} {
    fail "the pads over the bank block were left out, so this run is no verdict on the block's feed"
}
if {[llength $failures]} {
    puts "ir drop $level: FAIL ([llength $failures] checks)"
    exit 1
}
puts "ir drop $level: PASS"
