# TDC top sign-off, revision 3: revision 2's top with a metal-only ECO
include = ["signoff/tdc_top.limits.toml", "signoff/tdc_top.common.toml", "signoff/tdc_top.sources.toml"]
design = "designs/tdc_top_rev3.json"

[files]
synth = "build/tdc_top_rev3/synth.v"
def = "build/tdc_top_rev3/final.def"
gds = "build/tdc_top_rev3/final.gds"

# Revision 3's partition, whose own run the levels check reads
[[macro]]
name = "tdc_partition"
lef = "build/tdc_partition_rev3/views/tdc_partition.lef"
gds = "build/tdc_partition_rev3/views/tdc_partition.gds"
lib = { slow = "build/tdc_partition_rev3/views/tdc_partition_ss.lib", typical = "build/tdc_partition_rev3/views/tdc_partition_tt.lib", fast = "build/tdc_partition_rev3/views/tdc_partition_ff.lib" }
report = "build/signoff/tdc_partition_rev3/report.json"

[power]
# Each partition counts with its logic's power from revision 3's partition
# run and 1.0 mW for each SRAM, as in the base top. The change adds no cell,
# so the base partition's 12.77 mW stands in until that run exists, and make
# check-partition-power then compares the two.
macro_mw.tdc_partition = 12.77

# The ECO starts from revision 2's final layout and may change only the wires
# of the nets that it touches. Every cell stays where it is, spares included.
# The touched nets keep to M1 to M4 in revision 2 and in the change, so every
# layer from V4 up is frozen.
[frozen]
start = "build/tdc_top_rev2/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "revision 3 is a metal-only change on revision 2's top, routed below the layers listed"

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

# The 9 nets that the change touched (build/tdc_top_rev3/changed_nets_touched.txt):
# 7 routed again and the 2 nets of revision 2's gates that went back to the
# spare pool, which are gone
[[goal]]
figure = "nets_rerouted"
max = 9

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
sdc = ["constraints/tdc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdc_top/shift.sdc"]
