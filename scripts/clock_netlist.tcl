# Netlist of a clock stage

read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]

# Drop the scan outputs, which the proof leaves out
set stripped 0
foreach port [$block getBTerms] {
    if {![string match $::env(STRIP_PORTS) [$port getName]]} continue
    odb::dbBTerm_destroy $port
    incr stripped
}
if {!$stripped} { error "clock netlist: no port matches $::env(STRIP_PORTS)" }
puts "clock netlist: $stripped ports matching $::env(STRIP_PORTS) left out"

write_verilog -remove_cells $::env(REMOVE_CELLS) $::env(NETLIST)
puts "clock netlist: wrote $::env(NETLIST) from $::env(CLOCK_ODB)"
