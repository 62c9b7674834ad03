# Slow and fast corners: the partition's view of a corner

proc macro_views {tag} {
    global partition_lib
    list [string map [list _ss.lib _[string tolower $tag].lib] $partition_lib]
}
