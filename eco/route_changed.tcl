# Routing of an ECO's changed nets

source flow/lib/kit.tcl
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

proc elapsed {} {
    return [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Read the layout from its DEF, clearing an earlier result
set started [clock milliseconds]
set patched_def $env(PATCHED_DEF)
set routed_def $env(ROUTED_DEF)
file delete -force $routed_def
read_kit_lefs $env(KIT_DIR)
if {[info exists env(BLOCK_LEF)] && $env(BLOCK_LEF) ne ""} { read_lef $env(BLOCK_LEF) }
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

# Keep new wires as far from a held net's shapes as its non-default rule
# asks. Special wiring carries no such rule, so the router would keep only
# the layer's own spacing from the clock nets: an obstruction over each
# shape, grown by the rule's extra spacing, stands in for it.
proc keep_rule_spacing {net first last} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} { return 0 }
    set block [$net getBlock]
    set boxes {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} continue
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                    [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
        } else {
            lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    set count 0
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set level [$layer getRoutingLevel]
        if {$level < $first || $level > $last} continue
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} continue
        set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
        if {$extra <= 0} continue
        odb::dbObstruction_create $block $layer [expr {$x0 - $extra}] [expr {$y0 - $extra}] \
            [expr {$x1 + $extra}] [expr {$y1 + $extra}]
        incr count
    }
    return $count
}

# Hold every other net as it is
set tech [ord::get_db_tech]
set first_level [[$tech findLayer M1] getRoutingLevel]
set last_level [[$tech findLayer $env(MAX_LAYER)] getRoutingLevel]
set held_nets 0
set held_shapes 0
set kept_clear 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    incr kept_clear [keep_rule_spacing $net $first_level $last_level]
    incr held_shapes [hold_net $net]
    incr held_nets
}
puts "eco: held $held_nets nets with $held_shapes shapes, $kept_clear shapes kept clear by their rule ([elapsed] s)"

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

# Count the markers left on the changed nets, and the changed nets without
# wiring. The report also lists held shapes against the obstructions that
# keep their rule's spacing, which are gone once the wiring is spliced, so
# only markers that name a changed net count. A net of fewer than two pins
# needs no wiring.
set markers 0
set other_markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach line [split [read $channel] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        set on_changed 0
        foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
            if {[dict exists $changed [string map {\\ {}} $name]]} { set on_changed 1 }
        }
        if {$on_changed} { incr markers } else { incr other_markers }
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

# Check that every changed net joins all its pins by metal. Only the changed
# nets are ordinary nets in this session, so the check sees them alone.
if {![llength [info commands wiring_faults]]} { error "eco: the layout tool has no wiring check" }
set opens [wiring_faults]

# Check that no new wire comes closer to a clock net than the clock's rule
# allows, since the obstructions that stood in for that spacing may have
# been reached through a via or a pin
source eco/rule_spacing.tcl
set rule_report [file rootname $report]_rule_spacing.rpt
set too_close [rule_spacing_faults $block $changed $rule_report]

# Write the report
set channel [open $report w]
puts $channel "patched layout: $patched_def"
puts $channel "routed layout:  $routed_def"
puts $channel "layers:         $min_layer to $max_layer"
puts $channel "held nets:      $held_nets ($held_shapes shapes)"
puts $channel "changed nets:   [dict size $changed], [llength $unrouted] unrouted"
puts $channel "DRC markers:    $markers on changed nets ($other_markers others, against held shapes)"
puts $channel "wiring faults:  $opens"
puts $channel "rule spacing:   $too_close wires closer to a clock net than its rule"
puts $channel "route time:     [elapsed] s"
puts $channel ""
puts $channel [format "%-40s %5s %14s" net pins "length um"]
puts $channel [join $lines \n]
close $channel
puts "eco: [dict size $changed] changed nets, [llength $unrouted] unrouted, $markers DRC markers,\
    $opens wiring faults, $too_close rule spacing faults ([elapsed] s)"

# Write the held layout for inspection, and stop here unless the route is clean
set held_def [file rootname $routed_def]_held.def
write_def $held_def
if {$markers || [llength $unrouted] || $opens || $too_close} {
    error "eco: routing of the changed nets is not clean, see $report"
}

# Splice the new wiring into the patched DEF
exec python3 eco/splice_def.py $patched_def $held_def $env(CHANGED_NETS) $routed_def >@ stdout 2>@ stderr
puts "eco: wrote $routed_def ([elapsed] s)"
