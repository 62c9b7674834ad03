# Partition repair and detailed placement

source flow/tdc_partition/setup.tcl
open_stage global_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Buffer the ports, then build the scan enable and other wide nets into trees
buffer_ports -buffer_cell $port_buffer
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# Repair setup with ideal clocks, then legalize
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# Check the stage
estimate_parasitics -placement
check_macros
check_supplies
check_constrained
report_stage place

# Report the bin read-modify-write loop and the worst paths between registers
with_output_to_variable loop { report_checks -through [get_pins -hierarchical *u_sram/rdata_out*] -group_path_count 5 -digits 1 }
with_output_to_variable internal { report_checks -from [all_registers] -to [all_registers] -group_path_count 10 -digits 1 }
set report [open $build/place_internal.rpt w]
puts $report "$loop\n$internal"
close $report

save_stage place

# Write the netlist for the proof, without the scan outputs
foreach bit [get_ports scan_out*] { odb::dbBTerm_destroy [[ord::get_db_block] findBTerm [get_name $bit]] }
write_verilog -remove_cells $tap_master $build/place_proof.v
