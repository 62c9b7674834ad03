# TDC top sign-off, FIFO-depth-4 derivative of revision 3 with the handshake repair
include = ["signoff/tdc_top_depth4.limits.toml", "signoff/tdc_top.common.toml", "signoff/tdc_top.handshake.toml", "signoff/tdc_top_depth4.sources.toml"]
design = "designs/tdc_top_depth4.json"

[files]
synth = "build/tdc_top_depth4_handshake/synth.v"
def = "build/tdc_top_depth4_handshake/final.def"
gds = "build/tdc_top_depth4_handshake/final.gds"

# The derivative's routed partition, whose own run the levels check reads; an
# early run before the partition is routed takes the placed abstract with
# -D partition_views=build/tdc_partition_depth4/abstract
[vars]
partition_views = "build/tdc_partition_depth4/views"

[[macro]]
name = "tdc_partition"
lef = "$partition_views/tdc_partition.lef"
gds = "build/tdc_partition_depth4/views/tdc_partition.gds"
lib = { slow = "$partition_views/tdc_partition_ss.lib", typical = "$partition_views/tdc_partition_tt.lib", fast = "$partition_views/tdc_partition_ff.lib" }
report = "build/signoff/tdc_partition_depth4/report.json"

[power]
# Each partition counts with its logic's power from the derivative
# partition's own run and 1.0 mW for each SRAM, as in the base top:
# 59.19 - 54.71 + 8 = 12.48 mW (run depth4-1). make check-partition-power
# compares it with the partition's last run.
macro_mw.tdc_partition = 12.48

# Each part of the change, undone in the patched copy, must fail the bench
[[fault]]
patch = "tests/faults/depth4_handshake_fifo_depth.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/depth4_handshake_id_value.patch"
fails = "bench"

# Revision 3's wrap check, undone and each window boundary one bin early and
# one bin late
[[fault]]
patch = "tests/faults/depth4_handshake_check_bins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/depth4_handshake_check_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/depth4_handshake_check_late.patch"
fails = "bench"

# Modes at 1.06 GHz, the constraints' default
[[mode]]
name = "func"
sdc = ["constraints/tdc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdc_top/shift.sdc"]
