# Placed netlist and wire estimate

read_db $::env(PLACED_DB)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Write the netlist without fill or tap cells
write_verilog -remove_cells {TAPCELL*} $::env(OUT_DIR)/$::env(DESIGN).v
puts "netlist written to $::env(OUT_DIR)/$::env(DESIGN).v"

# Estimate wires from the placement, signal nets only
estimate_parasitics -placement -spef_file $::env(OUT_DIR)/$::env(DESIGN).spef
puts "wire estimate written to $::env(OUT_DIR)/$::env(DESIGN).spef"
