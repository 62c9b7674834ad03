# Partition ECO on the routed database

source flow/tdc_partition/setup.tcl
source flow/tdc_partition/corners.tcl
source flow/lib/eco.tcl
set ::clock_tree_built 1
open_stage_corners route
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# A product that sets routed_clock_band balances its tree on the extracted
# wires ahead of the repair
if {[info exists routed_clock_band]} {
    source flow/tdc_partition/clock_balance.tcl
    proc eco_clock_changes {} {
        global clock_buffers routed_clock_band routed_clock_rounds
        balance_routed_clock $clock_buffers $routed_clock_band $routed_clock_rounds
    }
}

# Time the extracted wires at SS and FF, and repair what misses the
# sign-off margins
eco_repair $eco_setup_margin $eco_hold_margin $filler_masters $build/eco_changes.rpt
eco_finish $build/eco_changes.rpt
