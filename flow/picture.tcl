# Placement picture of a level

# Read the placed DEF with its LEFs, since the open OpenROAD cannot read the router's database
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(LEVEL_DIR)/place.def

# Drop the supply wires in this session only, so that the cells show
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -resolution 0.25 $::env(LEVEL_DIR)/place.png
puts "wrote $::env(LEVEL_DIR)/place.png"
