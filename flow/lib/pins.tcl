# Edge pins

# Spread pins evenly over a band of the west or east edge, on tracks of the
# pin layer, the first of the list at the south
proc place_edge_pins {edge pins low high} {
    global pin_layer
    set layer [[ord::get_db_tech] findLayer $pin_layer]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    lassign [$grid getGridPatternY 0] origin count step
    set pitch [expr {double($step) / $dbu}]
    set offset [expr {double($origin) / $dbu}]
    set x [expr {$edge eq "west" ? 0.0 : double([[[ord::get_db_block] getDieArea] xMax]) / $dbu}]
    set first [expr {int(ceil(($low - $offset) / $pitch))}]
    set last [expr {int(floor(($high - $offset) / $pitch))}]
    set tracks [expr {$last - $first + 1}]
    set total [llength $pins]
    if {$total > $tracks} { error "$total pins for $tracks tracks on the $edge edge" }
    set index 0
    foreach pin $pins {
        set track [expr {$first + int(($index + 0.5) * $tracks / $total)}]
        set y [expr {$offset + $track * $pitch}]
        place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
    puts "pins: $total on the $edge edge between $low and $high um"
}
