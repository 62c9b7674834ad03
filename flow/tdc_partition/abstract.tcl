# Partition views for the top

source flow/tdc_partition/setup.tcl
source flow/lib/views.tcl
set corner $::env(CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set source $::env(ABSTRACT_SOURCE)
set folder $::env(VIEW_DIR)
set name tdc_partition_[string tolower $corner]
set written $folder/written
file mkdir $written

# Load one corner alone, since a second one would lend its delays to the first
set ::env(SIGNOFF_ROLE) $role
set ::env(TIMING_VIEW) 1
read_kit_libraries $kit $corner
read_db $build/$source.odb

# Note the bounds that the model's arcs can't carry
record_latency_bounds

# Time a routed layout on its extracted wires, with the tree propagated
if {$source eq "final"} {
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $folder/$name.spef
    read_spef $folder/$name.spef
} else {
    read_constraints $sdc
    source $kit/setRC.tcl
    estimate_parasitics -placement
}

# Write the timing model, with the bounds that its setup arcs leave out for
# the correction of the Liberty that follows, and the abstract once
write_timing_model -library_name $name $written/$name.lib
write_latency_bounds $written/$name.bounds
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $folder/tdc_partition.lef
}
puts "abstract: $corner view of $source in $folder"
