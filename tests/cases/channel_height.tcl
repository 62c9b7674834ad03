# Partition floorplan of 219 rows

# Give an outline 3 rows past a multiple of 8, which leaves the top a channel
# of 12.15 um, and run the floorplan stage on it
set core_outline {73.872 59.13}
source flow/tdc_partition/floorplan.tcl
