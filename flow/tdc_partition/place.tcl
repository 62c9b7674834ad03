# Partition repair and detailed placement

source flow/tdc_partition/setup.tcl
open_stage global_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Buffer the ports; scan_en, held by case analysis, gets its tree below
buffer_ports -buffer_cell $port_buffer

# Build scan_en into a tree of its own over the scan flops and the clock
# gates' test enables. The functional mode holds it low and the shift mode
# times it at the tester's 10 ns, so small cells serve, levels sized for
# slew alone. Repair leaves the tree and the port net alone.
source flow/tdc_partition/scan_enable.tcl
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set passed {}
set loads [loads_behind $port_net passed]
puts "place: scan enable drives [llength $loads] pins"
set level 0
foreach {master limit} $scan_enable_levels {
    set loads [drive_groups [split_by_location $loads $limit] $master scan_enable_${level}]
    puts "place: scan enable level $level has [llength $loads] buffers"
    incr level
}
set root [drive_groups [list $loads] $scan_enable_root scan_enable_root]
[lindex $root 0 0] connect $port_net
remove_idle_buffers $passed
set_dont_touch [get_cells scan_enable_*]
set_dont_touch [get_nets {scan_enable_* scan_en}]
global_connect

# Build the other wide nets into trees
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# Repair setup with ideal clocks, then legalize. Threshold swaps wait for
# the clock stage, where the tree's real arrivals decide which paths need
# them.
repair_timing -setup -skip_vt_swap -skip_pin_swap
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
