# Wiring faults of a routed DEF

source flow/lib/kit.tcl
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}
if {![llength [info commands wiring_faults]]} { error "wiring: the layout tool has no wiring check" }

read_kit_lefs $env(KIT_DIR)
read_lef $env(BLOCK_LEF)
read_def $env(CHECK_DEF)
puts "wiring faults: [wiring_faults] in $env(CHECK_DEF)"
