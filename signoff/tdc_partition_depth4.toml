# TDC partition sign-off, FIFO-depth-4 derivative of revision 3
include = ["signoff/tdc_partition_depth4.limits.toml", "signoff/tdc_partition.budgets.toml", "signoff/tdc_partition.common.toml"]
design = "designs/tdc_partition_depth4.json"

[files]
synth = "build/tdc_partition_depth4/synth.v"
def = "build/tdc_partition_depth4/final.def"
gds = "build/tdc_partition_depth4/final.gds"

# Each part of the change, undone in the patched copy, must fail the bench
[[fault]]
patch = "tests/faults/depth4_fifo_depth.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/depth4_id_value.patch"
fails = "bench"

# Revision 3's wrap check, undone and each window boundary one bin early and
# one bin late
[[fault]]
patch = "tests/faults/depth4_check_bins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/depth4_check_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/depth4_check_late.patch"
fails = "bench"

# Modes at 1.06 GHz, the constraints' default
[[mode]]
name = "func"
sdc = ["constraints/tdc_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdc_partition/shift.sdc"]
