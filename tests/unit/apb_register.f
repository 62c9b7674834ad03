rtl/tdc_pkg.sv
rtl/bit_synchronizer.sv
rtl/reset_synchronizer.sv
rtl/apb_interface.sv
rtl/register_file.sv
rtl/wrap_error_counters.sv
