# Revision 3 logic change in the partition

# Each channel's wrap error register takes its old input only where both
# counts have settled six bins after a step, in bins 6 to 15 and 22 to 31.
# The old input is already zero outside the old window, the bins with
# bin[3] or bin[2] set, and inside it the new window is the bins with
# bin[3] or bin[1] set. The new input is therefore the old one masked by
# bin[3] | bin[1], which taps two bin bits rather than three, since each
# tapped net is routed again and the bin bits also drive the SRAM write
# address. The gates of a channel come from that channel's own spare groups.
# The format is that of the revision 2 change, with the spare pool as a
# fourth field.

set patch_gates {}
set patch_inputs {}
for {set channel 0} {$channel < 8} {incr channel} {
    set decoder "g_channel\[$channel\].u_channel.u_phase_decoder"
    set error "g_channel\[$channel\].u_channel.u_timestamp_composer.err_wrap"
    set pool "spare_channel${channel}_*"
    set settled_pool $pool
    # Keep channel 5's window gate in its second group: the first group's
    # nearest NAND2 sits between the tie net and a bin net on M2, and the
    # router left its output with end-of-line spacing faults there
    if {$channel == 5} { set settled_pool "spare_channel5_1_*" }
    set settled eco3_channel${channel}_settled
    set error_n eco3_channel${channel}_error_n
    set error_next eco3_channel${channel}_error_next
    lappend patch_gates \
        [list NAND2x1 $settled [list A $decoder.bin\[3\]/QN B $decoder.bin\[1\]/QN] $settled_pool] \
        [list NAND2x1 $error_n [list A old:$error/D B $settled] $pool] \
        [list INVx1 $error_next [list A $error_n] $pool]
    lappend patch_inputs $error/D $error_next
}
