# Top global placement

source flow/tdc_top/setup.tcl

read_liberty $partition_lib
open_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the spine and each row's band from the placed partitions
set spine_west 0
set spine_east [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {![regexp {^u_partition_([we])(\d)$} [$inst getName] -> column index]} continue
    set box [$inst getBBox]
    if {$column eq "w"} {
        set spine_west [expr {max($spine_west, [$box xMax])}]
    } else {
        set spine_east [expr {min($spine_east, [$box xMin])}]
    }
    dict set row_south [expr {$index + 1}] [$box yMin]
    dict set row_north [expr {$index + 1}] [$box yMax]
}
set halo_x [expr {round([lindex $partition_halo 0] * $dbu)}]
set spine_west [expr {$spine_west + $halo_x}]
set spine_east [expr {$spine_east - $halo_x}]
set die_top [[$block getDieArea] yMax]
set die_right [[$block getDieArea] xMax]

# Make a region of boxes and put the registers of the named units in it
proc guide_units {name boxes patterns} {
    global block
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes { odb::dbBox_create $region {*}$box }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {!$count} { error "region $name: no cell matches $patterns" }
    puts "global_place: $count cells guided into $name"
}

# Each row station in the spine beside its row's pin band
lassign $station_band band_low band_high
foreach row {1 2 3 4} {
    set y0 [expr {[dict get $row_south $row] + round($band_low * $dbu)}]
    set y1 [expr {[dict get $row_south $row] + round($band_high * $dbu)}]
    guide_units station_row$row [list [list $spine_west $y0 $spine_east $y1]] [list u_station_row$row.*]
}

# North bank under the timestamp pins
set y0 [expr {[dict get $row_north 1] - round($bank_depth * $dbu)}]
guide_units north_bank [list [list $spine_west $y0 $spine_east $die_top]] {u_output_bank.*}

# South block at the south edge, below the spine and the row 4 station
set strip [expr {[dict get $row_south 4] - round([lindex $partition_halo 1] * $dbu)}]
set reach [expr {round($south_reach * $dbu)}]
set boxes [list [list [expr {$spine_west - $reach}] 0 [expr {$spine_east + $reach}] $strip]]
lappend boxes [list $spine_west $strip $spine_east [expr {[dict get $row_south 4] + round($band_low * $dbu)}]]
guide_units south_block $boxes \
    {u_apb_interface.* u_register_file.* u_wrap_error_counters.* u_shot_epoch.* u_reset_sync_* south_*}

# Keep the placer out of the channels between partitions and the strips
# beyond the south block. The top has no logic there, and repeaters that
# spill into them are legalized tens of microns away from their nets. The
# blockages are soft because the taps stand in those rows.
set west_edge [expr {round($edge_margin * $dbu)}]
set east_edge [expr {$die_right - $west_edge}]
foreach box [list \
        [list $west_edge 0 [expr {$spine_west - $reach}] $die_top] \
        [list [expr {$spine_west - $reach}] $strip $spine_west $die_top] \
        [list [expr {$spine_east + $reach}] 0 $east_edge $die_top] \
        [list $spine_east $strip [expr {$spine_east + $reach}] $die_top]] {
    [odb::dbBlockage_create $block {*}$box] setSoft
}

# Spread the cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -timing_driven -density $placement_density

save_stage global_place
