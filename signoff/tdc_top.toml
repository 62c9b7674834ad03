# TDC top sign-off
include = ["signoff/tdc_top.limits.toml", "signoff/tdc_top.common.toml", "signoff/tdc_top.sources.toml"]
design = "designs/tdc_top.json"

[files]
synth = "build/tdc_top/synth.v"
def = "build/tdc_top/final.def"
gds = "build/tdc_top/final.gds"

# The routed partition's views; an early run before the partition is routed
# takes the placed abstract with -D partition_views=build/tdc_partition/abstract
[vars]
partition_views = "build/tdc_partition/views"

[[macro]]
name = "tdc_partition"
lef = "$partition_views/tdc_partition.lef"
gds = "build/tdc_partition/views/tdc_partition.gds"
lib = { slow = "$partition_views/tdc_partition_ss.lib", typical = "$partition_views/tdc_partition_tt.lib", fast = "$partition_views/tdc_partition_ff.lib" }

[power]
# Each partition counts with its logic's power from its own run and 1.0 mW
# for each SRAM, as the specification assumes for IR drop, in place of
# Liberty's 5.84 mW. The run's SRAM power already holds the 1.0 mW, so the
# figure is its total less its SRAM power plus 8 x 1.0 mW:
# 59.49 - 54.71 + 8 = 12.77 mW (release-3). make check-partition-power
# compares it with the partition's last run.
macro_mw.tdc_partition = 12.77

# Modes at the 1.06 GHz grade's period, the constraints' default
[[mode]]
name = "func"
sdc = ["constraints/tdc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdc_top/shift.sdc"]

# APB handshake of the tops built before the handshake repair. Their held
# transfer takes the APB reset and their answer the core reset, so a reset
# of one side can change the data while the other side takes it.
[[crossing]]
scheme = "qualified"
from = ["u_apb_interface.held_address", "u_apb_interface.held_write", "u_apb_interface.held_write_data"]
to = ["u_apb_interface.access_address", "u_apb_interface.access_write", "u_apb_interface.access_write_data"]
reason = "the APB side holds the transfer stable while its request crosses, unless an APB reset clears it, and the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_interface.response_data", "u_apb_interface.response_error"]
to = ["u_apb_interface.read_data_q", "u_apb_interface.error_q"]
reason = "the core holds its answer stable while the acknowledge crosses, unless a core reset clears it, and the APB side takes it on the synchronized acknowledge"
