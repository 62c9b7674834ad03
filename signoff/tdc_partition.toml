# TDC partition sign-off
include = ["signoff/tdc_partition.limits.toml", "signoff/tdc_partition.budgets.toml", "signoff/tdc_partition.common.toml"]
design = "designs/tdc_partition.json"

[files]
synth = "build/tdc_partition/synth.v"
def = "build/tdc_partition/final.def"
gds = "build/tdc_partition/final.gds"

# Modes at the 1.06 GHz grade's period, the constraints' default
[[mode]]
name = "func"
sdc = ["constraints/tdc_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdc_partition/shift.sdc"]
