# Partition repair and detailed placement

source flow/tdc_partition/setup.tcl
open_stage global_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Buffer the ports
buffer_ports -buffer_cell $port_buffer

# Give the clock gates' test enables a branch of their own, from a trunk
# buffer on the scan_en port to one buffer a channel beside its gates. The
# gates are clocked about 70 ps ahead of the registers, so the flops' tree
# reaches them too late. Repair leaves the branch and the port net alone.
source flow/tdc_partition/scan_enable.tcl
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
set port_buffer_inst [[lindex [[$port getNet] getITerms] 0] getInst]
set passed {}
set gates {}
set flops {}
set root [[$port_buffer_inst findITerm Y] getNet]
foreach item [loads_behind $root passed] {
    set inst [[lindex $item 0] getInst]
    if {[regexp {^g_channel\\?\[(\d+)\\?\].*u_icg$} [$inst getName] -> channel]} {
        dict lappend gates $channel $item
    } else {
        lappend flops $item
    }
}
set gate_inputs [drive_groups [dict values $gates] $gate_enable_buffer gate_enable]
set trunk_inputs [drive_groups [list $gate_inputs] $gate_enable_trunk gate_enable_trunk]
[lindex $trunk_inputs 0 0] connect [$port getNet]

# Build the flops' tree level by level from groups of nearby pins, the
# leaves first, and hang the top level on the port buffer
set level 0
foreach {master limit} $scan_enable_levels {
    set flops [drive_groups [split_by_location $flops $limit] $master scan_enable_${level}]
    puts "place: scan enable level $level has [llength $flops] buffers"
    incr level
}
foreach item $flops { [lindex $item 0] connect $root }
$port_buffer_inst swapMaster [[ord::get_db] findMaster $scan_enable_root]
remove_idle_buffers $passed
set_dont_touch [get_cells {gate_enable_* scan_enable_*}]
set_dont_touch [get_nets {gate_enable_* scan_enable_* scan_en}]
set_dont_touch [get_cells [$port_buffer_inst getName]]
set_dont_touch [get_nets [$root getName]]
global_connect

# Build the other wide nets into trees
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# Repair setup with ideal clocks, then legalize. Threshold swaps wait for
# the clock stage, because with ideal clocks repair would swap every scan
# flop to SLVT for its faster enable, over the 35% share.
repair_timing -setup -skip_vt_swap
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
