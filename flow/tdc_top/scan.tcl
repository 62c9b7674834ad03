# Top scan chains

# Chain order of the partitions, south to north in the west column and back
# south in the east column, as the RTL connects them. The top's own flops
# all follow the last partition, so that every partition's scan pins keep the
# nets of the RTL and the equivalence proofs compare them as they are.
set scan_partitions {u_partition_w3 u_partition_w2 u_partition_w1 u_partition_w0
                     u_partition_e0 u_partition_e1 u_partition_e2 u_partition_e3}

# Centre of an instance pin or a port
proc term_centre {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Name of the port that clocks a flop, before the tree is built
proc flop_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return "" }
    foreach term [$net getBTerms] { return [$term getName] }
    return ""
}

# Order flops by nearest neighbour from a start point. A synchronizer's
# first stage is followed at once by its second, so that it feeds the next
# flop of its chain and nothing else, and no chain ends on it.
proc order_from {start flops partners} {
    lassign $start x y
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance inf
        set index 0
        foreach flop $flops {
            lassign $flop inst fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} { set best $index; set best_distance $distance }
            incr index
        }
        lassign [lindex $flops $best] inst x y
        set flops [lreplace $flops $best $best]
        lappend order $inst
        if {[dict exists $partners [$inst getName]]} { lappend order [dict get $partners [$inst getName]] }
    }
    return $order
}

# Order flops by nearest neighbour back from an end point, so that the last
# flop stands nearest that end. A synchronizer's second stage still follows
# its first.
proc order_towards {end flops partners} {
    set seconds [dict values $partners]
    set backward {}
    foreach inst [order_from $end $flops {}] {
        if {$inst ni $seconds} { set backward [linsert $backward 0 $inst] }
    }
    set order {}
    foreach inst $backward {
        lappend order $inst
        if {[dict exists $partners [$inst getName]]} { lappend order [dict get $partners [$inst getName]] }
    }
    return $order
}

# The APB handshake's held data takes no reset, so a chain that ended on it
# would leave its scan_out unknown after reset. Move the flop nearest the end
# that has a reset, and is no synchronizer stage, to the end instead.
proc takes_no_reset {inst} {
    foreach pattern {u_apb_interface.held_* u_apb_interface.response_*} {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

proc end_on_reset {order partners} {
    if {![llength $order] || ![takes_no_reset [lindex $order end]]} { return $order }
    set stages [dict keys $partners]
    foreach other [dict values $partners] { lappend stages [$other getName] }
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $order $index]
        if {![takes_no_reset $inst] && [$inst getName] ni $stages} {
            return [concat [lreplace $order $index $index] [list $inst]]
        }
    }
    error "scan: no flop with a reset to end a chain of [llength $order]"
}

# Thread a list of flops from a driving net to a sink pin or port
proc thread_flops {net flops sink} {
    global block
    if {![llength $flops]} return
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set net [$output getNet]
    }
    set old [$sink getNet]
    if {$old ne "NULL"} { $sink disconnect }

    # Rename the net that the port leaves, which still carries its name and
    # would read as a second driver of the port in the netlist
    if {[string match *dbBTerm* $sink] && $old ne "NULL" && [$old getName] eq [$sink getName]} {
        $old rename "[$sink getName]_hop"
    }
    $sink connect $net
}

# Take a port off its tie cell, which is removed once it drives nothing
proc free_tied_port {port} {
    set net [$port getNet]
    $port disconnect
    if {$net eq "NULL"} return
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [lindex [$net getITerms] 0]
        if {[$driver isOutputSignal]} { odb::dbInst_destroy [$driver getInst] }
    }
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}

# Stitch chains 0 to 7 through the partitions and the top's clk flops, and
# chain 8 through the apb_pclk flops
proc stitch_top_chains {} {
    global block scan_partitions scan_end_near_port
    set flops {}
    set partners {}
    foreach inst [$block getInsts] {
        set si [$inst findITerm SI]
        if {$si eq "NULL" || [$si getNet] ne "NULL" || [[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[regexp {^(.*)\.metastable\$} $name -> synchronizer]} {
            foreach other [$block getInsts] {
                if {[string match "$synchronizer.q\$*" [$other getName]]} { dict set partners $name $other }
            }
        }
        lappend flops $inst
    }
    set second {}
    dict for {first other} $partners { lappend second [$other getName] }

    # Sort the flops by clock and hop
    set hops [dict create]
    set apb {}
    foreach inst $flops {
        if {[$inst getName] in $second} continue
        lassign [$inst getLocation] x y
        set clock [flop_clock $inst]
        if {$clock eq "apb_pclk"} {
            lappend apb [list $inst $x $y]
        } elseif {$clock eq "clk"} {
            dict lappend hops 8 [list $inst $x $y]
        } else {
            error "scan: flop [$inst getName] is clocked by '$clock'"
        }
    }

    # Ends of each hop for chain c: a port or a partition pin
    set chains 8
    for {set chain 0} {$chain < $chains} {incr chain} {
        set stops [list [$block findBTerm "scan_in\[$chain\]"]]
        foreach name $scan_partitions {
            set inst [$block findInst $name]
            lappend stops [$inst findITerm "scan_in\[$chain\]"] [$inst findITerm "scan_out\[$chain\]"]
        }
        lappend stops [$block findBTerm "scan_out\[$chain\]"]
        dict set ends $chain $stops
    }

    # Cut each hop's flops into one lane a chain, across the hop, and thread them
    set counts [lrepeat $chains 0]
    for {set hop 0} {$hop <= 8} {incr hop} {
        if {![dict exists $hops $hop]} continue
        set group [dict get $hops $hop]
        lassign [term_centre [lindex [dict get $ends 0] [expr {2 * $hop}]]] x0 y0
        lassign [term_centre [lindex [dict get $ends 0] [expr {2 * $hop + 1}]]] x1 y1
        set across [expr {abs($x1 - $x0) > abs($y1 - $y0) ? 2 : 1}]
        set group [lsort -integer -index $across $group]
        set starts {}
        for {set chain 0} {$chain < $chains} {incr chain} {
            lappend starts [list $chain {*}[term_centre [lindex [dict get $ends $chain] [expr {2 * $hop}]]]]
        }
        set total [llength $group]
        set lane 0
        foreach start [lsort -integer -index $across $starts] {
            set chain [lindex $start 0]
            set lane_flops [lrange $group [expr {$lane * $total / $chains}] [expr {($lane + 1) * $total / $chains - 1}]]
            set stops [dict get $ends $chain]
            set from [lindex $stops [expr {2 * $hop}]]
            # A product that sets scan_end_near_port ends the chains of the
            # top's own flops nearest their scan_out ports, so that the long
            # wire lies between two flops and not on the port's budget
            if {$hop == 8 && [info exists scan_end_near_port] && $scan_end_near_port} {
                set order [order_towards [term_centre [lindex $stops [expr {2 * $hop + 1}]]] $lane_flops $partners]
            } else {
                set order [order_from [lrange $start 1 2] $lane_flops $partners]
            }
            set order [end_on_reset $order $partners]
            thread_flops [$from getNet] $order [lindex $stops [expr {2 * $hop + 1}]]
            lset counts $chain [expr {[lindex $counts $chain] + [llength $order]}]
            incr lane
        }
        puts "scan: hop $hop has [llength $group] top flops"
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
        puts "scan: chain $chain has [lindex $counts $chain] top flops and 8 partition chains"
    }

    # Chain 8 from its input port, which drives nothing yet
    set port [$block findBTerm "scan_in\[8\]"]
    if {[$port getNet] eq "NULL"} { $port connect [odb::dbNet_create $block scan_in_8] }
    set order [end_on_reset [order_from [term_centre $port] $apb $partners] $partners]
    set out [$block findBTerm "scan_out\[8\]"]
    free_tied_port $out
    thread_flops [$port getNet] $order $out
    puts "scan: chain 8 has [llength $order] apb_pclk flops"
}
