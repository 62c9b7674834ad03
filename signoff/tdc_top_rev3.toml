# TDC top sign-off, revision 3 at 1.06 GHz with the handshake repair
include = ["signoff/tdc_top.limits.toml", "signoff/tdc_top.common.toml", "signoff/tdc_top.handshake.toml", "signoff/tdc_top.sources.toml"]
design = "designs/tdc_top_rev3.json"

[files]
synth = "build/tdc_top_rev3_handshake/synth.v"
def = "build/tdc_top_rev3_handshake/final.def"
gds = "build/tdc_top_rev3_handshake/final.gds"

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

# Each part of the change, undone in the patched copy, must fail the bench
[[fault]]
patch = "tests/faults/revision3_handshake_check_bins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/revision3_handshake_id_value.patch"
fails = "bench"

# Each window boundary one bin early and one bin late
[[fault]]
patch = "tests/faults/revision3_handshake_check_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/revision3_handshake_check_late.patch"
fails = "bench"

# Modes at the 1.06 GHz grade's period, the constraints' default
[[mode]]
name = "func"
sdc = ["constraints/tdc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdc_top/shift.sdc"]
