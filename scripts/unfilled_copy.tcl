# Copy of a layout without fill

foreach name {KIT_DIR LAYOUT_DEF COPY_DEF} {
    if {![info exists env($name)]} { error "unfilled copy: set $name" }
}
source flow/lib/kit.tcl
read_kit_lefs $env(KIT_DIR)
if {[info exists env(BLOCK_LEF)] && $env(BLOCK_LEF) ne ""} { read_lef $env(BLOCK_LEF) }
read_def $env(LAYOUT_DEF)

# Remove the filler cells, which hold no logic and no supply
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
write_def $env(COPY_DEF)
puts "unfilled copy: $removed filler cells removed, wrote $env(COPY_DEF)"
