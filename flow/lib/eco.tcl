# ECO on a routed database

# Masters and places of every instance, as {name {master x y}}
proc eco_snapshot {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        dict set state [$inst getName] [list [[$inst getMaster] getName] $x $y]
    }
    return $state
}

# Worst setup and hold of each corner, and the slew and load limits broken,
# as a dict
proc eco_figures {} {
    set figures {}
    foreach corner [sta::corners] {
        set name [$corner name]
        foreach {kind delay} {setup max hold min} {
            set path [lindex [find_timing_paths -path_delay $delay -corner $name -sort_by_slack] 0]
            dict set figures ${kind}_$name [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
        }
    }
    dict set figures slew [sta::max_slew_violation_count]
    dict set figures capacitance [sta::max_capacitance_violation_count]
    return $figures
}

# Time the repaired layout on wires extracted again, add the figures to
# report, and save the stage
proc eco_finish {report} {
    eco_extract
    set figures [eco_figures]
    puts "eco: after $figures"
    set channel [open $report a]
    puts $channel "after: $figures"
    close $channel
    check_placement -verbose
    save_stage eco
}

# Extract the routed wires and time every corner on them
proc eco_extract {} {
    global kit build
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $build/eco.spef
    read_spef $build/eco.spef
}

# Repair the routed database in place: slew and load, setup at the slow
# corner with setup_margin, hold at the fast one with hold_margin, by sizing
# and by buffers. Only new and resized cells move; the nets whose pins
# changed or moved are routed again. Writes what changed to report and
# returns the number of changes.
proc eco_repair {setup_margin hold_margin fillers report} {
    set block [ord::get_db_block]
    remove_fillers
    global_route -start_incremental
    eco_extract
    set before [eco_snapshot]
    set figures_before [eco_figures]
    puts "eco: before $figures_before"

    # A level may change its clock tree first, as part of the same change
    if {[llength [info commands eco_clock_changes]]} { eco_clock_changes }
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_vt_swap -skip_pin_swap
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    repair_hold $hold_margin

    # Legalize the new and resized cells alone
    set after [eco_snapshot]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex [dict get $after $name] 0]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set after [eco_snapshot]

    # Changes, and the nets whose pins changed or moved
    set added {}
    set resized {}
    set moved {}
    set removed {}
    set touched {}
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            lappend added "$name [lindex $state 0]"
        } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
            lappend resized "$name [lindex [dict get $before $name] 0] -> [lindex $state 0]"
        } elseif {[lrange [dict get $before $name] 1 2] ne [lrange $state 1 2]} {
            lappend moved $name
        } else {
            continue
        }
        foreach term [[$block findInst $name] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name] && [lindex $state 0] ni $fillers} { lappend removed "$name [lindex $state 0]" }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental

    set channel [open $report w]
    puts $channel "# ECO changes"
    puts $channel "before: $figures_before"
    foreach {title list} [list added $added resized $resized moved $moved removed $removed] {
        puts $channel "$title: [llength $list]"
        foreach line $list { puts $channel "  $line" }
    }
    puts $channel "nets routed again: [dict size $touched]"
    close $channel
    set count [expr {[llength $added] + [llength $resized] + [llength $removed]}]
    puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed,\
        [llength $moved] moved, [dict size $touched] nets to route again"

    # Route the touched nets in detail and fill the rows again
    if {[dict size $touched]} {
        detailed_route -output_drc [file rootname $report]_drc.rpt
    }
    filler_placement $fillers
    global_connect
    return $count
}
