# Clock rule spacing of an ECO's wires

# Boxes of a net's wiring and special wiring on routing layers, as
# {layer x0 y0 x1 y1}
proc net_boxes {net} {
    set boxes {}
    if {[$net getWire] ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                }
            } else {
                lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {$via eq "NULL"} continue
                lassign [$box getViaXY] x y
                foreach part [$via getBoxes] {
                    lappend boxes [list [$part getTechLayer] [expr {[$part xMin] + $x}] [expr {[$part yMin] + $y}] \
                        [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]]
                }
            } else {
                lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lmap box $boxes { if {[lindex $box 0] eq "NULL" || [[lindex $box 0] getType] ne "ROUTING"} continue; set box }]
}

# Count the wires of the changed nets that come closer to a net with a
# non-default rule than that rule's spacing on their layer, and list them in
# a report. Both nets' own shapes may be ordinary or special wiring.
proc rule_spacing_faults {block changed report_file} {
    set bin 5000
    set rule_boxes {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [dict exists $changed [$net getName]]} continue
        foreach box [net_boxes $net] {
            lassign $box layer x0 y0 x1 y1
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL"} continue
            set spacing [$layer_rule getSpacing]
            for {set column [expr {($x0 - $spacing) / $bin}]} {$column <= ($x1 + $spacing) / $bin} {incr column} {
                dict lappend rule_boxes "[$layer getName] $column" [list [$net getName] $spacing $x0 $y0 $x1 $y1]
            }
        }
    }
    set faults 0
    set lines {}
    foreach {name net} $changed {
        foreach box [net_boxes $net] {
            lassign $box layer x0 y0 x1 y1
            set seen {}
            for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
                set key "[$layer getName] $column"
                if {![dict exists $rule_boxes $key]} continue
                foreach other [dict get $rule_boxes $key] {
                    lassign $other other_name spacing ox0 oy0 ox1 oy1
                    set dx [expr {max(0, $ox0 - $x1, $x0 - $ox1)}]
                    set dy [expr {max(0, $oy0 - $y1, $y0 - $oy1)}]
                    if {$dx * $dx + $dy * $dy >= $spacing * $spacing} continue
                    set key "$other_name $ox0 $oy0 $ox1 $oy1"
                    if {[dict exists $seen $key]} continue
                    dict set seen $key 1
                    incr faults
                    lappend lines [format "%-32s %-4s (%d %d) (%d %d) within %d of %s, rule spacing %d" $name \
                        [$layer getName] $x0 $y0 $x1 $y1 [expr {max($dx, $dy)}] $other_name $spacing]
                }
            }
        }
    }
    set channel [open $report_file w]
    puts $channel "rule spacing faults: $faults"
    if {[llength $lines]} { puts $channel [join $lines \n] }
    close $channel
    return $faults
}
