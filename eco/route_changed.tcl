# Routing of an ECO's changed nets

source flow/lib/kit.tcl

proc elapsed {} {
    return [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Read the layout from its DEF, clearing an earlier result
set started [clock milliseconds]
set patched_def $env(PATCHED_DEF)
set routed_def $env(ROUTED_DEF)
file delete -force $routed_def
read_kit_lefs $env(KIT_DIR)
read_lef $env(BLOCK_LEF)
read_def $patched_def
set block [ord::get_db_block]

# Read the list of changed nets
set changed {}
set channel [open $env(CHANGED_NETS)]
foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} continue
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} { error "eco: no net $name in $patched_def" }
    if {[$net isSpecial]} { error "eco: $name is a special net and cannot be routed here" }
    dict set changed [$net getName] $net
}
close $channel
if {![dict size $changed]} { error "eco: $env(CHANGED_NETS) lists no net" }
puts "eco: [dict size $changed] changed nets listed"

# Drop what is left of the changed nets' old wiring
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
        puts "eco: [$net getName] still had wiring in $patched_def, removed"
        odb::dbWire_destroy [$net getWire]
    }
}

# Turn a net's wiring into special wiring of the same shapes. The router
# neither routes nor moves special nets, and keeps other wires clear of them,
# whereas ordinary wires that it finds may be moved to make way.
proc hold_net {net} {
    set wire [$net getWire]
    $net setSpecial
    if {$wire eq "NULL"} { return 0 }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set count 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

# Hold every other net as it is
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    incr held_shapes [hold_net $net]
    incr held_nets
}
puts "eco: held $held_nets nets with $held_shapes shapes ([elapsed] s)"

# Route the changed nets alone
set min_layer M2
set max_layer $env(MAX_LAYER)
set report $env(ROUTE_REPORT)
set drc_report [file rootname $report]_drc.rpt
set_routing_layers -signal $min_layer-$max_layer
global_route -critical_nets_percentage 0 -verbose
puts "eco: global route done ([elapsed] s)"
detailed_route -output_drc $drc_report -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
puts "eco: detailed route done ([elapsed] s)"

# Count the markers left and the changed nets without wiring. A net of
# fewer than two pins needs none.
set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $channel
}
set unrouted {}
set lines {}
foreach {name net} $changed {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set length [format %.3f [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}]]
    } elseif {$pins < 2} {
        set length "no wire needed"
    } else {
        set length unrouted
        lappend unrouted $name
    }
    lappend lines [format "%-40s %5d %14s" $name $pins $length]
}

# Write the report
set channel [open $report w]
puts $channel "patched layout: $patched_def"
puts $channel "routed layout:  $routed_def"
puts $channel "layers:         $min_layer to $max_layer"
puts $channel "held nets:      $held_nets ($held_shapes shapes)"
puts $channel "changed nets:   [dict size $changed], [llength $unrouted] unrouted"
puts $channel "DRC markers:    $markers"
puts $channel "route time:     [elapsed] s"
puts $channel ""
puts $channel [format "%-40s %5s %14s" net pins "length um"]
puts $channel [join $lines \n]
close $channel
puts "eco: [dict size $changed] changed nets, [llength $unrouted] unrouted, $markers DRC markers ([elapsed] s)"

# Write the held layout for inspection, and stop here unless the route is clean
set held_def [file rootname $routed_def]_held.def
write_def $held_def
if {$markers || [llength $unrouted]} {
    error "eco: routing of the changed nets is not clean, see $report"
}

# Splice the new wiring into the patched DEF
exec python3 eco/splice_def.py $patched_def $held_def $env(CHANGED_NETS) $routed_def >@ stdout 2>@ stderr
puts "eco: wrote $routed_def ([elapsed] s)"
