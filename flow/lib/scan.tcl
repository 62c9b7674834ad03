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
