# Gated-flop share, SLVT share and utilization of a layout

# Check the inputs
set missing {}
foreach name {LEVEL LAYOUT REPORT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        lappend missing "$name (not set)"
    }
}
if {![llength $missing] && ![file readable $::env(LAYOUT)]} {
    lappend missing "LAYOUT $::env(LAYOUT)"
}
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
if {![llength $missing] && $level eq "resampler"} {
    if {![info exists ::env(TILE_SHARES)] || ![file readable $::env(TILE_SHARES)]} {
        lappend missing "TILE_SHARES (the tile's own result, needed to count both levels)"
    }
}
if {[llength $missing]} {
    foreach item $missing {
        puts "layout shares: missing input $item"
    }
    puts "layout shares: FAIL (inputs missing, nothing counted)"
    exit 1
}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL  $message"
}

# Limits, which a test invocation may set out of reach
set gated_min [expr {[info exists ::env(GATED_MIN_PCT)] ? $::env(GATED_MIN_PCT) : 95.0}]
set slvt_max [expr {[info exists ::env(SLVT_MAX_PCT)] ? $::env(SLVT_MAX_PCT) : 32.0}]

# Read the layout, from a database or from DEF with its LEFs
if {[file extension $::env(LAYOUT)] eq ".odb"} {
    read_db $::env(LAYOUT)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $::env(LAYOUT)
}
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
if {[$block getName] ne $level} {
    fail "the layout holds [$block getName], not $level"
}
puts "layout shares: $level from $::env(LAYOUT)"

# Sort the instances
# Taps, fill and decap are physical-only: they carry no logic, so the SLVT limit is judged without
# them, and the share with them is printed beside it.
set cells 0
set slvt 0
set physical 0
set physical_slvt 0
set cell_area 0.0
set physical_area 0.0
set flops {}
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    set is_slvt [string match *_SL $name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr physical
        incr physical_slvt $is_slvt
        set physical_area [expr {$physical_area + $area}]
        continue
    }
    incr cells
    incr slvt $is_slvt
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
        lappend flops $inst
    } elseif {[string match ICG* $name]} {
        incr gates
    }
}
puts [format "cells %d (%d SLVT), physical-only cells %d (%d SLVT), flops %d, clock gates %d" \
    $cells $slvt $physical $physical_slvt [llength $flops] $gates]

# Follow each flop's clock back through the tree's buffers and inverters
# A flop is gated when the first cell that is neither buffer nor inverter is a clock gate. A tile flop
# whose clock comes straight from the tile's clock pin counts as gated at the top when the top drives
# that pin from a gate, so it is counted apart here.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return open
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return [expr {[llength [$net getBTerms]] ? "port" : "open"}]
        }
        set master [[$driver getInst] getMaster]
        set name [$master getName]
        if {[string match ICG* $name]} {
            return gate
        }
        if {![regexp {^(BUF|INV|HB|CKINV)} $name]} {
            return other
        }
        set input ""
        foreach candidate [[$driver getInst] getITerms] {
            if {[$candidate isInputSignal]} {
                set input $candidate
                break
            }
        }
        if {$input eq ""} {
            return other
        }
        set iterm $input
    }
    return other
}

array set source {gate 0 port 0 open 0 other 0}
set ungated {}
foreach inst $flops {
    set clock [$inst findITerm CLK]
    set kind [expr {$clock eq "NULL" ? "open" : [clock_source $clock]}]
    incr source($kind)
    if {$kind ne "gate" && [llength $ungated] < 5} {
        lappend ungated "[$inst getName] ($kind)"
    }
}
puts "flop clocks: $source(gate) from a gate, $source(port) from the clock pin, $source(other) from other logic, $source(open) unconnected"
if {[llength $ungated]} {
    puts "  first not behind a gate here: [join $ungated {, }]"
}

# Find which tiles the top clocks through a gate
set gated_tiles 0
set tiles 0
if {$level eq "resampler"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "resampler_tile"} {
            continue
        }
        incr tiles
        set kind [clock_source [$inst findITerm clk]]
        if {$kind eq "gate"} {
            incr gated_tiles
        } else {
            puts "[$inst getName]: clock pin driven by $kind, not by a gate"
        }
    }
    puts "tiles: $gated_tiles of $tiles clocked through a root gate"
}

# Measure the utilization as the floorplan defines it
# The tile's cells fill its core. The top's cells fill what the tiles, the banks with their 2 um halos
# and the channels between tiles leave of its core.
set core [$block getCoreArea]
set free_area [expr {[$core dx] * [$core dy] / $units / $units}]
set column {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set width [expr {[$box getDX] / $units}]
    set height [expr {[$box getDY] / $units}]
    if {[$master getName] eq "resampler_tile"} {
        set free_area [expr {$free_area - $width * $height}]
        lappend column [list [expr {[$box yMin] / $units}] [expr {[$box yMax] / $units}] $width]
    } else {
        set free_area [expr {$free_area - ($width + 4.0) * ($height + 4.0)}]
    }
}
set column [lsort -real -index 0 $column]
for {set t 1} {$t < [llength $column]} {incr t} {
    set gap [expr {[lindex $column $t 0] - [lindex $column [expr {$t - 1}] 1]}]
    set free_area [expr {$free_area - $gap * [lindex $column $t 2]}]
}
set utilization [expr {100.0 * $cell_area / $free_area}]
set utilization_physical [expr {100.0 * ($cell_area + $physical_area) / $free_area}]
puts [format "FIGURE %s_utilization_pct %.1f" $level $utilization]
puts [format "FIGURE %s_utilization_with_physical_pct %.1f" $level $utilization_physical]
puts [format "cell area %.1f um2, physical-only %.1f um2, free area %.1f um2" $cell_area $physical_area $free_area]
if {$utilization > 100.0} {
    fail "utilization [format %.1f $utilization]% exceeds the free area"
}

# Keep this level's counts, so that the top can count the tile eight times
set stream [open $report_dir/shares_$level.tsv w]
puts $stream "cells\t$cells"
puts $stream "slvt\t$slvt"
puts $stream "physical\t$physical"
puts $stream "physical_slvt\t$physical_slvt"
puts $stream "flops\t[llength $flops]"
puts $stream "gated\t$source(gate)"
puts $stream "from_port\t$source(port)"
puts $stream "utilization_pct\t[format %.2f $utilization]"
close $stream

# Combine both levels at the top, with the tile counted once for each copy
set total(cells) $cells
set total(slvt) $slvt
set total(physical) $physical
set total(physical_slvt) $physical_slvt
set total(flops) [llength $flops]
set total(gated) $source(gate)
if {$level eq "resampler"} {
    set stream [open $::env(TILE_SHARES)]
    set tile [dict create {*}[read $stream]]
    close $stream
    puts "tile counts from $::env(TILE_SHARES), $tiles copies"
    foreach key {cells slvt physical physical_slvt flops} {
        set total($key) [expr {$total($key) + $tiles * [dict get $tile $key]}]
    }
    set total(gated) [expr {$total(gated) + $tiles * [dict get $tile gated] + $gated_tiles * [dict get $tile from_port]}]
    set scope both_levels
} else {
    # Count the flops on the tile's clock pin as gated, since the top is to clock every tile through a root gate
    set total(gated) [expr {$total(gated) + $source(port)}]
    set scope $level
    puts "note: flops on the clock pin count as gated, as the top is to drive every tile's clock from a root gate; the top's run checks that"
}

# Judge the shares
set gated_share [expr {100.0 * $total(gated) / max(1, $total(flops))}]
set slvt_share [expr {100.0 * $total(slvt) / max(1, $total(cells))}]
set slvt_share_physical [expr {100.0 * ($total(slvt) + $total(physical_slvt)) / max(1, $total(cells) + $total(physical))}]
puts [format "FIGURE %s_gated_flops_pct %.2f" $scope $gated_share]
puts [format "FIGURE %s_slvt_cells_pct %.2f" $scope $slvt_share]
puts [format "FIGURE %s_slvt_cells_with_physical_pct %.2f" $scope $slvt_share_physical]
puts [format "%s: %d of %d flops gated, %d of %d cells SLVT (%d of %d with physical-only cells)" $scope \
    $total(gated) $total(flops) $total(slvt) $total(cells) [expr {$total(slvt) + $total(physical_slvt)}] [expr {$total(cells) + $total(physical)}]]
if {$total(flops) == 0} {
    fail "no flops found"
}
if {$gated_share < $gated_min} {
    fail "gated flops [format %.2f $gated_share]% below $gated_min%"
}
if {$slvt_share > $slvt_max} {
    fail "SLVT cells [format %.2f $slvt_share]% above $slvt_max%"
}

# Give the verdict
if {[llength $failures]} {
    puts "layout shares $level: FAIL ([llength $failures] checks)"
    exit 1
}
puts "layout shares $level: PASS"
