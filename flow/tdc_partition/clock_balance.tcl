# Partition clock leaf balance

# Size leaf buffers toward the mean arrival at SS: one size up where a leaf's
# last flop is more than band ps late, one down where its first is as early.
# The SRAMs' clock pins are left out: a later SRAM clock eats the 50 ps of
# hold that their inputs need. Resized cells are freed for legalization and
# locked again after it.
proc balance_clock_leaves {sizes band rounds} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set moved {}
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -global_routing
        set arrivals {}
        set leaves {}
        foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
            if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
            set arrival [get_property $pin arrival_max_rise]
            lappend arrivals $arrival
            dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $arrival
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set resized 0
        dict for {name times} $leaves {
            set net [$block findNet $name]
            if {$net eq "NULL"} continue
            set driver ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} { set driver [$term getInst] }
            }
            if {$driver eq ""} continue
            set index [lsearch -exact $sizes [[$driver getMaster] getName]]
            if {$index < 0} continue
            if {[tcl::mathfunc::max {*}$times] > $mean + $band && $index < [llength $sizes] - 1} {
                set size [expr {$index + 1}]
            } elseif {[tcl::mathfunc::min {*}$times] < $mean - $band && $index > 0} {
                set size [expr {$index - 1}]
            } else {
                continue
            }
            $driver swapMaster [$db findMaster [lindex $sizes $size]]
            $driver setPlacementStatus PLACED
            lappend moved $driver
            incr resized
        }
        puts [format "clock: round %d, mean arrival %.1f ps, %d leaf buffers resized" $round $mean $resized]
        if {!$resized} break
    }
    detailed_placement
    foreach inst [lsort -unique $moved] { $inst setPlacementStatus FIRM }
}
