# TDC top sign-off, shared by its revisions

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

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
# Sources written by scripts/bump_sources.py from build/tdc_top/bumps.csv
sources.VDD = [
    ["M9", 19.636, 17.150],
    ["M9", 19.636, 23.150],
    ["M9", 19.636, 29.150],
    ["M9", 19.636, 67.150],
    ["M9", 19.636, 73.150],
    ["M9", 19.636, 79.150],
    ["M9", 19.636, 117.150],
    ["M9", 19.636, 123.150],
    ["M9", 19.636, 129.150],
    ["M9", 19.636, 167.150],
    ["M9", 19.636, 173.150],
    ["M9", 19.636, 179.150],
    ["M9", 19.636, 217.150],
    ["M9", 19.636, 223.150],
    ["M9", 19.636, 229.150],
    ["M9", 19.636, 267.150],
    ["M9", 19.636, 273.150],
    ["M9", 19.636, 279.150],
    ["M9", 69.636, 17.150],
    ["M9", 69.636, 23.150],
    ["M9", 69.636, 29.150],
    ["M9", 69.636, 67.150],
    ["M9", 69.636, 73.150],
    ["M9", 69.636, 79.150],
    ["M9", 69.636, 117.150],
    ["M9", 69.636, 123.150],
    ["M9", 69.636, 129.150],
    ["M9", 69.636, 167.150],
    ["M9", 69.636, 173.150],
    ["M9", 69.636, 179.150],
    ["M9", 69.636, 217.150],
    ["M9", 69.636, 223.150],
    ["M9", 69.636, 229.150],
    ["M9", 69.636, 267.150],
    ["M9", 69.636, 273.150],
    ["M9", 69.636, 279.150],
    ["M9", 119.636, 17.150],
    ["M9", 119.636, 23.150],
    ["M9", 119.636, 29.150],
    ["M9", 119.636, 67.150],
    ["M9", 119.636, 73.150],
    ["M9", 119.636, 79.150],
    ["M9", 119.636, 167.150],
    ["M9", 119.636, 173.150],
    ["M9", 119.636, 179.150],
    ["M9", 119.636, 217.150],
    ["M9", 119.636, 223.150],
    ["M9", 119.636, 229.150],
    ["M9", 119.636, 267.150],
    ["M9", 119.636, 273.150],
    ["M9", 119.636, 279.150],
    ["M9", 169.636, 17.150],
    ["M9", 169.636, 23.150],
    ["M9", 169.636, 29.150],
    ["M9", 169.636, 67.150],
    ["M9", 169.636, 73.150],
    ["M9", 169.636, 79.150],
    ["M9", 169.636, 117.150],
    ["M9", 169.636, 123.150],
    ["M9", 169.636, 129.150],
    ["M9", 169.636, 167.150],
    ["M9", 169.636, 173.150],
    ["M9", 169.636, 179.150],
    ["M9", 169.636, 217.150],
    ["M9", 169.636, 223.150],
    ["M9", 169.636, 229.150],
    ["M9", 169.636, 267.150],
    ["M9", 169.636, 273.150],
    ["M9", 169.636, 279.150]
]
sources.VSS = [
    ["M9", 44.636, 42.150],
    ["M9", 44.636, 48.150],
    ["M9", 44.636, 54.150],
    ["M9", 44.636, 92.150],
    ["M9", 44.636, 98.150],
    ["M9", 44.636, 104.150],
    ["M9", 44.636, 142.150],
    ["M9", 44.636, 148.150],
    ["M9", 44.636, 154.150],
    ["M9", 44.636, 192.150],
    ["M9", 44.636, 198.150],
    ["M9", 44.636, 204.150],
    ["M9", 44.636, 242.150],
    ["M9", 44.636, 248.150],
    ["M9", 44.636, 254.150],
    ["M9", 44.636, 292.150],
    ["M9", 44.636, 298.150],
    ["M9", 44.636, 304.150],
    ["M9", 94.636, 42.150],
    ["M9", 94.636, 48.150],
    ["M9", 94.636, 54.150],
    ["M9", 94.636, 92.150],
    ["M9", 94.636, 98.150],
    ["M9", 94.636, 104.150],
    ["M9", 94.636, 192.150],
    ["M9", 94.636, 198.150],
    ["M9", 94.636, 204.150],
    ["M9", 94.636, 242.150],
    ["M9", 94.636, 248.150],
    ["M9", 94.636, 254.150],
    ["M9", 94.636, 292.150],
    ["M9", 94.636, 298.150],
    ["M9", 94.636, 304.150],
    ["M9", 144.636, 42.150],
    ["M9", 144.636, 48.150],
    ["M9", 144.636, 54.150],
    ["M9", 144.636, 92.150],
    ["M9", 144.636, 98.150],
    ["M9", 144.636, 104.150],
    ["M9", 144.636, 142.150],
    ["M9", 144.636, 148.150],
    ["M9", 144.636, 154.150],
    ["M9", 144.636, 192.150],
    ["M9", 144.636, 198.150],
    ["M9", 144.636, 204.150],
    ["M9", 144.636, 242.150],
    ["M9", 144.636, 248.150],
    ["M9", 144.636, 254.150],
    ["M9", 144.636, 292.150],
    ["M9", 144.636, 298.150],
    ["M9", 144.636, 304.150],
    ["M9", 194.636, 42.150],
    ["M9", 194.636, 48.150],
    ["M9", 194.636, 54.150],
    ["M9", 194.636, 92.150],
    ["M9", 194.636, 98.150],
    ["M9", 194.636, 104.150],
    ["M9", 194.636, 142.150],
    ["M9", 194.636, 148.150],
    ["M9", 194.636, 154.150],
    ["M9", 194.636, 192.150],
    ["M9", 194.636, 198.150],
    ["M9", 194.636, 204.150],
    ["M9", 194.636, 242.150],
    ["M9", 194.636, 248.150],
    ["M9", 194.636, 254.150],
    ["M9", 194.636, 292.150],
    ["M9", 194.636, 298.150],
    ["M9", 194.636, 304.150]
]
