# Standard-cell power of one run

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# Link the top over the tile netlist
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier resampler
read_sdc $::env(SDC_FILE)

# Read the wires of each level where they are given
set tiles {}
foreach cell [get_cells -filter "ref_name == resampler_tile" *] {
    lappend tiles [get_full_name $cell]
}
puts "tiles: [lsort $tiles]"
if {$::env(TOP_SPEF) ne ""} {
    read_spef $::env(TOP_SPEF)
}
if {$::env(TILE_SPEF) ne ""} {
    foreach tile $tiles {
        read_spef -path $tile $::env(TILE_SPEF)
    }
}

# Annotate the run's activity
read_saif -scope resampler $::env(ACTIVITY_FILE)
report_activity_annotation
report_activity_annotation > $::env(OUT_DIR)/annotation.txt
report_activity_annotation -report_unannotated > $::env(OUT_DIR)/unannotated.txt

# Report the design by group
report_power -digits 6
report_power -digits 6 -format json > $::env(OUT_DIR)/groups.json

# Keep the load of each clock port, whose net no cell of the design drives before the clock tree is built
report_net -digits 4 core_clk > $::env(OUT_DIR)/clock_nets.txt
report_net -digits 4 ahb_hclk >> $::env(OUT_DIR)/clock_nets.txt

# Sum each tile and list the banks
set corner [sta::cmd_scene]
set parts [open $::env(OUT_DIR)/parts.txt w]
foreach tile $tiles {
    set sums {0.0 0.0 0.0 0.0}
    foreach cell [get_cells $tile/*] {
        set sums [lmap sum $sums value [sta::instance_power $cell $corner] {expr {$sum + $value}}]
    }
    puts $parts "tile $tile $sums"
    puts "tile $tile internal, switching, leakage, total: $sums"
}
foreach bank [get_cells -hier -filter "ref_name == fakeregfile_32x46"] {
    puts $parts "bank [get_full_name $bank] [sta::instance_power $bank $corner]"
}
close $parts
