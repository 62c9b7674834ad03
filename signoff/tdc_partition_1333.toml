# TDC partition sign-off, 1.333 GHz grade of revision 3
include = ["signoff/tdc_partition_1333.limits.toml", "signoff/tdc_partition_1333.budgets.toml", "signoff/tdc_partition.common.toml"]
design = "designs/tdc_partition_1333.json"

[files]
synth = "build/tdc_partition_1333/synth.v"
def = "build/tdc_partition_1333/final.def"
gds = "build/tdc_partition_1333/final.gds"

# Modes at the grade's period, which the constraints read from CORE_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/tdc_partition/func.sdc"]
vars = { CORE_PERIOD = "750" }

[[mode]]
name = "shift"
sdc = ["constraints/tdc_partition/shift.sdc"]
vars = { CORE_PERIOD = "750" }

# Faults in the grade's own logic, each of which the bench must fail: the
# incrementer's carry, the select after the increment, the saturation mask
# and the picked channel's exponent
[[fault]]
patch = "tests/faults/grade1333_carry.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/grade1333_bypass_select.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/grade1333_saturation.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/grade1333_pick_exp.patch"
fails = "bench"
