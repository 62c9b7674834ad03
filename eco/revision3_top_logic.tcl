# Revision 3 logic change in the top

# A read of ID answers with bit 0 set. Revision 2 cleared that bit with an
# inverter and an AOI21 in front of response_data[0]; an AO22 from the
# spares now sets it on the same registered ID read, from the bit's own
# input ahead of that inverter, and the two gates return to the spare pool.

set patch_gates {
    {AO22x1 eco3_data_0_next {A1 eco_respond_read A2 eco_id_read B1 in:eco_data_0_n/A B2 in:eco_data_0_n/A}}
}

set patch_inputs {
    u_apb_interface.response_data[0]/D eco3_data_0_next
}

set patch_release {eco_data_0_next eco_data_0_n}
