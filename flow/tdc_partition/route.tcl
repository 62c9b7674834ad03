# Partition routing

source flow/tdc_partition/setup.tcl
source flow/tdc_partition/corners.tcl
set ::clock_tree_built 1
open_stage_corners clock
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Route globally and stop on overflow
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# Balance the tree's leaves on the global routes, where the spread that the
# builder's own estimate hides first shows, then repair, with the routes
# following each change
global_route -start_incremental
source flow/tdc_partition/clock_balance.tcl
balance_clock_leaves $clock_buffers $clock_leaf_band $clock_balance_rounds
repair_design
repair_timing -setup -skip_pin_swap
repair_hold $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage repaired

# Fill every gap in the rows before the wires go in
filler_placement $filler_masters
check_placement -verbose

# Route in detail and keep the router's own report
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations
check_antennas -report_file $build/route_antennas.rpt

save_stage route
