# Top repair and detailed placement

source flow/tdc_top/setup.tcl

read_liberty $partition_lib
open_stage global_place
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Buffer every switching port in the margins
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Repeaters on the spine buses, then slew, load and setup repair. Setup
# repair keeps every buffer, or it would take the repeaters out again.
repair_design -max_wire_length $repeater_distance
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal

# Legalize
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing at SS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/place_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $build/place_timing.rpt
report_long_wires 20 > $build/place_wires.rpt
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

check_supplies
save_stage place
