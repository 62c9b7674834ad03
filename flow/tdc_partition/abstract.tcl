# Partition views for the top

source flow/tdc_partition/setup.tcl
set corner $::env(CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set folder $build/abstract
file mkdir $folder

# Load one corner alone, since a second one would lend its delays to the first
set ::env(SIGNOFF_ROLE) $role
set ::env(TIMING_VIEW) 1
read_kit_libraries $kit $corner
read_db $build/$::env(ABSTRACT_SOURCE).odb
read_constraints $sdc
source $kit/setRC.tcl
estimate_parasitics -placement

# Write the timing model, and the abstract once
write_timing_model -library_name tdc_partition_[string tolower $corner] $folder/tdc_partition_[string tolower $corner].lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $folder/tdc_partition.lef
}
puts "abstract: $corner view of $::env(ABSTRACT_SOURCE) in $folder"
