rtl/bin_memory.sv
rtl/bin_update.sv
macros/fakeregfile_32x46.v
