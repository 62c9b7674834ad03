rtl/tdc_pkg.sv
rtl/clock_gate.sv
rtl/bin_memory.sv
rtl/hit_capture.sv
rtl/phase_decoder.sv
rtl/coarse_resolver.sv
rtl/bin_update.sv
rtl/timestamp_composer.sv
rtl/channel_fifo.sv
rtl/window_counter.sv
rtl/tdc_channel.sv
rtl/bin_calibrator.sv
rtl/stream_merge.sv
rtl/tdc_partition.sv
