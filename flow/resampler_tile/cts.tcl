# Tile clock tree

# Time the ports against the tree once it stands
set step $::env(CTS_STEP)
if {$step ne "tree"} {
    set clock_tree_built 1
}
source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# Price clock wires on M5, where the tree's long branches are routed
set_wire_rc -clock -layer M5

switch $step {
    tree {
        # Put every feeder input behind a buffer of its own
        set port_buffer_skip {clk}
        source $::env(FLOW_DIR)/port_buffers.tcl
        global_connect
        detailed_placement
        estimate_parasitics -placement
        repair_design

        # Build the tree from the clock pin in SLVT buffers
        # An LVT tree reached 277 ps of mean insertion against the tile's budget of 250 ps, and SLVT
        # brought it to about 225 ps for about 300 buffers. The slew aim of 45 ps saves a level.
        clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
            -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
            -max_slew 45 -max_skew 30
        set_propagated_clock [all_clocks]

        # Let the clock gates drive their registers where these stand close by (flow/gate_leaves.tcl)
        # Resizing the leaf buffers that remain cost more hold and setup cells than it saved here.
        source $::env(FLOW_DIR)/gate_leaves.tcl
        drive_registers_from_gates 20 {20 x4 40 x5}
        detailed_placement
        estimate_parasitics -placement
        report_clock_latency

        # Keep every port on its own buffer
        # Setup repair rebuilt logic straight onto two feeder inputs in an earlier run, which left those
        # ports without the buffer that sign-off asks for, so the port nets are held as they are.
        foreach bterm [[ord::get_db_block] getBTerms] {
            set net [$bterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ne "clk"} {
                $net setDoNotTouch 1
            }
        }

        # Repair setup at the slow corner
        # The repair may move the tree a little, so it runs before hold repair. The margin of 30 ps
        # covers what routing and sign-off extraction cost the first routed run (16 and 10 ps).
        set clock_tree_built 1
        read_sdc $::env(SDC_FILE)
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        report_worst_slack -max
        repair_timing -setup -skip_vt_swap -skip_last_gasp -setup_margin 30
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
        # The margin covers the difference to flat timing across both levels (about 5 ps) and what
        # routing takes from the placement estimate: with 10 ps, the routed tile whose results are
        # sized for 20 fF ended 3.4 ps short at the fast corner after extraction.
        repair_timing -hold -hold_margin 20
        detailed_placement
        estimate_parasitics -placement
        report_worst_slack -min
        report_tns -min
        report_worst_slack -max
        global_connect
        save_stage hold
    }
    setup {
        # Mend setup that the hold buffers cost, leaving the tree as it stands
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        report_worst_slack -max
        repair_timing -setup -skip_vt_swap -skip_last_gasp -setup_margin 30
        detailed_placement
        check_placement -verbose

        estimate_parasitics -placement
        report_clock_latency
        report_worst_slack -max
        report_tns
        report_worst_slack -min
        report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew}
        report_design_area
        source $::env(FLOW_DIR)/report_cells.tcl
        report_cell_counts
        global_connect
        save_stage cts
    }
}
