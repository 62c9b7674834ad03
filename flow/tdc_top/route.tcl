# Top routing

source flow/tdc_top/setup.tcl

source flow/tdc_top/corners.tcl
set ::clock_tree_built 1
open_stage_corners clock
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Route globally and read the congestion map
global_route -congestion_report_file $build/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on routed estimates, keeping the guides of untouched nets
global_route -start_incremental
repair_design
repair_timing -setup -skip_buffer_removal -skip_pin_swap
repair_hold $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route

# Route in detail
detailed_route -output_drc $build/route_drc.rpt -verbose 1

# Fill the rows, decaps first
filler_placement $fill_cells
global_connect
check_placement -verbose

estimate_parasitics -placement
check_supplies
save_stage route
