-f rtl/tdc_top.f
macros/fakeregfile_32x46.v
macros/ICGx2_ASAP7_75t_L.v
