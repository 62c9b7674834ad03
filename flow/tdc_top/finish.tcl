# Top final database

source flow/tdc_top/setup.tcl

read_liberty $partition_lib
set ::clock_tree_built 1
open_stage eco
set_propagated_clock [all_clocks]

# Check the wiring and the antennas of the routed database
check_placement -verbose
check_antennas -report_file $build/final_antennas.rpt

# Save before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells [concat $tap_master $fill_cells] $build/final.v

# Report timing on extracted wires, read back from their SPEF, since the
# extraction alone leaves the timer on its own estimates
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_clock_skew
report_stage final

# Worst setup and hold slack of a bus segment
proc segment_slack {name from to} {
    set slacks {}
    foreach delay {max min} {
        set paths [find_timing_paths -from $from -to $to -path_delay $delay -sort_by_slack]
        lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "untimed"}]
    }
    format "%-32s %8s %8s" $name {*}$slacks
}

# Report each long bus by segment
set lines [list [format "%-32s %8s %8s" segment setup hold]]
set south [get_cells {south_epoch* south_epoch_valid* south_cal_enable* south_window_exp* south_rst_n*}]
set errors [get_cells {south_err_wrap* south_err_drop* south_ready*}]
foreach row {1 2 3 4} {
    set station [get_cells u_station_row$row.*]
    set west u_partition_w[expr {$row - 1}]
    set east u_partition_e[expr {$row - 1}]
    lappend lines [segment_slack "south register to row $row" $south $station]
    lappend lines [segment_slack "row $row to its partitions" $station [get_cells [list $west $east]]]
    lappend lines [segment_slack "row $row partitions to station" [get_cells [list $west $east]] $station]
    lappend lines [segment_slack "row $row to north bank" [get_cells u_station_row$row.ts_*] [get_cells u_output_bank.*]]
    lappend lines [segment_slack "row $row errors to south register" [get_cells u_station_row$row.err_*] $errors]
}
lappend lines [segment_slack "north bank to ts pins" [get_cells u_output_bank.*] [get_ports {ts_valid* ts_data*}]]
lappend lines [segment_slack "scan_en to partitions" [get_ports scan_en] [get_cells u_partition_*]]
lappend lines [segment_slack "scan_en to top flops" [get_ports scan_en] [get_pins -hierarchical */SE]]
lappend lines [segment_slack "scan hops into partitions" [all_registers -clock clk] [get_pins u_partition_*/scan_in*]]
lappend lines [segment_slack "scan hops out of partitions" [get_cells u_partition_*] [get_pins -hierarchical */SI]]
set report [open $build/bus_slack.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
