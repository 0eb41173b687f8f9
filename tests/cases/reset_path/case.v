// Port A's reset and output registers in kit cells, with the port reset entering h3_valid as data only

module reset_path_case (pclk, sclk_a, rst_n, scan_en, stall, configure, enable, sample,
                        sa_data, sa_valid, sa_stream);
  input pclk;
  input sclk_a;
  input rst_n;
  input scan_en;
  input stall;
  input configure;
  input enable;
  input sample;
  output [0:0] sa_data;
  output sa_valid;
  output sa_stream;

  wire stall_q;
  wire config_q;
  wire \u_sclk_a_rst.arst_n ;
  wire \u_sclk_a_rst.hold_n ;
  wire meta_q;
  wire port_rst_n;
  wire one;
  wire out_meta_q;
  wire out_rst_n;
  wire h2_valid;
  wire h3_valid_next;
  wire h3_valid;
  wire h2;
  wire h3;
  wire data_next;
  wire stream_next;

  // Reset requests
  sg13g2_dfrbpq_1 \stall_request[0]  (.CLK(pclk), .D(stall), .RESET_B(rst_n), .Q(stall_q));
  sg13g2_dfrbpq_1 \config_request[0]  (.CLK(pclk), .D(configure), .RESET_B(rst_n), .Q(config_q));

  // Port reset synchroniser
  sg13g2_nor2b_1 arst_gate (.A(stall_q), .B_N(rst_n), .Y(\u_sclk_a_rst.arst_n ));
  sg13g2_inv_1 hold_gate (.A(config_q), .Y(\u_sclk_a_rst.hold_n ));
  sg13g2_dfrbpq_1 \u_sclk_a_rst.meta  (.CLK(sclk_a), .D(\u_sclk_a_rst.hold_n ), .RESET_B(\u_sclk_a_rst.arst_n ), .Q(meta_q));
  sg13g2_dfrbpq_1 sclk_a_rst_sync_n (.CLK(sclk_a), .D(meta_q), .RESET_B(\u_sclk_a_rst.arst_n ), .Q(port_rst_n));

  // Chip reset of the output stages
  sg13g2_tiehi out_tie (.L_HI(one));
  sg13g2_dfrbpq_1 \u_sclk_a_out_rst.meta  (.CLK(sclk_a), .D(one), .RESET_B(rst_n), .Q(out_meta_q));
  sg13g2_dfrbpq_1 sclk_a_out_rst_sync_n (.CLK(sclk_a), .D(out_meta_q), .RESET_B(rst_n), .Q(out_rst_n));

  // Valid flags: the port reset clears h2_valid and enters h3_valid through D alone
  sg13g2_dfrbpq_1 \u_port_a.h2_valid  (.CLK(sclk_a), .D(enable), .RESET_B(port_rst_n), .Q(h2_valid));
  sg13g2_and2_1 valid_gate (.A(h2_valid), .B(port_rst_n), .X(h3_valid_next));
  sg13g2_dfrbpq_1 \u_port_a.h3_valid  (.CLK(sclk_a), .D(h3_valid_next), .RESET_B(out_rst_n), .Q(h3_valid));

  // Last sums
  sg13g2_dfrbpq_1 \u_port_a.h2[0]  (.CLK(sclk_a), .D(sample), .RESET_B(out_rst_n), .Q(h2));
  sg13g2_dfrbpq_1 \u_port_a.h3[0]  (.CLK(sclk_a), .D(h2), .RESET_B(out_rst_n), .Q(h3));

  // Output registers. The scan input of the first one comes from h2_valid, which the port reset
  // clears: a path there ends at SCD and must not count.
  sg13g2_and2_1 data_gate (.A(h3_valid), .B(h3), .X(data_next));
  sg13g2_inv_1 stream_gate (.A(sa_stream), .Y(stream_next));
  sg13g2_sdfrbpq_1 \sa_data_reg[0]  (.CLK(sclk_a), .D(data_next), .SCD(h2_valid), .SCE(scan_en), .RESET_B(out_rst_n), .Q(sa_data[0]));
  sg13g2_sdfrbpq_1 \sa_valid$_DFF_PN0_  (.CLK(sclk_a), .D(h3_valid), .SCD(sa_data[0]), .SCE(scan_en), .RESET_B(out_rst_n), .Q(sa_valid));
  sg13g2_sdfrbpq_1 \sa_stream$_DFF_PN0_  (.CLK(sclk_a), .D(stream_next), .SCD(sa_valid), .SCE(scan_en), .RESET_B(out_rst_n), .Q(sa_stream));
endmodule
