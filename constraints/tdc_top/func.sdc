# tdc_top functional mode

source /opt/signoff/sdc.tcl

# Core clock. A speed grade gives its period in ps as CORE_PERIOD; without
# it the period is 943 ps. The one-period bounds and the scan ports' half
# period below derive from it.
set core_period 943
if {[info exists ::env(CORE_PERIOD)]} { set core_period $::env(CORE_PERIOD) }
set core_half [expr {$core_period / 2.0}]
create_clock -name clk -period $core_period [get_ports clk]

# APB clock
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The APB handshake carries data held stable under a synchronized request or
# acknowledge, so each way is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its arcs get 10% each way, and its late
# arcs 40% at the slow corner for the bin read-modify-write loop. It is seen
# only where the partitions are timed flat.
set sram [get_lib_cells -quiet */fakeregfile_32x46]
if {[llength $sram]} {
    set sram_late 1.10
    if {![info exists ::env(SIGNOFF_ROLE)] || $::env(SIGNOFF_ROLE) eq "slow"} {
        set sram_late 1.40
    }
    set_timing_derate -early 0.90 -cell_delay $sram
    set_timing_derate -late $sram_late -cell_delay $sram
    set_timing_derate -late $sram_late -cell_check $sram
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# Raw hits from the front end
set raw_hits [get_ports {hit_valid[*] hit_phase[*] hit_count_a[*] hit_count_b[*]}]
set_input_delay {*}$core -max 380 $raw_hits
set_input_delay {*}$core -min 0 $raw_hits

# Shot strobe
set_input_delay {*}$core -max 420 [get_ports shot_strobe]
set_input_delay {*}$core -min 0 [get_ports shot_strobe]

# Timestamps to the histogram engine
set timestamps [get_ports {ts_valid[*] ts_data[*]}]
set_output_delay {*}$core -max 470 $timestamps
set_output_delay {*}$core -min 0 $timestamps

# APB
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan, timed as ordinary ports while scan_en is low. Chain 8 holds the APB
# flops alone, so its ends are on apb_pclk.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max $core_half $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max $core_half $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[8]}]

# The functional mode is no test mode, so scan_en is held low. It reaches the
# partitions, the scan flops and the clock gates' test enables through
# buffers alone, with no register on the way, so the port is the one place to
# hold it. Its budget stays declared above; the shift mode times its changes.
# Timing views for the chip leave it free, so that one view serves both modes.
# There it also reaches the scan enables of chain 8 on apb_pclk, a path from
# the core clock, on which the port is timed, bounded by the APB period as
# the shift mode times it.
if {![info exists ::env(TIMING_VIEW)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks apb_pclk] 10000
}

# Both resets are asynchronous and enter through their synchronizers, so each
# is bounded to one period of its clock and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_max_delay -ignore_clock_latency -from [get_ports apb_presetn] 10000
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
