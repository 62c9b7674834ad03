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
