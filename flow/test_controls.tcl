# Walk the buffer trees of a level's test controls

# walk_test_controls PORTS VISIT calls the procedure VISIT with each input pin (a dbITerm) of the nets
# of the trees, from the nets of PORTS down. Where VISIT returns 1, the walk goes on through the
# outputs of that pin's instance.
proc walk_test_controls {ports visit} {
    set block [ord::get_db_block]
    set front [lmap port $ports {[$block findBTerm [get_full_name $port]] getNet}]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![$visit $iterm]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend front [$output getNet]
                }
            }
        }
    }
}
