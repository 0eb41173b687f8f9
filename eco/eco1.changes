# Register pins that take the patched logic, by register name
pins sa_valid$_DFF_PN0_ RESET_B
pins sa_data_reg[*] RESET_B
pins sa_stream$_DFF_PN0_ D RESET_B
pins sb_valid$_DFF_PN0_ RESET_B
pins sb_data_reg[*] RESET_B
pins sb_stream$_DFF_PN0_ D RESET_B
pins u_port_a.u_farrow.g_channel[*].h3[*] RESET_B
pins u_port_b.u_farrow.g_channel[*].h3[*] RESET_B

# Release 1.0 merged each port's slot register into its stream output register. The new slot
# register takes over the merged one's loads; the old cell keeps the port and the scan chain.
split sa_stream$_DFF_PN0_ u_port_a.g_stream[1].slot_edge
split sb_stream$_DFF_PN0_ u_port_b.g_stream[1].slot_edge

# Nets that the patch leaves as they are: the clock roots and the chip reset's input
reuse sclk_a_root sclk_b_root u_pclk_rst.arst_n
