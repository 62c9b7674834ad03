# Top settings of the FIFO-depth-4 derivative, read after the base's

# Core clock period in ps, the base's
set core_period 943
set ::env(CORE_PERIOD) $core_period

# Keep-out at least 3 um above row 3's spine pins
set keepout_pin_clearance 3.0

# Bump grid 12.5 um south and west of centre, half the spacing of a VDD and
# a VSS line. Centred, the die takes 7 columns and 11 rows, which give 24 VDD
# bumps against 14 VSS. Moved, it takes 8 columns and 12 rows, and each rail
# loses one bump to the keep-out.
set bump_offset {-12.5 -12.5}

# Hold kept 7 ps clear at FF in the flow and 6 ps in the ECO: at 5 and 4 ps
# the sign-off read +3.1 ps at FF from scan_in[8] into the APB interface's
# first scan flop, which the ECO had put at +4.4 ps (run depth4-1)
set hold_margin 7
set eco_hold_margin 6
