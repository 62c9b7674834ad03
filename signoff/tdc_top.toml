# TDC top sign-off
include = "signoff/tdc_top.limits.toml"
design = "designs/tdc_top.json"

[files]
synth = "build/tdc_top/synth.v"
def = "build/tdc_top/final.def"
gds = "build/tdc_top/final.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

# The routed partition's views; an early run before the partition is routed
# takes the placed abstract with -D partition_views=build/tdc_partition/abstract
[vars]
partition_views = "build/tdc_partition/views"

[[macro]]
name = "tdc_partition"
lef = "$partition_views/tdc_partition.lef"
gds = "build/tdc_partition/views/tdc_partition.gds"
lib = { slow = "$partition_views/tdc_partition_ss.lib", typical = "$partition_views/tdc_partition_tt.lib", fast = "$partition_views/tdc_partition_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tdc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdc_top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after a first global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "the APB interface ignores the byte offset, as the interface document states, and starts every transfer in its setup phase without penable"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_interface.acknowledge", "u_apb_interface.request", "u_reset_sync_core.rst_n"]
reason = "request, acknowledge and the state of the core reset each cross as one bit through a bit_synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.rst_n", "u_reset_sync_core.stage_n"]
reason = "the core reset is asynchronous and enters through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_reset_sync_apb.rst_n", "u_reset_sync_apb.stage_n"]
reason = "the APB reset is asynchronous and enters through its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_interface.held_address", "u_apb_interface.held_write", "u_apb_interface.held_write_data"]
to = ["u_apb_interface.access_address", "u_apb_interface.access_write", "u_apb_interface.access_write_data"]
reason = "the APB side holds the transfer stable while its request crosses, and the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_interface.response_data", "u_apb_interface.response_error"]
to = ["u_apb_interface.read_data_q", "u_apb_interface.error_q"]
reason = "the core holds its answer stable while the acknowledge crosses, and the APB side takes it on the synchronized acknowledge"

# The bumps of each rail, as the floorplan places them on their M9 straps
# (build/tdc_top/bumps.csv), each fed at up to three points along the strap
# under its pad
[power]
# Each partition counts with its own run's power less the SRAMs' Liberty
# power, which the kit's abstract puts at about 6.8 mW a macro, plus the
# 1.0 mW a macro that the specification assumes for IR drop:
# 60.04 - 54.71 + 8 x 1.0 = 13.33 mW (partition-signoff-1).
macro_mw.tdc_partition = 13.33
sources.VDD = [
    ["M9", 19.204, 17.420],
    ["M9", 19.204, 23.420],
    ["M9", 19.204, 29.420],
    ["M9", 19.204, 67.420],
    ["M9", 19.204, 73.420],
    ["M9", 19.204, 79.420],
    ["M9", 19.204, 117.420],
    ["M9", 19.204, 123.420],
    ["M9", 19.204, 129.420],
    ["M9", 19.204, 167.420],
    ["M9", 19.204, 173.420],
    ["M9", 19.204, 179.420],
    ["M9", 19.204, 217.420],
    ["M9", 19.204, 223.420],
    ["M9", 19.204, 229.420],
    ["M9", 19.204, 267.420],
    ["M9", 19.204, 273.420],
    ["M9", 19.204, 279.420],
    ["M9", 69.204, 17.420],
    ["M9", 69.204, 23.420],
    ["M9", 69.204, 29.420],
    ["M9", 69.204, 67.420],
    ["M9", 69.204, 73.420],
    ["M9", 69.204, 79.420],
    ["M9", 69.204, 117.420],
    ["M9", 69.204, 123.420],
    ["M9", 69.204, 129.420],
    ["M9", 69.204, 167.420],
    ["M9", 69.204, 173.420],
    ["M9", 69.204, 179.420],
    ["M9", 69.204, 217.420],
    ["M9", 69.204, 223.420],
    ["M9", 69.204, 229.420],
    ["M9", 69.204, 267.420],
    ["M9", 69.204, 273.420],
    ["M9", 69.204, 279.420],
    ["M9", 119.204, 17.420],
    ["M9", 119.204, 23.420],
    ["M9", 119.204, 29.420],
    ["M9", 119.204, 67.420],
    ["M9", 119.204, 73.420],
    ["M9", 119.204, 79.420],
    ["M9", 119.204, 117.420],
    ["M9", 119.204, 123.420],
    ["M9", 119.204, 217.420],
    ["M9", 119.204, 223.420],
    ["M9", 119.204, 229.420],
    ["M9", 119.204, 267.420],
    ["M9", 119.204, 273.420],
    ["M9", 119.204, 279.420],
    ["M9", 169.204, 17.420],
    ["M9", 169.204, 23.420],
    ["M9", 169.204, 29.420],
    ["M9", 169.204, 67.420],
    ["M9", 169.204, 73.420],
    ["M9", 169.204, 79.420],
    ["M9", 169.204, 117.420],
    ["M9", 169.204, 123.420],
    ["M9", 169.204, 129.420],
    ["M9", 169.204, 167.420],
    ["M9", 169.204, 173.420],
    ["M9", 169.204, 179.420],
    ["M9", 169.204, 217.420],
    ["M9", 169.204, 223.420],
    ["M9", 169.204, 229.420],
    ["M9", 169.204, 267.420],
    ["M9", 169.204, 273.420],
    ["M9", 169.204, 279.420]
]
sources.VSS = [
    ["M9", 44.204, 42.420],
    ["M9", 44.204, 48.420],
    ["M9", 44.204, 54.420],
    ["M9", 44.204, 92.420],
    ["M9", 44.204, 98.420],
    ["M9", 44.204, 104.420],
    ["M9", 44.204, 142.420],
    ["M9", 44.204, 148.420],
    ["M9", 44.204, 154.420],
    ["M9", 44.204, 192.420],
    ["M9", 44.204, 198.420],
    ["M9", 44.204, 204.420],
    ["M9", 44.204, 242.420],
    ["M9", 44.204, 248.420],
    ["M9", 44.204, 254.420],
    ["M9", 44.204, 292.420],
    ["M9", 44.204, 298.420],
    ["M9", 44.204, 304.420],
    ["M9", 94.204, 42.420],
    ["M9", 94.204, 48.420],
    ["M9", 94.204, 54.420],
    ["M9", 94.204, 92.420],
    ["M9", 94.204, 98.420],
    ["M9", 94.204, 104.420],
    ["M9", 94.204, 192.420],
    ["M9", 94.204, 198.420],
    ["M9", 94.204, 204.420],
    ["M9", 94.204, 242.420],
    ["M9", 94.204, 248.420],
    ["M9", 94.204, 254.420],
    ["M9", 94.204, 292.420],
    ["M9", 94.204, 298.420],
    ["M9", 94.204, 304.420],
    ["M9", 144.204, 42.420],
    ["M9", 144.204, 48.420],
    ["M9", 144.204, 54.420],
    ["M9", 144.204, 92.420],
    ["M9", 144.204, 98.420],
    ["M9", 144.204, 104.420],
    ["M9", 144.204, 142.420],
    ["M9", 144.204, 148.420],
    ["M9", 144.204, 154.420],
    ["M9", 144.204, 192.420],
    ["M9", 144.204, 198.420],
    ["M9", 144.204, 204.420],
    ["M9", 144.204, 242.420],
    ["M9", 144.204, 248.420],
    ["M9", 144.204, 254.420],
    ["M9", 144.204, 292.420],
    ["M9", 144.204, 298.420],
    ["M9", 144.204, 304.420],
    ["M9", 194.204, 42.420],
    ["M9", 194.204, 48.420],
    ["M9", 194.204, 54.420],
    ["M9", 194.204, 92.420],
    ["M9", 194.204, 98.420],
    ["M9", 194.204, 104.420],
    ["M9", 194.204, 142.420],
    ["M9", 194.204, 148.420],
    ["M9", 194.204, 154.420],
    ["M9", 194.204, 192.420],
    ["M9", 194.204, 198.420],
    ["M9", 194.204, 204.420],
    ["M9", 194.204, 242.420],
    ["M9", 194.204, 248.420],
    ["M9", 194.204, 254.420],
    ["M9", 194.204, 292.420],
    ["M9", 194.204, 298.420],
    ["M9", 194.204, 304.420]
]
