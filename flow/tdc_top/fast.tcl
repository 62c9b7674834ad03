# Top settings of the 1.2 GHz grade, read after the base's

# Core clock period in ps, which the constraints read as CORE_PERIOD
set core_period 833
set ::env(CORE_PERIOD) $core_period

# Hold kept 8 ps clear at FF in the flow and 7 ps in the ECO: at 5 and 4 ps
# the sign-off read +2.2 ps at FF from scan_in into a partition's model,
# which the ECO's own extraction had put at +4.4 ps. Hold cells stay off
# paths with under 40 ps of setup slack, as in the partition.
set hold_margin 8
set eco_hold_margin 7
set hold_setup_margin 40
