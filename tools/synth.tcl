# Synthesis of one level

set design $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, macro views last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Bar cells that the flow does not use
set_dont_use $::env(DONT_USE_CELLS)

# Keep registers as written, for the register check and the scan swap
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Price leaky thresholds so that SLVT goes only where timing needs it
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Infer clock gates from register enables
set_clock_gating -cells $::env(CLOCK_GATE_CELL)

# Read the design, with hardened blocks and macros as boxes
set rtl_options [list -top $design]
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# Constrain in functional mode
set mode func
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# Build
puts "synthesizing $design"
synthesize -stages $out_dir/stages

# Write netlist and reports
write_netlist $out_dir/$design.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
puts "wrote $out_dir/$design.v"
