# APB handshake of the tops with the handshake repair

[[crossing]]
scheme = "qualified"
from = ["u_apb_interface.held_address", "u_apb_interface.held_write", "u_apb_interface.held_write_data"]
to = ["u_apb_interface.access_address", "u_apb_interface.access_write", "u_apb_interface.access_write_data"]
reason = "the APB side loads the transfer, which takes no reset, only as it raises the request, and raises a new one only after it has seen the acknowledge fall; the core takes it once, on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_interface.response_data", "u_apb_interface.response_error"]
to = ["u_apb_interface.read_data_q", "u_apb_interface.error_q"]
reason = "the core loads its answer, which takes no reset, one cycle before it raises the acknowledge, and again only for a new request, which the APB side raises only after it has seen the acknowledge fall; the APB side takes the answer on the synchronized acknowledge and refuses it once it sees the core in reset"
