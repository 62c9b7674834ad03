# Top congestion map

set kit $::env(KIT_DIR)
source flow/lib/kit.tcl
read_kit_lefs $kit
read_lef $::env(PARTITION_LEF)
read_def $::env(CONGESTION_DEF)

# Route globally on the flow's layers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT)

# Draw the spine with the congestion heat map over it
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_heatmap Routing "ShowNumbers" 0
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $::env(CONGESTION_AREA) -resolution 0.1 $::env(CONGESTION_IMAGE)
puts "congestion: wrote $::env(CONGESTION_IMAGE)"
