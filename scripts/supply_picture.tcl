# Picture of the supply grid over one area of a routed DEF

# Read the DEF with its LEFs, since the open OpenROAD cannot read the router's database
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Keep only the supply's M4 to M7 and the macros, in this session only
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                set name [expr {$via ne "NULL" && $via ne "" ? [$via getName] : [[$box getTechVia] getName]}]
                if {[regexp -nocase {via8_9|via1_2|via23|via34} $name]} {
                    odb::dbSBox_destroy $box
                }
            } elseif {[[$box getTechLayer] getName] in {M1 M2 M3 M8 M9}} {
                odb::dbSBox_destroy $box
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        odb::dbInst_destroy $inst
    }
}
save_image -area $::env(PICTURE_AREA) -resolution 0.01 $::env(PICTURE_PNG)
puts "wrote $::env(PICTURE_PNG)"
