# Stage checks

# Fail on a macro outside the die, off the manufacturing grid, with a pin off
# its layer's tracks, or over another
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
    set die [$block getDieArea]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {![$inst isPlaced]} { puts "macro $name is not placed"; incr faults; continue }
        if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
            puts "macro $name lies outside the die"; incr faults
        }
        if {$x0 % $grid || $y0 % $grid} { puts "macro $name is off the manufacturing grid"; incr faults }
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [$term getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set layer [[lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
            set tracks [$block findTrackGrid $layer]
            if {$tracks eq "NULL"} continue
            set across [expr {[$layer getDirection] eq "HORIZONTAL" ? $y : $x}]
            set pattern [expr {[$layer getDirection] eq "HORIZONTAL" ? [$tracks getGridPatternY 0] : [$tracks getGridPatternX 0]}]
            lassign $pattern origin count step
            if {($across - $origin) % $step} {
                puts "macro $name has pin [[$term getMTerm] getName] off the [$layer getName] tracks"
                incr faults
                break
            }
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                puts "macro $name overlaps $other"; incr faults
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    if {$faults} { error "$faults macro faults" }
    puts "check: [expr {[llength $boxes] / 5}] macros legal"
}

# Fail on a supply pin that is not on a supply net of its kind, or a grid
# that does not reach every instance
proc check_supplies {} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            set kind [[$term getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                puts "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $kind net"
                incr faults
            }
        }
    }
    if {$faults} { error "$faults supply pins unconnected" }
    foreach net {VDD VSS} { check_power_grid -net $net }
    puts "check: every supply pin connected"
}

# Fail on an endpoint that no constraint reaches
proc check_constrained {} {
    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
    if {[string trim $report] ne ""} {
        puts $report
        error "constraints leave endpoints or registers untimed"
    }
    puts "check: every endpoint constrained"
}
