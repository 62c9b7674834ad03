# Partition clock tree

source flow/tdc_partition/setup.tcl
open_stage place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Time the tree on M5, whose resistance is well under the kit's clock default
set_wire_rc -clock -layer M5

# Build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement

# Read the constraints again, so that port budgets count from the mean arrival
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement

# Repair setup, then hold with a margin for the flat top
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_constrained
report_stage clock
report_clock_skew
save_stage clock
