# Top floorplan

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/floorplan_area.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]

# Measure the top's scan netlist
set utilization $::env(TOP_UTILIZATION)
set cell_area [scan_cell_area]
set free_area [expr {$cell_area / $utilization}]

# Measure the tile and the bank from their abstracts
set tile_master [$db findMaster resampler_tile]
set tile_width [expr {[$tile_master getWidth] / $units}]
set tile_height [expr {[$tile_master getHeight] / $units}]
set bank_master [$db findMaster fakeregfile_32x46]
set bank_width [expr {[$bank_master getWidth] / $units}]
set bank_height [expr {[$bank_master getHeight] / $units}]
set halo 2.0

# Count the banks and samples, one bank for each lane position and eight rows of banks
set banks 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $bank_master} {
        incr banks
    }
}
set bank_columns [expr {$banks / 8}]
set samples [expr {[llength [get_ports {adc_xi[*]}]] / 8}]
set bank_area [expr {$banks * ($bank_width + 2 * $halo) * ($bank_height + 2 * $halo)}]
puts "top banks $banks in 8 rows of $bank_columns, $samples samples a word"

# Stack the tiles at a whole number of 5.4 um strap pitches
# Every tile then has its M6 supply pins at the same place under the top's M8 straps.
# The clock channel between u_tile3 and u_tile4 is one pitch wider, for the trunk and the few
# nets that cross from the west band to the east band.
set strap_pitch 5.4
set tile_pitch [expr {ceil($tile_height / $strap_pitch) * $strap_pitch}]
if {$tile_pitch - $tile_height < 1.0} {
    set tile_pitch [expr {$tile_pitch + $strap_pitch}]
}
set plain_channel [expr {$tile_pitch - $tile_height}]
set clock_channel [expr {$plain_channel + $strap_pitch}]
set column_height [expr {8 * $tile_height + 6 * $plain_channel + $clock_channel}]

# Size the 2:1 die so that the top's cells fill their share of what the tiles, banks and channels leave
# With a margin m, (2H - 2m)(H - 2m) = cells / utilization + banks with halos + tile column.
set margin 1.08
set needed [expr {$free_area + $bank_area + $tile_width * $column_height}]
set die_height [expr {(6 * $margin + sqrt(36 * $margin * $margin - 8 * (4 * $margin * $margin - $needed))) / 4}]
set die_height [expr {max($die_height, $column_height + 2 * $margin)}]
set die_height [expr {round(($die_height - 2 * $margin) / 0.27) * 0.27 + 2 * $margin}]
set die_width [expr {2 * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set left_area [expr {$core_width * $core_height - $tile_width * $column_height - $bank_area}]
puts [format "top cells %d, area %.1f um2" [llength [$block getInsts]] $cell_area]
puts [format "top die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "top channels %.3f um, clock channel %.3f um, utilization %.1f%% of %.1f um2" $plain_channel $clock_channel [expr {100 * $cell_area / $left_area}] $left_area]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Split the bands by the cell area of the logic beside each
# Each gate counts with the first register that its output reaches, walking back from the registers
# of each band: the rotator and write control west of the banks, the read side east of them.
set band_patterns {
    u_rotator.* rotator u_write_control.* rotator u_read_output.* read
    u_adc_input.* west u_phase.* west u_history.* west g_feeder* west u_control.* west u_tile_clock.* west
}
array set band {}
set front {}
foreach inst [$block getInsts] {
    foreach {pattern name} $band_patterns {
        if {[string match $pattern [$inst getName]]} {
            set band([$inst getName]) $name
            lappend front $inst
            break
        }
    }
}
while {[llength $front]} {
    set next {}
    foreach inst $front {
        set name $band([$inst getName])
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL"} {
                continue
            }
            foreach driver [$net getITerms] {
                set source [$driver getInst]
                if {[$driver isOutputSignal] && ![info exists band([$source getName])] && ![[$source getMaster] isBlock]} {
                    set band([$source getName]) $name
                    lappend next $source
                }
            }
        }
    }
    set front $next
}
array set band_area {west 0.0 rotator 0.0 read 0.0}
foreach inst [$block getInsts] {
    if {[info exists band([$inst getName])]} {
        set master [$inst getMaster]
        set name $band([$inst getName])
        set band_area($name) [expr {$band_area($name) + [$master getWidth] * [$master getHeight] / $units / $units}]
    }
}
set west_area $band_area(west)
set rotator_area $band_area(rotator)
set read_area $band_area(read)

# Abut the banks' halos within a bank row
# A gap between the halos would leave slivers of rows too narrow for the registers that the banks
# need, while the west band needs every micron it can get.
set column_gap 0.0
set bank_block [expr {$bank_columns * ($bank_width + 2 * $halo) + ($bank_columns - 1) * $column_gap}]
set band_width [expr {$core_width - $tile_width - $bank_block}]
set named_area [expr {$rotator_area + $read_area + $west_area}]
set west_width [expr {$band_width * $west_area / $named_area}]
set rotator_width [expr {$band_width * $rotator_area / $named_area}]
set tile_x [expr {$margin + round($west_width / 0.054) * 0.054}]
set bank_x [expr {$tile_x + $tile_width + round(($rotator_width + $halo) / 0.054) * 0.054}]
# Keep the tiles' M7 straps in phase with the core's M5 straps, and the banks where the split put them
# The grid sets the core's M5 strap centres 0.947 um past a multiple of 1.35 um from the die's edge,
# and the M7 strap centres over each tile TILE_STRAP_OFFSET past the tile's west edge and then every
# 1.35 um. The two stand 0.675 um apart, with room for the tracks between them at the tiles' east
# pins, only when the tile's straps stand 0.272 um past a multiple of 1.35 um. The split by area
# alone moved the tiles 0.108 um east of that phase after a change of the control block's logic, the
# via stacks of the core's M5 strap beside the tiles' east edge came within 0.27 um of the tiles'
# last M7 strap, and the top's detailed routing stalled at 204 violations there, along every tile.
set strap_phase [expr {$tile_x + $::env(TILE_STRAP_OFFSET) - 0.272}]
set tile_x [expr {$tile_x - $strap_phase + round($strap_phase / 1.35) * 1.35}]
set tile_x [expr {round($tile_x * $units) / $units}]
puts [format "top west band %.1f um, rotator %.1f um, bank block %.1f um, read side %.1f um" \
    [expr {$tile_x - $margin}] [expr {$bank_x - $halo - $tile_x - $tile_width}] $bank_block \
    [expr {$die_width - $margin - $bank_x + $halo - $bank_block}]]

# Split clock gates whose registers lie in different places
# Synthesis gives registers that share an enable one gate, wherever they stand, so a gate may clock
# feeder registers of several tiles and registers of the east band at once. Each place gets its own
# copy of the gate, with the same enable and test enable, so that no gate pulls registers apart.
proc register_place {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^g_feeder\[([0-9]+)\]\.} $name -> tile]} {
        return feeder$tile
    }
    foreach {pattern place} {u_rotator.* rotator u_write_control.* rotator u_read_output.* read} {
        if {[string match $pattern $name]} {
            return $place
        }
    }
    return west
}
set copies 0
foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} {
        continue
    }
    set clock [[$gate findITerm GCLK] getNet]
    if {$clock eq "NULL"} {
        continue
    }
    set places {}
    foreach sink [$clock getITerms] {
        if {[$sink isInputSignal]} {
            dict lappend places [register_place [[$sink getInst] getName]] $sink
        }
    }
    foreach place [lrange [dict keys $places] 1 end] {
        set name [$gate getName]_$place
        set copy [odb::dbInst_create $block $master $name]
        foreach pin {CLK ENA SE} {
            set net [[$gate findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$copy findITerm $pin] connect $net
            }
        }
        set net [odb::dbNet_create $block ${name}_gated]
        [$copy findITerm GCLK] connect $net
        foreach sink [dict get $places $place] {
            $sink disconnect
            $sink connect $net
        }
        incr copies
    }
}
puts "top clock gates: $copies copies for registers in other places"

# Place the tiles as one column, u_tile0 at the north
set column_bottom [expr {$margin + round(($core_height - $column_height) / 2 / 0.27) * 0.27}]
proc tile_y {t} {
    upvar tile_pitch tile_pitch clock_channel clock_channel plain_channel plain_channel column_bottom column_bottom
    set from_south [expr {7 - $t}]
    set y [expr {$column_bottom + $from_south * $tile_pitch}]
    if {$t <= 3} {
        set y [expr {$y + $clock_channel - $plain_channel}]
    }
    return $y
}
for {set t 0} {$t < 8} {incr t} {
    place_macro -macro_name u_tile$t -location [list $tile_x [tile_y $t]] -orientation R0
}

# Place the banks in eight rows beside their tiles
# Every bank faces west, to the rotator that drives its write data, address and enable.
for {set b 0} {$b < $banks} {incr b} {
    set row [expr {$b / $bank_columns}]
    set column [expr {$b % $bank_columns}]
    set x [expr {$bank_x + $column * round(($bank_width + 2 * $halo + $column_gap) / 0.054) * 0.054}]
    set y [expr {[tile_y $row] + round(($tile_height - $bank_height) / 2 / 0.27) * 0.27}]
    place_macro -macro_name g_bank\[$b\].u_bank.u_ram -location [list $x $y] -orientation R0
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Route signals on M2 to M7
set_routing_layers -signal M2-M7 -clock M2-M7

# Cut rows round a box, keeping their parts west and east of it
proc cut_rows_round {block x0 y0 x1 y1} {
    set cut 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
            continue
        }
        set site [$row getSite]
        set name [$row getName]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        set left [$box xMin]
        set right [$box xMax]
        set y [$box yMin]
        odb::dbRow_destroy $row
        incr cut
        set west_sites [expr {($x0 - $left) / $spacing}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $west_sites $spacing
        }
        set east_start [expr {$left + (($x1 - $left + $spacing - 1) / $spacing) * $spacing}]
        set east_sites [expr {($right - $east_start) / $spacing}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $spacing
        }
    }
    return $cut
}

# Cut the rows out of the clock channel
# Cells in the clock channel would sit far from both bands and pull feeder registers away from
# their tiles, and the rows would get no taps, so the rows are cut back to the bands and the
# channel is blocked. Its M2 to M6 tracks carry the trunk and the control nets from west to east.
set channel_bottom [expr {round(([tile_y 4] + $tile_height) * $units)}]
set channel_top [expr {round([tile_y 3] * $units)}]
set channel_left [expr {round(($tile_x - $halo) * $units)}]
set channel_right [expr {round(($tile_x + $tile_width + $halo) * $units)}]
set channel_rows [cut_rows_round $block $channel_left $channel_bottom $channel_right $channel_top]
odb::dbBlockage_create $block $channel_left $channel_bottom $channel_right $channel_top
puts "top clock channel: $channel_rows rows cut back to the bands"

# Keep the middle of the channels free of cells
# Full rows there drew a fifth of the top's cells into strings across the column, whose wires
# overflowed the channels and M7 over the tiles. Soft blockages keep global placement out of the
# middle, while the legalizer may still put repeaters there. The ends of each channel stay open
# beside the tile pins: 80 um in the west, where the phase accumulator's copies and the feeders
# need room beyond the band, and 30 um in the east for the rotator.
set channel_west_end 80.0
set channel_east_end 30.0
set middle_left [expr {$tile_x + $channel_west_end}]
set middle_right [expr {$tile_x + $tile_width - $channel_east_end}]
for {set t 0} {$t < 7} {incr t} {
    if {$t == 3} {
        continue
    }
    set bottom [expr {[tile_y [expr {$t + 1}]] + $tile_height}]
    set top [tile_y $t]
    create_blockage -region [list $middle_left $bottom $middle_right $top] -soft
}
set column_top [expr {[tile_y 0] + $tile_height}]
if {[tile_y 7] - $margin > $halo} {
    create_blockage -region [list $middle_left $margin $middle_right [tile_y 7]] -soft
}
if {$die_height - $margin - $column_top > $halo} {
    create_blockage -region [list $middle_left $column_top $middle_right [expr {$die_height - $margin}]] -soft
}

# Cut the rows round the macros
# The banks keep 2 um on every side. The tiles keep 2 um at their pin edges but only two rows
# above and below, where they have no pins, so that each channel between two tiles holds 15 rows
# in place of 4: the west ends of the channels then take the feeders and the phase accumulator's
# copies that the west band cannot hold beside their tiles.
set tile_halo_y 0.54
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo_y [expr {[[$inst getMaster] getName] eq "resampler_tile" ? $tile_halo_y : $halo}]
    cut_rows_round $block [expr {[$box xMin] - round($halo * $units)}] [expr {[$box yMin] - round($halo_y * $units)}] \
        [expr {[$box xMax] + round($halo * $units)}] [expr {[$box yMax] + round($halo_y * $units)}]
}

# Cut the rows between the outer bank rows and the core's edge
# The bank grid ends at the halos, so the VSS rails of these few rows reach no M5 strap that meets an
# M8 strap of their net, and run 25 um on M2 to the bands beside: the drop check read 63 mV (9%) on
# VSS at the read side's cells above the north bank row.
set bank_west 1e12
set bank_east 0
set bank_south 1e12
set bank_north 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
        continue
    }
    set box [$inst getBBox]
    set bank_west [expr {min($bank_west, [$box xMin])}]
    set bank_east [expr {max($bank_east, [$box xMax])}]
    set bank_south [expr {min($bank_south, [$box yMin])}]
    set bank_north [expr {max($bank_north, [$box yMax])}]
}
set core_box [$block getCoreArea]
set halo_dbu [expr {round($halo * $units)}]
set edge_rows [cut_rows_round $block [expr {$bank_west - $halo_dbu}] [expr {$bank_north + $halo_dbu}] \
    [expr {$bank_east + $halo_dbu}] [$core_box yMax]]
incr edge_rows [cut_rows_round $block [expr {$bank_west - $halo_dbu}] [$core_box yMin] \
    [expr {$bank_east + $halo_dbu}] [expr {$bank_south - $halo_dbu}]]
puts "top bank block: $edge_rows rows cut between the outer bank rows and the core edge"

# Place taps and end caps in the rows that are left
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 0 -halo_width_y 0

# Place the ADC samples on the west edge in sample order from north to south
set pin_top [expr {$die_height - $margin}]
set slice [expr {($die_height - 2 * $margin) / double($samples)}]
for {set s 0} {$s < $samples} {incr s} {
    set names {}
    foreach tributary {xi xq yi yq} {
        for {set bit 0} {$bit < 8} {incr bit} {
            lappend names adc_${tributary}\[[expr {8 * $s + $bit}]\]
        }
    }
    set high [expr {$pin_top - $s * $slice}]
    set_io_pin_constraint -pin_names $names -region [format "left:%.3f-%.3f" [expr {$high - $slice}] $high]
}

# Place the equalizer samples on the east edge in the same order
for {set j 0} {$j < $samples} {incr j} {
    set names {}
    for {set bit 0} {$bit < 40} {incr bit} {
        lappend names eq_data\[[expr {40 * $j + $bit}]\]
    }
    set high [expr {$pin_top - $j * $slice}]
    set_io_pin_constraint -pin_names $names -region [format "right:%.3f-%.3f" [expr {$high - $slice}] $high]
}

# Place the core clock and the ADC valid at the west mid-height, the equalizer controls at the east
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names {core_clk adc_valid} -region [format "left:%.3f-%.3f" [expr {$middle - 1}] [expr {$middle + 1}]]
set_io_pin_constraint -pin_names {eq_valid eq_overflow eq_ready} -region [format "right:%.3f-%.3f" [expr {$middle - 1}] [expr {$middle + 1}]]

# Place AHB, timing correction, test ports and the core reset on the south edge, below the west band
# The control block and the phase accumulator that these ports feed stand in the west band.
set south {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match adc_* $name] && ![string match eq_* $name] && $name ne "core_clk" && [$port getSigType] eq "SIGNAL"} {
        lappend south $name
    }
}
set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" $margin $tile_x]
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 1 -min_distance_in_tracks

save_stage floorplan
