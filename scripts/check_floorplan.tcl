# Partition floorplan and scan check

foreach name {KIT_DIR PLACED_DEF SYNTH_NETLIST FLOW_SETUP} {
    if {![info exists env($name)]} {
        error "set $name: the kit folder, the placed DEF, the synthesized netlist and the flow settings"
    }
}
set kit $env(KIT_DIR)
set def $env(PLACED_DEF)
set synthesis $env(SYNTH_NETLIST)
set setup $env(FLOW_SETUP)
set faults 0
proc fault {text} {
    global faults
    puts "FAIL $text"
    incr faults
}
proc pass {text} { puts "pass $text" }

# Read the flow settings, then the placed partition
set env(BUILD_DIR) [file dirname $def]
set env(THREADS) 1
source $setup
read_kit_lefs $kit
read_def $def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { expr {$value / $::dbu} }

# Read the outline
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]

# Take the spine band from the settings. The base's ends 21.6 um above the
# south edge. A product that sets a clearance ends its band that far below
# the north edge, and the top's 40 um keep-out must stand 3 um clear of it.
set band_target {4.32 21.6}
if {[info exists spine_band_clearance]} {
    lset spine_band 1 [format %.3f [expr {$height - $spine_band_clearance}]]
    set band_target [list 4.32 [format %.3f [expr {$height - 43.0}]]]
}

# Hold the settings to the targets
foreach {name value target} [list \
    utilization $utilization 0.52 aspect_ratio $aspect_ratio 1.25 max_routing_layer $max_routing_layer M5 \
    pin_layer $pin_layer M4 spine_band $spine_band $band_target scan_chains $scan_chains 8] {
    if {$value ne $target} { fault "setting $name is $value, not $target" } else { pass "setting $name $value" }
}

# Outline 5:4 within 3%, whole rows of 0.27 um high and 0.432 um steps wide
set ratio [expr {$width / $height}]
if {abs($ratio / 1.25 - 1) > 0.03} { fault "outline $width x $height um is $ratio wide to tall, not 5:4" }
if {abs($width / 0.432 - round($width / 0.432)) > 1e-6} { fault "width $width um is off the 0.432 um grid" }
if {abs($height / 0.27 - round($height / 0.27)) > 1e-6} { fault "height $height um is not a whole number of rows" }
pass [format "outline %.3f x %.3f um, %.3f wide to tall" $width $height $ratio]

# Channel between the top's rows: the height and 10.8 um, rounded up to the
# top's 2.16 um row grid, may exceed the height by at most 12 um
set pitch [expr {ceil(($height + 10.8) / 2.16 - 1e-6) * 2.16}]
set channel [expr {$pitch - $height}]
if {$channel > 12.0 + 1e-6} {
    fault [format "height %.3f um leaves a channel of %.3f um between the top's rows, over 12 um" $height $channel]
} else {
    pass [format "channel %.3f um between the top's rows" $channel]
}

# Utilization: the synthesized cells and SRAMs fill 52% of the core, within
# what the 0.432 by 0.27 um grid allows; scan flops, port buffers, taps and
# repair come on top, and the placed partition must stay under 70% to route
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set synthesized 0.0
set netlist [open $synthesis]
foreach line [split [read $netlist] "\n"] {
    if {[regexp {^\s*(\S+_ASAP7_75t_\S+|fakeregfile_32x46)\s} $line -> name]} {
        set master [[ord::get_db] findMaster $name]
        set synthesized [expr {$synthesized + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
close $netlist
set sized [expr {$synthesized / $core_area}]
set grid_share [expr {(0.432 * [um [$core dy]] + 0.27 * [um [$core dx]]) / 2 / $core_area}]
if {[info exists core_outline]} {
    # A grade with the base's outline may grow its logic to 54% of the core,
    # or to the share that its settings give
    if {![info exists outline_share_cap]} { set outline_share_cap 0.54 }
    if {abs($width - 80.352) > 1e-6 || abs($height - 64.26) > 1e-6} {
        fault [format "outline %.3f x %.3f um is not the base's 80.352 x 64.260 um" $width $height]
    }
    if {$sized > $outline_share_cap} {
        fault [format "synthesized cells fill %.1f%% of the core, over %.0f%%" [expr {100 * $sized}] \
                   [expr {100 * $outline_share_cap}]]
    }
    pass [format "grade outline, synthesized share %.1f%% against 52%%, cap %.0f%%" [expr {100 * $sized}] \
              [expr {100 * $outline_share_cap}]]
} elseif {abs($sized - 0.52) > $grid_share} {
    fault [format "synthesized cells fill %.1f%% of the core, not 52%%" [expr {100 * $sized}]]
}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {$used / $core_area}]
if {$placed > 0.70} { fault [format "placed utilization %.1f%% is over 70%%" [expr {100 * $placed}]] }
pass [format "utilization %.1f%% after synthesis, %.1f%% placed, of %.1f um2" \
    [expr {100 * $sized}] [expr {100 * $placed}] $core_area]

# Pins: raw hits on the east edge in channel order, channel 0 at the north;
# the rest on the west edge inside the spine band; all on the pin layer's tracks
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
lassign [$tracks getGridPatternY 0] track_origin track_count track_step
set lowest {}
set highest {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {$layer ne $pin_layer} { fault "pin $name is on $layer, not $pin_layer" }
    if {(round($y * $dbu) - $track_origin) % $track_step} { fault "pin $name is off the $pin_layer tracks" }
    if {[regexp {^hit_(valid|phase|count_a|count_b)\[(\d+)\]$} $name -> bus bit]} {
        set channel [expr {$bus eq "valid" ? $bit : ($bus eq "phase" ? $bit / 16 : $bit / 12)}]
        if {abs($x - $width) > 0.5} { fault "raw hit pin $name is not on the east edge" }
        if {![dict exists $lowest $channel] || $y < [dict get $lowest $channel]} { dict set lowest $channel $y }
        if {![dict exists $highest $channel] || $y > [dict get $highest $channel]} { dict set highest $channel $y }
    } else {
        if {$x > 0.5} { fault "pin $name is not on the west edge" }
        if {$y < [lindex $spine_band 0] || $y > [lindex $spine_band 1]} {
            fault [format "pin %s at %.3f um lies outside the spine band" $name $y]
        }
    }
}
for {set channel 1} {$channel < 8} {incr channel} {
    set above [expr {$channel - 1}]
    if {[dict get $highest $channel] >= [dict get $lowest $above]} {
        fault "raw hits of channel $channel are not below those of channel $above"
    }
}
pass "pins checked"

# SRAMs: back-to-back R0 and MY pairs flush with the north or south edge
# (the north ones within a pin-layer track, since their pins keep to it),
# channels 0 to 3 north, with room in front of every pin edge
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    regexp {g_channel\\?\[(\d+)\\?\]} [$inst getName] -> channel
    dict set srams $channel [list [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {[dict size $srams] != 8} { fault "[dict size $srams] SRAMs, not 8" }
dict for {channel place} $srams {
    lassign $place orient x0 y0 x1 y1
    set edge [expr {$channel < 4 ? "north" : "south"}]
    set flush [expr {$edge eq "north" ? $height - $y1 > -1e-3 && $height - $y1 < $track_step / $dbu - 1e-3 : abs($y0) < 1e-3}]
    if {!$flush} { fault "SRAM of channel $channel is not flush with the $edge edge" }
    if {round($y0 * $dbu) % $track_step} { fault "SRAM of channel $channel stands off the $pin_layer tracks" }
    if {$orient ni {R0 MY}} { fault "SRAM of channel $channel is turned $orient" }
    set partner {}
    dict for {other there} $srams {
        lassign $there other_orient ox0 oy0 ox1 oy1
        if {abs($oy0 - $y0) > 1e-3} continue
        if {$orient eq "R0" && $other_orient eq "MY" && abs($ox0 - $x1) < 1e-3} { set partner $other }
        if {$orient eq "MY" && $other_orient eq "R0" && abs($ox1 - $x0) < 1e-3} { set partner $other }
    }
    if {$partner eq ""} { fault "SRAM of channel $channel has no back-to-back partner" }

    # Free room in front of the pin edge, to the next macro or the die edge
    set front [expr {$orient eq "R0" ? $x0 : $width - $x1}]
    dict for {other there} $srams {
        lassign $there other_orient ox0 oy0 ox1 oy1
        if {$other == $channel || $oy1 <= $y0 || $oy0 >= $y1} continue
        if {$orient eq "R0" && $ox1 <= $x0} { set front [expr {min($front, $x0 - $ox1)}] }
        if {$orient eq "MY" && $ox0 >= $x1} { set front [expr {min($front, $ox0 - $x1)}] }
    }
    if {$front < 8.0} { fault [format "SRAM of channel %s has %.2f um in front of its pins" $channel $front] }
}
pass "SRAMs checked"

# Routing layers: nothing for signals above the top routing layer. Read the
# routed wires of the signal nets from the DEF text, because the database
# gives a wire's shapes only through a decoder.
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set channel [open $def]
set text [read $channel]
close $channel
set nets_start [string first "\nNETS " $text]
set nets_end [string first "\nEND NETS" $text]
if {$nets_start < 0 || $nets_end < 0} {
    fault "no NETS section in $def"
} else {
    set high {}
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (M\d+)} [string range $text $nets_start $nets_end]] {
        if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} { dict set high $layer 1 }
    }
    if {[dict size $high]} {
        fault "signal wires on [dict keys $high], above $max_routing_layer"
    } else {
        pass "no signal above $max_routing_layer"
    }
}

# Scan chains: trace each from its input port through buffers to scan inputs
# and on from each flop's output, until the output port
proc followers {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getId]]} continue
        dict set seen [$current getId] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return $found
}
set stitched {}
set flops 0
foreach inst [$block getInsts] { if {[$inst findITerm SI] ne "NULL"} { incr flops } }
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL"} { fault "no port scan_in\[$chain\]"; continue }
    set net [$start getNet]
    set length 0
    set end ""
    while {$net ne "NULL"} {
        set next [lsearch -all -inline -index 0 [followers $net] flop]
        set ports [lsearch -all -inline -index 0 [followers $net] port]
        if {[llength $next] == 0} {
            # The last flop can also drive a functional output
            set names [lmap port $ports {lindex $port 1}]
            set end [expr {"scan_out\[$chain\]" in $names ? "scan_out\[$chain\]" : [lindex $names 0]}]
            break
        }
        if {[llength $next] > 1} { fault "chain $chain branches after $length flops"; break }
        set inst [lindex $next 0 1]
        if {[dict exists $stitched [$inst getName]]} { fault "chain $chain meets [$inst getName] twice"; break }
        dict set stitched [$inst getName] $chain
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
        fault "chain $chain ends at '$end' after $length flops, not at scan_out\[$chain\]"
    } else {
        pass "chain $chain: $length flops"
    }
}
if {[dict size $stitched] != $flops} { fault "[dict size $stitched] of $flops scan flops are on a chain" }

if {$faults} {
    puts "floorplan check: $faults faults in $def"
    exit 1
}
puts "floorplan check: PASS $def"
