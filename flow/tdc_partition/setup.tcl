# Partition settings

set design tdc_partition
set build $::env(BUILD_DIR)
set kit $::env(KIT_DIR)
set sdc constraints/tdc_partition/func.sdc
set_thread_count $::env(THREADS)

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl
source flow/lib/spares.tcl

# Cells: no flop without a scan twin, no latch, and none of the small cells
# that block pin access. The clock gates keep to the plain sizes, because the
# DC ones need about 85 ps of setup on their enables against 45.
set dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
    ICGx*DC_ASAP7_75t_*
}

# Floorplan: the synthesized cells and SRAMs fill 52% of the core, whole
# rows high and a whole number of 0.432 um steps wide, as near 5:4 as those
# steps allow within 1% of that area
set utilization 0.52
set aspect_ratio 1.25
set width_step 0.432
set height_step 0.27
set size_tolerance 0.01
set site asap7sc7p5t

# Pins
set pin_layer M4
set spine_band {4.32 21.6}

# Macros
set sram_master fakeregfile_32x46
set sram_halo {2.16 1.08}
# The SRAMs' pins are on M4, so a north SRAM stands on that layer's tracks,
# as close to the edge as they allow
set sram_y_step 0.048

# Power and taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set sram_strap_pitch 0.864

# Scan
set scan_chains 8
set scan_twins {}
foreach flavour {L SL} {
    foreach size {1 2 3} {
        dict set scan_twins DFFHQNx${size}_ASAP7_75t_$flavour SDFHx${size}_ASAP7_75t_$flavour
    }
}

# Spare cells: groups of one mix, two across each channel's logic and two
# across the calibrator's, all LVT, each with its own tie cell
set spare_gates {}
foreach gate {INVx1 INVx1 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 XNOR2x1 AOI21x1 OAI21x1 AO22x1} {
    lappend spare_gates ${gate}_ASAP7_75t_L
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_L
set spare_plan {}
for {set channel 0} {$channel < 8} {incr channel} {
    lappend spare_plan [list channel$channel [list "g_channel\\\[$channel\\\]."] 2 clk]
}
lappend spare_plan {calibrator {u_calibrator.} 2 clk}

# Placement
set placement_density 0.70
set port_buffer BUFx2_ASAP7_75t_L

# Scan enable tree: a root and two levels, each as a cell and the most
# loads that one of them drives, the leaves first
set scan_enable_root BUFx4_ASAP7_75t_L
set scan_enable_levels {
    BUFx2_ASAP7_75t_L 16
    BUFx4_ASAP7_75t_L 16
}
set max_fanout 24

# Clock tree, all LVT. Leaves aim at 40 ps of slew at SS, well under the
# 60 ps limit, because the spread between leaves grows with the aim. A leaf
# takes at most 40 sinks within 30 um, what a BUFx12f drives at that slew.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_slew 40
set clock_cluster_size 40
set clock_cluster_diameter 30
set clock_max_skew 10
set clock_leaf_band 5
set clock_balance_rounds 3

# Hold kept 5 ps clear at FF: the sign-off's extraction read hold 0.8 ps
# worse than the flow's, and the flat timing of both levels read the
# partition's own paths as the partition does
set hold_margin 5
# Delay cells, free for hold repair alone: one stands for several buffers
set hold_cells {HB*xp67_ASAP7_75t_L}

# Routing, signals on M2 to M5 below the M6 power pins
set min_routing_layer M2
set max_routing_layer M5
set routing_adjustment 0.25
set route_iterations 64

# ECO on the routed database: the sign-off's margins of +5 ps in setup and
# +3 ps in hold, with 1 ps more in setup and 2 ps more in hold, which the
# sign-off's extraction read 0.8 ps worse than the flow's
set eco_setup_margin 6
set eco_hold_margin 5
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# A speed grade's settings, read last so that they replace the ones above
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source flow/tdc_partition/$::env(GRADE).tcl
}
