# Hold repair on a routed level at the fast corner
# Where make gives the session the slow corner too (SETUP_LIB_FILES), the repair keeps the setup
# slack that it sees there.

# Time the routed level at the fast corner on its extracted parasitics
set clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
read_level_spef $::env(LEVEL_DIR)/final.spef

# Time the hold of the ports named in PLAIN_HOLD_PORTS as scan shift does
# The functional constraints drop the hold check of the asynchronous core reset, but in scan shift
# it is a plain input, and sign-off read its hold into the synchronizer 77 ps short there.
if {[info exists ::env(PLAIN_HOLD_PORTS)] && $::env(PLAIN_HOLD_PORTS) ne ""} {
    unset_path_exceptions -hold -from [get_ports $::env(PLAIN_HOLD_PORTS)]
}

# Give the registers behind the chip's input ports a wider hold margin
# A path from a port sees only its capture clock, so a difference between this extraction and
# sign-off's shows there in full: sign-off read the top's ADC port registers 12.7 ps worse than
# this session. PORT_HOLD_MARGIN ps go on top of the constraints' 8 ps of hold uncertainty at
# their clock pins, for this repair only. The banks are left out, since they are clocked ahead of
# the registers, and so are the ports in PORT_HOLD_SKIP, whose setup has no room for hold buffers.
# The tile's ports face the top's feeders, whose hold the flat timing across both levels checks.
set port_margin [expr {[info exists ::env(PORT_HOLD_MARGIN)] ? $::env(PORT_HOLD_MARGIN) : 0}]
if {$port_margin > 0} {
    set port_clock_pins {}
    set skipped [expr {[info exists ::env(PORT_HOLD_SKIP)] ? $::env(PORT_HOLD_SKIP) : ""}]
    set ports {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni $skipped} {
            lappend ports $port
        }
    }
    foreach path [find_timing_paths -from $ports -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {2 * $port_margin}]] {
        set register [get_cells -of_objects [get_property $path endpoint]]
        if {[[[ord::get_db] findMaster [get_property $register ref_name]] isBlock]} {
            continue
        }
        lappend port_clock_pins {*}[get_pins -quiet -of_objects $register -filter "is_clock"]
    }
    if {[llength $port_clock_pins]} {
        set_clock_uncertainty -hold [expr {8 + $port_margin}] $port_clock_pins
    }
    puts "hold eco: [llength $port_clock_pins] registers behind input ports get $port_margin ps more hold margin"

    # Give the core chains' scan outputs twice that margin
    # An output's hold counts against the registers' mean clock arrival, which across both levels,
    # with the tiles' registers in, stood 30 ps later at the fast corner than at this level alone.
    # Each chain's last register stands beside its scan output, the shortest output path of the
    # top. Giving every output the margin took 13,331 hold buffers and cost 30 ps of setup. The
    # constraints keep the core clock's reference in the variable core.
    set names {}
    set chains [llength [get_ports -quiet {scan_out[*]}]]
    for {set chain 0} {$chain < $chains - 1} {incr chain} {
        lappend names "scan_out\[$chain\]"
    }
    set outputs [get_ports -quiet $names]
    if {[llength $outputs]} {
        set_output_delay {*}$::core -min [expr {-2 * $port_margin}] -add_delay $outputs
    }
    puts "hold eco: [llength $outputs] scan outputs of the core chains get [expr {2 * $port_margin}] ps more hold margin"
}
# Give the registers named in REGISTER_HOLD_PATTERNS a small hold margin
# Sign-off read one port_sample to history_word path at the fast corner 2.4 ps worse than this
# session, where the history registers take each sample one cycle after the port registers along a
# short wire, and missed it by 0.35 ps after this round's 2 ps margin in run M5.
set register_margin [expr {[info exists ::env(REGISTER_HOLD_MARGIN)] ? $::env(REGISTER_HOLD_MARGIN) : 0}]
if {$register_margin > 0} {
    set register_clock_pins [get_pins -quiet -of_objects [get_cells -quiet $::env(REGISTER_HOLD_PATTERNS)] -filter "is_clock"]
    if {![llength $register_clock_pins]} {
        error "hold eco: REGISTER_HOLD_PATTERNS match no register"
    }
    set_clock_uncertainty -hold [expr {8 + $register_margin}] $register_clock_pins
    puts "hold eco: [llength $register_clock_pins] registers of $::env(REGISTER_HOLD_PATTERNS) get $register_margin ps more hold margin"
}

# Give the equalizer outputs a small hold margin
# The flat timing across both levels counts an output's hold from the mean clock arrival of all
# registers, the tiles' included, which at the fast corner stands about 4 ps later than the mean of
# the top's registers alone that this session and sign-off count from (0.8 ps short in flat timing
# before this margin). The constraints keep the core clock's reference in the variable core.
set output_margin [expr {[info exists ::env(OUTPUT_HOLD_MARGIN)] ? $::env(OUTPUT_HOLD_MARGIN) : 0}]
if {$output_margin > 0} {
    set outputs [get_ports -quiet $::env(OUTPUT_HOLD_PORTS)]
    if {[llength $outputs] == 0} {
        error "hold eco: OUTPUT_HOLD_PORTS ($::env(OUTPUT_HOLD_PORTS)) names no port"
    }
    set_output_delay {*}$::core -min [expr {-$output_margin}] -add_delay $outputs
    puts "hold eco: [llength $outputs] outputs get $output_margin ps more hold margin"
}

set hold_slack [sta::worst_slack_cmd min]
puts "hold eco: worst hold slack [sta::format_time $hold_slack 2] at the fast corner after extraction"

# Find the held test-control buffers whose routed loads come near the slew limit
# The stitch stage holds the buffer trees of scan_en and test_mode, so later repairs leave them as
# they are, and the case analysis of both modes hides their slew from the timer. Routing took one
# such net of a BUFx6f from a 114 um box over 252 um of wire round the rotator strip, and sign-off
# read 0.393 ns at two clock gates' test enables against 0.32 ns. Where TEST_CONTROL_SLEW_MARGIN
# (percent) is set, the case analysis is lifted here, and each held buffer that drives a load pin
# of the trees over that margin under the library's limit is made BUFx12f. The slow corner counts
# where make loads it.
set slew_drivers {}
if {[info exists ::env(TEST_CONTROL_SLEW_MARGIN)] && $::env(TEST_CONTROL_SLEW_MARGIN) ne ""} {
    set block [ord::get_db_block]
    set controls [get_ports {scan_en test_mode}]
    source $::env(FLOW_DIR)/test_controls.tcl
    set ::test_control_loads {}
    proc note_test_control_load {iterm} {
        set inst [$iterm getInst]
        lappend ::test_control_loads "[$inst getName]/[[$iterm getMTerm] getName]"
        expr {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$inst isDoNotTouch]}
    }
    walk_test_controls $controls note_test_control_load
    set loads $::test_control_loads
    # The library's limit is 320 ps.
    set limit [expr {320.0 * (1.0 - $::env(TEST_CONTROL_SLEW_MARGIN) / 100.0)}]
    unset_case_analysis $controls
    set over {}
    foreach pin_name [lsort -unique $loads] {
        set slew [get_property [get_pins [string map {\[ \\[ \] \\]} $pin_name]] slew_max]
        if {$slew ne "" && $slew > $limit} {
            lappend over $pin_name
        }
    }
    set_case_analysis [expr {[info exists ::mode] && $::mode eq "shift"}] $controls
    set largest [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    foreach pin_name $over {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [string map {\[ \\[ \] \\]} $pin_name]]] -filter "direction == output"]
        if {![llength $driver]} {
            continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        if {$inst ne "NULL" && [$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]] \
            && [[$inst getMaster] getName] ne [$largest getName] && $inst ni $slew_drivers} {
            lappend slew_drivers $inst
        }
    }
    puts "hold eco: [llength $over] test-control pins over [format %.0f $limit] ps, [llength $slew_drivers] held buffers to make BUFx12f"
}

# Repair hold where routing took more than the tree stage's margin, and route the changes
# The fill goes first, so that new buffers find room. Global routing then follows only the nets
# that the repair touched, and the detailed router goes on from the standing wires. A level that
# meets hold, with no test-control buffer to size, is left as it is, so that its database and views
# stay the same. The margin is kept small: at 5 ps the top took 6,386 buffers on 825 endpoints,
# where 6 ps were missing at worst.
if {$hold_slack < 0.0 || [llength $slew_drivers]} {
    remove_fillers
    global_route -start_incremental
    foreach inst $slew_drivers {
        puts "hold eco: [$inst getName] [[$inst getMaster] getName] made BUFx12f"
        $inst setDoNotTouch 0
        $inst swapMaster $largest
        $inst setDoNotTouch 1
    }
    if {$hold_slack < 0.0} {
        repair_timing -hold -hold_margin 2
    }
    detailed_placement
    # The sized buffers' nets are routed again from their new pins
    foreach inst $slew_drivers {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    source $::env(FLOW_DIR)/route_finish.tcl
} else {
    puts "hold eco: no repair needed"
}
