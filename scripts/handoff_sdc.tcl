# Period of a hand-off folder's constraints

foreach name {KIT_DIR FOLDER MODULE PERIOD} {
    if {![info exists env($name)] || $env($name) eq ""} { error "handoff sdc: set $name" }
}
set folder $env(FOLDER)
set module $env(MODULE)
source flow/lib/kit.tcl
source flow/lib/stage.tcl

# Leave the period to the folder's own constraints
unset -nocomplain ::env(CORE_PERIOD) ::env(TIMING_VIEW)
set ::env(SIGNOFF_ROLE) slow

# Link the folder's netlist, with the block's model at the top
read_kit_libraries $env(KIT_DIR) SS
if {[info exists env(BLOCK_LIB)] && $env(BLOCK_LIB) ne ""} {
    read_liberty $env(BLOCK_LIB)
}
read_verilog $folder/$module.v
link_design $module

# Read the functional mode as an integrator would, and compare its clock
read_constraints $folder/func.sdc
set period [get_property [get_clocks clk] period]
if {abs($period - $env(PERIOD)) > 0.001} {
    puts [format "handoff sdc: %s: FAIL, func.sdc gives clk %g ps, the grade %g ps" $module $period $env(PERIOD)]
    exit 1
}
puts [format "handoff sdc: %s: PASS, func.sdc gives clk %g ps" $module $period]
