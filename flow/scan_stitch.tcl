# Scan chain stitching

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set units [expr {double([$block getDefUnits])}]

# Find the clock port behind a flop, through clock gates, buffers and inverters
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the scan flops of each clock domain
# Flops named in SCAN_EXCLUDE (reset and handshake synchronizers) stay out of every chain.
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]
array set domain_flops {}
array set flop_domain {}
set excluded 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $exclude {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        incr excluded
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
        error "scan stitch: no clock port found behind [$inst getName]"
    }
    lappend domain_flops($port) $inst
    set flop_domain($name) $port
}
foreach port [lsort [array names domain_flops]] {
    puts "scan stitch: [llength $domain_flops($port)] flops on clock $port"
}
puts "scan stitch: $excluded flops excluded"

# Read the chain count of each domain
# SCAN_CHAINS pairs a clock port with its chain count, and the chains are numbered in that order.
set chain_index 0
set domain_chains {}
foreach {port count} $::env(SCAN_CHAINS) {
    if {![info exists domain_flops($port)]} {
        error "scan stitch: SCAN_CHAINS names clock $port, which clocks no scan flop"
    }
    lappend domain_chains $port $count $chain_index
    incr chain_index $count
}
foreach port [array names domain_flops] {
    if {[lsearch -exact [lmap {name count first} $domain_chains {set name}] $port] < 0} {
        error "scan stitch: clock $port has scan flops but no chains in SCAN_CHAINS"
    }
}

# Find the scan ports
for {set chain 0} {$chain < $chain_index} {incr chain} {
    foreach kind {scan_in scan_out} {
        set bterm [$block findBTerm "$kind\[$chain\]"]
        if {$bterm eq "NULL"} {
            error "scan stitch: port $kind\[$chain\] is missing"
        }
        set box [$bterm getBBox]
        set port_x($kind,$chain) [expr {([$box xMin] + [$box xMax]) / 2}]
        set port_y($kind,$chain) [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Find where each chain's own part starts
# Where a hardened block's chain already drives a scan output, this level's flops follow the block's
# flops on the same chain. Elsewhere the output is tied low and the chain starts at its scan input.
for {set chain 0} {$chain < $chain_index} {incr chain} {
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [net_driver $port_net]
    set source $port_net
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set source [[[$driver getInst] findITerm A] getNet]
        set driver [net_driver $source]
    }
    if {$driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set start_x($chain) $port_x(scan_in,$chain)
        set start_y($chain) $port_y(scan_in,$chain)
        continue
    }
    lassign [inst_center [$driver getInst]] start_x($chain) start_y($chain)
    if {$source eq $port_net} {
        $driver disconnect
        set source [odb::dbNet_create $block "scan_block_out_$chain"]
        $driver connect $source
    }
    set chain_input($chain) $source
    set origin [$driver getInst]
    while {[string match BUF* [[$origin getMaster] getName]]} {
        set upstream [net_driver [[$origin findITerm A] getNet]]
        if {$upstream eq ""} {
            break
        }
        set origin [$upstream getInst]
    }
    set chain_block($chain) [$origin getName]
    puts "scan stitch: chain $chain continues from $chain_block($chain)"
}

# Split a domain into clusters at wide empty columns, such as the tile column of the top
set gap [expr {20.0 * $units}]
proc split_at_gaps {flops gap} {
    set sorted [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [inst_center $inst] 0]}]]
    set clusters {}
    set current {}
    set last_x ""
    foreach item $sorted {
        lassign $item inst x
        if {$last_x ne "" && $x - $last_x > $gap} {
            lappend clusters $current
            set current {}
        }
        lappend current $inst
        set last_x $x
    }
    lappend clusters $current
    return $clusters
}

# Share a domain's chains among its clusters by flop count, at least one each
proc share_chains {clusters chains} {
    set total 0
    foreach cluster $clusters {
        incr total [llength $cluster]
    }
    set shares {}
    set given 0
    foreach cluster $clusters {
        set share [expr {max(1, int(floor(double($chains) * [llength $cluster] / $total)))}]
        lappend shares $share
        incr given $share
    }
    while {$given < $chains} {
        set best 0
        set best_load 0.0
        for {set i 0} {$i < [llength $clusters]} {incr i} {
            set load [expr {double([llength [lindex $clusters $i]]) / [lindex $shares $i]}]
            if {$load > $best_load} {
                set best $i
                set best_load $load
            }
        }
        lset shares $best [expr {[lindex $shares $best] + 1}]
        incr given
    }
    return $shares
}

# Find the clock gate that drives a flop, or the flop itself where no gate does
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                return [[$iterm getInst] getName]
            }
        }
    }
    return [$inst getName]
}

# Order one chain's flops by a serpentine over bands of rows
# The band height balances the band length against the zigzag inside a band. The band count is odd
# when the chain's ports sit on opposite sides, so that the chain ends on its scan_out side.
proc serpentine {flops in_x in_y out_x out_y} {
    set xs {}
    set ys {}
    foreach inst $flops {
        lassign [inst_center $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]
    set width [expr {max(1.0, double($x_max - $x_min))}]
    set height [expr {max(1.0, double($y_max - $y_min))}]
    set pitch [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
    set ideal [expr {$height / $pitch}]
    set center_x [expr {($x_min + $x_max) / 2.0}]
    set start_west [expr {$in_x <= $center_x}]
    set end_west [expr {$out_x <= $center_x}]
    set odd [expr {$start_west != $end_west}]
    set bands [expr {max(1, int(round($ideal)))}]
    if {$bands % 2 != $odd} {
        if {$bands > 1 && $ideal < $bands} {
            incr bands -1
        } else {
            incr bands
        }
    }
    # Start at the end of the rows away from the scan output's edge, so that the chain ends beside it
    if {$out_y < $y_min} {
        set from_south 0
    } elseif {$out_y > $y_max} {
        set from_south 1
    } else {
        set from_south [expr {abs($in_y - $y_min) <= abs($in_y - $y_max)}]
    }
    set band_height [expr {$height / $bands}]

    # Keep the flops of one clock gate together, at their mean place
    # A hop between the registers of two gates shares only the tree above the gates, so the
    # variation of both branches below them counts as skew in hold. Such hops took most of
    # the hold buffers while the chains ran by place alone.
    array set group_sum {}
    set groups {}
    foreach inst $flops x $xs y $ys {
        set group [clock_group $inst]
        lappend groups $group
        if {![info exists group_sum($group)]} {
            set group_sum($group) [list 0.0 0.0 0]
        }
        lassign $group_sum($group) sum_x sum_y count
        set group_sum($group) [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
    }
    set keyed {}
    foreach inst $flops x $xs group $groups {
        lassign $group_sum($group) sum_x sum_y count
        set band [expr {min($bands - 1, int(($sum_y / $count - $y_min) / $band_height))}]
        if {!$from_south} {
            set band [expr {$bands - 1 - $band}]
        }
        set eastward [expr {($band % 2 == 0) == $start_west}]
        set sign [expr {$eastward ? 1 : -1}]
        lappend keyed [list $inst $band [expr {$sign * $sum_x / $count}] $group [expr {$sign * $x}]]
    }
    set ordered [lsort -integer -index 4 $keyed]
    set ordered [lsort -index 3 $ordered]
    set ordered [lsort -real -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    return [list [lmap item $ordered {lindex $item 0}] $bands]
}

# Build the chains of every domain
array set chains {}
foreach {port count first} $domain_chains {
    set clusters [split_at_gaps $domain_flops($port) $gap]

    # Fold a stray group of flops into the cluster west of it
    # A few flops that the legalizer put in a tile channel make a cluster of their own, which takes
    # a chain of its own and can push the domain past its chain count.
    set least [expr {[llength $domain_flops($port)] / (4 * $count)}]
    set folded {}
    foreach cluster $clusters {
        if {[llength $folded] > 0 && [llength $cluster] < $least} {
            lset folded end [concat [lindex $folded end] $cluster]
        } elseif {[llength $folded] == 1 && [llength [lindex $folded 0]] < $least} {
            lset folded 0 [concat [lindex $folded 0] $cluster]
        } else {
            lappend folded $cluster
        }
    }
    set clusters $folded
    if {[llength $clusters] > $count} {
        set clusters [list $domain_flops($port)]
    }
    set chain $first
    foreach cluster $clusters share [share_chains $clusters $count] {
        set sorted [lsort -integer -decreasing -index 1 [lmap inst $cluster {list $inst [lindex [inst_center $inst] 1]}]]
        set size [llength $sorted]
        for {set slice 0} {$slice < $share} {incr slice} {
            set from [expr {$slice * $size / $share}]
            set to [expr {($slice + 1) * $size / $share - 1}]
            set flops [lmap item [lrange $sorted $from $to] {lindex $item 0}]
            lassign [serpentine $flops $start_x($chain) $start_y($chain) $port_x(scan_out,$chain) $port_y(scan_out,$chain)] order bands
            set chains($chain) $order
            puts "scan stitch: chain $chain on $port, [llength $order] flops in $bands bands"
            incr chain
        }
    }
}

# Keep chain ends off a synchronizer's first stage
# A flop whose D comes straight from another domain's flop is such a stage, so the nearest flop
# before it that is not takes the end of the chain.
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set clock [$driver findITerm CLK]
        if {$clock ne "NULL" && ![string match ICG* [[$driver getMaster] getName]]} {
            return [expr {[clock_port $clock] ne $domain}]
        }
    }
    return 0
}
for {set chain 0} {$chain < $chain_index} {incr chain} {
    set order $chains($chain)
    set domain $flop_domain([[lindex $order end] getName])
    set index [expr {[llength $order] - 1}]
    while {$index >= 0 && [first_stage [lindex $order $index] $domain]} {
        incr index -1
    }
    if {$index < 0} {
        error "scan stitch: every flop of chain $chain is a synchronizer's first stage"
    }
    if {$index < [llength $order] - 1} {
        set end [lindex $order $index]
        set order [concat [lreplace $order $index $index] [list $end]]
        puts "scan stitch: chain $chain ends on [$end getName] in place of a first stage"
    }
    set chains($chain) $order
}

# Return the output net of a flop, making one where QN is open
proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# Move each scan output along its edge to the end of its chain
# In functional mode a scan output is timed from the chain's last register at half the period,
# and the chains of the east band end some 350 um from the scan pins below the west band. Each
# output keeps its edge and layer and takes the free track nearest its last register, at least
# four tracks from any other pin of that edge.
set die [$block getDieArea]
proc edge_pins {block layer edge_y} {
    set taken {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer && [$box yMin] <= $edge_y && [$box yMax] >= $edge_y} {
                    lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            }
        }
    }
    return $taken
}
for {set chain 0} {$chain < $chain_index} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    if {[$box yMin] > [$die yMin]} {
        continue
    }
    set grid [$block findTrackGrid $layer]
    set origin [lindex [$grid getGridPatternX 0] 0]
    set pitch [lindex [$grid getGridPatternX 0] 2]
    set taken [edge_pins $block [$layer getName] [$die yMin]]
    set mine [expr {([$box xMin] + [$box xMax]) / 2}]
    set taken [lsearch -all -inline -not -exact $taken $mine]
    lassign [inst_center [lindex $chains($chain) end]] end_x end_y
    set track [expr {round(double($end_x - $origin) / $pitch)}]
    set low [expr {int(ceil(double([$die xMin] + 2 * $pitch - $origin) / $pitch))}]
    set high [expr {int(floor(double([$die xMax] - 2 * $pitch - $origin) / $pitch))}]
    set chosen ""
    for {set step 0} {$step <= $high - $low && $chosen eq ""} {incr step} {
        foreach candidate [list [expr {$track - $step}] [expr {$track + $step}]] {
            if {$candidate < $low || $candidate > $high || $chosen ne ""} {
                continue
            }
            set x [expr {$origin + $candidate * $pitch}]
            set free 1
            foreach other $taken {
                if {abs($other - $x) < 4 * $pitch} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set chosen $x
            }
        }
    }
    if {$chosen eq ""} {
        error "scan stitch: no free track on the edge for scan_out\[$chain\]"
    }
    set width [expr {([$box xMax] - [$box xMin]) / $units}]
    set height [expr {([$box yMax] - [$box yMin]) / $units}]
    place_pin -pin_name "scan_out\[$chain\]" -layer [$layer getName] -location [list [expr {$chosen / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]] -pin_size [list $width $height]
    set port_x(scan_out,$chain) $chosen
    puts [format "scan stitch: scan_out\[%d\] at x %.3f um, below its last register at x %.1f um" $chain [expr {$chosen / $units}] [expr {$end_x / $units}]]
}

# Buffer each scan input at its pin
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < $chain_index} {incr chain} {
    if {[info exists chain_input($chain)]} {
        continue
    }
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($port_x(scan_in,$chain))}] [expr {int($port_y(scan_in,$chain))}]
    $buffer setPlacementStatus PLACED
    set chain_input($chain) $net
}

# Connect each flop's SI to the previous flop's output
set links 0
for {set chain 0} {$chain < $chain_index} {incr chain} {
    set previous $chain_input($chain)
    foreach inst $chains($chain) {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [output_net $block $inst]
        incr links
    }
    set chain_output($chain) $previous
}
puts "scan stitch: $links scan inputs connected"

# Drive each scan output from its chain end, through the buffer at its pin
set ties {}
for {set chain 0} {$chain < $chain_index} {incr chain} {
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [net_driver $port_net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $chain_output($chain)
        [$driver getInst] setLocation [expr {int($port_x(scan_out,$chain))}] [expr {int($port_y(scan_out,$chain))}]
        [$driver getInst] setPlacementStatus PLACED
    } else {
        set old $port_net
        if {$driver ne ""} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $chain_output($chain)
        [$buffer findITerm Y] connect $port_net
        $buffer setLocation [expr {int($port_x(scan_out,$chain))}] [expr {int($port_y(scan_out,$chain))}]
        $buffer setPlacementStatus PLACED
    }
    if {$old ne "NULL" && $old ne $port_net} {
        lappend ties $old
    }
}

# Remove the tie cells and nets that drove the open scan outputs
# A block's chain output keeps its net, which now feeds the first flop of this level's part.
foreach net [lsort -unique $ties] {
    set loads 0
    set tie ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# Write the chain list for the shift simulation
# A chain that continues a block's chain names the block, whose own list comes first.
# Every SDFH flop has only QN, so each stage inverts and a chain of odd length inverts its pattern.
set list_file [open $::env(LEVEL_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_index} {incr chain} {
    set line "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $chains($chain)]"
    if {[info exists chain_block($chain)]} {
        append line " after $chain_block($chain)"
    }
    puts $list_file $line
    foreach inst $chains($chain) {
        puts $list_file [$inst getName]
    }
}
close $list_file
puts "scan stitch: wrote $::env(LEVEL_DIR)/scan_chains.txt"

# Measure the scan wiring as the sum of hops between neighbours
set length 0.0
for {set chain 0} {$chain < $chain_index} {incr chain} {
    set previous ""
    foreach inst $chains($chain) {
        set here [inst_center $inst]
        if {$previous ne ""} {
            set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        }
        set previous $here
    }
}
puts [format "scan stitch: %.0f um between neighbours in all chains" [expr {$length / $units}]]

# Legalize the port buffers
detailed_placement

# Time the macros' clock pins at their planned arrivals, where the level has macros
if {[file exists $::env(FLOW_DIR)/$::env(DESIGN)/planned_latency.tcl]} {
    source $::env(FLOW_DIR)/$::env(DESIGN)/planned_latency.tcl
}

# Buffer scan_en and the new scan nets
# Where TEST_CONTROL_SLEW is 1, the test controls' case analysis is lifted for this repair: held
# constant, their nets carry no slew in the timer and repair passes them by, while sign-off measured
# 0.386 ns at the top's clock gates' test enables against a limit of 0.32 ns. The repair then keeps
# a slew margin of 20% for the routing that follows.
set test_controls {}
if {[info exists ::env(TEST_CONTROL_SLEW)] && $::env(TEST_CONTROL_SLEW)} {
    set test_controls [get_ports -quiet {scan_en test_mode}]
}
if {[llength $test_controls]} {
    unset_case_analysis $test_controls
}
estimate_parasitics -placement
if {[llength $test_controls]} {
    repair_design -slew_margin 20
} else {
    repair_design
}
if {[llength $test_controls]} {
    set_case_analysis [expr {[info exists ::mode] && $::mode eq "shift"}] $test_controls

    # Hold the test controls' buffer trees as they are, their small buffers made BUFx6f
    # Under the case analysis later repairs see no timing on these nets, and setup repair took
    # buffers out of them as spare area: sign-off then read 0.349 ns at the clock gates' enables.
    # Held, a BUFx2 that drove nine test enables and two large buffers still read 0.334 ns after
    # routing, so the trees' buffers below x6 are sized up once here.
    source $::env(FLOW_DIR)/test_controls.tcl
    set ::strong_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    set ::held 0
    set ::sized 0
    proc hold_test_control {iterm} {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            return 0
        }
        if {[regexp {^BUFx[1-5]} [[$inst getMaster] getName]]} {
            $inst swapMaster $::strong_buffer
            incr ::sized
        }
        $inst setDoNotTouch 1
        incr ::held
        return 1
    }
    walk_test_controls $test_controls hold_test_control
    puts "scan stitch: $::held buffers of the test controls held, $::sized of them sized up"
}
detailed_placement

# Repair the scan paths that the chains added
# A chain that leaves a tile for the registers of the east band crosses the die in one hop.
estimate_parasitics -placement
if {[sta::worst_slack_cmd max] < 0.0} {
    repair_timing -setup
    detailed_placement
}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
source $::env(FLOW_DIR)/report_cells.tcl
report_cell_counts

global_connect
save_stage stitch
