# Placement picture of a level

# Read the placed DEF with its LEFs, since the open OpenROAD cannot read the router's database
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set picture_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$::env(LEVEL_DIR)/place.def"}]
set picture_png [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$::env(LEVEL_DIR)/place.png"}]
read_def $picture_def

# Drop the supply wires in this session only, so that the cells show
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -resolution 0.25 $picture_png
puts "wrote $picture_png"
