# Top global placement

source flow/tdc_top/setup.tcl

read_liberty $partition_lib
open_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the spine and the rows from the placed partitions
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
}
set halo_x [expr {round([lindex $partition_halo 0] * $dbu)}]
set spine_west [expr {$spine_west + $halo_x}]
set spine_east [expr {$spine_east - $halo_x}]
set die_top [[$block getDieArea] yMax]
set die_right [[$block getDieArea] xMax]

# Keep the placer out of the side margins, the channels between partitions
# and the strips beyond the south block. The top has no logic there, and
# cells that spill into them are legalized tens of microns away from their
# nets. The glue logic of the south block crowded the margins beside row 4
# until they were covered too. No unit gets a region, because the placer
# keeps all other cells out of one and their glue logic piles up beside it.
# The north end of the spine stays free too, so that the output bank stands
# nearer the bumps. The blockages are soft, so that the taps and the raw-hit
# and output buffers, which come later, stand in them.
set strip [expr {[dict get $row_south 4] - round([lindex $partition_halo 1] * $dbu)}]
set reach [expr {round($south_reach * $dbu)}]
set north [expr {$die_top - round($north_clearance * $dbu)}]
foreach box [list \
        [list 0 0 [expr {$spine_west - $reach}] $die_top] \
        [list [expr {$spine_west - $reach}] $strip $spine_west $die_top] \
        [list [expr {$spine_east + $reach}] 0 $die_right $die_top] \
        [list $spine_east $strip [expr {$spine_east + $reach}] $die_top] \
        [list $spine_west $north $spine_east $die_top]] {
    [odb::dbBlockage_create $block {*}$box] setSoft
}

# Place once to learn where the scan flops sit
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -timing_driven -density $placement_density

# Add the spare cells where the logic they may serve now stands. They stay
# fixed while the placer spreads the rest again, and legalization takes them.
set spares [add_spares $spare_plan $spare_gates $spare_flop $spare_tie scan_en]
foreach inst $spares { $inst setPlacementStatus FIRM }

# Stitch the chains by location, then place again with the scan nets
stitch_top_chains
global_placement -incremental -timing_driven -density $placement_density
foreach inst $spares { $inst setPlacementStatus PLACED }

save_stage global_place
