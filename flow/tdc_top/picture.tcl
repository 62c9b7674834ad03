# Top layout picture

set kit $::env(KIT_DIR)
source flow/lib/kit.tcl
read_kit_lefs $kit
read_lef $::env(PARTITION_LEF)
read_def $::env(PICTURE_DEF)

# Draw cells and blocks over the power grid, without the fill
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
puts "picture: wrote $::env(PICTURE_FILE)"
