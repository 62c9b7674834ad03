rtl/tdc_pkg.sv
rtl/coarse_resolver.sv
