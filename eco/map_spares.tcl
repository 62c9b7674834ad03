# Logic change on spare cells

set build $::env(BUILD_DIR)
source $::env(LOGIC)
read_db $::env(BASE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# Flops by their RTL register name, which is the instance name up to the
# synthesis suffix after '$'
set registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm QN] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set name [lindex [split [string map {\\ ""} [$inst getName]] \$] 0]
    dict lappend registers $name $inst
}

# The pin of a register, as REGISTER/PIN
proc register_pin {reference} {
    global registers
    set split [string last / $reference]
    set name [string range $reference 0 [expr {$split - 1}]]
    set pin [string range $reference [expr {$split + 1}] end]
    if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
        error "eco: no single register $name"
    }
    set term [[dict get $registers $name] findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "eco: $reference has no net" }
    return $term
}

# Resolve the old nets first, before any input moves: a register input's
# old net, or the net on an input of the gate that drives a net, as
# in:NET/PIN
set old_nets {}
foreach gate $patch_gates {
    foreach {pin reference} [lindex $gate 2] {
        if {[string match old:* $reference]} {
            dict set old_nets $reference [[register_pin [string range $reference 4 end]] getNet]
        }
        if {[regexp {^in:(.+)/([^/]+)$} $reference -> driven input]} {
            set net [$block findNet $driven]
            if {$net eq "NULL"} { error "eco: no net $driven" }
            set found ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} { set found [[[$term getInst] findITerm $input] getNet] }
            }
            if {$found eq "" || $found eq "NULL"} { error "eco: nothing on $reference" }
            dict set old_nets $reference $found
        }
    }
}

# Free spares: spare gates whose inputs all still sit on their tie net
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie $name] || [string match *_flop $name]} continue
    set tied 1
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && ![string match spare_*_tie_lo [[$term getNet] getName]]} { set tied 0 }
    }
    if {$tied} { dict lappend free [[$inst getMaster] getName] $inst }
}

# Net of a reference, created for a patch net
proc reference_net {reference} {
    global block old_nets
    if {[string match net:* $reference]} {
        set net [$block findNet [string range $reference 4 end]]
        if {$net eq "NULL"} { error "eco: no net $reference" }
        return $net
    }
    if {[string match eco* $reference]} {
        set net [$block findNet $reference]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $reference] }
        return $net
    }
    if {[string match old:* $reference] || [string match in:* $reference]} { return [dict get $old_nets $reference] }
    return [[register_pin $reference] getNet]
}

# Place of a reference's register, or nothing for a patch net
proc reference_place {reference} {
    global placed old_nets
    if {[string match eco* $reference]} {
        if {[dict exists $placed $reference]} { return [list [dict get $placed $reference]] }
        if {[[ord::get_db_block] findNet $reference] eq "NULL"} { return {} }
        set reference net:$reference
    }
    if {[string match net:* $reference]} {
        set places {}
        foreach term [[reference_net $reference] getITerms] {
            if {[$term isOutputSignal]} { lappend places [[$term getInst] getLocation] }
        }
        return $places
    }
    if {[string match in:* $reference]} {
        set places {}
        foreach term [[dict get $old_nets $reference] getITerms] {
            if {[$term isOutputSignal]} { lappend places [[$term getInst] getLocation] }
        }
        return $places
    }
    set reference [string map {old: ""} $reference]
    set inst [[register_pin $reference] getInst]
    return [list [$inst getLocation]]
}

# Take for each gate the free spare of its cell nearest to what it connects
set changed {}
set placed {}
set lines {}
foreach gate $patch_gates {
    lassign $gate cell output pins pool
    if {$pool eq ""} { set pool * }
    set master ${cell}_ASAP7_75t_L
    set points {}
    foreach {pin reference} $pins { lappend points {*}[reference_place $reference] }
    if {![llength $points]} { error "eco: nothing places the gate of $output" }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]

    if {![dict exists $free $master] || ![llength [dict get $free $master]]} { error "eco: no free $master for $output" }
    set best ""
    set best_distance inf
    foreach inst [dict get $free $master] {
        if {![string match $pool [$inst getName]]} continue
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} { set best $inst; set best_distance $distance }
    }
    if {$best eq ""} { error "eco: no free $master in $pool for $output" }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    dict set placed $output [$best getLocation]

    # Wire the spare, which is in use from now on: inputs off the tie net,
    # output on the patch net
    $best setDoNotTouch 0
    foreach term [$best getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            set tie [$term getNet]
            dict set changed [$tie getName] $tie
            $tie setDoNotTouch 0
            $term disconnect
            $tie setDoNotTouch 1
        }
    }
    foreach {pin reference} $pins {
        set net [reference_net $reference]
        [$best findITerm $pin] connect $net
        dict set changed [$net getName] $net
    }
    set net [reference_net $output]
    [$best findITerm Y] connect $net
    dict set changed [$net getName] $net
    lappend lines [format "%-20s %-10s %-36s %6.1f um" $output $cell [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Move the register inputs onto the patch nets
foreach {reference output} $patch_inputs {
    set term [register_pin $reference]
    set old [$term getNet]
    $term disconnect
    $term connect [reference_net $output]
    dict set changed [$old getName] $old
    lappend lines [format "%-20s input of %s" $output $reference]
}

# Return the gates that drove the released nets to the spare pool, inputs
# on their group's tie net and output open, and remove the nets left
# without pins
if {![info exists patch_release]} { set patch_release {} }
foreach name $patch_release {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name to release" }
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || ![string match spare_* [$driver getName]]} { error "eco: $name is not driven by a spare" }
    regexp {^(spare_.*_\d+)_[a-z0-9]+_\d+$} [$driver getName] -> group
    set tie [$block findNet ${group}_tie_lo]
    if {$tie eq "NULL"} { error "eco: no tie net for [$driver getName]" }
    foreach term [$driver getITerms] {
        set old [$term getNet]
        if {$old eq "NULL" || [$old isSpecial]} continue
        $term disconnect
        dict set changed [$old getName] $old
        if {[$term isInputSignal]} {
            $tie setDoNotTouch 0
            $term connect $tie
            $tie setDoNotTouch 1
            dict set changed [$tie getName] $tie
        }
    }
    $driver setDoNotTouch 1
    lappend lines [format "%-20s released %s" $name [$driver getName]]
}
set removed_nets {}
foreach {name net} $changed {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset changed $name
        lappend removed_nets $name
        odb::dbNet_destroy $net
    }
}

# Remove the wires of every net whose pins changed, to be routed again
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set channel [open $::env(CHANGED_NETS) w]
puts $channel [join [lsort [dict keys $changed]] "\n"]
close $channel

# Keep every touched net, the removed ones too, for the wiring comparison
set channel [open [file rootname $::env(CHANGED_NETS)]_touched.txt w]
puts $channel [join [lsort [concat [dict keys $changed] $removed_nets]] "\n"]
close $channel

set channel [open $::env(MAP_REPORT) w]
puts $channel "# [file rootname [file tail $::env(LOGIC)]] on spare cells"
puts $channel "gates: [llength $patch_gates]"
puts $channel "nets to route: [dict size $changed]"
puts $channel "nets removed:  [llength $removed_nets] [join $removed_nets]"
puts $channel [join $lines "\n"]
close $channel
puts "eco: [llength $patch_gates] gates on spares, [dict size $changed] nets to route"

write_def $::env(PATCHED_DEF)
if {[info exists ::env(PATCHED_ODB)]} { write_db $::env(PATCHED_ODB) }

# Write the netlist for a proof against the patched RTL, without the ports
# that the RTL lacks (the top's scan outputs)
if {[info exists ::env(PATCHED_NETLIST)]} {
    if {[info exists ::env(STRIP_PORTS)] && $::env(STRIP_PORTS) ne ""} {
        foreach bit [get_ports $::env(STRIP_PORTS)] { odb::dbBTerm_destroy [$block findBTerm [get_name $bit]] }
    }
    set removed {}
    if {[info exists ::env(REMOVE_CELLS)]} { set removed $::env(REMOVE_CELLS) }
    write_verilog -remove_cells $removed $::env(PATCHED_NETLIST)
}
