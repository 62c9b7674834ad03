# Synthesis

set top $::env(TOP)
set out $::env(OUT_DIR)
set kit $::env(KIT_DIR)
set_thread_count $::env(THREADS)

# Read cells, LVT first for the units, then SLVT, then the SRAM
foreach flavour {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $kit/lib/asap7sc7p5t_${group}_${flavour}_SS_*]
    }
}
read_liberty $kit/lib/fakeregfile_32x46.lib

# Read the views of hardened blocks, which then stand as cells
if {[info exists ::env(BLOCK_LIBS)]} {
    foreach lib $::env(BLOCK_LIBS) { read_liberty $lib }
}

# Bar flops without a scan twin, latches and the small cells that block pin
# access. Scan flops come in by a swap after the floorplan. The flop with an
# asynchronous reset stays free for the reset synchronizers, which are left
# out of the chains.
set_dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_* DFFLQ* DHL* DLL* SDF*
    TAPCELL* FILLER* DECAP*
}

# Keep registers by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Give each tied output its own tie cell
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H} -per_port

# Read the RTL
set files {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
        lappend files $line
    }
}
close $list
read_rtl -top $top {*}$files
read_sdc -read_dir /opt/signoff $::env(SDC)

# Build and report
synthesize -stages $out/synth_stages
report_results
report_cell_usage > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
report_checks -path_count 20 > $out/synth_timing.rpt
write_netlist $out/synth.v
