# Libraries and constraints of a stage

# Read the technology, or the previous stage's database
if {$::env(START_DB) ne ""} {
    read_db $::env(START_DB)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

# Read the corner's Liberty, macro views last
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# Link a netlist when starting from one
if {$::env(START_DB) eq ""} {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Add the router's own settings, where the flow runs on it
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

# Write a stage's database and DEF
proc save_stage {name} {
    set path $::env(LEVEL_DIR)/$name
    write_db $path.odb
    write_def $path.def
    puts "saved $path.odb and $path.def"
}
