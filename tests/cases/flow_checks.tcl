# Placement checks on spoiled copies

source flow/tdc_partition/setup.tcl
open_stage place
set block [ord::get_db_block]
set missed 0

# Expect a check to fail on the spoiled design
proc expect_failure {name script} {
    global missed
    if {[catch {uplevel #0 $script} message]} {
        puts "case $name: the check failed as it should ($message)"
    } else {
        puts "case $name: the check passed on a bad design"
        incr missed
    }
}

# Move one SRAM off its tracks, then onto its neighbour
set srams [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
lassign $srams sram neighbour
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setLocation $x [expr {$y + 1}]
expect_failure macro_tracks { check_macros }
$sram setLocation {*}[$neighbour getLocation]
expect_failure macro_overlap { check_macros }
$sram setLocation $x $y
$sram setPlacementStatus FIRM
check_macros

# Disconnect the supply of one cell
foreach inst [$block getInsts] { if {[$inst findITerm VDD] ne "NULL" && ![[$inst getMaster] isBlock]} { set cell $inst; break } }
set supply [[$cell findITerm VDD] getNet]
[$cell findITerm VDD] disconnect
expect_failure supply { check_supplies }
[$cell findITerm VDD] connect $supply

# Name a port that does not exist
set spoiled $build/cases/unmatched.sdc
file mkdir [file dirname $spoiled]
set file [open $spoiled w]
puts $file "set_input_delay -clock clk 100 \[get_ports no_such_port\]"
close $file
expect_failure unmatched { read_constraints $::spoiled }

# Leave an output without its delay
unset_output_delay -clock clk [get_ports ts_valid]
expect_failure unconstrained { check_constrained }

if {$missed} { error "$missed checks passed on bad designs" }
puts "cases: every placement check failed on its bad design"
