# TDC top sign-off, shared by every revision and product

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
