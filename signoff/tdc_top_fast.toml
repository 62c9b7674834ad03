# TDC top sign-off, 1.2 GHz grade of revision 3 with the handshake repair
include = ["signoff/tdc_top_fast.limits.toml", "signoff/tdc_top.common.toml", "signoff/tdc_top.handshake.toml", "signoff/tdc_top.sources.toml"]
design = "designs/tdc_top_fast.json"

[files]
synth = "build/tdc_top_fast_handshake/synth.v"
def = "build/tdc_top_fast_handshake/final.def"
gds = "build/tdc_top_fast_handshake/final.gds"

# The grade's routed partition, whose own run the levels check reads; an
# early run before the partition is routed takes the placed abstract with
# -D partition_views=build/tdc_partition_fast/abstract
[vars]
partition_views = "build/tdc_partition_fast/views"

[[macro]]
name = "tdc_partition"
lef = "$partition_views/tdc_partition.lef"
gds = "build/tdc_partition_fast/views/tdc_partition.gds"
lib = { slow = "$partition_views/tdc_partition_ss.lib", typical = "$partition_views/tdc_partition_tt.lib", fast = "$partition_views/tdc_partition_ff.lib" }
report = "build/signoff/tdc_partition_fast/report.json"

[power]
# Each partition counts with its logic's power from the grade partition's
# own run and 1.14 mW for each SRAM, as the specification assumes at
# 1.2 GHz: 67.26 - 61.86 + 8 x 1.14 = 14.52 mW (record-5). make
# check-partition-power compares it with that run.
macro_mw.tdc_partition = 14.52

# Modes at the grade's period, which the constraints read from CORE_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/tdc_top/func.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/tdc_top/shift.sdc"]
vars = { CORE_PERIOD = "833" }
