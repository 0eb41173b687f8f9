// Configuration register file, written by configuration packet beats
module difrx_regs (
  input  logic             clk,
  input  logic             rst_n,

  // Register write from stage 2
  input  logic             write_valid,
  input  logic [7:0]       write_addr,
  input  logic [31:0]      write_data,

  // Register file
  output logic [3:0][31:0] stream_id,
  output logic [3:0]       stream_enable,
  output logic [3:0][4:0]  gain_p,
  output logic [3:0][4:0]  gain_i,
  output logic [3:0][10:0] target_fill,
  output logic [1:0]       port_enable,

  // Write strobes
  output logic [1:0]       port_reset_write,
  output logic [3:0]       acquisition_drop
);

  localparam logic [2:0] GROUP_STREAM_ID = 3'd0;
  localparam logic [2:0] GROUP_STREAM_CTRL = 3'd1;
  localparam logic [2:0] GROUP_LOOP_GAIN = 3'd2;
  localparam logic [2:0] GROUP_TARGET_FILL = 3'd3;
  localparam logic [2:0] GROUP_PORT_CTRL = 3'd4;

  logic       addr_high_zero;
  logic [2:0] group;
  logic [1:0] index;
  logic [3:0] stream_select;
  logic [3:0] id_write;
  logic [3:0] ctrl_write;
  logic [3:0] gain_write;
  logic [3:0] fill_write;
  logic [1:0] port_write;

  // Address decode
  assign addr_high_zero = write_addr[7:5] == 3'd0;
  assign group = write_addr[4:2];
  assign index = write_addr[1:0];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      stream_select[s] = write_valid & addr_high_zero & (index == 2'(s));
      id_write[s] = stream_select[s] & (group == GROUP_STREAM_ID);
      ctrl_write[s] = stream_select[s] & (group == GROUP_STREAM_CTRL);
      gain_write[s] = stream_select[s] & (group == GROUP_LOOP_GAIN);
      fill_write[s] = stream_select[s] & (group == GROUP_TARGET_FILL);
    end
    for (int p = 0; p < 2; p++) begin
      port_write[p] = write_valid & addr_high_zero & (group == GROUP_PORT_CTRL) & (index == 2'(p));
    end
  end

  // Port reset bit is a strobe and is never stored
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_reset_write[p] = port_write[p] & write_data[1];
    end
  end

  // Rebinding a stream, or stopping its port, drops its acquisition
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      acquisition_drop[s] = id_write[s] | ctrl_write[s] | (port_write[s / 2] & (~write_data[0] | write_data[1]));
    end
  end

  // Register file
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        stream_id[s] <= '0;
        stream_enable[s] <= 1'b0;
        gain_p[s] <= 5'd8;
        gain_i[s] <= 5'd16;
        target_fill[s] <= 11'd256;
      end
      port_enable <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (id_write[s]) begin
          stream_id[s] <= write_data;
        end
        if (ctrl_write[s]) begin
          stream_enable[s] <= write_data[0];
        end
        if (gain_write[s]) begin
          gain_p[s] <= write_data[4:0];
          gain_i[s] <= write_data[12:8];
        end
        if (fill_write[s]) begin
          target_fill[s] <= write_data[10:0];
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (port_write[p]) begin
          port_enable[p] <= write_data[0];
        end
      end
    end
  end

endmodule
