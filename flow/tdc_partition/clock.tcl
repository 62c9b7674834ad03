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
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_slew $clock_max_slew -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement

# Lock the tree's buffers and clock gates where they stand. Setup repair
# otherwise moves them off sagging rails and back for wire, which added about
# 1.5 ps of skew.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { [$term getInst] setPlacementStatus FIRM }
    }
}

# Chains follow the tree's leaf nets
reorder_scan_chains $scan_chains scan_in scan_out

# Read the constraints again, so that port budgets count from the mean arrival
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement

# Repair setup at SS by sizing and buffering first, so that the swaps to
# SLVT that follow go only where those did not serve, then hold at FF with
# a margin for the flat top. Every setup repair keeps the synthesized logic
# and its pin order: three cones that it once rebuilt here changed the next
# state of 24 window-counter registers, which the sign-off's equivalence
# check found.
repair_timing -setup -skip_vt_swap -skip_pin_swap
repair_timing -setup -skip_pin_swap
repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_constrained
report_stage clock
report_clock_skew
save_stage clock
