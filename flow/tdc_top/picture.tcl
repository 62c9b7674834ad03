# Top layout picture

set kit $::env(KIT_DIR)
source flow/lib/kit.tcl
read_kit_lefs $kit
read_lef $::env(PARTITION_LEF)
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

proc microns {value} {
    return [expr {$value / 1000.0}]
}

# Hide the power grid, fill, taps and the partitions' abstract shapes
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false

# Hide the obstructions so that the M7 wires over the keep-out show
gui::set_display_controls "Blockages/Routing" visible false

# Keep the bus layers, with M7 bright and the others half transparent. The
# colours are written #RRGGBBAA.
foreach layer {M1 M2 M3 V1 V2 V3 V4 V5 V6} {
    gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Layers/M4" color "#c0c00060"
gui::set_display_controls "Layers/M5" color "#ff306060"
gui::set_display_controls "Layers/M6" color "#00c0ff60"
gui::set_display_controls "Layers/M7" color "#ffa000a0"

# Fill the partitions blue, mark the top's flops green and the spare cells
# magenta
set partitions {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "tdc_partition"} {
        gui::highlight_inst [$inst getName] 7
        lappend partitions $inst
    } elseif {[string match spare_* [$inst getName]]} {
        gui::highlight_inst [$inst getName] 3
    } elseif {[regexp {DFF|SDF} $master]} {
        gui::highlight_inst [$inst getName] 0
    }
}
puts "picture: [llength $partitions] partitions"

# Mark each spare group with a white cross at its flop, since the groups are
# smaller than a few pixels at this scale
set groups 0
foreach inst [$block getInsts] {
    if {![string match spare_*_flop [$inst getName]]} continue
    set box [$inst getBBox]
    gui::add_label [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
        x center white 14 [$inst getName]
    incr groups
}
puts "picture: $groups spare groups"

# Measure the keep-out from its hard placement blockage
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set keepout [$blockage getBBox]
    }
}
set keepout_x [microns [$keepout xMin]]
set keepout_low [microns [$keepout yMin]]
set keepout_high [microns [$keepout yMax]]
gui::add_ruler [expr {$keepout_x - 2}] $keepout_low [expr {$keepout_x - 2}] $keepout_high "keep-out" keepout
gui::add_label [microns [expr {([$keepout xMin] + [$keepout xMax]) / 2}]] [expr {($keepout_low + $keepout_high) / 2}] \
    "keep-out" center black 12 keepout_label

# Find the south-east partition, whose spine edge is its west edge
set south_east [lindex $partitions 0]
foreach inst $partitions {
    set box [$inst getBBox]
    set best [$south_east getBBox]
    if {[$box yMin] < [$best yMin] || ([$box yMin] == [$best yMin] && [$box xMin] > [$best xMin])} {
        set south_east $inst
    }
}
set box [$south_east getBBox]

# Measure the channel above it
set above_low 1e12
foreach inst $partitions {
    set other [$inst getBBox]
    if {[$other xMin] == [$box xMin] && [$other yMin] > [$box yMin]} {
        set above_low [expr {min($above_low, [$other yMin])}]
    }
}
set channel_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
gui::add_ruler $channel_x [microns [$box yMax]] $channel_x [microns $above_low] "channel" channel

# Measure its spine pin band
set pin_low 1e12
set pin_high -1e12
foreach iterm [$south_east getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box xMin] > [$box xMin] + 1000} {
        continue
    }
    set pin_low [expr {min($pin_low, [$pin_box yMin])}]
    set pin_high [expr {max($pin_high, [$pin_box yMax])}]
}
set band_x [expr {[microns [$box xMin]] + 8}]
gui::add_ruler $band_x [microns $pin_low] $band_x [microns $pin_high] "pins" pin_band

# Save the die with a small margin. The area must be given, because the
# offscreen GUI has no view of its own to save.
set die [$block getDieArea]
set area "-4 -4 [expr {[microns [$die xMax]] + 4}] [expr {[microns [$die yMax]] + 4}]"
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
puts "picture: wrote $::env(PICTURE_FILE)"
