# Partition global placement

source flow/tdc_partition/setup.tcl
open_stage floorplan
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Place once to learn where the scan flops sit
global_placement -timing_driven -routability_driven -density $placement_density

# Add the spare cells where the logic they may serve now stands. They stay
# fixed while the placer spreads the rest again, and legalization takes them.
set spares [add_spares $spare_plan $spare_gates $spare_flop $spare_tie scan_en]
foreach inst $spares { $inst setPlacementStatus FIRM }

# Stitch the chains by location, then place again with the scan nets
stitch_scan_chains $scan_chains scan_in scan_out
global_placement -incremental -timing_driven -routability_driven -density $placement_density
foreach inst $spares { $inst setPlacementStatus PLACED }

save_stage global_place
