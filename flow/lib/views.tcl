# Timing views

# Write a Verilog wrapper with the ports of a level's netlist around one
# instance of the level's model, and lines of its own before endmodule
proc write_model_wrapper {netlist wrapper level {lines {}}} {
    set channel [open $netlist]
    set declarations [regexp -all -inline -line {^\s*(?:input|output)\s[^;]*;} [read $channel]]
    close $channel
    set ports [lmap line $declarations { string trimright [lindex $line end] ";" }]
    set channel [open $wrapper w]
    puts $channel "module ${level}_pins ([join $ports {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "$level u_block ([join [lmap port $ports { format .%s(%s) $port $port }] {, }]);"
    foreach line $lines { puts $channel $line }
    puts $channel "endmodule"
    close $channel
}

# Keep the max-delay bounds that leave out the clock latency, as the
# constraints set them. The model writer times those paths as ordinary
# checks, so its setup arcs there subtract the capture clock's latency.
proc record_latency_bounds {} {
    set ::latency_bounds {}
    rename ::set_max_delay ::view_set_max_delay
    proc ::set_max_delay {args} {
        if {"-ignore_clock_latency" in $args && "-through" ni $args} {
            set ports {}
            set launch {}
            set capture {}
            for {set index 0} {$index < [llength $args] - 1} {incr index} {
                set flag [lindex $args $index]
                if {$flag ni {-from -rise_from -fall_from -to -rise_to -fall_to -comment}} continue
                incr index
                if {$flag eq "-comment"} continue
                foreach object [lindex $args $index] {
                    switch -glob [sta::object_type $object]/$flag {
                        Port/*from { lappend ports [get_full_name $object] }
                        Clock/*from { lappend launch [get_name $object] }
                        Clock/*to { lappend capture [get_name $object] }
                    }
                }
            }
            lappend ::latency_bounds [list $ports $launch $capture]
        }
        uplevel 1 [list ::view_set_max_delay {*}$args]
    }
}

# Write, for each input and clock whose setup paths fall under such a bound,
# the capture clock's early latency at the register of the worst path
proc write_latency_bounds {file} {
    set channel [open $file w]
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
    }
    foreach input [all_inputs] {
        set name [get_full_name $input]
        if {$name in $sources} continue
        foreach clock [all_clocks] {
            set paths [find_timing_paths -from $input -to $clock -path_delay max]
            if {![llength $paths]} continue
            set path [lindex $paths 0]
            set launch [get_property $path startpoint_clock]
            set launch [expr {$launch eq "" ? "" : [get_name $launch]}]
            foreach bound $::latency_bounds {
                lassign $bound ports clocks captures
                if {($name in $ports || $launch in $clocks) && ($captures eq "" || [get_name $clock] in $captures)} {
                    set latency [get_property [get_property $path endpoint_clock_pin] arrival_min_rise]
                    puts $channel [format "%s\t%s\t%.3f" $name [get_name $clock] $latency]
                    puts [format "views: %s to %s is bounded without the clock latency of %.1f ps" \
                        $name [get_name $clock] $latency]
                    break
                }
            }
        }
    }
    close $channel
}
