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

# Floorplan, derived from the partition's size
set partition_master tdc_partition
set edge_margin 5.184
set spine_width 34.56
set channel_height 8.64
set south_margin 12.96
set north_margin 10.8
set origin_step {0.432 2.16}
set site asap7sc7p5t
set partition_halo {1.08 0.54}

# Keep-out for the monitor, flush with the north edge of row 3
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
set mesh_width 1.6
set m7_pitch 10.8
set m7_width 0.544

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Placement guides, from each row's south edge and below the north row's top
set station_band {2.16 36.72}
set bank_depth 10.8
set south_reach 32.4

# Placement and repair
set placement_density 0.60
set repeater_distance 70
set port_buffer BUFx2_ASAP7_75t_L
set dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQ* DHL* DLL* SDF*}

# Routing
set min_routing_layer M2
set max_routing_layer M7

