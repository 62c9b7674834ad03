# Slow and fast corners: the SRAM's view of a corner

proc macro_views {tag} {
    global kit
    list $kit/lib/fakeregfile_32x46.lib
}
