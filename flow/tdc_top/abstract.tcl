# Top views for the chip

source flow/tdc_top/setup.tcl
source flow/lib/views.tcl
set corner $::env(CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set folder $::env(VIEW_DIR)
set name tdc_top_[string tolower $corner]
set written $folder/written
file mkdir $written

# Load one corner alone, with the partition's view of the same corner,
# since a second corner would lend its delays to the first
set ::env(SIGNOFF_ROLE) $role
set ::env(TIMING_VIEW) 1
read_kit_libraries $kit $corner
read_liberty $partition_lib
read_db $build/final.odb

# Read the constraints without the port drivers, because the timing model
# would count a driver into every arc, and note the bounds that its arcs
# can't carry
set channel [open $sdc]
set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell\s}]
close $channel
set undriven $build/[file rootname [file tail $sdc]]_undriven.sdc
set channel [open $undriven w]
puts $channel [join $lines \n]
close $channel
set ::clock_tree_built 1
record_latency_bounds
read_constraints $undriven
set_propagated_clock [all_clocks]

# Time the routed top on its extracted wires
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $folder/$name.spef
read_spef $folder/$name.spef

# Write the timing model, with the bounds that its setup arcs leave out for
# the correction of the Liberty that follows, and the abstract with the slow
# one only
write_timing_model -library_name $name $written/$name.lib
write_latency_bounds $written/$name.bounds
if {$corner ne "SS"} {
    puts "abstract: $corner view of the final top in $folder"
    exit
}

# Open the keep-out to the chip on every layer but M7, which the top's buses
# cross. The top's own obstructions there would otherwise close it for the
# monitor, so they are replaced by obstructions of the rest of the die on M1
# to M6 and of the whole die on M7.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set keepout [[lindex [$block getObstructions] 0] getBBox]
lassign [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] kx0 ky0 kx1 ky1
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] dx0 dy0 dx1 dy1
set around [list $dx0 $dy0 $dx1 $ky0  $dx0 $ky1 $dx1 $dy1  $dx0 $ky0 $kx0 $ky1  $kx1 $ky0 $dx1 $ky1]
foreach layer {M1 M2 M3 M4 M5 M6} {
    foreach {x0 y0 x1 y1} $around {
        odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
}
odb::dbObstruction_create $block [$tech findLayer M7] $dx0 $dy0 $dx1 $dy1

# Make the M8 and M9 mesh part of the supply pins, besides the stubs at the
# die edge, so that the chip's bumps and straps can land on it
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set bterm [lindex [$net getBTerms] 0]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} continue
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $pin setPlacementStatus FIRM
        }
    }
}
write_abstract_lef $folder/tdc_top.lef
puts "abstract: $corner view of the final top in $folder"
