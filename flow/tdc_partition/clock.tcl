# Partition clock tree

source flow/tdc_partition/setup.tcl
source flow/tdc_partition/corners.tcl
open_stage_corners place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Time the tree on M5, whose resistance is well under the kit's clock default
set_wire_rc -clock -layer M5

# Build the tree with its skew bounded, since skew bought for one path costs
# the scan enable and port paths
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement

# Read the constraints again, so that port budgets count from the mean arrival
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement

# Swap each scan flop whose enable misses to SLVT, whose enable needs about
# 10 ps less setup. Repair prices this too high for the many small misses.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH*_ASAP7_75t_L $master]} continue
    if {[get_property [get_pins [$inst getName]/SE] slack_max] >= 0} continue
    $inst swapMaster [[ord::get_db] findMaster [string replace $master end end SL]]
    incr swapped
}
puts "clock: $swapped scan flops swapped to SLVT"
estimate_parasitics -placement

# Repair setup at SS, then hold at FF with a margin for the flat top
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_constrained
report_stage clock
report_clock_skew
save_stage clock
