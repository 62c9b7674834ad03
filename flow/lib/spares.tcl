# Spare cells

# Centres of the slices of the instances whose names begin with one of
# prefixes, cut into count slices of equal size along the longer side of
# their box, as a list of {x y} in database units
proc spare_sites {prefixes count} {
    set block [ord::get_db_block]
    set points {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach prefix $prefixes {
            if {[string equal -length [string length $prefix] $prefix $name]} {
                lappend points [$inst getLocation]
                break
            }
        }
    }
    if {[llength $points] < $count} { error "spares: [llength $points] cells begin with $prefixes" }

    # Cut along the longer side
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set points [lsort -integer -index $axis $points]

    set sites {}
    set total [llength $points]
    for {set slice 0} {$slice < $count} {incr slice} {
        set part [lrange $points [expr {$slice * $total / $count}] [expr {($slice + 1) * $total / $count - 1}]]
        set x 0
        set y 0
        foreach point $part {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        lappend sites [list [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]]
    }
    return $sites
}

# Place one group of spare cells at site: each gate of the mix with every
# input on the group's tie cell and its output open, and one scan flop
# clocked from clock_net, its data tied and its scan enable on enable_net.
# The cells stand side by side from the site and are left for legalization.
proc add_spare_group {name site gates flop tie clock_net enable_net} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    lassign $site x y
    set cells {}

    # Tie cell
    set tie_inst [odb::dbInst_create $block [$db findMaster $tie] ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_tie_lo]
    foreach term [$tie_inst getITerms] {
        if {[$term isOutputSignal]} { $term connect $tie_net }
    }
    lappend cells $tie_inst

    # Gates, inputs tied and outputs open
    set index 0
    foreach master $gates {
        set kind [string tolower [lindex [split $master _] 0]]
        set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_$index]
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} { $term connect $tie_net }
        }
        lappend cells $inst
        incr index
    }

    # Scan flop, stitched into a chain with the others
    set inst [odb::dbInst_create $block [$db findMaster $flop] ${name}_flop]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm D] connect $tie_net
    [$inst findITerm SE] connect $enable_net
    lappend cells $inst

    # Stand the cells side by side from the site
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
    }
    return $cells
}

# Add every group of plan, a list of {tag prefixes groups clock_port}, with
# the gates, flop and tie cell given. Gates and tie cells are don't-touch;
# the flops are not, so that the tree builder clocks them. Returns the
# spare cells.
proc add_spares {plan gates flop tie scan_enable} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set spares {}
    foreach entry $plan {
        lassign $entry tag prefixes groups clock_port
        set clock_net [[$block findBTerm $clock_port] getNet]
        set number 0
        foreach site [spare_sites $prefixes $groups] {
            lappend spares {*}[add_spare_group spare_${tag}_$number $site $gates $flop $tie $clock_net $enable_net]
            incr number
        }
        puts "spares: $groups groups for $tag on $clock_port"
    }
    foreach inst $spares {
        if {[[$inst getMaster] getName] ne $flop} { $inst setDoNotTouch 1 }
    }
    foreach net [$block getNets] {
        if {[string match spare_*_tie_lo [$net getName]]} { $net setDoNotTouch 1 }
    }
    global_connect
    puts "spares: [llength $spares] cells"
    return $spares
}
