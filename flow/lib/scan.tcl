# Scan insertion

# Replace each flop that has a scan twin by that twin, keeping its name and
# nets, with the scan enable on SE. The scan input stays open until the
# chains are stitched.
proc swap_scan_flops {twins scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $twins $master]} continue
        set name [$inst getName]
        set nets {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL"} { dict set nets [[$term getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
        dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
        [$twin findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: swapped $swapped flops"
    return $swapped
}

# Stitch the scan flops into chains by location. The core is cut into
# horizontal bands of equal flop count, one a chain; each chain runs east
# along the lower half of its band and back west along the upper half, so
# that it starts and ends near the ports on the west edge. A chain ends on the
# port's own net, which is moved to the last flop's output.
proc stitch_scan_chains {count scan_in scan_out} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL" || [[$inst findITerm SI] getNet] ne "NULL"} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
    set total [llength $flops]
    if {$total < $count} { error "scan: $total flops for $count chains" }

    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set band [lrange $flops $first $last]
        set half [expr {[llength $band] / 2}]
        set order [concat \
            [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
            [lsort -integer -decreasing -index 1 [lrange $band $half end]]]

        set previous [[$block findBTerm "$scan_in\[$chain\]"] getNet]
        foreach flop $order {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
            }
            set previous [$output getNet]
        }

        # Move the tied output port onto the last flop
        set port [$block findBTerm "$scan_out\[$chain\]"]
        set tied [$port getNet]
        $port disconnect
        if {$tied ne "NULL"} {
            foreach term [$tied getITerms] {
                set driver [$term getInst]
                if {[$term isOutputSignal] && [llength [$tied getITerms]] == 1} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
                odb::dbNet_destroy $tied
            }
        }
        $port connect $previous
        puts "scan: chain $chain has [llength $order] flops"
    }
}

# The scan flop whose SI is on a net, directly or behind buffers and
# inverters that the repair put there, or "" at the chain's end. The cells
# passed are added to the list named by passed.
proc scan_successor {net passed} {
    upvar $passed buffers
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[[$term getMTerm] getName] eq "SI"} { return $inst }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend buffers $inst
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue $out }
            }
        }
    }
    return ""
}

# The end of a chain whose last flop reaches port along the inputs of path:
# the first input past which every cell drives only the next one and the
# port, or the port itself
proc scan_ending {port path} {
    set ending [list bterm $port]
    foreach term [lreverse $path] {
        set net [[[$term getInst] findITerm Y] getNet]
        set loads [expr {[llength [$net getBTerms]] + [llength [lmap load [$net getITerms] {
            if {[$load isInputSignal]} { set load } else { continue }
        }]]}]
        if {$loads != 1} break
        set ending [list iterm $term]
    }
    return $ending
}

# Order each chain's flops anew once the clock tree stands, so that flops on
# one leaf net of the tree follow each other. A shift between them then
# shares every clock cell but the last wire, and needs no hold cell. Leaf
# nets keep the order in which the chain first reaches them, and the flops
# of each their order along the chain; the chain keeps its flops and ports.
proc reorder_scan_chains {count scan_in scan_out} {
    set block [ord::get_db_block]
    set buffers {}
    set moved 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set head [[$block findBTerm "$scan_in\[$chain\]"] getNet]
        set flops {}
        set net $head
        while {[set flop [scan_successor $net buffers]] ne ""} {
            lappend flops $flop
            set net [[$flop findITerm QN] getNet]
            if {[llength $flops] > 100000} { error "scan: chain $chain does not end" }
        }
        if {![llength $flops]} { error "scan: chain $chain has no flops" }
        set first_net [[[lindex $flops 0] findITerm SI] getNet]
        set tail_net [[[lindex $flops end] findITerm QN] getNet]

        # The end of the chain on the last flop's output: the scan_out port
        # itself, or the input of the buffers that lead to it. Where a cell
        # on that path also drives other logic, the chain ends past it, so
        # that the new last flop never takes that logic's input.
        set port [$block findBTerm "$scan_out\[$chain\]"]
        set ending ""
        if {[$port getNet] eq $tail_net} {
            set ending [list bterm $port]
        } else {
            foreach term [$tail_net getITerms] {
                if {![$term isInputSignal] || ![regexp {^(BUF|INV|HB)} [[[$term getInst] getMaster] getName]]} continue
                set first [[$term getInst] findITerm Y]
                set reach [list $first]
                set path [dict create $first [list $term]]
                while {[llength $reach] && $ending eq ""} {
                    set out [lindex $reach 0]
                    set reach [lrange $reach 1 end]
                    set net [$out getNet]
                    if {$net eq "NULL"} continue
                    if {[$port getNet] eq $net} { set ending [scan_ending $port [dict get $path $out]]; break }
                    foreach next [$net getITerms] {
                        if {[$next isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$next getInst] getMaster] getName]]} {
                            set next_out [[$next getInst] findITerm Y]
                            dict set path $next_out [concat [dict get $path $out] [list $next]]
                            lappend reach $next_out
                        }
                    }
                }
                if {$ending ne ""} break
            }
        }
        if {$ending eq ""} { error "scan: chain $chain does not reach [$port getName]" }

        # Group by leaf net in order of first reach
        set groups {}
        foreach flop $flops {
            dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
        }

        # End the chain on a spare flop where it has one: its data input is
        # tied, so scan_out is known from the first clock edge in the
        # functional mode, where the last data flop can hold an unknown
        # value read from an SRAM. Its leaf net's group goes last.
        foreach flop $flops {
            if {![string match spare_*_flop [$flop getName]]} continue
            set leaf [[[$flop findITerm CLK] getNet] getName]
            set group [lsearch -all -inline -not -exact [dict get $groups $leaf] $flop]
            dict unset groups $leaf
            dict set groups $leaf [concat $group [list $flop]]
            break
        }
        set order [concat {*}[dict values $groups]]
        if {$order eq $flops} continue

        # Wire the new order
        set previous $first_net
        foreach flop $order {
            set si [$flop findITerm SI]
            if {[$si getNet] ne $previous} {
                $si disconnect
                $si connect $previous
                incr moved
            }
            set previous [[$flop findITerm QN] getNet]
        }
        lassign $ending kind object
        if {$previous ne $tail_net} {
            $object disconnect
            $object connect $previous
        }
        puts "scan: chain $chain reaches [dict size $groups] leaf nets with [llength $order] flops"
    }

    # Buffers and inverters that fed only scan inputs now drive nothing. A
    # chain may so lose an inversion; the scan checks trace each chain's
    # polarity from the netlist.
    set removed 0
    foreach inst [lsort -unique $buffers] {
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} { odb::dbNet_destroy $out }
            incr removed
        }
    }
    puts "scan: $moved scan inputs moved, $removed idle buffers removed"
}
