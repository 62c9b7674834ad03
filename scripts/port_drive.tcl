# Input drive of a level's model against its routed ports

foreach name {KIT_DIR VIEW LEVEL CORNER SDC NETLIST DRIVES} {
    if {![info exists env($name)] || $env($name) eq ""} { error "port drive: set $name" }
}
set view $env(VIEW)
set level $env(LEVEL)
set corner $env(CORNER)
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/views.tcl

# Data inputs of the design, in the order of the netlist
proc data_inputs {} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $sources} { lappend inputs $port }
    }
    return $inputs
}

# Free scan_en, as the views do
proc free_scan_enable {} {
    if {[llength [get_ports -quiet scan_en]]} {
        unset_case_analysis [get_ports scan_en]
    }
}

if {$view eq "model"} {
    if {![info exists env(MODEL)] || ![file exists $env(MODEL)]} { error "port drive: set MODEL to a written model" }
    unset -nocomplain ::env(TIMING_VIEW)
    read_kit_libraries $env(KIT_DIR) $corner
    if {[info exists env(BLOCK_LIB)] && $env(BLOCK_LIB) ne ""} {
        read_liberty $env(BLOCK_LIB)
    }
    read_liberty $env(MODEL)

    # Wrap the model in a design with the block's own ports
    set wrapper [file rootname $env(DRIVES)]_pins.v
    write_model_wrapper $env(NETLIST) $wrapper $level
    read_verilog $wrapper
    link_design ${level}_pins
    read_constraints $env(SDC)
    free_scan_enable

    # Write the delay and slew of each port's driver into the model's lumped
    # pin capacitance, early and late, for each edge
    set inputs [data_inputs]
    set channel [open $env(DRIVES) w]
    foreach port $inputs {
        set name [get_full_name $port]
        set pin [get_pins u_block/$name]
        set row [list $name]
        foreach delay {min max} {
            foreach edge {rise fall} {
                set start [get_property $port arrival_${delay}_$edge]
                set end [get_property $pin arrival_${delay}_$edge]
                if {![string is double -strict $start] || ![string is double -strict $end]
                    || abs($start) > 1e30 || abs($end) > 1e30} {
                    lappend row none none
                    continue
                }
                lappend row [format %.3f [expr {$end - $start}]] [format %.3f [get_property $pin slew_${delay}_$edge]]
            }
        }
        puts $channel [join $row \t]
    }
    close $channel
    puts "port drive: $level $corner: drivers of [llength $inputs] inputs into the model in $env(DRIVES)"
    exit
}

foreach name {SPEF CORRECTIONS} {
    if {![info exists env($name)] || $env($name) eq ""} { error "port drive: set $name" }
}
set channel [open $env(DRIVES)]
foreach line [split [string trim [read $channel]] \n] {
    set drives([lindex $line 0]) [lrange $line 1 end]
}
close $channel

# Time the routed block from an ideal ramp at each port, with the slew that
# the model's driver gives, as the model writer sees the port. The top's
# constraints drive its ports in every case, so their drivers are left out
# of the copy that is read first.
set ::env(TIMING_VIEW) 1
set channel [open $env(SDC)]
set lines [split [read $channel] \n]
close $channel
set undriven [file rootname $env(CORRECTIONS)]_undriven.sdc
set channel [open $undriven w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $channel
read_kit_libraries $env(KIT_DIR) $corner
if {[info exists env(BLOCK_LIB)] && $env(BLOCK_LIB) ne ""} {
    read_liberty $env(BLOCK_LIB)
}
read_verilog $env(NETLIST)
link_design $level
read_spef $env(SPEF)
set ::clock_tree_built 1
read_constraints $undriven
set_propagated_clock [all_clocks]
free_scan_enable
set inputs [data_inputs]
foreach port $inputs {
    set name [get_full_name $port]
    if {![info exists drives($name)]} { error "port drive: no driver figures of $name" }
    foreach {delay edge} {min rise min fall max rise max fall} {drive slew} $drives($name) {
        if {$slew ne "none"} { set_input_transition -$delay -$edge $slew $port }
    }
}

# Record the worst endpoint of each port and edge, and the data path's time
# from the port to it, with the model's driver delay in front
set ideal {}
foreach port $inputs {
    set name [get_full_name $port]
    foreach {delay edge} {min rise min fall max rise max fall} {drive slew} $drives($name) {
        if {$drive eq "none"} continue
        set path [lindex [find_timing_paths -${edge}_from $port -path_delay $delay] 0]
        if {$path eq ""} continue
        set time [expr {[get_property $path arrival] - [get_property $port arrival_${delay}_$edge] + $drive}]
        lappend ideal [list $name $delay $edge [get_property $path endpoint] $time]
    }
}

# Drive the ports as the constraints do, into the routed nets, and time the
# same paths again
foreach {line command} [regexp -all -inline -line {^\s*(set_driving_cell\s.*)$} [join $lines \n]] {
    uplevel #0 $command
}
set channel [open $env(CORRECTIONS) w]
set largest 0.0
set worst none
foreach record $ideal {
    lassign $record name delay edge end time
    set port [get_ports $name]
    set path [lindex [find_timing_paths -${edge}_from $port -to $end -path_delay $delay] 0]
    if {$path eq ""} { error "port drive: no driven path from $name to [get_full_name $end]" }
    set routed [expr {[get_property $path arrival] - [get_property $port arrival_${delay}_$edge]}]
    set difference [expr {$time - $routed}]
    puts $channel [format "%s\t%s\t%s\t%.3f" $name $delay $edge $difference]
    if {abs($difference) > abs($largest)} {
        set largest $difference
        set worst "$name $delay $edge"
    }
}
close $channel
puts [format "port drive: %s %s: %d paths, the model's widest gap %+.2f ps at %s" \
    $level $corner [llength $ideal] $largest $worst]
puts "port drive: $level $corner: wrote $env(CORRECTIONS)"
