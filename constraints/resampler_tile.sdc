# Resampler tile constraints

source /opt/signoff/sdc.tcl

if {![info exists mode]} {
    set mode func
    if {[info exists ::env(SIGNOFF_MODE)]} {
        set mode $::env(SIGNOFF_MODE)
    }
}
if {$mode eq "shift"} {
    set period 10000.0
} else {
    set period 740.7
}

# Core clock, gated in the top and named as there
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold the test controls at their mode's values: both low in functional mode, both high in scan shift.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Port drivers and loads
# Timing views are written without drivers, since the model would add the driver to every arc.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
}
# Each result pin drives the top's net to the rotator's fine stage: about 30 um of wire across the
# rotator strip and the inputs of the fine stage's multiplexers. The routed top of commit 9f53be9
# read 34 fF on these nets with its first repeater far from the pin, and 0.74 ns of slew behind
# output buffers that had been sized for 3 fF, so the results are sized for 20 fF. The scan outputs,
# on the tile's east edge like every output, carry each chain on to the top's registers east of the
# tiles; the top's repair gives each one a buffer in the rotator strip or the bank block, up to some
# 30 um from the pin, so they keep the 3 fF of one buffer's input and a short wire. They are timed
# at half the shift period, and the top times them again on their routed wires.
set_load 3 [all_outputs]
set_load 20 [get_ports {result[*] result_valid[*]}]

set core [at_mean_arrival core_clk]

if {$mode eq "shift"} {
    # Scan shift
    set_input_delay {*}$core -max [expr {0.5 * $period}] [all_inputs -no_clocks]
    set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
    set_output_delay {*}$core -max [expr {0.5 * $period}] [all_outputs]
    set_output_delay {*}$core -min 0 [all_outputs]
    return
}

# Feeder interface
# The feeder registers stand in the west band beside the tile: 60 ps clock-to-output at the slow
# corner, 130 ps of wire and up to three repeaters from anywhere in the band to the pin, and 60 ps
# for the arrival window that both levels share, so 250 ps. At the fast corner the feeder's
# clock-to-output covers the early side of that window, so the least delay is 0.
set feeder_inputs [get_ports {window[*] lane_offset[*] lane_mu[*] lane_valid[*] reset}]
set_input_delay {*}$core -max 250 $feeder_inputs
set_input_delay {*}$core -min 0 $feeder_inputs

# Rotator interface
# The rotator's fine stage stands in the east band beside the tile and turns the results through
# three levels of AO32 multiplexers ahead of its registers: 110 ps of wire and repeaters, 135 ps of
# multiplexers (the routed top of 2026-12-24, run X7), 30 ps of setup and 60 ps for the arrival
# window, so 335 ps. Their hold time is covered by the same window.
set rotator_outputs [get_ports {result[*] result_valid[*]}]
set_output_delay {*}$core -max 335 $rotator_outputs
set_output_delay {*}$core -min 0 $rotator_outputs

# Scan ports at half the period
set_input_delay {*}$core -max [expr {0.5 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max [expr {0.5 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
