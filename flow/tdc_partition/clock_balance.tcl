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
        lassign [leaf_arrivals] arrivals leaves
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

# Balance the routed tree on its extracted wires at SS. A leaf whose last
# sink is more than band ps after the mean gets its driver on SLVT, and once
# that is SLVT the clock gate above it; a leaf whose first sink is as early
# gets its driver one size down. A leaf that spans the band on both sides
# stays. An SLVT cell has the LVT cell's footprint and pins, so only the
# leaves that change size are routed again. A round that widens the spread
# is taken back, and the balance stops there. The SRAMs' clock pins are left
# out, as in the leaf balance before routing. The tree builder and that
# balance work on estimates, whose arrivals differed from the sign-off's by
# up to 35 ps.
proc balance_routed_clock {sizes band rounds} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set best inf
    set kept {}
    set changes {}
    for {set round 0} {$round <= $rounds} {incr round} {
        lassign [leaf_arrivals] arrivals leaves
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        puts [format "clock: routed round %d, mean %.1f ps, spread %.1f ps" $round $mean $spread]
        if {$spread >= $best} {
            foreach {cell master} $changes { $cell swapMaster [$db findMaster $master] }
            puts "clock: routed round [expr {$round - 1}] taken back, [llength [dict keys $changes]] cells"
            break
        }
        set best $spread
        lappend kept {*}$changes
        if {$round == $rounds} break
        set changes {}
        dict for {name times} $leaves {
            set driver [clock_net_driver [$block findNet $name]]
            if {$driver eq "" || [dict exists $changes $driver]} continue
            set master [[$driver getMaster] getName]
            set first [tcl::mathfunc::min {*}$times]
            set last [tcl::mathfunc::max {*}$times]
            if {$last > $mean + $band && $first > $mean - $band} {
                # Speed up the leaf, or the clock gate above it once the leaf is SLVT
                set cell $driver
                if {![string match *_ASAP7_75t_L $master]} {
                    set cell [clock_net_driver [[$driver findITerm A] getNet]]
                    if {$cell eq "" || [dict exists $changes $cell]} continue
                    if {![string match ICG*_ASAP7_75t_L [[$cell getMaster] getName]]} continue
                }
                set name [[$cell getMaster] getName]
                dict set changes $cell $name
                $cell swapMaster [$db findMaster [string map {_ASAP7_75t_L _ASAP7_75t_SL} $name]]
            } elseif {$first < $mean - $band && $last < $mean + $band} {
                set index [lsearch -exact $sizes $master]
                if {$index <= 0} continue
                dict set changes $driver $master
                $driver swapMaster [$db findMaster [lindex $sizes [expr {$index - 1}]]]
            }
        }
        if {![dict size $changes]} break
    }
    set swapped 0
    set resized 0
    foreach cell [lsort -unique [dict keys $kept]] {
        if {[string match *_ASAP7_75t_SL [[$cell getMaster] getName]]} { incr swapped } else { incr resized }
    }
    puts "clock: $swapped clock cells on SLVT and $resized leaf buffers one size down on the routed tree"
}

# Late arrivals at the registers' clock pins, the SRAMs' left out, as a list
# and as a dict by leaf net
proc leaf_arrivals {} {
    set arrivals {}
    set leaves {}
    foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        lappend arrivals $arrival
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $arrival
    }
    list $arrivals $leaves
}

# Driver instance of a clock net, or an empty string
proc clock_net_driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
}
