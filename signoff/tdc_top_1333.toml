# TDC top sign-off, 1.333 GHz grade of revision 3 with the handshake repair
include = ["signoff/tdc_top_1333.limits.toml", "signoff/tdc_top.common.toml", "signoff/tdc_top.handshake.toml", "signoff/tdc_top.sources.toml"]
design = "designs/tdc_top_1333.json"

[files]
synth = "build/tdc_top_1333_handshake/synth.v"
def = "build/tdc_top_1333_handshake/final.def"
gds = "build/tdc_top_1333_handshake/final.gds"

# The grade's routed partition, whose own run the levels check reads; an
# early run before the partition is routed takes the placed abstract with
# -D partition_views=build/tdc_partition_1333/abstract
[vars]
partition_views = "build/tdc_partition_1333/views"

[[macro]]
name = "tdc_partition"
lef = "$partition_views/tdc_partition.lef"
gds = "build/tdc_partition_1333/views/tdc_partition.gds"
lib = { slow = "$partition_views/tdc_partition_ss.lib", typical = "$partition_views/tdc_partition_tt.lib", fast = "$partition_views/tdc_partition_ff.lib" }
report = "build/signoff/tdc_partition_1333/report.json"

[power]
# Each partition counts with its logic's power from the grade partition's
# own run and 1.26 mW for each SRAM, as the specification assumes at
# 1.333 GHz: 74.39 - 68.56 + 8 x 1.26 = 15.92 mW (run grade1333-1). make
# check-partition-power compares it with that run.
macro_mw.tdc_partition = 15.92

# Modes at the grade's period, which the constraints read from CORE_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/tdc_top/func.sdc"]
vars = { CORE_PERIOD = "750" }

[[mode]]
name = "shift"
sdc = ["constraints/tdc_top/shift.sdc"]
vars = { CORE_PERIOD = "750" }
