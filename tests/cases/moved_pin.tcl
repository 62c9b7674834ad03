# Spine pin moved out of its band

source flow/lib/kit.tcl
read_kit_lefs $env(KIT_DIR)
read_def $env(PLACED_DEF)

# Move ts_valid above the spine band
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin [lindex [[$block findBTerm ts_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set half [expr {([$box yMax] - [$box yMin]) / 2}]
set y [expr {int(44.556 * $dbu)}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]
write_def $env(BAD_DEF)
puts "case: wrote $env(BAD_DEF) with ts_valid at 44.556 um"
