# Flat timing of the top and its tiles

# Check the inputs
# Every input comes from the environment. A missing one stops the run with a failure, since the
# check can't run without it.
set missing {}
foreach name {CORNER MODE LIB_FILES MACRO_LIBS TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC_FILE REPORT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        lappend missing "$name (not set)"
    }
}
if {![llength $missing]} {
    foreach name {LIB_FILES MACRO_LIBS TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC_FILE} {
        foreach path $::env($name) {
            if {![file readable $path]} {
                lappend missing "$name $path"
            }
        }
    }
}
if {[llength $missing]} {
    foreach item $missing {
        puts "flat timing: missing input $item"
    }
    puts "flat timing: FAIL (inputs missing, nothing timed)"
    exit 1
}
set corner $::env(CORNER)
set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set tag flat_${corner}_$mode
set failures {}
puts "flat timing: corner $corner, mode $mode"

proc fail {message} {
    lappend ::failures $message
    puts "FAIL  $message"
}

proc figure {name value {unit ""}} {
    puts "FIGURE ${::tag}_$name $value$unit"
}

# Read the corner's libraries, the bank last
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# Link the top with each tile as its own netlist
# No LEF is read and no tile Liberty is named, so every u_tileN is the tile's gates.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design resampler

set tiles {}
for {set t 0} {$t < 8} {incr t} {
    set tile [get_cells -quiet u_tile$t]
    if {![llength $tile] || ![get_property $tile is_hierarchical]} {
        fail "u_tile$t is not linked to the tile netlist"
        continue
    }
    lappend tiles u_tile$t
}
set tile_cells [llength [get_cells -quiet u_tile0/*]]
set top_cells [expr {[llength [get_cells *]] - [llength $tiles]}]
puts "linked: $top_cells top cells, [llength $tiles] tiles of $tile_cells cells"

# Find cells that no library describes
set boxes 0
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
        incr boxes
        if {$boxes <= 3} {
            puts "no library cell for [get_full_name $cell] ([get_property $cell ref_name])"
        }
    }
}
if {$boxes > 0} {
    fail "$boxes cells have no library cell"
}

# Read the top constraints in the chosen mode, with the clocks propagated through the tree
# The SDC places port budgets at the clock's mean arrival only once it is told that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Carry the constraints' functional exception into the tiles
# The constraints drop the setup of the paths from the scan ports to the tiles' scan input pins,
# which flat are hierarchical pins and no endpoint, so the same paths are dropped through them.
if {$mode ne "shift"} {
    set tile_scan_pins [get_pins -quiet {u_tile*/scan_in[*]}]
    if {![llength $tile_scan_pins]} {
        fail "no tile scan input pins to carry the functional exception through"
    } else {
        set_false_path -setup -from [get_ports {scan_in[*]}] -through $tile_scan_pins
    }
}

# Check that each SPEF describes its level
proc spef_design {path} {
    set stream [open $path]
    set design ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design]} {
            break
        }
        if {[string match "*D_NET*" $line]} {
            break
        }
    }
    close $stream
    return $design
}
foreach {level path} [list resampler $::env(TOP_SPEF) resampler_tile $::env(TILE_SPEF)] {
    set design [spef_design $path]
    puts "parasitics of $level: $path (SPEF of design '$design')"
    if {$design ne $level} {
        fail "the SPEF for $level describes '$design'"
    }
}

# Give the verdict now if the netlists or parasitics are wrong, since nothing after would be true
proc verdict {} {
    global failures corner mode
    if {[llength $failures]} {
        puts "flat timing $corner $mode: FAIL ([llength $failures] checks)"
        exit 1
    }
    puts "flat timing $corner $mode: PASS"
}
if {[llength $failures]} {
    verdict
}

# Read the parasitics of the top and of each tile copy
if {[catch {
    read_spef $::env(TOP_SPEF)
    foreach tile $tiles {
        read_spef -path $tile $::env(TILE_SPEF)
    }
} message]} {
    fail "parasitics not read: $message"
    verdict
}

# Count the drivers that lack parasitics, by level
# Tie cells drive no wire worth timing and are left out. A level with more than 10% of its drivers
# unannotated has the wrong SPEF or none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated(top) 0
set unannotated(tile) 0
foreach line [split $annotation \n] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Found *" $pin] || [regexp {/(H|L)$} $pin]} {
        continue
    }
    if {[regexp {^u_tile[0-7]/} $pin]} {
        incr unannotated(tile)
    } else {
        incr unannotated(top)
    }
}
set tile_share [expr {100.0 * $unannotated(tile) / max(1, [llength $tiles] * $tile_cells)}]
set top_share [expr {100.0 * $unannotated(top) / max(1, $top_cells)}]
puts [format "drivers without parasitics: top %d (%.1f%%), tiles %d (%.1f%%)" $unannotated(top) $top_share $unannotated(tile) $tile_share]
if {$top_share > 10.0} {
    fail "top parasitics missing on [format %.1f $top_share]% of its drivers"
}
if {$tile_share > 10.0} {
    fail "tile parasitics missing on [format %.1f $tile_share]% of their drivers"
}

# Report gaps in the constraints
# The top SDC names ports, clocks and the bank's library cell only, so nothing in it depends on the
# tile being a block. An unconstrained endpoint shows a constraint that does not reach a register.
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
set stream [open $report_dir/$tag.constraints.rpt w]
puts $stream $setup_text
close $stream
set reported 0
regexp {There are ([0-9]+) unconstrained endpoints} $setup_text -> reported
set listed {}
set inside 0
foreach line [split $setup_text \n] {
    if {[string match {*unconstrained endpoints*} $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s+(\S+)$} $line -> name]} {
        lappend listed $name
    } else {
        set inside 0
    }
}
if {[llength $listed] != $reported} {
    fail "check_setup reported $reported unconstrained endpoints but listed [llength $listed]"
}

# Set apart the inputs that drive nothing
# The AHB slave reads only the address, transfer and data bits that its registers use, so some
# inputs have no load at all, and the timer lists them with the endpoints.
set unread {}
set unconstrained {}
foreach name $listed {
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"} {
        set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
        if {[llength $loads] == 0} {
            lappend unread $name
            continue
        }
    }
    lappend unconstrained $name
}
if {[llength $unread]} {
    puts "note: [llength $unread] inputs drive nothing and end no path: [join $unread {, }]"
}
figure unconstrained_endpoints [llength $unconstrained]
if {[llength $unconstrained] > 0} {
    fail "[llength $unconstrained] unconstrained endpoints, first [join [lrange $unconstrained 0 2] {, }]"
}

# Report the worst setup and hold slack
proc worst_slack {side} {
    with_output_to_variable text {report_worst_slack -$side -digits 3}
    if {![regexp {(-?[0-9.]+(e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
        fail "no $side slack reported"
        return 0.0
    }
    return $value
}
set setup_slack [worst_slack max]
set hold_slack [worst_slack min]
figure setup_wns [format %.1f $setup_slack] " ps"
figure hold_wns [format %.1f $hold_slack] " ps"
with_output_to_variable tns_text {report_tns -max -digits 1}
puts [string trim $tns_text]
if {$setup_slack < 0} {
    fail "setup slack [format %.1f $setup_slack] ps"
}
if {$hold_slack < 0} {
    fail "hold slack [format %.1f $hold_slack] ps"
}

# Report the worst paths into and out of the tiles
set inputs {}
set outputs {}
foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
}
set stream [open $report_dir/$tag.crossing.rpt w]
foreach {side delay} {setup max hold min} {
    foreach {direction pins} [list into $inputs out_of $outputs] {
        set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 5 -sort_by_slack]
        if {![llength $ends]} {
            puts "no $side path $direction the tiles"
            continue
        }
        set worst [get_property [lindex $ends 0] slack]
        figure ${side}_${direction}_tiles [format %.1f $worst] " ps"
        foreach end $ends {
            puts [format "  %-5s %-8s %8.1f ps  %s -> %s" $side $direction [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
        puts $stream "# $side paths $direction the tiles"
        with_output_to_variable text {report_checks -through $pins -path_delay $delay -group_path_count 3 -digits 1}
        puts $stream $text
    }
}
close $stream

# Measure the clock arrival at every core_clk register of both levels
# An arrival is taken midway between its early and late values, as the port budgets take it, so that
# the derates do not count as skew. The insertion figure takes the late value.
set arrival {}
set late {}
array set sampled {top 0 tile 0}
array set tree_buffers {top 0 tile 0}
set count 0
proc record_arrival {group pin} {
    global arrival late
    set early_time [get_property $pin arrival_min_rise]
    set late_time [get_property $pin arrival_max_rise]
    if {$early_time ne "" && $late_time ne ""} {
        dict lappend arrival $group [list [expr {($early_time + $late_time) / 2.0}] [get_full_name $pin]]
        dict lappend late $group $late_time
    }
}

# Take the flops, without clock gates and banks
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $ref] || $ref eq "fakeregfile_32x46"} {
        continue
    }
    set group [expr {[regexp {^u_tile[0-7]/} [get_full_name $pin]] ? "tile" : "top"}]
    record_arrival $group $pin

    # Sample the drivers of every 20th flop's clock net, to see whether each level has a tree
    if {[incr count] % 20 == 0} {
        incr sampled($group)
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            if {[regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $driver] ref_name]]} {
                incr tree_buffers($group)
                break
            }
        }
    }
}

# Take both clock pins of every bank
# Only the read clock has an arc to an output, so the banks' write clocks are no registers to the timer.
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_32x46" *] -filter "name == wclk || name == rclk"] {
    record_arrival bank $pin
}
foreach group {top tile bank} {
    if {![dict exists $arrival $group]} {
        fail "no core_clk register arrival found in the $group group"
        dict set arrival $group {}
        dict set late $group {}
    }
}
foreach group {top tile} {
    set tree_share [expr {100.0 * $tree_buffers($group) / max(1, $sampled($group))}]
    if {$tree_share < 50.0} {
        puts [format "note: %.0f%% of the sampled %s flop clock nets are driven by a buffer or inverter, so the %s has no clock tree yet and its clock figures are of unbuffered nets" $tree_share $group $group]
    }
}

proc times {pairs} {
    lmap pair $pairs { lindex $pair 0 }
}

# Report insertion, skew and the spread round the common target
set flops [concat [dict get $arrival top] [dict get $arrival tile]]
set flop_times [times $flops]
if {[llength $flop_times]} {
    set target [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
    set insertion [tcl::mathfunc::max {*}[concat [dict get $late top] [dict get $late tile] [dict get $late bank]]]
    set skew [expr {[tcl::mathfunc::max {*}$flop_times] - [tcl::mathfunc::min {*}$flop_times]}]
    foreach group {top tile bank} {
        set group_times [times [dict get $arrival $group]]
        if {[llength $group_times]} {
            puts [format "clock arrival at %-4s registers: %6d pins, min %7.1f ps, max %7.1f ps, mean %7.1f ps" $group \
                [llength $group_times] [tcl::mathfunc::min {*}$group_times] [tcl::mathfunc::max {*}$group_times] \
                [expr {[tcl::mathop::+ {*}$group_times] / [llength $group_times]}]]
        }
    }

    # Split the tile arrivals at each tile's clock pin
    # The tile's own tree is budgeted at 250 ps from its pin, so this is printed for each copy.
    set by_copy {}
    foreach pair [dict get $arrival tile] {
        regexp {^(u_tile[0-7])/} [lindex $pair 1] -> copy
        dict lappend by_copy $copy [lindex $pair 0]
    }
    foreach tile $tiles {
        set pin_time [get_property [get_pins $tile/clk] arrival_max_rise]
        set pin_early [get_property [get_pins $tile/clk] arrival_min_rise]
        set copy_times [expr {[dict exists $by_copy $tile] ? [dict get $by_copy $tile] : {}}]
        if {$pin_time eq "" || $pin_early eq "" || ![llength $copy_times]} {
            puts "$tile: no arrival at its clock pin"
            continue
        }
        set pin_time [expr {($pin_time + $pin_early) / 2.0}]
        puts [format "%s: clock pin at %7.1f ps, own tree %5.1f to %5.1f ps" $tile $pin_time \
            [expr {[tcl::mathfunc::min {*}$copy_times] - $pin_time}] [expr {[tcl::mathfunc::max {*}$copy_times] - $pin_time}]]
    }

    set off_target {}
    foreach pair $flops {
        lassign $pair time name
        if {abs($time - $target) > 60.0} {
            lappend off_target [list [expr {$time - $target}] $name]
        }
    }
    figure clock_insertion_max [format %.1f $insertion] " ps"
    figure clock_skew [format %.1f $skew] " ps"
    figure clock_target [format %.1f $target] " ps"
    figure flops_off_target [llength $off_target]
    if {$insertion > 650.0} {
        fail "clock insertion [format %.1f $insertion] ps over the 650 ps cap"
    }
    if {$skew > 120.0} {
        fail "clock skew across both levels [format %.1f $skew] ps over 120 ps"
    }
    if {[llength $off_target]} {
        fail "[llength $off_target] of [llength $flops] flops arrive more than 60 ps from the common target"
        foreach pair [lrange [lsort -real -decreasing -index 0 [lmap item $off_target { list [expr {abs([lindex $item 0])}] [lindex $item 1] }]] 0 4] {
            puts [format "  %7.1f ps off  %s" {*}$pair]
        }
    }

    # Report the banks' offset ahead of the flops
    # The banks are clocked early on purpose and are left out of the skew above.
    set bank_times [times [dict get $arrival bank]]
    if {[llength $bank_times]} {
        set bank_mean [expr {[tcl::mathop::+ {*}$bank_times] / [llength $bank_times]}]
        figure bank_clock_offset [format %.1f [expr {$target - $bank_mean}]] " ps"
        figure bank_clock_spread [format %.1f [expr {[tcl::mathfunc::max {*}$bank_times] - [tcl::mathfunc::min {*}$bank_times]}]] " ps"
    }

    # Keep every arrival for later comparison
    set stream [open $report_dir/$tag.arrivals.tsv w]
    puts $stream "group\tpin\tarrival_ps"
    foreach group {top tile bank} {
        foreach pair [dict get $arrival $group] {
            puts $stream "$group\t[lindex $pair 1]\t[format %.1f [lindex $pair 0]]"
        }
    }
    close $stream
}

# Give the verdict
verdict
