# Netlist and parasitics of a layout

foreach name {KIT_DIR LAYOUT_DEF NETLIST} {
    if {![info exists env($name)]} { error "layout views: set $name" }
}
set kit $env(KIT_DIR)
source flow/lib/kit.tcl

# Read the kit, the blocks and the layout
puts "layout views: reading $env(LAYOUT_DEF)"
read_kit_lefs $kit
read_kit_libraries $kit SS
if {[info exists env(BLOCK_LEF)] && $env(BLOCK_LEF) ne ""} {
    read_lef $env(BLOCK_LEF)
    read_liberty $env(BLOCK_LIB)
}
read_def $env(LAYOUT_DEF)

# Rename inner nets that carry a port's name. Scan stitching leaves such a
# net behind, and the netlist and the SPEF would otherwise name it apart.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set inner [$block findNet $name]
    if {$inner ne "NULL" && $inner ne [$bterm getNet]} {
        $inner rename "[string map {[ _ ] {}} $name]_inner"
    }
}

# Write the netlist without taps, fill and decaps, whose pins are all supplies
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $env(NETLIST)
puts "layout views: wrote $env(NETLIST)"

# Extract the wires of a routed layout, or estimate them from the placement
if {[info exists env(SPEF)] && $env(SPEF) ne ""} {
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    source $kit/setRC.tcl
    if {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $kit/rcx_patterns.rules
        write_spef $env(SPEF)
        set source "extracted from the routes"
    } else {
        estimate_parasitics -placement -spef_file $env(SPEF)
        set source "estimated from the placement"
    }
    set note [open $env(SPEF).source w]
    puts $note $source
    close $note
    puts "layout views: wrote $env(SPEF), $source"
}
