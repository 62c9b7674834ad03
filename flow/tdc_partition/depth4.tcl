# Partition settings of the FIFO-depth-4 derivative, read after the base's

# Core clock period in ps, the base's
set core_period 943
set ::env(CORE_PERIOD) $core_period

# Spine pins end 43 um below the north edge. The top's keep-out is 40 um
# tall and flush with row 3's north edge, and must stand 3 um clear of them.
set spine_band_clearance 43.0
