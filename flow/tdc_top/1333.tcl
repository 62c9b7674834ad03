# Top settings of the 1.333 GHz grade, read after the base's

# Core clock period in ps, which the constraints read as CORE_PERIOD
set core_period 750
set ::env(CORE_PERIOD) $core_period

# Hold kept 8 ps clear at FF in the flow and 7 ps in the ECO, as in the
# 1.2 GHz grade, whose sign-off read +2.2 ps at FF where the ECO's own
# extraction had put +4.4 ps. Hold cells stay off paths with under 40 ps of
# setup slack.
set hold_margin 8
set eco_hold_margin 7
set hold_setup_margin 40

# The output bank's 328 flops on SLVT and nearer the ts pins: at 750 ps the
# bank's clock-to-output, launch and wire must fit in 280 ps after the mean
# clock arrival. The north strip of the spine, which the base keeps free,
# shrinks to one row pitch.
set bank_flop_master SDFHx1_ASAP7_75t_SL
set north_clearance 2.16

# The chains of the top's own flops end nearest their scan_out ports on the
# south edge. Ordered from the last partition, they ended in the output bank
# on the north edge, and the 320 um to the port missed half of 750 ps.
set scan_end_near_port 1
