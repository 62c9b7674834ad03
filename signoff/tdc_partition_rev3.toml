# TDC partition sign-off, revision 3: the base partition with a metal-only ECO
include = ["signoff/tdc_partition.limits.toml", "signoff/tdc_partition.budgets.toml", "signoff/tdc_partition.common.toml"]
design = "designs/tdc_partition_rev3.json"

[files]
synth = "build/tdc_partition_rev3/synth.v"
def = "build/tdc_partition_rev3/final.def"
gds = "build/tdc_partition_rev3/final.gds"

# The ECO starts from the base partition's final layout and may change only
# the wires of the nets that it touches. Every cell stays where it is, spares
# included. The touched nets reach M5 in the base and M4 in the change, so
# every layer from V5 up is frozen.
[frozen]
start = "build/tdc_partition/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "revision 3 is a metal-only change on the base partition, routed below the layers listed"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 59 nets that the change touched (build/tdc_partition_rev3/changed_nets.txt):
# two bin bits, the wrap error input and three new nets in each channel, and
# the tie nets of the 11 spare groups used
[[goal]]
figure = "nets_rerouted"
max = 59

# Each part of the change, undone in the patched copy, must fail the bench
[[fault]]
patch = "tests/faults/revision3_check_bins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/revision3_id_value.patch"
fails = "bench"

# Each window boundary one bin early and one bin late
[[fault]]
patch = "tests/faults/revision3_check_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/revision3_check_late.patch"
fails = "bench"

# Modes at the 1.06 GHz grade's period, the constraints' default
[[mode]]
name = "func"
sdc = ["constraints/tdc_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdc_partition/shift.sdc"]
