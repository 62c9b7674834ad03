# Spine pin just above the derivative's band

source flow/lib/kit.tcl
read_kit_lefs $env(KIT_DIR)
read_def $env(PLACED_DEF)

# Find the first M4 track half a micron above the band, which ends 43 um
# below the north edge, and stay inside the base's band
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] origin count step
set above [expr {round(($height - 43.0 + 0.5) * $dbu)}]
set y [expr {$origin + int(ceil(double($above - $origin) / $step)) * $step}]
if {$y > 21.6 * $dbu} { error "no track between the band and 21.6 um" }

# Move ts_valid there
set pin [lindex [[$block findBTerm ts_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set half [expr {([$box yMax] - [$box yMin]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]
write_def $env(BAD_DEF)
puts [format "case: wrote %s with ts_valid at %.3f um" $env(BAD_DEF) [expr {double($y) / $dbu}]]
