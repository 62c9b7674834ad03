# Top ECO on the routed database

source flow/tdc_top/setup.tcl
source flow/tdc_top/corners.tcl
source flow/lib/eco.tcl
set ::clock_tree_built 1
open_stage_corners route
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Time the extracted wires at SS and FF, with the partitions' views of each,
# and repair what misses the sign-off margins
eco_repair $eco_setup_margin $eco_hold_margin $fill_cells $build/eco_changes.rpt
eco_finish $build/eco_changes.rpt
