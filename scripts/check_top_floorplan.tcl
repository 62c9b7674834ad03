# Top floorplan check

set kit $::env(KIT_DIR)
set def $::env(CHECK_DEF)
set settings $::env(CHECK_SETTINGS)
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    puts "check_top_floorplan: $def against $settings and the settings of $::env(GRADE)"
} else {
    puts "check_top_floorplan: $def against $settings"
}

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(PARTITION_LEF)
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# Targets of the top floorplan
set aspect_range {1.45 1.55}
set origin_step {0.432 2.16}
set max_channel 12.0
set keepout_height 40.0
set keepout_row 3
set keepout_layers {M1 M2 M3 M4 M5 M6 M8 M9}
set open_layer M7
set signal_layers {M1 M2 M3 M4 M5 M6 M7}

set faults 0
proc fail {message} {
    global faults
    puts "FAIL: $message"
    incr faults
}

# Read a flow setting from its set command, in the product's settings first
# where make names a product, with a default for one that only a product sets
proc setting {name args} {
    global settings
    set files [list $settings]
    if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
        set files [linsert $files 0 [file join [file dirname $settings] $::env(GRADE).tcl]]
    }
    foreach path $files {
        set file [open $path]
        set text [read $file]
        close $file
        if {[regexp -line "^set $name (.+)$" $text -> value]} { return [string trim $value] }
    }
    if {[llength $args]} { return [lindex $args 0] }
    error "[join $files { and }] set no $name"
}

# Check the outline
set aspect [expr {$height / $width}]
lassign $aspect_range low high
if {$aspect < $low || $aspect > $high} {
    fail [format "outline %.3f x %.3f um is %.3f tall to wide, outside %s to %s" $width $height $aspect $low $high]
} else {
    puts [format "outline: %.3f x %.3f um, %.3f tall to wide" $width $height $aspect]
}

# Check the partitions: names, orientation, origin grid, columns and rows
lassign $origin_step x_step y_step
set partitions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {^u_partition_([we])(\d)$} $name -> column index]} {
        fail "block $name is no partition of the two columns"
        continue
    }
    set box [$inst getBBox]
    dict set partitions $column $index $box
    set expected [expr {$column eq "w" ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} { fail "$name is [$inst getOrient], not $expected" }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { fail "$name is not fixed" }
    foreach value [list [$box xMin] [$box yMin]] step [list $x_step $y_step] axis {x y} {
        set steps [expr {double($value) / ($step * $dbu)}]
        if {abs($steps - round($steps)) > 1e-6} {
            fail [format "%s origin %s = %.3f um is off the %s um grid" $name $axis [expr {double($value) / $dbu}] $step]
        }
    }
}
set complete 1
foreach column {w e} {
    if {![dict exists $partitions $column] || [dict size [dict get $partitions $column]] != 4} {
        fail "column $column does not hold four partitions"
        set complete 0
        continue
    }
    for {set index 0} {$index < 3} {incr index} {
        set upper [dict get $partitions $column $index]
        set lower [dict get $partitions $column [expr {$index + 1}]]
        set channel [expr {double([$upper yMin] - [$lower yMax]) / $dbu}]
        if {$channel < 0} { fail "u_partition_$column$index is not north of the next row" }
        if {$channel > $max_channel} {
            fail [format "channel below u_partition_%s%d is %.3f um, over %s" $column $index $channel $max_channel]
        }
    }
}
if {!$complete} {
    puts "check_top_floorplan: $faults faults"
    exit 1
}
set spine_west [[dict get $partitions w 0] xMax]
set spine_east [[dict get $partitions e 0] xMin]
foreach index {0 1 2 3} {
    if {[[dict get $partitions w $index] xMax] != $spine_west || [[dict get $partitions e $index] xMin] != $spine_east} {
        fail "row [expr {$index + 1}] does not line up with the spine"
    }
}
puts [format "partitions: 8 placed, spine %.3f to %.3f um" \
    [expr {double($spine_west) / $dbu}] [expr {double($spine_east) / $dbu}]]

# Check the keep-out: a hard placement blockage over the whole spine, wholly
# beside its row, clear of the partitions' pins, and obstructions on every
# layer but M7
proc covers {box area} {
    lassign $area x0 y0 x1 y1
    expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}
}
set keepout {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$box xMin] > $spine_west || [$box xMax] < $spine_east} continue
    if {[llength $keepout]} { fail "more than one hard blockage spans the spine" }
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $keepout]} {
    fail "no hard placement blockage spans the spine"
    puts "check_top_floorplan: $faults faults"
    exit 1
}
lassign $keepout kx0 bottom kx1 top
set keepout_um [lmap value $keepout {format %.3f [expr {double($value) / $dbu}]}]
if {abs(($top - $bottom) - round($keepout_height * $dbu)) > 0} {
    fail "keep-out $keepout_um is [expr {double($top - $bottom) / $dbu}] um high, not $keepout_height"
}
set row_index [expr {$keepout_row - 1}]
foreach column {w e} {
    set row_box [dict get $partitions $column $row_index]
    if {$bottom < [$row_box yMin] || $top > [$row_box yMax]} {
        fail [format "keep-out %s reaches beyond row %d (%.3f to %.3f um)" $keepout_um $keepout_row \
            [expr {double([$row_box yMin]) / $dbu}] [expr {double([$row_box yMax]) / $dbu}]]
    }
}
set keepout [list $spine_west $bottom $spine_east $top]
set blocked_layers {}
foreach obstruction [$block getObstructions] {
    if {[covers [$obstruction getBBox] $keepout]} {
        lappend blocked_layers [[[$obstruction getBBox] getTechLayer] getName]
    }
}
foreach layer $keepout_layers {
    if {$layer ni $blocked_layers} { fail "keep-out has no obstruction on $layer" }
}
if {$open_layer in $blocked_layers} { fail "keep-out is obstructed on $open_layer, which the buses cross on" }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign $keepout x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        fail "cell [$inst getName] lies in the keep-out"
    }
}
set highest {}
foreach column {w e} {
    foreach index {0 1 2 3} {
        set inst [$block findInst u_partition_$column$index]
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
            set box [$term getBBox]
            if {[$box xMax] < $spine_west || [$box xMin] > $spine_east} continue
            if {[$box yMax] > $bottom && [$box yMin] < $top} {
                fail "pin [$inst getName]/[[$term getMTerm] getName] lies beside the keep-out"
            }
            if {$index == $row_index && [$box yMax] <= $bottom && ($highest eq "" || [$box yMax] > [lindex $highest 0])} {
                set highest [list [$box yMax] [$inst getName]/[[$term getMTerm] getName]]
            }
        }
    }
}
puts [format "keep-out: %.3f to %.3f um high over the spine, obstructed on %s" \
    [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}] [lsort $blocked_layers]]

# Check the keep-out's clearance above row 3's spine pins. The base's highest
# pin stands 2.73 um below it and the base sets no clearance. A product that
# ends its band a fixed distance below the partition's north edge sets one.
set clearance [setting keepout_pin_clearance none]
if {$highest eq ""} {
    fail "row $keepout_row has no spine pin below the keep-out"
} else {
    lassign $highest pin_top pin
    set gap [expr {double($bottom - $pin_top) / $dbu}]
    set text [format "%.3f um above %s, the highest spine pin of row %d" $gap $pin $keepout_row]
    if {$clearance eq "none"} {
        puts "keep-out: $text"
    } elseif {$gap < $clearance - 1e-6} {
        fail "keep-out stands $text, under $clearance um"
    } else {
        puts "keep-out: $text, at least $clearance um"
    }
}

# Check the pins: raw hits beside their partition's rows on the outer edge,
# timestamps north and the rest south, both over the spine
set counts {}
foreach term [$block getBTerms] {
    set port [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set pins [$term getBPins]
    if {[llength $pins] != 1} {
        fail "port $port has [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni $signal_layers} { fail "pin $port is on $layer" }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                    [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
    if {[regexp {^hit_(valid|phase|count_a|count_b)\[(\d+)\]$} $port -> bus bit]} {
        set channel [expr {$bus eq "valid" ? $bit : $bus eq "phase" ? $bit / 16 : $bit / 12}]
        set partition [expr {$channel / 8}]
        set column [expr {$partition < 4 ? "w" : "e"}]
        set expected [expr {$partition < 4 ? "west" : "east"}]
        set row_box [dict get $partitions $column [expr {$partition % 4}]]
        if {$edge ne $expected} {
            fail "pin $port is on the $edge edge, not $expected"
        } elseif {$y < [$row_box yMin] || $y > [$row_box yMax]} {
            fail "pin $port lies outside the rows of u_partition_$column[expr {$partition % 4}]"
        }
    } else {
        set expected [expr {[string match ts_* $port] ? "north" : "south"}]
        if {$edge ne $expected} {
            fail "pin $port is on the $edge edge, not $expected"
        } elseif {$x < $spine_west || $x > $spine_east} {
            fail "pin $port lies outside the spine"
        }
    }
    dict incr counts $edge
}
puts "pins: [dict get $counts west] west, [dict get $counts east] east, [dict get $counts north] north, [dict get $counts south] south"

# Check the routing layers of the flow and of any wire drawn so far
set max_layer [setting max_routing_layer]
if {$max_layer ne [lindex $signal_layers end]} { fail "the flow routes signals up to $max_layer" }
set file [open $def]
set text [read $file]
close $file
set nets_begin [string first "\nNETS " $text]
set nets_end [string first "\nEND NETS" $text]
if {$nets_begin >= 0} {
    set nets [string range $text $nets_begin $nets_end]
    foreach layer {M8 M9 Pad} {
        if {[regexp -- "(ROUTED|FIXED|COVER|NEW) $layer " $nets]} {
            fail "a signal net is routed on $layer"
        }
    }
}
puts "routing: signals up to $max_layer"

if {$faults} {
    puts "check_top_floorplan: $faults faults"
    exit 1
}
puts "check_top_floorplan: every target met"
