# Clock rule spacing of an ECO's wires, on its layout and on a spoiled copy

source flow/lib/kit.tcl
source eco/rule_spacing.tcl
read_kit_lefs $env(KIT_DIR)
if {[info exists env(BLOCK_LEF)] && $env(BLOCK_LEF) ne ""} { read_lef $env(BLOCK_LEF) }
read_def $env(CHECK_DEF)
set block [ord::get_db_block]

# Read the changed nets
set changed {}
set channel [open $env(CHANGED_NETS)]
foreach name [split [read $channel] \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "rule spacing: no net $name" }
    dict set changed $name $net
}
close $channel

# Check the layout as routed
set faults [rule_spacing_faults $block $changed $env(REPORT_DIR)/routed.rpt]
puts "rule spacing: $faults faults in $env(CHECK_DEF)"
if {$faults} { puts "rule spacing: FAIL, the routed layout has faults"; exit 1 }

# Spoil it: give the first changed net a wire beside a clock wire on M3,
# at the layer's own spacing, inside the clock rule's
set tech [ord::get_db_tech]
set layer [$tech findLayer M3]
set victim ""
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [dict exists $changed [$net getName]]} continue
    foreach box [net_boxes $net] {
        lassign $box box_layer x0 y0 x1 y1
        if {$box_layer eq $layer && $y1 - $y0 > 4 * ($x1 - $x0)} { set victim [list $net $x0 $y0 $x1 $y1]; break }
    }
    if {$victim ne ""} break
}
if {$victim eq ""} { error "rule spacing: no clock wire on M3 to stand beside" }
lassign $victim clock x0 y0 x1 y1
set width [expr {$x1 - $x0}]
set gap [$layer getSpacing]
set name [lindex [dict keys $changed] 0]
set special [odb::dbSWire_create [dict get $changed $name] ROUTED]
odb::dbSBox_create $special $layer [expr {$x1 + $gap}] $y0 [expr {$x1 + $gap + $width}] $y1 NONE
puts "rule spacing: added a wire of $name at $gap from [$clock getName] on M3"
set faults [rule_spacing_faults $block $changed $env(REPORT_DIR)/spoiled.rpt]
puts "rule spacing: $faults faults in the spoiled copy"
if {!$faults} { puts "rule spacing: FAIL, the check passed a wire inside the clock rule"; exit 1 }
puts "rule spacing: PASS, the check finds the wire placed too close"
