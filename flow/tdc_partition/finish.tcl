# Partition final checks and outputs

source flow/tdc_partition/setup.tcl
source flow/tdc_partition/corners.tcl
set ::clock_tree_built 1
open_stage_corners eco
set_propagated_clock [all_clocks]

# Check the placement and the wiring
check_placement -verbose
check_macros
check_supplies
check_antennas -report_file $build/final_antennas.rpt

# Save before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells [list $tap_master {*}$filler_masters] $build/final.v

# Time the extracted wires at SS and FF
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

# Time once before the check, whose captured report would otherwise take in
# the timer's first note on the wires
report_worst_slack -max -digits 1
check_constrained
report_stage final
report_clock_skew
with_output_to_variable loop { report_checks -through [get_pins -hierarchical *u_sram/rdata_out*] -group_path_count 5 -digits 1 }
with_output_to_variable internal { report_checks -from [all_registers] -to [all_registers] -group_path_count 10 -digits 1 }
with_output_to_variable hold { report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 }
set report [open $build/final_internal.rpt w]
puts $report "$loop\n$internal\n$hold"
close $report
