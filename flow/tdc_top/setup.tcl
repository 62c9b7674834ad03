# Top settings

set design tdc_top
set build $::env(BUILD_DIR)
set kit $::env(KIT_DIR)
set sdc $::env(SDC)
set partition_lef $::env(PARTITION_LEF)
set partition_lib $::env(PARTITION_LIB)
set_thread_count $::env(THREADS)

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/tdc_top/scan.tcl

# Floorplan, derived from the partition's size
set partition_master tdc_partition
set edge_margin 5.184
set spine_width 43.2
set channel_height 10.8
set south_margin 19.44
set north_margin 10.8
set origin_step {0.432 2.16}
set site asap7sc7p5t
set partition_halo {1.08 0.54}

# Keep-out for the monitor, wholly beside row 3 and flush with its north
# edge. The partitions' spine pins end 21.6 um above their south edge, below it.
set keepout_row 3
set keepout_height 40.0
set keepout_layers {M1 M2 M3 M4 M5 M6 M8 M9}

# Pins
set side_pin_layer M4
set end_pin_layer M5
set end_pin_pitch 0.096
set south_pin_pitch 0.288

# Power grid and bumps
set bump_pitch 50.0
set mesh_pitch 10.0
set mesh_width 2.0
set m7_pitch 5.4
set pad_feed_offsets {-6.0 0.0 6.0}
set m7_width 0.544

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Scan flops, which take the place of the plain ones after the floorplan
set scan_twins {}
foreach flavour {L SL} {
    foreach size {1 2 3} {
        dict set scan_twins DFFHQNx${size}_ASAP7_75t_$flavour SDFHx${size}_ASAP7_75t_$flavour
    }
}

# Open strip on each side of the spine along the south edge
set south_reach 32.4

# Strip along the north edge of the spine that the placer leaves free: the
# last row of VDD bumps lies 42 um below that edge, and the output bank, which
# the placer pulled to its pins there, dropped 0.70% against 0.66% when it
# stood lower in release 1.0
set north_clearance 21.6

# Spare cells: groups of one mix along the spine's logic, all LVT, each
# with its own tie cell. The register file and the core side of the APB
# interface get the most, the APB side two on its own clock.
set spare_gates {}
foreach gate {INVx1 INVx1 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 XNOR2x1 AOI21x1 OAI21x1 AO22x1} {
    lappend spare_gates ${gate}_ASAP7_75t_L
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_L
set spare_plan {
    {registers {u_register_file. u_apb_interface.access u_apb_interface.respon u_apb_interface.acknowledge} 6 clk}
    {apb {u_apb_interface.held_ u_apb_interface.read_data_q u_apb_interface.error_q u_apb_interface.request} 2 apb_pclk}
    {wrap {u_wrap_error_counters. u_shot_epoch.} 2 clk}
    {row1 {u_station_row1.} 2 clk}
    {row2 {u_station_row2.} 2 clk}
    {row3 {u_station_row3.} 2 clk}
    {row4 {u_station_row4.} 2 clk}
    {output {u_output_bank.} 2 clk}
}

# Placement and repair
set placement_density 0.60
set repeater_distance 70
set max_fanout 24
set scan_trunk_buffer BUFx4_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_L
set dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQ* DHL* DLL* SDF*}

# Clock trees, with hold repaired at the fast corner and kept 5 ps clear
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew 30
# Lowest place of the core tree's root buffer, 5 um below the first row of
# VSS bumps
set clock_root_min_y 43.2
set hold_margin 5
# Delay cells, free for hold repair alone
set hold_cells {HB*xp67_ASAP7_75t_L}
set min_clock_layer M4
set clock_delay_buffer BUFx4f_ASAP7_75t_L
set clock_balance_step 15
set clock_balance_limit 6

# ECO on the routed database: the sign-off's margins of +5 ps in setup and
# +3 ps in hold, with 1 ps more for the extraction's spread
set eco_setup_margin 6
set eco_hold_margin 4

# Routing and fill
set min_routing_layer M2
set max_routing_layer M7
set fill_cells {}
foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}


# A speed grade's settings, read last so that they replace the ones above
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source flow/tdc_top/$::env(GRADE).tcl
}
