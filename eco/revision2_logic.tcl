# Revision 2 logic change

# The change adds two terms to the answer that the APB interface registers
# on the core side. A write to ID or STATUS (word addresses 0 and 2) answers
# with an error, and a read of ID gives bit 1 set and bit 0 clear. Both terms
# are built from the registered access and merged into the data inputs of
# response_error and response_data[1:0], whose old logic stays as it is.
#
# Each gate is {cell output {pin net ...}}. A net is a patch net (eco_*), a
# register pin REGISTER/PIN named as in the RTL, or old:REGISTER/PIN for the
# net that drove that input before the change. Every flop of the kit has
# QN alone, so the registers are read inverted.

set patch_gates {
    {NAND2x1 eco_upper_98_n {A u_apb_interface.access_address[9]/QN B u_apb_interface.access_address[8]/QN}}
    {NAND2x1 eco_upper_76_n {A u_apb_interface.access_address[7]/QN B u_apb_interface.access_address[6]/QN}}
    {NAND2x1 eco_upper_54_n {A u_apb_interface.access_address[5]/QN B u_apb_interface.access_address[4]/QN}}
    {NAND2x1 eco_upper_32_n {A u_apb_interface.access_address[3]/QN B u_apb_interface.access_address[2]/QN}}
    {NOR2x1 eco_upper_high {A eco_upper_98_n B eco_upper_76_n}}
    {NOR2x1 eco_upper_low {A eco_upper_54_n B eco_upper_32_n}}
    {NAND2x1 eco_upper_n {A eco_upper_high B eco_upper_low}}
    {INVx1 eco_address_0 {A u_apb_interface.access_address[0]/QN}}
    {NOR2x1 eco_read_only_hit {A eco_upper_n B eco_address_0}}
    {NAND2x1 eco_id_hit_n {A eco_read_only_hit B u_apb_interface.access_address[1]/QN}}
    {NOR2x1 eco_respond_write {A u_apb_interface.respond/QN B u_apb_interface.access_write/QN}}
    {AO22x1 eco_error_next {A1 eco_respond_write A2 eco_read_only_hit B1 old:u_apb_interface.response_error/D B2 old:u_apb_interface.response_error/D}}
    {INVx1 eco_write {A u_apb_interface.access_write/QN}}
    {NOR2x1 eco_respond_read {A u_apb_interface.respond/QN B eco_write}}
    {NOR2x1 eco_id_read {A eco_id_hit_n B u_reset_sync_core.rst_n/QN}}
    {AO22x1 eco_data_1_next {A1 eco_respond_read A2 eco_id_read B1 old:u_apb_interface.response_data[1]/D B2 old:u_apb_interface.response_data[1]/D}}
    {INVx1 eco_data_0_n {A old:u_apb_interface.response_data[0]/D}}
    {AOI21x1 eco_data_0_next {A1 eco_respond_read A2 eco_id_read B eco_data_0_n}}
}

# Register inputs that take a patch net in place of their old one
set patch_inputs {
    u_apb_interface.response_error/D eco_error_next
    u_apb_interface.response_data[1]/D eco_data_1_next
    u_apb_interface.response_data[0]/D eco_data_0_next
}
