# Partition settings of the 1.333 GHz grade, read after the base's

# Core clock period in ps, which the constraints read as CORE_PERIOD
set core_period 750
set ::env(CORE_PERIOD) $core_period

# The base's outline, which stands ahead of one derived from synthesis, and
# the share of it that the grade's synthesized cells and SRAMs may fill
set core_outline {80.352 64.26}
set outline_share_cap 0.56

# Hold kept 8 ps clear at FF in the flow and 7 ps in the ECO, as in the
# 1.2 GHz grade, at least 2.2 ps above the sign-off's +3 ps: the sign-off's
# extraction has read hold up to 2.2 ps below the flow's own
set hold_margin 8
set eco_hold_margin 7

# Hold cells stay off paths with under 80 ps of setup slack. At 40 ps the
# clock stage's repair put two buffers (53 ps) on the bin loop's last net
# into the SRAM's write data, for the short path from the calibrator's write
# enable; at 80 ps they go onto that short branch.
set hold_setup_margin 80

# The tree balanced again on the routed, extracted wires ahead of the ECO's
# repair, to a band of 4 ps around the mean arrival at SS: the late leaves
# on SLVT, the early ones one size down. Sizing every buffer of the tree
# toward the mean read 9.7 ps of skew at SS in the sign-off's extraction,
# against 10.3 ps, but it moved the raw hits' capture flops, the earliest
# leaves, up to 15 ps later, and their hold at FF fell under the flow's
# margins where the repair could not mend it.
set routed_clock_band 4.0
set routed_clock_rounds 4
