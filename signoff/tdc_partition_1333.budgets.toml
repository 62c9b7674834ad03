# TDC calibration partition, 1.333 GHz grade: port budgets from the top floorplan at 750 ps

# Row station registers beside the pin band
[[timing.port]]
name = ["rst_n", "partition_id*", "epoch*", "epoch_valid", "cfg_*"]
input_ns = [0.015, 0.150]

[[timing.port]]
name = ["ts_*", "err_*", "ready"]
output_ns = [-0.025, 0.100]

# Raw hits from the top's outer-edge buffers
[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [-0.015, 0.450]

[[timing.port]]
name = ["hit_*"]
modes = ["shift"]
input_ns = [-0.015, 5.070]

# Scan, from the top's south pins up the spine
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.005, 0.610]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.005, 5.230]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.015, 0.480]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.015, 5.110]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.025, 0.480]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [-0.025, 5.110]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
