// Reset from an all-X start: control outputs must be known once each domain leaves reset
`timescale 1ns / 1ps

module difrx_fourstate_tb;

  localparam realtime PCLK_PERIOD = 9.708ns;
  localparam realtime SCLK_PERIOD = 16.276ns;
  localparam realtime RESET_FALL = 1ns;
  localparam realtime RESET_RISE = 203.5ns;
  localparam int SHOW_LIMIT = 5;

  logic        pclk;
  logic        sclk_a;
  logic        sclk_b;
  logic        scan_clk;
  logic        rst_n;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [31:0] sa_data;
  logic        sa_valid;
  logic        sa_stream;
  logic [31:0] sb_data;
  logic        sb_valid;
  logic        sb_stream;

  difrx dut (
    .pclk(pclk),
    .sclk_a(sclk_a),
    .sclk_b(sclk_b),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .sa_data(sa_data),
    .sa_valid(sa_valid),
    .sa_stream(sa_stream),
    .sb_data(sb_data),
    .sb_valid(sb_valid),
    .sb_stream(sb_stream)
  );

  int check_cycles;

  // Idle inputs, test logic off
  initial begin
    if (!$value$plusargs("cycles=%d", check_cycles)) check_cycles = 500;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  end

  // rst_n starts unknown, so its fall is an edge for every asynchronous reset
  initial begin
    rst_n = 1'bx;
    #(RESET_FALL);
    rst_n = 1'b0;
    #(RESET_RISE - RESET_FALL);
    rst_n = 1'b1;
  end

  // Clocks, with offsets that keep their edges apart
  initial begin
    pclk = 1'b0;
    #2ns;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
  end

  initial begin
    sclk_a = 1'b0;
    #3.001ns;
    forever begin
      sclk_a = 1'b1;
      #(SCLK_PERIOD / 2);
      sclk_a = 1'b0;
      #(SCLK_PERIOD / 2);
    end
  end

  initial begin
    sclk_b = 1'b0;
    #7.003ns;
    forever begin
      sclk_b = 1'b1;
      #(SCLK_PERIOD / 2);
      sclk_b = 1'b0;
      #(SCLK_PERIOD / 2);
    end
  end

  // Domain states, sampled at the falling edge in the middle of each cycle
  int pclk_edges;
  int sclk_a_edges;
  int sclk_b_edges;
  int pclk_checked;
  int sclk_a_checked;
  int sclk_b_checked;
  int unknown_count [0:4];
  int reset_count [0:4];
  int data_unknown [0:1];
  int data_nonzero [0:1];
  int data_checked [0:1];
  string control_name [0:4];

  initial begin
    control_name[0] = "s_axis_tready";
    control_name[1] = "sa_valid";
    control_name[2] = "sa_stream";
    control_name[3] = "sb_valid";
    control_name[4] = "sb_stream";
    for (int i = 0; i < 5; i++) begin
      unknown_count[i] = 0;
      reset_count[i] = 0;
    end
    for (int i = 0; i < 2; i++) begin
      data_unknown[i] = 0;
      data_nonzero[i] = 0;
      data_checked[i] = 0;
    end
    pclk_edges = 0;
    sclk_a_edges = 0;
    sclk_b_edges = 0;
    pclk_checked = 0;
    sclk_a_checked = 0;
    sclk_b_checked = 0;
  end

  // Rising edges counted from the rise of rst_n
  always @(posedge pclk) if (rst_n === 1'b1) pclk_edges++;
  always @(posedge sclk_a) if (rst_n === 1'b1) sclk_a_edges++;
  always @(posedge sclk_b) if (rst_n === 1'b1) sclk_b_edges++;

  task automatic look(input int index, input logic value, input int edges, input int cycle);
    if (edges >= 2) begin
      if ($isunknown(value)) begin
        unknown_count[index]++;
        if (unknown_count[index] <= SHOW_LIMIT)
          $display("UNKNOWN %s = %b at %0t, cycle %0d after release", control_name[index], value,
                   $realtime, cycle);
      end
    end else if (rst_n === 1'b0 && value !== 1'b0) begin
      reset_count[index]++;
      if (reset_count[index] <= SHOW_LIMIT)
        $display("IN RESET %s = %b at %0t, not 0", control_name[index], value, $realtime);
    end
  endtask

  task automatic look_data(input int index, input logic [31:0] value, input int edges);
    if (edges >= 2) begin
      data_checked[index]++;
      if ($isunknown(value)) data_unknown[index]++;
      else if (value != '0) data_nonzero[index]++;
    end
  endtask

  always @(negedge pclk) begin
    if (rst_n !== 1'bx && pclk_checked < check_cycles) begin
      look(0, s_axis_tready, pclk_edges, pclk_checked);
      if (pclk_edges >= 2) pclk_checked++;
    end
  end

  always @(negedge sclk_a) begin
    if (rst_n !== 1'bx && sclk_a_checked < check_cycles) begin
      look(1, sa_valid, sclk_a_edges, sclk_a_checked);
      look(2, sa_stream, sclk_a_edges, sclk_a_checked);
      look_data(0, sa_data, sclk_a_edges);
      if (sclk_a_edges >= 2) sclk_a_checked++;
    end
  end

  always @(negedge sclk_b) begin
    if (rst_n !== 1'bx && sclk_b_checked < check_cycles) begin
      look(3, sb_valid, sclk_b_edges, sclk_b_checked);
      look(4, sb_stream, sclk_b_edges, sclk_b_checked);
      look_data(1, sb_data, sclk_b_edges);
      if (sclk_b_edges >= 2) sclk_b_checked++;
    end
  end

  // Summary for the script, once every domain has had its cycles
  initial begin
    wait (pclk_checked == check_cycles && sclk_a_checked == check_cycles
          && sclk_b_checked == check_cycles);
    #1ns;
    for (int i = 0; i < 5; i++)
      $display("CONTROL %s cycles %0d unknown %0d reset_not_zero %0d", control_name[i], check_cycles,
               unknown_count[i], reset_count[i]);
    $display("DATA sa_data cycles %0d unknown %0d nonzero %0d", data_checked[0], data_unknown[0],
             data_nonzero[0]);
    $display("DATA sb_data cycles %0d unknown %0d nonzero %0d", data_checked[1], data_unknown[1],
             data_nonzero[1]);
    $display("FOURSTATE END at %0t", $realtime);
    $finish;
  end

endmodule
