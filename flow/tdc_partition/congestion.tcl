# Partition global route for congestion

source flow/tdc_partition/setup.tcl
open_stage place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Route globally and keep the map, without changing the placed database
global_route -congestion_report_file $build/place_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage place_routed
