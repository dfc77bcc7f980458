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

switch $step {
    tree {
        # Put every input port behind a buffer of its own
        set port_buffer_skip {core_clk ahb_hclk}
        source $::env(FLOW_DIR)/port_buffers.tcl
        global_connect
        detailed_placement

        # Build both trees in SLVT buffers
        # The tiles' views give their own insertion, which the builder subtracts at their clock pins.
        # This session reads a copy of the banks' view that gives their clock pins 80 ps of insertion,
        # so that the banks are clocked that far ahead of the registers (the specification's clocking
        # section) and their inputs need no hold buffers.
        clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
            -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
            -max_slew 45 -max_skew 40
        set_propagated_clock [all_clocks]

        # Let the clock gates drive their registers where these stand close by, and size the leaf
        # buffers that remain for their load (flow/gate_leaves.tcl)
        source $::env(FLOW_DIR)/gate_leaves.tcl
        drive_registers_from_gates 20 {20 x4 40 x5}
        detailed_placement
        estimate_parasitics -placement
        size_leaf_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} 45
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

        # Make the buffers of the ports in PORT_DELAY_PORTS delay cells
        # The ADC inputs and the equalizer outputs are timed from the mean clock arrival with a
        # least delay of 0, and the derates on the register's branch and on the reference's have no
        # common path to credit. Each ADC port register needed about 43 ps of hold, five buffers of
        # 10 ps, and 1,018 of the 1,602 equalizer outputs missed hold by up to 8 ps after routing.
        # A delay cell gives about 30 ps at the fast corner, and these paths have some 300 ps of
        # setup to spare. adc_valid steers the correction registers' load and keeps its buffer. The
        # cells are held, so that repair does not size them back to buffers.
        set block [ord::get_db_block]
        set delay_master [[ord::get_db] findMaster $::env(PORT_DELAY_CELL)]
        set delayed 0
        foreach port [get_ports $::env(PORT_DELAY_PORTS)] {
            set net [[$block findBTerm [get_full_name $port]] getNet]
            set buffers {}
            foreach iterm [$net getITerms] {
                if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    lappend buffers [$iterm getInst]
                }
            }
            if {[llength $buffers] != 1} {
                error "hold: port [get_full_name $port] has [llength $buffers] buffers, expected one"
            }
            set buffer [lindex $buffers 0]
            $buffer swapMaster $delay_master
            $buffer setDoNotTouch 1
            incr delayed
        }
        puts "hold: $delayed port buffers made $::env(PORT_DELAY_CELL)"

        # Give the ports in PORT_DELAY_DOUBLE_PORTS a second delay cell behind the first
        # With one delay cell, hold repair put three or four buffers behind each ADC sample and
        # timing correction port (4,507 hold buffers, 3.1 mW at full load, in the first routed top
        # of release 1.2), where a second delay cell gives about the same delay for a fraction of the
        # power. These paths keep some 300 ps of setup. The cells are held, as the first ones are.
        set doubled 0
        if {[info exists ::env(PORT_DELAY_DOUBLE_PORTS)] && $::env(PORT_DELAY_DOUBLE_PORTS) ne ""} {
            foreach port [get_ports $::env(PORT_DELAY_DOUBLE_PORTS)] {
                set net [[$block findBTerm [get_full_name $port]] getNet]
                set first ""
                foreach iterm [$net getITerms] {
                    if {[[$iterm getInst] getMaster] eq $delay_master} {
                        set first [$iterm getInst]
                    }
                }
                if {$first eq ""} {
                    error "hold: port [get_full_name $port] has no delay cell"
                }
                set delayed_net [[$first findITerm Y] getNet]
                set second [odb::dbInst_create $block $delay_master "port_delay_[$delayed_net getId]"]
                set second_net [odb::dbNet_create $block "port_delay_[$delayed_net getId]_net"]
                foreach iterm [$delayed_net getITerms] {
                    if {[$iterm getInst] ne $first} {
                        $iterm disconnect
                        $iterm connect $second_net
                    }
                }
                [$second findITerm A] connect $delayed_net
                [$second findITerm Y] connect $second_net
                set box [$first getBBox]
                $second setLocation [$box xMin] [$box yMin]
                $second setPlacementStatus PLACED
                $second setDoNotTouch 1
                incr doubled
            }
            detailed_placement
        }
        puts "hold: $doubled ports given a second $::env(PORT_DELAY_CELL)"

        estimate_parasitics -placement
        report_worst_slack -min
        report_tns -min

        # Repair hold at the fast corner, with the slow corner's setup in view where make loads it
        # The margin covers what routing takes from the placement estimate: with 5 ps, the ADC port
        # registers ended 6.3 ps short at the fast corner after extraction. The tile keeps its own
        # margin for flat timing across both levels. The delay cells stay barred: with them hold
        # took 10,500 cells in place of 18,700, but setup repair then ended 110 ps short.
        repair_timing -hold -hold_margin 15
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
