# Stage entry and exit

# Load a saved stage with its libraries, constraints and wire values
proc open_stage {name} {
    global kit build sdc dont_use
    read_kit_libraries $kit SS
    read_db $build/$name.odb
    set_dont_use $dont_use
    read_constraints $sdc
    source $kit/setRC.tcl
}

# Load a saved stage with the slow and the fast libraries, so that repair
# keeps setup at SS and hold at FF in one session. The level's macro_views
# gives the views of its macros or blocks for a corner.
proc open_stage_corners {name} {
    global kit build sdc dont_use
    define_corners slow fast
    foreach {corner tag} {slow SS fast FF} {
        foreach flavour {LVT SLVT} {
            foreach group {INVBUF SIMPLE AO OA SEQ} {
                read_liberty -corner $corner [lindex [glob $kit/lib/asap7sc7p5t_${group}_${flavour}_${tag}_*] 0]
            }
        }
        foreach view [macro_views $tag] { read_liberty -corner $corner $view }
    }
    read_db $build/$name.odb
    set_dont_use $dont_use
    read_constraints $sdc
    source $kit/setRC.tcl
}

# Write the database and a DEF for the next stage and for other tools
proc save_stage {name} {
    global build
    write_db $build/$name.odb.new
    write_def $build/$name.def
    file rename -force $build/$name.odb.new $build/$name.odb
    puts "stage $name: wrote $build/$name.odb and $build/$name.def"
}

# Read an SDC and fail on any query inside it that matches nothing
proc read_constraints {file} {
    set ::unmatched {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [format {
            set found [::strict_%1$s {*}$args]
            if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "%1$s $args" }
            return $found
        } $query]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} { error "$file: $message" }
    if {[llength $::unmatched]} {
        foreach query $::unmatched { puts "constraint matches nothing: $query" }
        error "$file: [llength $::unmatched] queries match nothing"
    }
}

# Report timing, area and cells of a stage, with a summary line for the run table
proc report_stage {name} {
    global build
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set tns [sta::total_negative_slack -max]
    with_output_to_variable late { report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 }
    with_output_to_variable early { report_checks -path_delay min -group_path_count 5 -digits 1 }
    with_output_to_variable usage { report_design_area }
    set report [open $build/${name}_timing.rpt w]
    puts $report "$late\n$early\n$usage"
    close $report
    puts [format "stage %s: WNS %.1f ps, TNS %.1f ps, hold %.1f ps, %d cells, %.1f um2" \
        $name $setup $tns $hold $cells $area]
}

# The layout tool's own hooks, where the make include names them
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

# Repair hold with a margin. The delay cells named in hold_cells, which the
# level's dont_use list bars from every other repair, are free for this one.
# A hook may add options of the tool's own.
# A level's hold_setup_margin keeps that much setup slack on the paths that
# get hold cells.
proc repair_hold {margin} {
    global hold_cells hold_setup_margin
    set options {}
    if {[llength [info commands hold_repair_options]]} { set options [hold_repair_options] }
    if {[info exists hold_setup_margin]} { lappend options -setup_margin $hold_setup_margin }
    if {[info exists hold_cells] && [llength $hold_cells]} { unset_dont_use $hold_cells }
    repair_timing -hold -hold_margin $margin {*}$options
    if {[info exists hold_cells] && [llength $hold_cells]} { set_dont_use $hold_cells }
}
