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

# Cells: no flop without a scan twin, no latch, and none of the small cells
# that block pin access
set dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
}

# Floorplan
set utilization 0.52
set aspect_ratio 1.25
set width_step 0.432
set height_step 2.16
set site asap7sc7p5t

# Pins
set pin_layer M4
set spine_band {4.32 34.56}

# Macros
set sram_master fakeregfile_32x46
set sram_halo {2.16 1.08}

# Power and taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Scan
set scan_chains 8
set scan_twins {}
foreach flavour {L SL} {
    foreach size {1 2 3} {
        dict set scan_twins DFFHQNx${size}_ASAP7_75t_$flavour SDFHx${size}_ASAP7_75t_$flavour
    }
}

# Placement
set placement_density 0.70
set port_buffer BUFx2_ASAP7_75t_L
set max_fanout 24

# Clock tree, with hold kept 6 ps clear because hold inside a block reads
# up to 6 ps worse in flat timing of the top
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set hold_margin 6

# Routing
set min_routing_layer M2
set max_routing_layer M5
