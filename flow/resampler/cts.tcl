# Top clock trees

# Time the ports against the trees once they stand
set step $::env(CTS_STEP)
if {$step ne "tree"} {
    set clock_tree_built 1
}
source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Price clock wires on M5, where the trees' long branches are routed
set_wire_rc -clock -layer M5

# Mean clock arrival over a set of pins, midway between early and late, in ps
proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    set low 1e9
    set high -1e9
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || abs($late) > 1e6} {
            continue
        }
        set time [expr {($early + $late) / 2.0}]
        set sum [expr {$sum + $time}]
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
        incr count
    }
    if {$count == 0} {
        return [list 0 0 0 0]
    }
    return [list $count [expr {$sum / $count}] $low $high]
}

# Report the arrivals at the core registers, the tiles' clock pins and the banks
proc report_arrivals {} {
    lassign [register_arrivals] count mean low high
    puts [format "core registers: %d pins, mean %.1f ps, min %.1f, max %.1f" $count $mean $low $high]
    lassign [mean_arrival [get_pins u_tile*/clk]] count tile_mean tile_low tile_high
    puts [format "tile clock pins: %d pins, mean %.1f ps, min %.1f, max %.1f" $count $tile_mean $tile_low $tile_high]
    set bank_pins [concat [get_pins g_bank*/wclk] [get_pins g_bank*/rclk]]
    lassign [mean_arrival $bank_pins] count bank_mean bank_low bank_high
    puts [format "bank clock pins: %d pins, mean %.1f ps, min %.1f, max %.1f" $count $bank_mean $bank_low $bank_high]
}

# The bank clocks' lead on the registers, in ps
set bank_lead 80.0

# Input pin of a buffer that insert_buffer returned
proc input_pin {buffer} {
    if {[catch {set name [get_full_name $buffer]}]} {
        set name [$buffer getName]
    }
    return [get_pins [string map {[ \\[ ] \\]} $name]/A]
}

# Mean arrival at the core_clk registers
proc register_arrivals {} {
    set flop_pins {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match *DFF* $master] || [string match SDF* $master]} {
            lappend flop_pins $pin
        }
    }
    return [mean_arrival $flop_pins]
}

# Arrival at a net's driver
proc net_arrival {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            return [lindex [mean_arrival [get_pins [string map {[ \\[ ] \\]} $name]]] 1]
        }
    }
    return 0.0
}

# Bank clock pins below a bank clock gate copy
proc bank_pins_of {copy} {
    set pins {}
    set pending [list [[$copy findITerm GCLK] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
                set name "[$inst getName]/[[$iterm getMTerm] getName]"
                lappend pins [get_pins [string map {[ \\[ ] \\]} $name]]
            } else {
                set output [[$inst findITerm Y] getNet]
                lappend pending $output
            }
        }
    }
    return $pins
}

# The register tree's buffer output nearest in time to a target arrival, within reach of a place
# A tap on the root net, far from the banks, slowed every register by 100 ps.
proc clock_tap {target location} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    lassign $location x y
    set best ""
    set best_cost 1e12
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_*_core_clk $name]} {
            continue
        }
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix / double($units) - $x) + abs($iy / double($units) - $y)}]
        if {$distance > 300.0} {
            continue
        }
        set time [lindex [mean_arrival [get_pins [string map {[ \\[ ] \\]} $name]/Y]] 1]
        set cost [expr {abs($time - $target)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [[[$inst findITerm Y] getNet] getName]
        }
    }
    return $best
}

switch $step {
    tree {
        set block [ord::get_db_block]
        set units [$block getDbUnitsPerMicron]

        # Take the banks' clock pins off the register tree
        # The banks are clocked ahead of the registers on purpose (the specification's clocking
        # section), so they hang on the root of their gate's tree after it is built.
        set bank_clocks {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
                continue
            }
            foreach pin {wclk rclk} {
                set iterm [$inst findITerm $pin]
                set net [$iterm getNet]
                lappend bank_clocks [list $iterm [$net getName]]
                $iterm disconnect
            }
        }
        puts "bank clock pins taken off the tree: [llength $bank_clocks]"

        # Build both trees in SLVT buffers
        # The tiles' views give their own insertion, which the builder subtracts at their clock pins.
        clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
            -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
            -max_slew 45 -max_skew 40

        # Clock the banks early, through copies of their clock gates
        # The banks take their clock about 80 ps before the registers (the specification's clocking
        # section), which covers their hold without buffers on their inputs. Each bank clock gate
        # gets a copy with the same enables, fed from a point of the register tree early enough for
        # that, and driving the banks through a small tree of its own: a buffer at each bank pin,
        # one for each row of banks, and one at the centre. A clock gate alone is too weak for the
        # bank pins: one buffer for a gate's forty pins left the banks 500 ps late.
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        set bank_groups {}
        foreach entry $bank_clocks {
            lassign $entry iterm net_name
            dict lappend bank_groups $net_name $iterm
        }
        set bank_gates {}
        set group_index 0
        dict for {net_name iterms} $bank_groups {
            set net [$block findNet $net_name]
            set gate ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set gate [$iterm getInst]
                }
            }
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_banks"]
            foreach pin {ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set gated [odb::dbNet_create $block "bank_clock_gated_$group_index"]
            $gated setSigType CLOCK
            [$copy findITerm GCLK] connect $gated
            set rows {}
            set leaf_index 0
            foreach iterm $iterms {
                $iterm connect $gated
                set box [[$iterm getInst] getBBox]
                set pin_box [$iterm getBBox]
                set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                set location [list [expr {[$box xMin] / $units - 1.5}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]]
                set leaf [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins [string map {[ \\[ ] \\]} $name]] \
                    -location $location -buffer_name bank_clock_leaf_${group_index}_$leaf_index \
                    -net_name bank_clock_leaf_${group_index}_$leaf_index]
                dict lappend rows [$box yMin] [list [input_pin $leaf] $location]
                incr leaf_index
            }
            set row_inputs {}
            set sum_x 0.0
            set sum_y 0.0
            set row_index 0
            dict for {row leaves} $rows {
                set pins {}
                set x 1e9
                set y 0.0
                foreach leaf $leaves {
                    lassign $leaf pin location
                    lappend pins $pin
                    set x [expr {min($x, [lindex $location 0])}]
                    set y [expr {$y + [lindex $location 1]}]
                }
                set location [list [expr {$x - 2.0}] [expr {$y / [llength $leaves]}]]
                set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $pins -location $location \
                    -buffer_name bank_clock_row_${group_index}_$row_index -net_name bank_clock_row_${group_index}_$row_index]
                lappend row_inputs [input_pin $buffer]
                set sum_x [expr {$sum_x + [lindex $location 0]}]
                set sum_y [expr {$sum_y + [lindex $location 1]}]
                incr row_index
            }
            set location [list [expr {$sum_x / $row_index}] [expr {$sum_y / $row_index}]]
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $row_inputs -location $location \
                -buffer_name bank_clock_root_$group_index -net_name bank_clock_root_$group_index
            $copy setLocation [expr {round(([lindex $location 0] - 3.0) * $units)}] [expr {round([lindex $location 1] * $units)}]
            $copy setPlacementStatus PLACED
            lappend bank_gates [list $copy $location [llength $iterms]]
            puts "bank clock gate [$copy getName]: $row_index row buffers and $leaf_index leaf buffers for the bank pins of $net_name"
            incr group_index
        }
        detailed_placement

        # Feed each copy from the register tree at the point that puts its banks on target
        # A repeater beside the chosen tree buffer drives the wire to the copy, so that the tap
        # may lie well away from the banks without loading the tree.
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        set register_mean [lindex [register_arrivals] 1]
        set gate_index 0
        foreach entry $bank_gates {
            lassign $entry copy location count
            set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] "bank_clock_repeater_$gate_index"]
            set repeated [odb::dbNet_create $block "bank_clock_repeated_$gate_index"]
            $repeated setSigType CLOCK
            [$repeater findITerm Y] connect $repeated
            [$copy findITerm CLK] connect $repeated
            set offset 200.0
            for {set round 0} {$round < 4} {incr round} {
                set tap [clock_tap [expr {$register_mean - $bank_lead - $offset}] $location]
                if {$tap eq ""} {
                    error "no register tree buffer within reach of [$copy getName]"
                }
                set input [$repeater findITerm A]
                if {[$input getNet] ne "NULL"} {
                    $input disconnect
                }
                $input connect [$block findNet $tap]
                foreach iterm [[$block findNet $tap] getITerms] {
                    if {[$iterm isOutputSignal]} {
                        lassign [[$iterm getInst] getLocation] x y
                        $repeater setLocation $x $y
                        $repeater setPlacementStatus PLACED
                    }
                }
                estimate_parasitics -placement
                set tap_time [net_arrival $tap]
                set bank_time [lindex [mean_arrival [bank_pins_of $copy]] 1]
                set offset [expr {$bank_time - $tap_time}]
                puts [format "bank clock gate %s on %s (%.1f ps): banks at %.1f ps, %.1f ps before the registers" \
                    [$copy getName] $tap $tap_time $bank_time [expr {$register_mean - $bank_time}]]
                if {abs($register_mean - $bank_time - $bank_lead) < 12.0} {
                    break
                }
            }
            incr gate_index
        }
        set_propagated_clock [all_clocks]
        detailed_placement
        estimate_parasitics -placement
        report_clock_latency
        report_arrivals

        # Keep every port on its own buffer
        foreach bterm [$block getBTerms] {
            set net [$bterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ni {core_clk ahb_hclk}} {
                $net setDoNotTouch 1
            }
        }

        # Repair setup at the slow corner, against the port budgets at the trees' arrivals
        set clock_tree_built 1
        read_sdc $::env(SDC_FILE)
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        report_worst_slack -max
        report_tns
        repair_timing -setup -setup_margin 20
        detailed_placement
        estimate_parasitics -placement
        report_worst_slack -max
        report_tns
        global_connect
        save_stage tree
    }
    hold {
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        report_worst_slack -min
        report_tns -min

        # Repair hold at the fast corner
        # The tile keeps 10 ps for flat timing across both levels, so 5 ps serves here, where the
        # hold buffers crowd the routing east of the tiles. The delay cells stay barred: with them
        # hold took 10,500 cells in place of 18,700, but setup repair then ended 110 ps short.
        repair_timing -hold -hold_margin 5
        detailed_placement
        estimate_parasitics -placement
        report_worst_slack -min
        report_tns -min
        report_worst_slack -max
        global_connect
        save_stage hold
    }
    setup {
        # Mend setup that the hold buffers cost, leaving the trees as they stand
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        report_worst_slack -max
        repair_timing -setup -setup_margin 20
        detailed_placement
        check_placement -verbose

        estimate_parasitics -placement
        report_clock_latency
        report_arrivals
        report_worst_slack -max
        report_tns
        report_worst_slack -min
        report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
        report_design_area
        source $::env(FLOW_DIR)/report_cells.tcl
        report_cell_counts
        global_connect
        save_stage cts
    }
}
