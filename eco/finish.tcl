# Final database of a metal-only change

source flow/$::env(DESIGN)/setup.tcl

# Read the spliced layout with the level's libraries and constraints
read_kit_libraries $kit SS
if {[info exists partition_lib]} { read_liberty $partition_lib }
read_kit_lefs $kit
if {[info exists partition_lef]} { read_lef $partition_lef }
read_def $::env(ROUTED_DEF)
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints $sdc
source $kit/setRC.tcl
set_propagated_clock [all_clocks]

# Check the placement, untouched by the change, and the antennas
check_placement -verbose
check_antennas -report_file $build/final_antennas.rpt

# Save, and write the netlist without taps and fillers
save_stage final
set removed [list $tap_master]
foreach name {fill_cells filler_masters} {
    if {[info exists $name]} { lappend removed {*}[set $name] }
}
write_verilog -remove_cells $removed $build/final.v

# Report timing on the extracted wires, read back from their SPEF
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_clock_skew
report_stage final

# Report the paths through the new logic
with_output_to_variable paths {
    report_checks -through [get_nets eco*] -path_delay max -group_path_count 5 -digits 1
    report_checks -through [get_nets eco*] -path_delay min -group_path_count 5 -digits 1
}
set report [open $build/eco_paths.rpt w]
puts $report $paths
close $report
