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
# With SETUP_LIB_FILES and SETUP_MACRO_LIBS, a session holds two corners: "hold" with LIB_FILES and
# MACRO_LIBS, and "setup" with the others, so that a hold repair sees the setup slack that its
# buffers take. Parasitics then go to both corners (read_level_spef).
set ::setup_corner [expr {[info exists ::env(SETUP_LIB_FILES)] && $::env(SETUP_LIB_FILES) ne ""}]
if {$::setup_corner} {
    define_corners hold setup
    foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
        read_liberty -corner hold $lib
    }
    foreach lib [concat $::env(SETUP_LIB_FILES) $::env(SETUP_MACRO_LIBS)] {
        read_liberty -corner setup $lib
    }
} else {
    foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

# Read a level's parasitics into every corner of the session
proc read_level_spef {path} {
    if {$::setup_corner} {
        read_spef -corner hold $path
        read_spef -corner setup $path
    } else {
        read_spef $path
    }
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
