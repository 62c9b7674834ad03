# Top floorplan

source flow/tdc_top/setup.tcl

read_kit_lefs $kit
read_lef $partition_lef
read_kit_libraries $kit SS
read_liberty $partition_lib
read_verilog $build/synth.v
link_design $design
read_constraints $sdc
source $kit/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Round a length up to a whole number of steps
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

# Convert microns to database units
proc to_dbu {value} {
    global dbu
    expr {round($value * $dbu)}
}

# Size the outline from the partition
set master [[ord::get_db] findMaster $partition_master]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]
lassign $origin_step x_step y_step
set west_x $edge_margin
set east_x [snap_up [expr {$west_x + $partition_width + $spine_width}] $x_step]
set row_pitch [snap_up [expr {$partition_height + $channel_height}] $y_step]
set width [snap_up [expr {$east_x + $partition_width + $edge_margin}] 0.054]
set height [snap_up [expr {$south_margin + 3 * $row_pitch + $partition_height + $north_margin}] 0.27]
set spine_west [expr {$west_x + $partition_width}]
set spine_east $east_x
set spine_middle [expr {($spine_west + $spine_east) / 2}]
puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um, spine %.3f um, row pitch %.3f um" \
    $partition_width $partition_height $width $height [expr {$spine_east - $spine_west}] $row_pitch]

# Outline, rows and tracks
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site $site
source $kit/make_tracks.tcl

# Place the partitions, rows numbered from the north
proc row_origin {row} {
    global south_margin row_pitch
    expr {$south_margin + (4 - $row) * $row_pitch}
}
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set name [$inst getName]
    if {![regexp {^u_partition_([we])(\d)$} $name -> column index]} { error "partition $name has no column and row" }
    set row [expr {$index + 1}]
    set y [row_origin $row]
    if {$column eq "w"} {
        place_macro -macro_name $name -location [list $west_x $y] -orientation MY -exact
    } else {
        place_macro -macro_name $name -location [list $east_x $y] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
    $inst setHalo [to_dbu [lindex $partition_halo 0]] [to_dbu [lindex $partition_halo 1]] \
        [to_dbu [lindex $partition_halo 0]] [to_dbu [lindex $partition_halo 1]]
    dict set partitions $name $inst
    puts "floorplan: $name in row $row at [$inst getOrient] ([format %.3f [expr {[lindex [$inst getLocation] 0] / double($dbu)}]], [format %.3f $y])"
}
if {[dict size $partitions] != 8} { error "found [dict size $partitions] partitions, not 8" }
check_macros

# Keep-out over the spine, flush with its row's north edge
set keepout_bottom [expr {[row_origin $keepout_row] + $partition_height - $keepout_height}]
set keepout_box [list $spine_west $keepout_bottom $spine_east [expr {$keepout_bottom + $keepout_height}]]
lassign [lmap value $keepout_box {to_dbu $value}] kx0 ky0 kx1 ky1
odb::dbBlockage_create $block $kx0 $ky0 $kx1 $ky1
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $kx0 $ky0 $kx1 $ky1
}
puts "floorplan: keep-out [join [lmap value $keepout_box {format %.3f $value}] { }] on $keepout_layers"

# Cut the rows that reach or touch the keep-out, since tapcell only cuts
# around macros and a rail on its edge would be cut off by the obstructions
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $ky0 || [$box yMin] > $ky1 || [$box xMax] < $kx0 || [$box xMin] > $kx1} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$row getSpacing]
    set y [$box yMin]
    set west_sites [expr {($kx0 - [$box xMin]) / $step}]
    set east_start [expr {[$box xMin] + int(ceil(double($kx1 - [$box xMin]) / $step)) * $step}]
    set east_sites [expr {([$box xMax] - $east_start) / $step}]
    set west_start [$box xMin]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $west_start $y $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $step
    }
    incr cut
}
puts "floorplan: $cut rows cut at the keep-out"

# Raw-hit pins level with the partition pin that each one feeds
set hits 0
foreach term [$block getBTerms] {
    set port [$term getName]
    if {![string match hit_* $port]} continue
    set target {}
    foreach iterm [[$term getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $partition_master} { set target $iterm }
    }
    if {$target eq ""} { error "port $port reaches no partition pin" }
    set box [$target getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set west [string match u_partition_w* [[$target getInst] getName]]
    set x [expr {$west ? 0.0 : $width}]
    place_pin -pin_name $port -layer $side_pin_layer -location [list $x $y] -force_to_die_boundary
    incr hits
}
puts "floorplan: $hits raw-hit pins beside their partition pins"

# Spread pins over the spine on the north or south edge, centred, west to east
proc place_spine_pins {edge ports pitch} {
    global end_pin_layer spine_middle height
    set y [expr {$edge eq "north" ? $height : 0.0}]
    set x [expr {$spine_middle - ([llength $ports] - 1) * $pitch / 2}]
    foreach port $ports {
        place_pin -pin_name $port -layer $end_pin_layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    puts "floorplan: [llength $ports] pins on the $edge edge"
}

# Timestamps north, stream by stream
set north {}
for {set stream 0} {$stream < 8} {incr stream} {
    lappend north "ts_valid\[$stream\]"
    for {set bit 0} {$bit < 40} {incr bit} { lappend north "ts_data\[[expr {40 * $stream + $bit}]\]" }
}
place_spine_pins north $north $end_pin_pitch

# APB to the west of the south band, clock, reset, strobe and scan to the east
set south {}
foreach group {apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata*
               apb_pready apb_pslverr clk rst_n shot_strobe scan_en scan_in* scan_out*} {
    lappend south {*}[lsort -dictionary [lmap port [get_ports $group] {get_name $port}]]
}
place_spine_pins south $south $south_pin_pitch

# Taps and row ends, rows cut around the partitions
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [lindex $partition_halo 0] -halo_width_y [lindex $partition_halo 1]

# Power grid: M1 and M2 rails, M5 and M6 straps where the top has cells, M7
# straps over everything, M8 and M9 mesh to the bumps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Bump grids of each rail, VSS half a pitch off VDD in both directions,
# centred on the die
set columns [expr {int(floor(($width - $mesh_width) / $bump_pitch * 2))}]
set bump_x [expr {($width - ($columns - 1) * $bump_pitch / 2) / 2}]
set rows [expr {int(floor(($height - $mesh_width) / $bump_pitch * 2))}]
set bump_y [expr {($height - ($rows - 1) * $bump_pitch / 2) / 2}]

# Move the grid by a product's offset and fill the die again from its first
# bump. An odd count of columns or rows gives VDD one more line of bumps
# than VSS, which the offset can mend.
if {[info exists bump_offset]} {
    set bump_x [expr {$bump_x + [lindex $bump_offset 0]}]
    set bump_y [expr {$bump_y + [lindex $bump_offset 1]}]
    if {$bump_x < $mesh_width || $bump_y < $mesh_width} {
        error [format "bump offset %s puts the first bump at (%.3f, %.3f), off the die" $bump_offset $bump_x $bump_y]
    }
    set columns [expr {int(floor(($width - $mesh_width - $bump_x) / $bump_pitch * 2)) + 1}]
    set rows [expr {int(floor(($height - $mesh_width - $bump_y) / $bump_pitch * 2)) + 1}]
}
puts [format "floorplan: bump grid of %d columns and %d rows from (%.3f, %.3f)" $columns $rows $bump_x $bump_y]
# The grid's offset places a strap's centre line, so each bump lands on the
# middle of its strap
set mesh_offset_x [expr {fmod($bump_x, $mesh_pitch)}]
set mesh_offset_y [expr {fmod($bump_y, $mesh_pitch)}]
set mesh_spacing [expr {$bump_pitch / 2 - floor($bump_pitch / 2 / $mesh_pitch) * $mesh_pitch - $mesh_width}]

define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $mesh_offset_y -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $mesh_offset_x -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 pins to the M7 straps that cross them
define_pdn_grid -name partition -macro -cells $partition_master
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# Keep M7 straps off the keep-out while the grid is built, so that all its M7
# tracks are left for the buses that cross it
set m7_block [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] $kx0 $ky0 $kx1 $ky1]
pdngen
odb::dbObstruction_destroy $m7_block

# List the bumps that land on their rail's M9 strap, each with the feed
# points along the strap under its pad that the strap reaches
proc strap_at {net layer x y} {
    global block dbu
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {[$box xMin] <= $x * $dbu && $x * $dbu <= [$box xMax] && [$box yMin] <= $y * $dbu && $y * $dbu <= [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}
set bumps [open $build/bumps.csv w]
puts $bumps "net,layer,x,y"
set count {VDD 0 VSS 0}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        if {($column + $row) % 2} continue
        set x [format %.3f [expr {$bump_x + $column * $bump_pitch / 2}]]
        set y [format %.3f [expr {$bump_y + $row * $bump_pitch / 2}]]
        set net [expr {$column % 2 ? "VSS" : "VDD"}]
        if {![strap_at $net M9 $x $y]} {
            puts "floorplan: no $net strap under ($x, $y), bump left out"
            continue
        }
        foreach offset $pad_feed_offsets {
            set feed_y [format %.3f [expr {$y + $offset}]]
            if {[strap_at $net M9 $x $feed_y]} { puts $bumps "$net,M9,$x,$feed_y" }
        }
        dict incr count $net
    }
}
close $bumps
puts "floorplan: [dict get $count VDD] VDD and [dict get $count VSS] VSS bumps in $build/bumps.csv"

# Stop on rails with unequal bump counts, which the drop analysis would
# feed unevenly
if {[dict get $count VDD] != [dict get $count VSS]} {
    error "VDD has [dict get $count VDD] bumps and VSS [dict get $count VSS]: move the bump grid"
}

# Scan flops in place of the plain ones
swap_scan_flops $scan_twins scan_en
global_connect

check_supplies
save_stage floorplan
