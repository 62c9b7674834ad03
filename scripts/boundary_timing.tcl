# Port timing of a level's views

foreach name {KIT_DIR VIEW LEVEL MODE CORNER SDC NETLIST REFERENCE REPORT} {
    if {![info exists env($name)] || $env($name) eq ""} { error "boundary timing: set $name" }
}
set view $env(VIEW)
set level $env(LEVEL)
set mode $env(MODE)
set corner $env(CORNER)

# The views of a grade may name the level's module otherwise
set module $level
if {[info exists env(MODULE)] && $env(MODULE) ne ""} { set module $env(MODULE) }
set tag "$module $view $mode $corner"
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
unset -nocomplain ::env(TIMING_VIEW)
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/views.tcl

# Port groups by interface, each with the side of the paths that it starts or
# ends, the clock that captures them where one group reaches two clocks, and
# the modes that time it. The functional mode holds scan_en at 0, so its
# groups are timed in shift alone.
set groups [dict create tdc_partition {
    {raw hits} from {hit_valid[*] hit_phase[*] hit_count_a[*] hit_count_b[*]} {} {func shift}
    {station inputs} from {rst_n partition_id[*] epoch[*] epoch_valid cfg_cal_enable cfg_window_exp[*]} {} {func shift}
    scan_en from {scan_en} {} shift
    scan_in from {scan_in[*]} {} {func shift}
    timestamps to {ts_valid ts_data[*]} {} {func shift}
    {errors, ready} to {err_wrap[*] err_drop[*] ready} {} {func shift}
    scan_out to {scan_out[*]} {} {func shift}
} tdc_top {
    {raw hits} from {hit_valid[*] hit_phase[*] hit_count_a[*] hit_count_b[*]} {} {func shift}
    shot_strobe from {shot_strobe} {} {func shift}
    {APB inputs} from {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} {} {func shift}
    rst_n from {rst_n} {} {func shift}
    apb_presetn from {apb_presetn} {} {func shift}
    scan_en from {scan_en} clk shift
    {scan_en to chain 8} from {scan_en} apb_pclk shift
    {scan_in 0 to 7} from {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]} {} {func shift}
    {scan_in 8} from {scan_in[8]} {} {func shift}
    timestamps to {ts_valid[*] ts_data[*]} {} {func shift}
    {APB outputs} to {apb_prdata[*] apb_pready apb_pslverr} {} {func shift}
    {scan_out 0 to 7} to {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]} {} {func shift}
    {scan_out 8} to {scan_out[8]} {} {func shift}
}]
set clocks [dict get {tdc_partition {clk} tdc_top {clk apb_pclk}} $level]

# Read a timing table of a model's clock pin, as {index values}
proc model_table {text pin type edge} {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { error "boundary timing: the model has no pin $pin" }
    set pattern [string map [list TYPE $type EDGE $edge] \
        {timing_type : TYPE;\s*(?:cell_rise\(\w+\)\s*\u007b\s*values\("[^"]*"\);\s*\u007d\s*)?EDGE\((\w+)\)\s*\u007b\s*values\("([^"]*)"\)}]
    if {![regexp -start $start $pattern $text -> template values]} {
        error "boundary timing: no $type $edge table on $pin"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\u007b[^\u007d]*index_1\("([^"]*)"\)}]
    if {![regexp $pattern $text -> index]} { error "boundary timing: no template $template" }
    return [list [split $index ,] [split $values ,]]
}

# Interpolate a one-dimensional table
proc table_value {index values x} {
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $x > [lindex $index $i+1]} {incr i} {}
    lassign [lrange $index $i $i+1] x0 x1
    lassign [lrange $values $i $i+1] y0 y1
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Delay of the clock port's driver, early and late, as the launch and the
# capture of the clock's worst setup path show it
proc driver_delays {clock} {
    with_output_to_variable text {
        report_checks -from [get_clocks $clock] -to [get_clocks $clock] -path_delay max \
            -format full_clock_expanded -digits 4
    }
    set found [regexp -all -inline -line "^\\s*(\\S+)\\s+\\S+\\s+\\^ $clock \\(in\\)$" $text]
    if {[llength $found] != 4} { error "boundary timing: no launch and capture of $clock in its worst path" }
    return [list [lindex $found 3] [lindex $found 1]]
}

if {$view eq "model"} {
    foreach file [list $env(MODEL) $env(REFERENCE)] {
        if {![file exists $file]} { error "boundary timing: no file $file" }
    }
    puts "boundary timing: $tag: $env(MODEL) in a wrapper"
    read_kit_libraries $env(KIT_DIR) $corner
    read_liberty $env(MODEL)

    # Count the budgets from the same time as the routed block does. A cell
    # of its own stands in for the tree from the clock pin to the block's
    # reference register, with that register's early and late latency, and
    # clocks one register in the wrapper, which the constraints then take as
    # their reference.
    set channel [open $env(REFERENCE)]
    set latencies [read $channel]
    close $channel
    set library [file rootname $env(REPORT)]_reference.lib
    set channel [open $library w]
    puts $channel "library (boundary_reference) {"
    puts $channel "  delay_model : table_lookup;"
    puts $channel "  time_unit : \"1ps\";"
    puts $channel "  voltage_unit : \"1V\";"
    puts $channel "  current_unit : \"1mA\";"
    puts $channel "  pulling_resistance_unit : \"1kohm\";"
    puts $channel "  capacitive_load_unit (1,fF);"
    foreach threshold {input_threshold_pct output_threshold_pct} {
        puts $channel "  ${threshold}_rise : 50;\n  ${threshold}_fall : 50;"
    }
    puts $channel "  slew_lower_threshold_pct_rise : 10;\n  slew_lower_threshold_pct_fall : 10;"
    puts $channel "  slew_upper_threshold_pct_rise : 90;\n  slew_upper_threshold_pct_fall : 90;"
    puts $channel "  nom_voltage : 0.7;"
    foreach clock $clocks {
        lassign [dict get $latencies $clock] early late
        puts $channel "  cell (${clock}_latency) {"
        puts $channel "    area : 0;"
        puts $channel "    pin (A) { direction : input; capacitance : 0; }"
        puts $channel "    pin (Y) { direction : output; function : \"A\";"
        puts $channel "      timing () { related_pin : \"A\"; timing_sense : positive_unate;"
        foreach edge {cell_rise cell_fall rise_transition fall_transition} value [list $late $late 10 10] {
            puts $channel "        $edge (scalar) { values (\"$value\"); }"
        }
        puts $channel "      }"
        puts $channel "    }"
        puts $channel "  }"
    }
    puts $channel "}"
    close $channel
    read_liberty $library

    # Wrap the model in a design with the block's own ports, and one reference
    # register a clock behind the model's insertion delay
    set lines {}
    foreach clock $clocks {
        lappend lines "wire ${clock}_reference;" \
            "${clock}_latency u_${clock}_latency (.A($clock), .Y(${clock}_reference));" \
            "DFFHQNx1_ASAP7_75t_L u_${clock}_reference (.CLK(${clock}_reference), .D(1'b0));"
    }
    set wrapper [file rootname $env(REPORT)]_pins.v
    write_model_wrapper $env(NETLIST) $wrapper $module $lines
    read_verilog $wrapper
    link_design ${module}_pins
    set ::clock_tree_built 1
    foreach clock $clocks {
        lassign [dict get $latencies $clock] early late
        set_timing_derate -early [expr {$early / $late}] -cell_delay [get_cells u_${clock}_latency]
        set_timing_derate -late 1.0 -cell_delay [get_cells u_${clock}_latency]
    }

    # The model's delay arcs are nominal and its checks carry the block's own
    # derates, so the constraints' cell derates apply to it as to any cell
    read_constraints $env(SDC)
} else {
    foreach file [list $env(NETLIST) $env(SPEF)] {
        if {![file exists $file]} { error "boundary timing: no file $file" }
    }
    puts "boundary timing: $tag: $env(NETLIST) on $env(SPEF)"
    read_kit_libraries $env(KIT_DIR) $corner
    if {[info exists env(BLOCK_LIB)] && $env(BLOCK_LIB) ne ""} {
        read_liberty $env(BLOCK_LIB)
    }
    read_verilog $env(NETLIST)
    link_design $module
    read_spef $env(SPEF)
    set ::clock_tree_built 1
    read_constraints $env(SDC)
}

# Take the mode's constraints as sign-off reads them, scan_en held at 0 in
# func. Time without removing the pessimism of shared clock paths: the
# routed block shares part of its tree between its reference register and
# the registers at its outputs, a credit that no chip timing the model has.
set_propagated_clock [all_clocks]
set ::sta_crpr_enabled 0

# Record where the budgets count from: in the routed block the latency of its
# reference register from the clock port, for the model's session, and in
# both the mean clock arrival at the registers, the model's from the midpoint
# of its insertion delay at the slew on its clock pin
if {$view eq "layout"} {
    set channel [open $env(REFERENCE) w]
    foreach clock $clocks {
        set pin [lindex [at_mean_arrival $clock] end]
        lassign [driver_delays $clock] early late
        set latency [list [expr {[get_property $pin arrival_min_rise] - $early}] \
                          [expr {[get_property $pin arrival_max_rise] - $late}]]
        puts $channel [list $clock $latency]
        set references($clock) [mean_clock_arrival $clock]
        puts [format "boundary timing: %s: %s reaches its reference register %.1f to %.1f ps after its pin" \
            $tag $clock {*}$latency]
    }
    close $channel
} else {
    set channel [open $env(MODEL)]
    set model [read $channel]
    close $channel
    foreach clock $clocks {
        lassign [model_table $model $clock min_clock_tree_path cell_rise] index earliest
        lassign [model_table $model $clock max_clock_tree_path cell_rise] index latest
        set slew [get_property [get_pins u_block/$clock] slew_max_rise]
        set midpoint [expr {([table_value $index $earliest $slew] + [table_value $index $latest $slew]) / 2.0}]
        lassign [driver_delays $clock] early late
        set references($clock) [expr {($early + $late) / 2.0 + $midpoint}]
        puts [format "boundary timing: %s: %s reaches the registers %.1f to %.1f ps after its pin at zero slew" \
            $tag $clock [lindex $earliest 0] [lindex $latest 0]]
    }
}
foreach clock $clocks {
    puts [format "boundary timing: %s: mean arrival of %s at the registers %.1f ps" $tag $clock $references($clock)]
}

# Write the worst setup and hold slack of each group
set report [open $env(REPORT) w]
puts $report "level\tview\tmode\tcorner\tgroup\tsetup_ps\thold_ps"
foreach clock $clocks {
    puts $report [format "%s\t%s\t%s\t%s\t%s reference\t%.1f\t" $module $view $mode $corner $clock $references($clock)]
}
foreach {group side patterns clock modes} [dict get $groups $level] {
    if {$mode ni $modes} continue
    set selection [list -$side [get_ports $patterns]]
    if {$clock ne ""} { lappend selection -to [get_clocks $clock] }
    set slacks {}
    foreach delay {max min} {
        set paths [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {[llength $paths]} {
            lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
        } else {
            lappend slacks none
        }
    }
    puts $report [join [list $module $view $mode $corner $group {*}$slacks] \t]
    puts [format "boundary timing: %s: %-18s setup %7s ps, hold %7s ps" $tag $group {*}$slacks]
}
close $report
puts "boundary timing: $tag: wrote $env(REPORT)"
