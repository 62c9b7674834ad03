# tdc_partition scan shift mode

source /opt/signoff/sdc.tcl

# Core clock at the tester's rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM typical view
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

# Raw hits, half the tester period at the top pins
set raw_hits [get_ports {hit_valid[*] hit_phase[*] hit_count_a[*] hit_count_b[*]}]
set_input_delay {*}$outside -max 5070 $raw_hits
set_input_delay {*}$outside -min -15 $raw_hits

# Row station outputs
set station_outputs [get_ports {ts_valid ts_data[*] err_wrap[*] err_drop[*] ready}]
set_output_delay {*}$outside -max 100 $station_outputs
set_output_delay {*}$outside -min -25 $station_outputs

# Scan chains, half the tester period at the top pins. scan_en is a data
# input on the test clock, so both the shift paths and its change into and
# out of capture are timed at the tester's rate.
set_input_delay {*}$outside -max 5230 [get_ports scan_en]
set_input_delay {*}$outside -min 5 [get_ports scan_en]
set_input_delay {*}$outside -max 5110 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 15 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5110 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -25 [get_ports {scan_out[*]}]
