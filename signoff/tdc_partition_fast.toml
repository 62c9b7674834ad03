# TDC partition sign-off, 1.2 GHz grade of revision 3
include = ["signoff/tdc_partition_fast.limits.toml", "signoff/tdc_partition_fast.budgets.toml", "signoff/tdc_partition.common.toml"]
design = "designs/tdc_partition_fast.json"

[files]
synth = "build/tdc_partition_fast/synth.v"
def = "build/tdc_partition_fast/final.def"
gds = "build/tdc_partition_fast/final.gds"

# Modes at the grade's period, which the constraints read from CORE_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/tdc_partition/func.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/tdc_partition/shift.sdc"]
vars = { CORE_PERIOD = "833" }
