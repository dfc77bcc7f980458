# Netlist and estimated parasitics of a saved stage

source $::env(FLOW_DIR)/load.tcl

set out $::env(VIEW_DIR)
file mkdir $out
set design $::env(DESIGN)

# Write the netlist without the physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach cell [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$design.v
puts "wrote $out/$design.v"

# Write the placement estimate as SPEF, for timing before extraction
estimate_parasitics -placement -spef_file $out/$design.spef
puts "wrote $out/$design.spef (estimated from placement, not extracted)"
