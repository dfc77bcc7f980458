# Tile floorplan

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/floorplan_area.tcl

# Size the core so that the scan netlist fills its share of it
set utilization $::env(TILE_UTILIZATION)
set cell_area [scan_cell_area]
set core_area [expr {$cell_area / $utilization}]
puts [format "tile cells %d, area %.1f um2, core %.1f um2" [llength [[ord::get_db_block] getInsts]] $cell_area $core_area]

# Pick the row count from the top's outline
# The top die is 2:1, with the eight tiles in one column between a west and an east band. The top
# stacks the tiles at whole 5.4 um strap pitches, leaving plain channels of what the pitch has to spare
# and a clock channel one pitch wider. The bands must hold the top's cells at its utilization plus the
# banks, one for each of the 8 L lanes, with their 2 um halos, and this count comes nearest to filling them.
set row_height 0.27
set site_width 0.054
set margin_x 1.08
set margin_y 0.54
set top_margin 1.08
set strap_pitch 5.4
set bank_area [expr {8 * $::env(LANES_PER_TILE) * (6.08 + 4.0) * (16.8 + 4.0)}]
set top_free_area [expr {$::env(TOP_CELL_AREA) / $::env(TILE_OUTLINE_TOP_UTILIZATION)}]
set best_rows 0
set best_error 1e12
for {set rows 40} {$rows <= 200} {incr rows} {
    set core_height [expr {$rows * $row_height}]
    set tile_height [expr {$core_height + 2 * $margin_y}]
    set tile_width [expr {$core_area / $core_height + 2 * $margin_x}]
    set tile_pitch [expr {ceil($tile_height / $strap_pitch) * $strap_pitch}]
    if {$tile_pitch - $tile_height < 1.0} {
        set tile_pitch [expr {$tile_pitch + $strap_pitch}]
    }
    set column_height [expr {8 * $tile_pitch - ($tile_pitch - $tile_height) + $strap_pitch}]
    set needed [expr {$top_free_area + $bank_area + $tile_width * $column_height}]
    set die_height [expr {(6 * $top_margin + sqrt(36 * $top_margin * $top_margin - 8 * (4 * $top_margin * $top_margin - $needed))) / 4}]
    set error [expr {abs($die_height - 2 * $top_margin - $column_height)}]
    if {$error < $best_error} {
        set best_error $error
        set best_rows $rows
    }
}

# Snap the core to rows and sites
set core_height [expr {$best_rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "tile core %.3f x %.3f um (%d rows), die %.3f x %.3f um" $core_width $core_height $best_rows $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Route signals on M2 to M6
set_routing_layers -signal M2-M6 -clock M2-M6

# Place taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Place feeder inputs on the west edge and results on the east edge
# Pins stand two tracks apart: on neighbouring tracks the top's router found no room for the vias
# beside the 376 inputs of each tile and left some 1,300 violations along the west edges. Pins then
# come within 0.3 um of the corners, since the default keep-out left seven slots too few.
set_io_pin_constraint -direction INPUT -region left:*
set_io_pin_constraint -direction OUTPUT -region right:*
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks -corner_avoidance 0.3

save_stage floorplan
