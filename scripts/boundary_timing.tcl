# Port timing of the top's views

foreach name {KIT_DIR VIEW CORNER SDC TOP_NETLIST REPORT} {
    if {![info exists env($name)] || $env($name) eq ""} { error "boundary timing: set $name" }
}
set view $env(VIEW)
set corner $env(CORNER)
set tag "$view $corner"
set role [dict get {SS slow TT typical FF fast} $corner]
set ::env(SIGNOFF_ROLE) $role
source flow/lib/kit.tcl
source flow/lib/stage.tcl

# Insertion delay of the model from a clock pin to the top's registers, the
# earliest and the latest, at an input slew of zero
proc model_latency {lib pin} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { error "boundary timing: $lib has no pin $pin" }
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern "timing_type : $type;"
        append pattern {\s*cell_rise\(\w+\)\s*\{\s*values\("([^,"]+)}
        if {![regexp -start $start $pattern $text -> value]} { error "boundary timing: $lib gives no $type for $pin" }
        lappend values $value
    }
    return $values
}

if {$view eq "model"} {
    # Wrap the model in a design with the top's own ports
    if {![file exists $env(MODEL)]} { error "boundary timing: no model $env(MODEL)" }
    puts "boundary timing: $tag: $env(MODEL) alone"
    read_liberty $env(MODEL)
    set channel [open $env(TOP_NETLIST)]
    set declarations [regexp -all -inline -line {^\s*(?:input|output)\s[^;]*;} [read $channel]]
    close $channel
    set ports [lmap line $declarations { string trimright [lindex $line end] ";" }]
    set wrapper [file rootname $env(REPORT)]_pins.v
    set channel [open $wrapper w]
    puts $channel "module tdc_top_pins ([join $ports {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "tdc_top u_top ([join [lmap port $ports { format .%s(%s) $port $port }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design tdc_top_pins

    # Read the constraints without the derates, which the model's arcs already
    # carry, and without the port drivers, whose cells are not loaded
    set channel [open $env(SDC)]
    set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*(set_driving_cell|set_timing_derate)\s}]
    close $channel
    set constraints [file rootname $env(REPORT)]_pins.sdc
    set channel [open $constraints w]
    puts $channel [join $lines \n]
    close $channel
    read_constraints $constraints

    # The chip times the model with propagated clocks, which adds the model's
    # insertion delay behind each clock pin. The budgets count from the mean
    # arrival at the top's registers, so each pin is moved earlier by the
    # midpoint of that delay.
    foreach clock {clk apb_pclk} {
        lassign [model_latency $env(MODEL) $clock] earliest latest
        set references($clock) [expr {($earliest + $latest) / 2.0}]
        set_propagated_clock [get_clocks $clock]
        set_clock_latency [expr {-$references($clock)}] [get_pins u_top/$clock]
        puts [format "boundary timing: %s: %s reaches the registers %.1f to %.1f ps after its pin" \
            $tag $clock $earliest $latest]
    }
} else {
    # Time the routed top as sign-off does, with the partitions' views
    foreach file [list $env(TOP_NETLIST) $env(PARTITION_LIB) $env(TOP_SPEF)] {
        if {![file exists $file]} { error "boundary timing: no file $file" }
    }
    puts "boundary timing: $tag: $env(TOP_NETLIST) on $env(TOP_SPEF)"
    read_kit_libraries $env(KIT_DIR) $corner
    read_liberty $env(PARTITION_LIB)
    read_verilog $env(TOP_NETLIST)
    link_design tdc_top
    read_spef $env(TOP_SPEF)
    set ::clock_tree_built 1
    read_constraints $env(SDC)
    set_propagated_clock [all_clocks]
    foreach clock {clk apb_pclk} {
        set references($clock) [mean_clock_arrival $clock]
        puts [format "boundary timing: %s: mean arrival of %s at the registers %.1f ps" $tag $clock $references($clock)]
    }
}

# Port groups by interface, each with the side of the paths that it starts or ends
set groups {
    {raw hits} from {hit_valid[*] hit_phase[*] hit_count_a[*] hit_count_b[*]}
    shot_strobe from {shot_strobe}
    {APB inputs} from {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
    rst_n from {rst_n}
    apb_presetn from {apb_presetn}
    scan_en from {scan_en}
    {scan_in 0 to 7} from {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
    {scan_in 8} from {scan_in[8]}
    timestamps to {ts_valid[*] ts_data[*]}
    {APB outputs} to {apb_prdata[*] apb_pready apb_pslverr}
    {scan_out 0 to 7} to {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
    {scan_out 8} to {scan_out[8]}
}

# Write the worst setup and hold slack of each group
set report [open $env(REPORT) w]
puts $report "view\tcorner\tgroup\tsetup_ps\thold_ps"
foreach clock {clk apb_pclk} {
    puts $report [format "%s\t%s\t%s reference\t%.1f\t" $view $corner $clock $references($clock)]
}
foreach {group side patterns} $groups {
    set ports [get_ports $patterns]
    set slacks {}
    foreach delay {max min} {
        set paths [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {[llength $paths]} {
            lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
        } else {
            lappend slacks none
        }
    }
    puts $report [join [list $view $corner $group {*}$slacks] \t]
    puts [format "boundary timing: %s: %-16s setup %7s ps, hold %7s ps" $tag $group {*}$slacks]
}
close $report
puts "boundary timing: $tag: wrote $env(REPORT)"
