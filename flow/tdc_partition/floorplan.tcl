# Partition floorplan

source flow/tdc_partition/setup.tcl

read_kit_lefs $kit
read_kit_libraries $kit SS
read_verilog $build/synth.v
link_design $design
set_dont_use $dont_use
read_constraints $sdc
source $kit/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the core from the synthesized cells and the SRAMs
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $sram_area) / $utilization}]

# Channel that a partition of this height leaves between the top's rows. The
# top rounds its row pitch, the height and a 10.8 um channel, up to its
# 2.16 um row grid, so 1 to 3 rows past a multiple of 8 widen the channel
# over the specification's 12 um.
set top_channel 10.8
set top_row_step 2.16
set max_channel 12.0
proc channel_below {height} {
    global top_channel top_row_step
    set pitch [expr {ceil(($height + $top_channel) / $top_row_step - 1e-6) * $top_row_step}]
    expr {$pitch - $height}
}

# Outline: a product's settings may give it, and it then stands; otherwise
# whole rows high and whole width steps wide, filled to the utilization or
# up to size_tolerance above it, and of those the one nearest the aspect
# ratio whose channel stays within the limit
if {[info exists core_outline]} {
    lassign $core_outline width height
} else {
    set best {}
    set rows_middle [expr {round(sqrt($core_area / $aspect_ratio) / $height_step)}]
    for {set rows [expr {$rows_middle - 20}]} {$rows <= $rows_middle + 20} {incr rows} {
        set h [expr {$rows * $height_step}]
        if {[channel_below $h] > $max_channel + 1e-6} continue
        set steps [expr {int(floor($core_area / $h / $width_step + 1e-9))}]
        set w [expr {$steps * $width_step}]
        if {$w * $h < (1 - $size_tolerance) * $core_area} continue
        set miss [expr {abs($w / $h / $aspect_ratio - 1)}]
        if {$best eq "" || $miss < [lindex $best 0] - 1e-9} { set best [list $miss $w $h] }
    }
    if {$best eq ""} { error "no outline within [expr {100 * $size_tolerance}]% of $core_area um2" }
    lassign $best miss width height
}
set height [format %.3f $height]
set width [format %.3f $width]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %s x %s um, utilization %.1f%%" \
    $cell_area $sram_area $width $height [expr {100 * ($cell_area + $sram_area) / $width / $height}]]

# Stop on a height that widens the top's channels, a given one too
set channel [channel_below $height]
if {$channel > $max_channel + 1e-6} {
    error [format "height %s um leaves a channel of %.3f um between the top's rows, over %.1f um" \
        $height $channel $max_channel]
}
puts [format "floorplan: %d rows, channel %.3f um between the top's rows" \
    [expr {round($height / $height_step)}] $channel]

# A product's spine band may end a fixed distance below the north edge
if {[info exists spine_band_clearance]} {
    lset spine_band 1 [format %.3f [expr {$height - $spine_band_clearance}]]
}

# Outline, rows and tracks
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site $site
source $kit/make_tracks.tcl

# Raw hits on the east edge in channel order, channel 0 at the north
set hit_pins {}
for {set channel 0} {$channel < 8} {incr channel} {
    set pins [list "hit_valid\[$channel\]"]
    for {set bit 0} {$bit < 16} {incr bit} { lappend pins "hit_phase\[[expr {16 * $channel + $bit}]\]" }
    foreach bus {hit_count_a hit_count_b} {
        for {set bit 0} {$bit < 12} {incr bit} { lappend pins "$bus\[[expr {12 * $channel + $bit}]\]" }
    }
    lappend hit_pins {*}$pins
}
place_edge_pins east [lreverse $hit_pins] 0 $height

# Every other pin in the spine band on the west edge, the clock in the middle
set lower {}
foreach bus {scan_in[*] scan_en rst_n partition_id[*] epoch_valid epoch[*] cfg_cal_enable cfg_window_exp[*]} {
    lappend lower {*}[lsort -dictionary [lmap port [get_ports $bus] {get_name $port}]]
}
set upper {}
foreach bus {ready ts_valid ts_data[*] err_wrap[*] err_drop[*] scan_out[*]} {
    lappend upper {*}[lsort -dictionary [lmap port [get_ports $bus] {get_name $port}]]
}
set spine_pins [concat $lower $upper]
set spine_pins [linsert $spine_pins [expr {[llength $spine_pins] / 2}] clk]
place_edge_pins west $spine_pins {*}$spine_band

# SRAMs in back-to-back pairs along the north and south edges. In R0 the pins
# face west, in MY east; pairs stand at a quarter and three quarters of the
# width, channels 0 to 3 north and 4 to 7 south, channel 0 and 7 farthest east.
set sram_width 6.08
set sram_height 16.8
set slots {
    1 {0.75 north R0} 0 {0.75 north MY} 3 {0.25 north R0} 2 {0.25 north MY}
    6 {0.75 south R0} 7 {0.75 south MY} 4 {0.25 south R0} 5 {0.25 south MY}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [$inst getName]
    if {![regexp {g_channel\\?\[(\d+)\\?\]} $name -> channel]} { error "SRAM $name names no channel" }
    lassign [dict get $slots $channel] share edge orientation
    set pair_x [expr {round(($share * $width - $sram_width) / $width_step) * $width_step}]
    set x [expr {$orientation eq "R0" ? $pair_x : $pair_x + $sram_width}]
    set y [expr {$edge eq "north" ? floor(($height - $sram_height) / $sram_y_step + 1e-9) * $sram_y_step : 0.0}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts "floorplan: channel $channel SRAM at $x $y $orientation"
}
check_macros

# Taps and row ends, rows cut around the SRAMs
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [lindex $sram_halo 0] -halo_width_y [lindex $sram_halo 1]

# Power grid: M1 and M2 rails, M5 and M6 straps, M6 as the pins. The SRAM's
# M4 supply stripes join M5 straps of their own, closer than the core's,
# because the stripes are narrow and the drop analysis takes the SRAM's
# current at one point of them. M6 carries no signal, so its straps stand at
# half the M5 pitch, which halves the M5 run from a rail to the pins: with
# both at 4.32 um two clock leaf buffers on one rail near the north edge
# dropped 1.05% on VSS.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name sram -macro -cells $sram_master -halo [concat $sram_halo $sram_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.312 -pitch $sram_strap_pitch -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# Scan flops in place of the plain ones
swap_scan_flops $scan_twins scan_en
global_connect

check_supplies
save_stage floorplan
