# Hooks of the layout tool (laypnr 0.25.0), sourced by flow/lib/stage.tcl
# when LAYOUT_HOOKS names this file

# Options added to every hold repair. laypnr pads ends that meet the hold
# margin narrowly, for crosstalk and variation (RSZ-9495); the sign-off times
# no crosstalk, so -hold_missed_only leaves that padding out. Before it, the
# partition's clock and route stages added about 430 hold cells for it (893
# hold cells with the padding, 460 without), and an ECO round on a layout that
# met its margins added 86.
proc hold_repair_options {} {
    return {-hold_missed_only}
}

# Opens, dead ends and loops in the ordinary nets' metal, by laypnr's own
# check_wiring, as a count
proc wiring_faults {} {
    return [check_wiring -verbose]
}
