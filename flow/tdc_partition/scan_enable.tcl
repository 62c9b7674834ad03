# Scan enable tree

# Cut a list of {object x y} into groups of at most limit items, halving
# each group at its median across its longer side
proc split_by_location {items limit} {
    if {[llength $items] <= $limit} { return [list $items] }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat \
        [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_by_location [lrange $sorted $half end] $limit]]
}

# Drive each group of input pins from a new buffer at its centre, and return
# the buffers' inputs as {iterm x y}
proc drive_groups {groups master prefix} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    set inputs {}
    set index 0
    foreach group $groups {
        set buffer [odb::dbInst_create $block $cell ${prefix}_buffer_$index]
        set net [odb::dbNet_create $block ${prefix}_$index]
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        foreach item $group {
            lassign $item pin pin_x pin_y
            $pin disconnect
            $pin connect $net
            incr x [expr {$pin_x / [llength $group]}]
            incr y [expr {$pin_y / [llength $group]}]
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend inputs [list [$buffer findITerm A] $x $y]
        incr index
    }
    return $inputs
}

# Input pins behind a net, through buffers and inverters, as {iterm x y}.
# The cells passed are added to the list named by passed. A pin behind an
# odd number of inverters is an error.
proc loads_behind {net passed {inverted 0}} {
    upvar $passed cells
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINVDC)x} $master -> kind] && ![$inst isDoNotTouch]} {
            lappend cells $inst
            set flip [expr {$kind eq "BUF" ? $inverted : !$inverted}]
            lappend loads {*}[uplevel 1 [list loads_behind [[$inst findITerm Y] getNet] $passed $flip]]
        } elseif {$inverted} {
            error "[$inst getName] takes an inverted copy of the net"
        } else {
            lassign [$inst getLocation] x y
            lappend loads [list $term $x $y]
        }
    }
    return $loads
}

# Remove the cells of a list whose outputs drive nothing, until none is left
proc remove_idle_buffers {cells} {
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        set kept {}
        foreach inst $cells {
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                if {$net ne "NULL"} { odb::dbNet_destroy $net }
                incr removed
                set changed 1
            } else {
                lappend kept $inst
            }
        }
        set cells $kept
    }
    puts "place: removed $removed idle buffers"
}
