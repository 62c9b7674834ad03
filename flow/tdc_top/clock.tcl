# Top clock trees

source flow/tdc_top/setup.tcl

source flow/tdc_top/corners.tcl
open_stage_corners place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Time the tree on M5, whose resistance is well under the kit's clock default
set_wire_rc -clock -layer M5

# Build both trees. The partitions' clock pins count with the latency that
# their timing views give, so their flops line up with the top's.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew
set_propagated_clock [all_clocks]

# Move the core tree's root buffer up the spine if it stands in the strip
# along the south edge, whose nearest VSS bumps lie 48 um away: there it
# dropped 0.80% on VSS, where the rest of the die stays under 0.6%
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach term [[[$block findBTerm clk] getNet] getITerms] {
    set root [$term getInst]
    lassign [$root getLocation] x y
    if {$y < round($clock_root_min_y * $dbu)} {
        $root setLocation $x [expr {round($clock_root_min_y * $dbu)}]
        puts [format "clock: root %s moved from y = %.2f to %.2f um" [$root getName] [expr {double($y) / $dbu}] $clock_root_min_y]
    }
}
detailed_placement
estimate_parasitics -placement

# Latency of a partition's own tree at the slew on its clock pin, from the
# table in its timing view
proc view_tree_latency {lib slew} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "$lib gives no latency of the partition's tree"
    }
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
    regexp $pattern $text -> index
    set index [split $index ,]
    set values [split $values ,]
    set last [expr {[llength $index] - 1}]
    for {set upper 1} {$upper < $last && $slew > [lindex $index $upper]} {incr upper} {}
    set lower [expr {$upper - 1}]
    lassign [list [lindex $index $lower] [lindex $index $upper] [lindex $values $lower] [lindex $values $upper]] x0 x1 y0 y1
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Mean clock arrival at the top's own registers
proc top_clock_mean {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[string match u_partition_* [get_full_name $pin]]} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$total / $count}
}

# Delay each partition's clock pin until its registers, behind the
# partition's own tree, are clocked with the mean of the top's registers.
# The tree builder can balance the pins on the view's shortest latency, which
# can leave the partitions of the far rows up to 60 ps early.
foreach pin [get_pins u_partition_*/clk] {
    set name [get_full_name $pin]
    set added 0
    while 1 {
        set mean [top_clock_mean]
        set arrival [get_property $pin arrival_max_rise]
        set inside [view_tree_latency $partition_lib [get_property $pin slew_max_rise]]
        set lead [expr {$mean - $arrival - $inside}]
        if {$lead < $clock_balance_step || $added >= $clock_balance_limit} break
        insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pin \
            -buffer_name clock_delay -net_name clock_delay
        estimate_parasitics -placement
        incr added
    }
    puts [format "clock: %s at %.1f ps, its registers at %.1f ps against a mean of %.1f ps, %d delay buffers" \
        $name $arrival [expr {$arrival + $inside}] $mean $added]
}
detailed_placement

# Read the constraints again, so that port budgets count from the mean arrival
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement

# Repair setup at SS, then hold at FF, where the partitions' fast views
# give their own hold at the scan inputs and the row station pins
repair_timing -setup -skip_buffer_removal -skip_pin_swap
repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency > $build/clock_latency.rpt
report_stage clock
save_stage clock
