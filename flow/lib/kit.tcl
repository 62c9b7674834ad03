# Kit views

proc read_kit_lefs {kit} {
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $kit/lef/fakeregfile_32x46.lef
}

proc read_kit_libraries {kit corner} {
    foreach flavour {LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            read_liberty [lindex [glob $kit/lib/asap7sc7p5t_${group}_${flavour}_${corner}_*] 0]
        }
    }
    read_liberty $kit/lib/fakeregfile_32x46.lib
}
