# Flat timing of the top and its partitions

foreach name {KIT_DIR MODE CORNER SDC TOP_NETLIST PARTITION_NETLIST REPORT} {
    if {![info exists env($name)] || $env($name) eq ""} { error "flat timing: set $name" }
}
set mode $env(MODE)
set corner $env(CORNER)
set tag "$mode $corner"
set role [dict get {SS slow TT typical FF fast} $corner]
set tree [expr {[info exists env(CLOCK_TREE)] && $env(CLOCK_TREE) eq "1"}]
set ::env(SIGNOFF_ROLE) $role
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
source flow/lib/kit.tcl
source flow/lib/stage.tcl

# Read one corner alone, since the SDC derates the SRAM by role
puts "flat timing: $tag: reading the libraries and netlists"
read_kit_libraries $env(KIT_DIR) $corner
foreach netlist [list $env(PARTITION_NETLIST) $env(TOP_NETLIST)] {
    if {![file exists $netlist]} { error "flat timing: no netlist $netlist" }
    read_verilog $netlist
}
link_design tdc_top

# Find the partitions of the top
set partitions {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq "tdc_partition"} {
        lappend partitions [get_full_name $inst]
    }
}
set partitions [lsort $partitions]
if {[llength $partitions] != 8} { error "flat timing: [llength $partitions] partitions linked, not 8" }

# Read the wires of each level, once more after the SDC so that its loads
# are timed with them
proc read_wires {} {
    global env partitions
    if {$env(TOP_SPEF) eq ""} return
    foreach spef [list $env(TOP_SPEF) $env(PARTITION_SPEF)] {
        if {![file exists $spef]} { error "flat timing: no parasitics $spef" }
    }
    read_spef $env(TOP_SPEF)
    foreach inst $partitions { read_spef -path $inst $env(PARTITION_SPEF) }
}
read_wires
set ::clock_tree_built $tree
read_constraints $env(SDC)
read_wires
if {$tree} { set_propagated_clock [all_clocks] }
set wires [expr {$env(TOP_SPEF) eq "" ? "no wires" : $env(PARASITICS)}]
puts "flat timing: $tag: [llength $partitions] partitions, [expr {$tree ? "propagated" : "ideal"}] clocks, $wires"

# Worst slack of the whole design
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set tns [sta::total_negative_slack -max]
set results [list [list all setup $setup] [list all hold $hold]]
puts [format "flat timing: %s: worst setup %.1f ps (TNS %.1f ps), worst hold %.1f ps" $tag $setup $tns $hold]
foreach {check delay} {setup max hold min} {
    set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    puts "flat timing: $tag: worst $check path from [get_full_name [get_property $worst startpoint]]\
        to [get_full_name [get_property $worst endpoint]]"
}

# Group the registers by unit
set groups {}
set top_registers {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp {^(u_partition_[we]\d)/} $name -> inst]} {
        dict lappend groups $inst $cell
        continue
    }
    lappend top_registers $cell
    if {[regexp {^(u_station_row\d)\.} $name -> station]} {
        dict lappend groups $station $cell
    } elseif {[string match u_output_bank.* $name]} {
        dict lappend groups north_bank $cell
    } elseif {[string match south_* $name]} {
        dict lappend groups south_register $cell
    }
}
dict set groups raw_hits [get_ports {hit_*}]
dict set groups timestamps [get_ports {ts_*}]

# Segments of the long buses, and the paths across every partition edge
set segments {}
for {set row 1} {$row <= 4} {incr row} {
    set station u_station_row$row
    lappend segments [list south_register $station] [list $station south_register] [list $station north_bank]
    foreach column {w e} {
        set inst u_partition_$column[expr {$row - 1}]
        lappend segments [list raw_hits $inst] [list $station $inst] [list $inst $station]
    }
}
lappend segments [list north_bank timestamps]

# Worst slack of a segment
proc segment_slack {from to delay} {
    global groups
    set ends [find_timing_paths -from [dict get $groups $from] -to [dict get $groups $to] \
        -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return "" }
    return [get_property [lindex $ends 0] slack]
}

set faults 0
set report [open $env(REPORT) w]
puts $report "mode\tcorner\tfrom\tto\tsetup_ps\thold_ps"
puts $report [format "%s\t%s\tall\tall\t%.1f\t%.1f" $mode $corner $setup $hold]
foreach segment $segments {
    lassign $segment from to
    foreach group $segment {
        if {![dict exists $groups $group]} { error "flat timing: no registers or ports of $group" }
    }
    set late [segment_slack $from $to max]
    set early [segment_slack $from $to min]
    if {$late eq "" || $early eq ""} {
        puts "flat timing: $tag: no timed path from $from to $to"
        incr faults
        continue
    }
    lappend results [list "$from to $to" setup $late] [list "$from to $to" hold $early]
    puts $report [format "%s\t%s\t%s\t%s\t%.1f\t%.1f" $mode $corner $from $to $late $early]
    puts [format "flat timing: %s: %-32s setup %7.1f ps, hold %6.1f ps" $tag "$from to $to" $late $early]
}

# Worst slack into and out of the partitions, by instance, from every top
# register and input and to every top register and output
set outside_from [concat $top_registers [all_inputs -no_clocks]]
set outside_to [concat $top_registers [all_outputs]]
foreach inst $partitions {
    set inside [dict get $groups $inst]
    foreach {direction from to} [list into $outside_from $inside "out of" $inside $outside_to] {
        set late [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
        set early [find_timing_paths -from $from -to $to -path_delay min -group_path_count 1 -sort_by_slack]
        if {![llength $late] || ![llength $early]} {
            puts "flat timing: $tag: no timed path $direction $inst"
            incr faults
            continue
        }
        set worst [lindex $late 0]
        set late [get_property $worst slack]
        set early [get_property [lindex $early 0] slack]
        set start [get_full_name [get_property $worst startpoint]]
        lappend results [list "$direction $inst" setup $late] [list "$direction $inst" hold $early]
        puts $report [format "%s\t%s\t%s\t%s\t%.1f\t%.1f" $mode $corner \
            [expr {$direction eq "into" ? "top" : $inst}] [expr {$direction eq "into" ? $inst : "top"}] $late $early]
        puts [format "flat timing: %s: %-32s setup %7.1f ps, hold %6.1f ps, worst setup from %s" \
            $tag "$direction $inst" $late $early $start]
    }
}
close $report

# Keep the worst paths for the record
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $env(REPORT).setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $env(REPORT).hold.rpt

foreach result $results {
    lassign $result what check slack
    if {$slack < 0} {
        puts [format "flat timing: %s: FAIL %s %s slack %.1f ps" $tag $what $check $slack]
        incr faults
    }
}
if {$faults} {
    puts "flat timing: $tag: FAIL"
    exit 1
}
puts "flat timing: $tag: PASS"
