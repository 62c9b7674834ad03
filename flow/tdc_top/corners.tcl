# Slow and fast corners

# Load a saved stage with the slow and the fast libraries, the partition's
# view of each corner among them, so that repair keeps setup at SS and hold
# at FF in one session
proc open_stage_corners {name} {
    global kit build sdc dont_use partition_lib
    define_corners slow fast
    foreach {corner tag} {slow SS fast FF} {
        foreach flavour {LVT SLVT} {
            foreach group {INVBUF SIMPLE AO OA SEQ} {
                read_liberty -corner $corner [lindex [glob $kit/lib/asap7sc7p5t_${group}_${flavour}_${tag}_*] 0]
            }
        }
        read_liberty -corner $corner [string map [list _ss.lib _[string tolower $tag].lib] $partition_lib]
    }
    read_db $build/$name.odb
    set_dont_use $dont_use
    read_constraints $sdc
    source $kit/setRC.tcl
}
