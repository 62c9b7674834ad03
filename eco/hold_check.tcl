# Hold at FF through an ECO's rerouted nets

foreach name {DESIGN SCOPE MODE CHANGED_NETS REPORT MARGIN} {
    if {![info exists env($name)] || $env($name) eq ""} { error "eco hold: set $name" }
}
set mode $env(MODE)
set scope $env(SCOPE)
set ::env(SIGNOFF_ROLE) fast
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) FF
set ::env(SDC) constraints/$env(DESIGN)/$mode.sdc
source flow/$env(DESIGN)/setup.tcl
set sdc constraints/$env(DESIGN)/$mode.sdc

# Read the changed nets
set changed {}
set channel [open $env(CHANGED_NETS)]
foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name ne "" && [string index $name 0] ne "#"} { lappend changed $name }
}
close $channel

# Read the fast corner alone, and the trial layout or the flat netlists
read_kit_libraries $kit FF
if {$scope eq "block"} {
    if {[info exists env(BLOCK_LIB)]} { read_liberty $env(BLOCK_LIB) }
    read_kit_lefs $kit
    if {[info exists partition_lef]} { read_lef $partition_lef }
    read_def $env(TRIAL_DEF)
    set ::clock_tree_built 1
    read_constraints $sdc
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $env(TRIAL_SPEF)
    read_spef $env(TRIAL_SPEF)
    set removed [list $tap_master]
    foreach name {fill_cells filler_masters} {
        if {[info exists $name]} { lappend removed {*}[set $name] }
    }
    write_verilog -remove_cells $removed $env(TRIAL_NETLIST)
    set prefixes [list ""]
} else {
    read_verilog $env(PARTITION_NETLIST)
    read_verilog $env(TOP_NETLIST)
    link_design tdc_top
    set partitions {}
    foreach inst [get_cells *] {
        if {[get_property $inst ref_name] eq "tdc_partition"} { lappend partitions [get_full_name $inst] }
    }
    set partitions [lsort $partitions]
    if {[llength $partitions] != 8} { error "eco hold: [llength $partitions] partitions, not 8" }
    read_spef $env(TOP_SPEF)
    foreach inst $partitions { read_spef -path $inst $env(PARTITION_SPEF) }
    set ::clock_tree_built 1
    read_constraints constraints/tdc_top/$mode.sdc
    set prefixes [expr {$env(DESIGN) eq "tdc_partition" ? [lmap inst $partitions { string cat $inst / }] : [list ""]}]
}
set_propagated_clock [all_clocks]

# Worst hold of every endpoint reached through each changed net
set worst inf
set worst_line ""
set untimed {}
set lines {}
foreach name $changed {
    foreach prefix $prefixes {
        set net [get_nets -quiet $prefix$name]
        if {![llength $net]} {
            if {$scope eq "block"} { error "eco hold: no net $name" }
            lappend untimed "$prefix$name (not in the netlist)"
            continue
        }
        set paths [find_timing_paths -through $net -path_delay min -group_path_count 100000 \
            -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            lappend untimed $prefix$name
            continue
        }
        set first [lindex $paths 0]
        set slack [get_property $first slack]
        set endpoint [get_full_name [get_property $first endpoint]]
        lappend lines [format "%-48s %6d %8.1f  %s" $prefix$name [llength $paths] $slack $endpoint]
        if {$slack < $worst} {
            set worst $slack
            set worst_line "$prefix$name to $endpoint"
        }
    }
}

# Report, and fail below the margin
set report [open $env(REPORT) w]
puts $report "scope $scope, mode $mode, corner FF, margin $env(MARGIN) ps"
puts $report [format "%-48s %6s %8s  %s" net ends "hold ps" "worst endpoint"]
puts $report [join $lines \n]
puts $report "untimed: [llength $untimed] [join $untimed {, }]"
puts $report [format "worst: %.1f ps, %s" $worst $worst_line]
close $report
puts [format "eco hold: %s %s: %d nets timed, %d untimed, worst %.1f ps, %s" $scope $mode \
    [llength $lines] [llength $untimed] $worst $worst_line]
# Only a spare group's tie net may carry no timed path
set unexplained [lsearch -all -inline -not -glob $untimed *_tie_lo]
if {[llength $unexplained]} {
    puts "eco hold: $scope $mode: FAIL, no timed path through [join $unexplained {, }]"
    exit 1
}
if {$worst < $env(MARGIN)} {
    puts "eco hold: $scope $mode: FAIL, below $env(MARGIN) ps"
    exit 1
}
puts "eco hold: $scope $mode: PASS"
