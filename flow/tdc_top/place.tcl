# Top repair and detailed placement

source flow/tdc_top/setup.tcl

read_liberty $partition_lib
open_stage global_place
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Take out the buffer tree that synthesis built on scan_en, so that the
# partitions' scan enables can get a trunk of their own
set scan_buffers {}
set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || ![[$inst getMaster] isCore]} continue
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        lappend scan_buffers [$inst getName]
        lappend nets [[$inst findITerm Y] getNet]
    }
}
if {[llength $scan_buffers]} { remove_buffers {*}$scan_buffers }
puts "place: [llength $scan_buffers] buffers taken off scan_en"

# Buffer every switching port in the margins
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# scan_en, held by case analysis in the functional mode, gets its port
# buffer here. Below it, a trunk up the spine to the partitions and one
# branch to each group of the top's flops; it changes only at the tester's
# 10 ns, so small cells serve. The trunk starts beside the port buffer. Each
# branch buffer stands at the centre of its loads, so that the fanout repair
# builds short local trees and not chains across the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_port_net [[$block findBTerm scan_en] getNet]
insert_buffer -buffer_cell $scan_trunk_buffer -net [get_nets [$scan_port_net getName]] \
    -buffer_name scan_en_port -net_name scan_en_port
set scan_port_buffer [[lindex [$scan_port_net getITerms] 0] getInst]
set scan_net [[$scan_port_buffer findITerm Y] getNet]

proc scan_branch {name terms {centre {}}} {
    global dbu scan_trunk_buffer
    set x 0
    set y 0
    set pins {}
    foreach term $terms {
        lassign [$term getAvgXY] found px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        lappend pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    }
    set count [llength $terms]
    if {![llength $centre]} { set centre [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] }
    insert_buffer -buffer_cell $scan_trunk_buffer -load_pins $pins -location $centre \
        -buffer_name scan_en_$name -net_name scan_en_$name
    puts "place: scan_en branch $name drives $count pins from ([format %.1f [lindex $centre 0]], [format %.1f [lindex $centre 1]])"
}

set branches [dict create]
foreach term [$scan_net getITerms] {
    if {![$term isInputSignal]} continue
    set name [[$term getInst] getName]
    if {[[[$term getInst] getMaster] isBlock]} {
        set branch partitions
    } elseif {[regexp {^u_station_row(\d)\.} $name -> row]} {
        set branch row$row
    } elseif {[string match u_output_bank.* $name]} {
        set branch north_bank
    } else {
        set branch south_block
    }
    dict lappend branches $branch $term
}
lassign [$scan_port_buffer getLocation] port_x port_y
dict for {branch terms} $branches {
    if {$branch eq "partitions"} {
        scan_branch $branch $terms [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu}]]
    } else {
        scan_branch $branch $terms
    }
}

# A grade may give the output bank's flops a faster master of the same
# footprint, since their clock-to-output starts the path to the ts pins
if {[info exists bank_flop_master]} {
    set bank_master [[ord::get_db] findMaster $bank_flop_master]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![string match u_output_bank.* [$inst getName]]} continue
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        $inst swapMaster $bank_master
        incr swapped
    }
    puts "place: $swapped output bank flops on $bank_flop_master"
}

# Repeaters on the spine buses, then slew, load and setup repair. Setup
# repair keeps every buffer, or it would take the repeaters out again. The
# fanout limit builds scan_en and the resets into buffer trees.
set_max_fanout $max_fanout [current_design]
repair_design -max_wire_length $repeater_distance
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal -skip_pin_swap

# Legalize
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing at SS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/place_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $build/place_timing.rpt
report_long_wires 20 > $build/place_wires.rpt
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

check_supplies
save_stage place
