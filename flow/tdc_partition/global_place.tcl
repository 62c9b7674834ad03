# Partition global placement

source flow/tdc_partition/setup.tcl
open_stage floorplan
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Place once to learn where the scan flops sit
global_placement -timing_driven -routability_driven -density $placement_density

# Stitch the chains by location, then place again with the scan nets
stitch_scan_chains $scan_chains scan_in scan_out
global_placement -incremental -timing_driven -routability_driven -density $placement_density

save_stage global_place
