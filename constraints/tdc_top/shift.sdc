# tdc_top scan shift mode

source /opt/signoff/sdc.tcl

# Both clocks at the tester's rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# No chain crosses between the clocks, and the APB handshake keeps its data
# stable under a synchronized request, so each way is bounded to one period
# and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk] 10000
set_max_delay -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk] 10000
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM typical view, seen only where the partitions are timed flat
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

# Core ports, half the tester period
set core_inputs [get_ports {rst_n hit_* shot_strobe scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {ts_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB ports and chain 8, half the tester period
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[8]}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan_en is a data input on the test clock, so the shift paths and its
# change into and out of capture are timed at the tester's rate. It also
# reaches chain 8 on apb_pclk, which the tester drives from the same edge, so
# it is timed against that clock too, hold included.
set_input_delay {*}$apb -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]

# Both resets are asynchronous and enter through their synchronizers, so each
# is bounded to one period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n apb_presetn}] 10000
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
