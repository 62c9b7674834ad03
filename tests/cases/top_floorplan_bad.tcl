# Top floorplan spoiled

set kit $::env(KIT_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(PARTITION_LEF)
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Move one partition a tenth of a micron east, off the origin grid
set inst [$block findInst u_partition_e1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 100}] $y
$inst setPlacementStatus FIRM
puts "spoiled: u_partition_e1 moved by 0.1 um"

# Turn a west partition to R0
set inst [$block findInst u_partition_w2]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM
puts "spoiled: u_partition_w2 turned to R0"

# Move the keep-out 30 um south, over row 3's south edge and its spine pins
set shift [expr {-30 * [$block getDbUnitsPerMicron]}]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]
    odb::dbBlockage_destroy $blockage
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    odb::dbObstruction_create $block [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $shift}] \
        [$box xMax] [expr {[$box yMax] + $shift}]
    odb::dbObstruction_destroy $obstruction
}
puts "spoiled: keep-out moved 30 um south"

# Open the keep-out on M9 and close it on M7
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M9"} {
        odb::dbObstruction_create $block [$tech findLayer M7] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        odb::dbObstruction_destroy $obstruction
        puts "spoiled: keep-out obstruction moved from M9 to M7"
        break
    }
}

# Move a raw-hit pin of channel 0 to the east edge
set pin [lindex [[$block findBTerm {hit_valid[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
set die_right [[$block getDieArea] xMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$die_right - ($x1 - $x0)}] $y0 $die_right $y1
puts "spoiled: hit_valid\[0\] moved to the east edge"

write_def $::env(SPOILED_DEF)
