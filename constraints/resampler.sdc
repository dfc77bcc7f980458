# Resampler top constraints

source /opt/signoff/sdc.tcl

if {![info exists mode]} {
    set mode func
    if {[info exists ::env(SIGNOFF_MODE)]} {
        set mode $::env(SIGNOFF_MODE)
    }
}
if {$mode eq "shift"} {
    set core_period 10000.0
    set fabric_period 10000.0
} else {
    set core_period 740.7
    set fabric_period 2500.0
}

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name ahb_hclk -period $fabric_period [get_ports ahb_hclk]
set_clock_uncertainty -setup 75 [get_clocks ahb_hclk]
set_clock_uncertainty -hold 8 [get_clocks ahb_hclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the banks by 10%, since their Liberty has only the typical corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_32x46]

# Hold the test controls at their mode's values: both low in functional mode, both high in scan shift.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Port drivers and loads
# Timing views are written without drivers, since the model would add the driver to every arc.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk ahb_hclk}]
}
set_load 2 [all_outputs]

set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival ahb_hclk]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

if {$mode eq "shift"} {
    # Scan shift, every port at half the period of the clock of its registers
    # The AHB ports, and the fabric chain's scan ports below, take the fabric clock.
    set scan_ports [get_ports -quiet {scan_in[*] scan_out[*]}]
    set core_inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[lsearch -exact [concat $ahb_inputs $scan_ports] $port] < 0} {
            lappend core_inputs $port
        }
    }
    set core_outputs {}
    foreach port [all_outputs] {
        if {[lsearch -exact [concat $ahb_outputs $scan_ports] $port] < 0} {
            lappend core_outputs $port
        }
    }
    set_input_delay {*}$core -max [expr {0.5 * $core_period}] $core_inputs
    set_input_delay {*}$core -min 0 $core_inputs
    set_output_delay {*}$core -max [expr {0.5 * $core_period}] $core_outputs
    set_output_delay {*}$core -min 0 $core_outputs
    set_input_delay {*}$fabric -max [expr {0.5 * $fabric_period}] $ahb_inputs
    set_input_delay {*}$fabric -min 0 $ahb_inputs
    set_output_delay {*}$fabric -max [expr {0.5 * $fabric_period}] $ahb_outputs
    set_output_delay {*}$fabric -min 0 $ahb_outputs
} else {
    # ADC interface
    set adc_inputs [get_ports {adc_xi[*] adc_xq[*] adc_yi[*] adc_yq[*] adc_valid}]
    set_input_delay {*}$core -max 370 $adc_inputs
    set_input_delay {*}$core -min 0 $adc_inputs

    # Timing recovery loop
    set_input_delay {*}$core -max 333 [get_ports {timing_correction[*]}]
    set_input_delay {*}$core -min 0 [get_ports {timing_correction[*]}]

    # Equalizer
    set_input_delay {*}$core -max 296 [get_ports eq_ready]
    set_input_delay {*}$core -min 0 [get_ports eq_ready]
    set eq_outputs [get_ports {eq_data[*] eq_valid eq_overflow}]
    set_output_delay {*}$core -max 296 $eq_outputs
    set_output_delay {*}$core -min 0 $eq_outputs

    # AHB-Lite
    set_input_delay {*}$fabric -max 1250 $ahb_inputs
    set_input_delay {*}$fabric -min 0 $ahb_inputs
    set_output_delay {*}$fabric -max 1250 $ahb_outputs
    set_output_delay {*}$fabric -min 0 $ahb_outputs

    # Core reset at half the period
    set_input_delay {*}$core -max [expr {0.5 * $core_period}] [get_ports core_rst_n]
    set_input_delay {*}$core -min 0 [get_ports core_rst_n]
}

# Scan ports at half the period of their chain's clock
# The last chain holds the fabric clock's registers, so its ports take the fabric clock.
set scan_port_count [llength [get_ports -quiet {scan_in[*]}]]
for {set scan_index 0} {$scan_index < $scan_port_count} {incr scan_index} {
    if {$scan_index == $scan_port_count - 1} {
        set scan_clock $fabric
        set scan_period $fabric_period
    } else {
        set scan_clock $core
        set scan_period $core_period
    }
    set_input_delay {*}$scan_clock -max [expr {0.5 * $scan_period}] [get_ports "scan_in\[$scan_index\]"]
    set_input_delay {*}$scan_clock -min 0 [get_ports "scan_in\[$scan_index\]"]
    set_output_delay {*}$scan_clock -max [expr {0.5 * $scan_period}] [get_ports "scan_out\[$scan_index\]"]
    set_output_delay {*}$scan_clock -min 0 [get_ports "scan_out\[$scan_index\]"]
}

# Drop the setup of the paths from the scan ports into the tiles' scan inputs in functional mode
# A tile's scan inputs reach only the SI pins of scan flops whose scan enable is the held-low
# scan_en, so in functional mode they capture nothing; the tile's timing view carries the arc
# without that condition. scripts/scan_input_proof.py shows this in both final netlists (make
# scan-input-proof). Hold stays, so that the flow repairs the hold that scan shift needs, and scan
# shift keeps both checks at its own period.
if {$mode ne "shift"} {
    set_false_path -setup -from [get_ports -quiet {scan_in[*]}] -to [get_pins -quiet {u_tile*/scan_in[*]}]
}

# Crossings
# core_rst_n is asynchronous and enters the two-flop core reset synchronizer, so its path
# is bounded to one core period and has no hold check. Its input budget is referenced to a
# register clock pin at the tree's mean arrival, so the launch already holds the tree's latency,
# and the capture clock's latency counts too: the bound is then one period behind the pin budget.
# In scan shift the reset is held inactive and its port budget is half of the 10 ns period, which
# a bound of one functional period cannot hold, so there it is timed as a plain input.
if {$mode ne "shift"} {
    # Bound the asynchronous core reset to one period
    set_max_delay 740.7 -from [get_ports core_rst_n]
    # Drop its hold check, since the synchronizer samples it at any time
    set_false_path -hold -from [get_ports core_rst_n]
}

# Fabric to core: register requests, held register data and the registered fabric reset pass
# through two-flop synchronizers or are held stable for them, so each path is bounded to one
# core period, which keeps the held data ahead of the synchronized request.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]

# Core to fabric: status requests, held status data, acknowledges and the core reset copy,
# bounded to one core period for the same reason.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
