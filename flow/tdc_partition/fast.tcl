# Partition settings of the 1.2 GHz grade, read after the base's

# Core clock period in ps, which the constraints read as CORE_PERIOD
set core_period 833
set ::env(CORE_PERIOD) $core_period

# The base's outline, which stands ahead of one derived from synthesis
set core_outline {80.352 64.26}

# Hold kept 8 ps clear at FF in the flow and 7 ps in the ECO: at 5 ps the
# sign-off read +3.1 ps at SS and FF into the SRAMs' write inputs
set hold_margin 8
set eco_hold_margin 7

# Hold cells stay off paths with under 40 ps of setup slack: at 8 ps of hold
# margin one went onto the bin loop's last stage into the SRAM's write data
set hold_setup_margin 40
