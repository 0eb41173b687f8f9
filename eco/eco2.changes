# Resets that move from the port reset to the output register's own reset, by register, with the
# register whose reset they join
reset u_port_a.h3_valid sa_valid$_DFF_PN0_
reset u_port_a.u_enable_sync.meta sa_valid$_DFF_PN0_
reset u_port_a.enable sa_valid$_DFF_PN0_
reset u_port_a.g_stream[1].slot_edge sa_valid$_DFF_PN0_
reset u_port_a.u_farrow.mu_h2[*] sa_valid$_DFF_PN0_
reset u_port_a.u_farrow.g_channel[*].h2[*] sa_valid$_DFF_PN0_
reset u_port_a.u_farrow.g_channel[*].c0_at_h2[*] sa_valid$_DFF_PN0_
reset u_port_b.h3_valid sb_valid$_DFF_PN0_
reset u_port_b.u_enable_sync.meta sb_valid$_DFF_PN0_
reset u_port_b.enable sb_valid$_DFF_PN0_
reset u_port_b.g_stream[1].slot_edge sb_valid$_DFF_PN0_
reset u_port_b.u_farrow.mu_h2[*] sb_valid$_DFF_PN0_
reset u_port_b.u_farrow.g_channel[*].h2[*] sb_valid$_DFF_PN0_
reset u_port_b.u_farrow.g_channel[*].c0_at_h2[*] sb_valid$_DFF_PN0_

# The stream register takes the inverse of the slot register
data sa_stream$_DFF_PN0_ not u_port_a.g_stream[1].slot_edge
data sb_stream$_DFF_PN0_ not u_port_b.g_stream[1].slot_edge

# Release 1.1's plain flops become scan flops on the chains of their clock
scan sclk_a_out_rst_sync_n u_sclk_a_out_rst.meta u_port_a.g_stream[1].slot_edge
scan sclk_b_out_rst_sync_n u_sclk_b_out_rst.meta u_port_b.g_stream[1].slot_edge

# The output reset synchronisers leave the clock leaves of the ports' h3_valid registers for a leaf
# of their own under the same branch
leaf sclk_a_out_rst_sync_n u_sclk_a_out_rst.meta
leaf sclk_b_out_rst_sync_n u_sclk_b_out_rst.meta

# The h3[15] to h3_valid shift path of port A had 0.051 ns of hold in release 1.0 and keeps 0.042 ns
# after the edits above (its branch carries the new leaf, and the rerouted nets changed its load).
# A delay cell on its scan input restores the margin.
hold u_port_a.h3_valid SCD sg13g2_dlygate4sd3_1
