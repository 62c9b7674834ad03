# tdc_partition functional mode

source /opt/signoff/sdc.tcl

# Core clock. A speed grade gives its period in ps as CORE_PERIOD; without
# it the period is 943 ps. The scan ports' budgets below derive from it.
set core_period 943
if {[info exists ::env(CORE_PERIOD)]} { set core_period $::env(CORE_PERIOD) }
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its arcs get 10% each way. At the slow
# corner its late arcs get 40%, which puts the read at about 305 ps and the
# setup at about 70 ps for the read-modify-write loop.
set sram [get_lib_cells */fakeregfile_32x46]
set sram_late 1.10
if {![info exists ::env(SIGNOFF_ROLE)] || $::env(SIGNOFF_ROLE) eq "slow"} {
    set sram_late 1.40
}
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late $sram_late -cell_delay $sram
set_timing_derate -late $sram_late -cell_check $sram

# Port drivers and loads. Timing views for the top leave the drivers out,
# because the timing model would count them into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# Row station inputs
set station_inputs [get_ports {rst_n partition_id[*] epoch[*] epoch_valid cfg_cal_enable cfg_window_exp[*]}]
set_input_delay {*}$outside -max 150 $station_inputs
set_input_delay {*}$outside -min 15 $station_inputs

# Raw hits from the top's outer-edge buffers
set raw_hits [get_ports {hit_valid[*] hit_phase[*] hit_count_a[*] hit_count_b[*]}]
set_input_delay {*}$outside -max 450 $raw_hits
set_input_delay {*}$outside -min -15 $raw_hits

# Row station outputs
set station_outputs [get_ports {ts_valid ts_data[*] err_wrap[*] err_drop[*] ready}]
set_output_delay {*}$outside -max 100 $station_outputs
set_output_delay {*}$outside -min -25 $station_outputs

# Scan ports keep the delays of their budgets. The functional mode is no
# test mode, so scan_en is held low; it reaches the scan flops and the clock
# gates' test enables through buffers alone, with no register on the way, so
# the port is the one place to hold it. The shift mode times its changes on
# the test clock. Timing views for the top leave it free, so that one view
# serves both of the top's modes. Each budget is half the core period at the
# top's south pins plus the trip up the spine (Partition port budgets),
# rounded up to 10 ps: 700 and 580 ps at 943 ps.
set scan_en_max [expr {int(ceil(($core_period / 2.0 + 226.85) / 10.0)) * 10}]
set scan_chain_max [expr {int(ceil(($core_period / 2.0 + 100.875) / 10.0)) * 10}]
set_input_delay {*}$outside -max $scan_en_max [get_ports scan_en]
set_input_delay {*}$outside -min 5 [get_ports scan_en]
if {![info exists ::env(TIMING_VIEW)]} {
    set_case_analysis 0 [get_ports scan_en]
}
set_input_delay {*}$outside -max $scan_chain_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 15 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_chain_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -25 [get_ports {scan_out[*]}]
