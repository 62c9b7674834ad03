# Partition picture

set kit $::env(KIT_DIR)
source flow/lib/kit.tcl
read_kit_lefs $kit
read_def $::env(FINAL_DEF)

# Show cells and wires, without the fill and the supply straps
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 480 $::env(IMAGE)
