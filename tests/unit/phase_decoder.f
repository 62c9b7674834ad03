rtl/phase_decoder.sv
