# Partition picture

set kit $::env(KIT_DIR)
source flow/lib/kit.tcl
read_kit_lefs $kit
read_def $::env(FINAL_DEF)
set block [ord::get_db_block]

proc microns {value} {
    return [expr {$value / 1000.0}]
}

# Hide every wire, the fill, the taps and the names, so that cells and SRAMs show
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# Draw the nets of the spine pins yellow and of the raw-hit pins cyan
set die [$block getDieArea]
set spine_low 1e12
set spine_high -1e12
set outer_low 1e12
set outer_high -1e12
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box xMin] - [$die xMin] < [$die xMax] - [$box xMax]} {
        gui::highlight_net [[$bterm getNet] getName] 1
        set spine_low [expr {min($spine_low, [$box yMin])}]
        set spine_high [expr {max($spine_high, [$box yMax])}]
    } else {
        gui::highlight_net [[$bterm getNet] getName] 2
        set outer_low [expr {min($outer_low, [$box yMin])}]
        set outer_high [expr {max($outer_high, [$box yMax])}]
    }
}
set width [microns [$die xMax]]
set height [microns [$die yMax]]
gui::add_ruler -1 [microns $spine_low] -1 [microns $spine_high] "spine pins" spine_pins
gui::add_ruler [expr {$width + 1}] [microns $outer_low] [expr {$width + 1}] [microns $outer_high] "raw hits" raw_hit_pins

# Mark the spare cells magenta
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        gui::highlight_inst [$inst getName] 3
        incr spares
    }
}
puts "picture: $spares spare cells"

# Number each SRAM with its channel
set srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    regexp {g_channel\\?\[([0-9]+)\\?\]} [$inst getName] -> channel
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    gui::add_label $x $y $channel center black 20 sram_$channel
    incr srams
}
puts "picture: $srams SRAMs"

# Save the die with room for the rulers. The area must be given, because the
# offscreen GUI has no view of its own to save.
set area "-6 -2 [expr {$width + 6}] [expr {$height + 2}]"
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
