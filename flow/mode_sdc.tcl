# Constraints of one mode, written out

read_db $::env(START_DB)
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# Resolve the port budgets against the routed tree
# The constraints are sourced, not read with read_sdc, because the tile's shift mode ends them with a
# return, which read_sdc refuses.
set clock_tree_built 1
set mode $::env(SDC_MODE)
source $::env(SDC_FILE)

write_sdc $::env(SDC_OUTPUT)
puts "wrote the $mode constraints"
