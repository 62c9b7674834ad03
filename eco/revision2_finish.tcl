# Revision 2 final database

source flow/tdc_top/setup.tcl

# Read the spliced layout with the base top's libraries and constraints
read_kit_libraries $kit SS
read_liberty $partition_lib
read_kit_lefs $kit
read_lef $partition_lef
read_def $::env(ROUTED_DEF)
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints $sdc
source $kit/setRC.tcl
set_propagated_clock [all_clocks]

# Check the placement, untouched by the change, and the antennas
check_placement -verbose
check_antennas -report_file $build/final_antennas.rpt

save_stage final
write_verilog -remove_cells [concat $tap_master $fill_cells] $build/final.v

# Report timing on the extracted wires, read back from their SPEF
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_clock_skew
report_stage final

# Report the paths through the new logic
with_output_to_variable paths {
    report_checks -through [get_nets eco_*] -path_delay max -group_path_count 5 -digits 1
    report_checks -through [get_nets eco_*] -path_delay min -group_path_count 5 -digits 1
}
set report [open $build/eco_paths.rpt w]
puts $report $paths
close $report
