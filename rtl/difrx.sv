// Digitized-IF packet receive engine with adaptive sample-clock recovery
module difrx #(
  parameter int FARROW_ORDER = 2
) (
  input  logic        pclk,
  input  logic        sclk_a,
  input  logic        sclk_b,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [31:0] sa_data,
  output logic        sa_valid,
  output logic        sa_stream,

  output logic [31:0] sb_data,
  output logic        sb_valid,
  output logic        sb_stream
);

  // Clock roots
  logic pclk_root;
  logic sclk_a_root;
  logic sclk_b_root;

  difrx_clock_mux u_pclk_mux (
    .func_clk(pclk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk(pclk_root)
  );

  difrx_clock_mux u_sclk_a_mux (
    .func_clk(sclk_a),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk(sclk_a_root)
  );

  difrx_clock_mux u_sclk_b_mux (
    .func_clk(sclk_b),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk(sclk_b_root)
  );

  // Resets, held inactive in shift
  logic [1:0] config_request;
  logic [1:0] stall_request;
  logic       pclk_rst_sync_n;
  logic       sclk_a_rst_sync_n;
  logic       sclk_b_rst_sync_n;
  logic       pclk_rst_n;
  logic       sclk_a_rst_n;
  logic       sclk_b_rst_n;
  logic       sclk_a_out_rst_sync_n;
  logic       sclk_b_out_rst_sync_n;
  logic       sclk_a_out_rst_n;
  logic       sclk_b_out_rst_n;

  difrx_reset_sync u_pclk_rst (
    .clk(pclk_root),
    .arst_n(rst_n | scan_mode),
    .hold_n(1'b1),
    .rst_n(pclk_rst_sync_n)
  );

  // A stall request clears the port's synchroniser directly, so it acts on a stopped clock. A
  // configuration request enters as data, so that port reset asserts on an sclk edge.
  difrx_reset_sync u_sclk_a_rst (
    .clk(sclk_a_root),
    .arst_n((rst_n & ~stall_request[0]) | scan_mode),
    .hold_n(~config_request[0]),
    .rst_n(sclk_a_rst_sync_n)
  );

  difrx_reset_sync u_sclk_b_rst (
    .clk(sclk_b_root),
    .arst_n((rst_n & ~stall_request[1]) | scan_mode),
    .hold_n(~config_request[1]),
    .rst_n(sclk_b_rst_sync_n)
  );

  // The output registers take only the chip reset. Every other port reset reaches them at an
  // edge of their own clock, so the pins never move while the clock is stopped.
  difrx_reset_sync u_sclk_a_out_rst (
    .clk(sclk_a_root),
    .arst_n(rst_n | scan_mode),
    .hold_n(1'b1),
    .rst_n(sclk_a_out_rst_sync_n)
  );

  difrx_reset_sync u_sclk_b_out_rst (
    .clk(sclk_b_root),
    .arst_n(rst_n | scan_mode),
    .hold_n(1'b1),
    .rst_n(sclk_b_out_rst_sync_n)
  );

  assign pclk_rst_n = pclk_rst_sync_n | scan_mode;
  assign sclk_a_rst_n = sclk_a_rst_sync_n | scan_mode;
  assign sclk_b_rst_n = sclk_b_rst_sync_n | scan_mode;
  assign sclk_a_out_rst_n = sclk_a_out_rst_sync_n | scan_mode;
  assign sclk_b_out_rst_n = sclk_b_out_rst_sync_n | scan_mode;

  // Scan chains are stitched after synthesis
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // Packet domain
  logic             pin_accept;
  logic             pin_last;
  logic [8:0]       pin_number;
  logic             beat_valid;
  logic [63:0]      beat_data;
  logic             beat_last;
  logic             beat_end;
  logic             beat_payload;
  logic             beat_config;
  logic [1:0]       beat_stream;
  logic             header_ok;
  logic [8:0]       payload_beats;
  logic [8:0]       end_number;
  logic             match_valid;
  logic [1:0]       match_stream;
  logic             class_data;
  logic             class_config;
  logic [3:0][15:0] arrival_rcount;
  logic [3:0]       arrival_usable;
  logic [1:0]       arrival_moved;

  logic       tag_payload;
  logic       tag_config;
  logic [1:0] tag_stream;

  logic [3:0][31:0] stream_id;
  logic [3:0]       stream_enable;
  logic [3:0][4:0]  gain_p;
  logic [3:0][4:0]  gain_i;
  logic [3:0][10:0] target_fill;
  logic [1:0]       port_enable;
  logic [1:0]       port_reset_write;
  logic [3:0]       acquisition_drop;

  logic             decide_rebase;
  logic             decide_acquire;
  logic             decide_overflow;
  logic             decide_loop;
  logic [1:0]       decide_stream;
  logic [15:0]      decide_time;
  logic             commit_valid;
  logic [1:0]       commit_stream;
  logic [15:0]      commit_time;
  logic [3:0]       acquired;
  logic [3:0][15:0] first_written;
  logic [3:0]       bank_write;
  logic [9:0]       bank_addr;
  logic [31:0]      bank_data_even;
  logic [31:0]      bank_data_odd;

  logic [3:0][15:0] rcount;
  logic [3:0][15:0] reff;
  logic [3:0]       load_active;
  logic [3:0]       stop_active;
  logic [1:0]       moved_recent;
  logic [1:0]       stalled;

  // Crossings between the packet domain and the ports
  logic [3:0]       msg_req;
  logic [3:0][1:0]  msg_kind;
  logic [3:0][15:0] msg_pos;
  logic [3:0][15:0] msg_first;
  logic [3:0][31:0] msg_ratio;
  logic [3:0]       msg_ack;
  logic [3:0][14:0] wcount_gray;
  logic [3:0][15:0] rcount_gray;
  logic [1:0][3:0]  count_gray;

  difrx_parser u_parser (
    .clk(pclk_root),
    .rst_n(pclk_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .tag_payload(tag_payload),
    .tag_config(tag_config),
    .tag_stream(tag_stream),
    .stream_id(stream_id),
    .stream_enable(stream_enable),
    .port_enable(port_enable),
    .rcount(rcount),
    .load_active(load_active),
    .moved_recent(moved_recent),
    .pin_accept(pin_accept),
    .pin_last(pin_last),
    .pin_number(pin_number),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_end(beat_end),
    .beat_payload(beat_payload),
    .beat_config(beat_config),
    .beat_stream(beat_stream),
    .header_ok(header_ok),
    .payload_beats(payload_beats),
    .end_number(end_number),
    .match_valid(match_valid),
    .match_stream(match_stream),
    .class_data(class_data),
    .class_config(class_config),
    .arrival_rcount(arrival_rcount),
    .arrival_usable(arrival_usable),
    .arrival_moved(arrival_moved)
  );

  difrx_regs u_regs (
    .clk(pclk_root),
    .rst_n(pclk_rst_n),
    .write_valid(beat_valid & beat_config),
    .write_addr(beat_data[39:32]),
    .write_data(beat_data[31:0]),
    .stream_id(stream_id),
    .stream_enable(stream_enable),
    .gain_p(gain_p),
    .gain_i(gain_i),
    .target_fill(target_fill),
    .port_enable(port_enable),
    .port_reset_write(port_reset_write),
    .acquisition_drop(acquisition_drop)
  );

  difrx_writer u_writer (
    .clk(pclk_root),
    .rst_n(pclk_rst_n),
    .s_axis_tready(s_axis_tready),
    .pin_accept(pin_accept),
    .pin_last(pin_last),
    .pin_number(pin_number),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_end(beat_end),
    .beat_payload(beat_payload),
    .beat_stream(beat_stream),
    .header_ok(header_ok),
    .payload_beats(payload_beats),
    .end_number(end_number),
    .match_valid(match_valid),
    .match_stream(match_stream),
    .class_data(class_data),
    .class_config(class_config),
    .tag_payload(tag_payload),
    .tag_config(tag_config),
    .tag_stream(tag_stream),
    .acquisition_drop(acquisition_drop),
    .reff(reff),
    .stop_active(stop_active),
    .load_active(load_active),
    .stalled(stalled),
    .decide_rebase(decide_rebase),
    .decide_acquire(decide_acquire),
    .decide_overflow(decide_overflow),
    .decide_loop(decide_loop),
    .decide_stream(decide_stream),
    .decide_time(decide_time),
    .commit_valid(commit_valid),
    .commit_stream(commit_stream),
    .commit_time(commit_time),
    .acquired(acquired),
    .first_written(first_written),
    .bank_write(bank_write),
    .bank_addr(bank_addr),
    .bank_data_even(bank_data_even),
    .bank_data_odd(bank_data_odd),
    .wcount_gray(wcount_gray)
  );

  difrx_recovery u_recovery (
    .clk(pclk_root),
    .rst_n(pclk_rst_n),
    .target_fill(target_fill),
    .gain_p(gain_p),
    .gain_i(gain_i),
    .port_reset_write(port_reset_write),
    .decide_rebase(decide_rebase),
    .decide_acquire(decide_acquire),
    .decide_overflow(decide_overflow),
    .decide_loop(decide_loop),
    .decide_stream(decide_stream),
    .decide_time(decide_time),
    .commit_valid(commit_valid),
    .commit_stream(commit_stream),
    .commit_time(commit_time),
    .acquired(acquired),
    .first_written(first_written),
    .arrival_rcount(arrival_rcount),
    .arrival_usable(arrival_usable),
    .arrival_moved(arrival_moved),
    .msg_req(msg_req),
    .msg_kind(msg_kind),
    .msg_pos(msg_pos),
    .msg_first(msg_first),
    .msg_ratio(msg_ratio),
    .msg_ack(msg_ack),
    .rcount_gray(rcount_gray),
    .count_gray(count_gray),
    .config_request(config_request),
    .stall_request(stall_request),
    .rcount(rcount),
    .reff(reff),
    .load_active(load_active),
    .stop_active(stop_active),
    .moved_recent(moved_recent),
    .stalled(stalled)
  );

  // Jitter buffers, one even and one odd bank per stream
  logic [3:0]       read_enable_even;
  logic [3:0]       read_enable_odd;
  logic [3:0][9:0]  read_addr_even;
  logic [3:0][9:0]  read_addr_odd;
  logic [3:0][31:0] read_data_even;
  logic [3:0][31:0] read_data_odd;

  difrx_sram u_bank_s0_even (
    .wr_clk(pclk_root),
    .wr_en(bank_write[0]),
    .wr_addr(bank_addr),
    .wr_data(bank_data_even),
    .rd_clk(sclk_a_root),
    .rd_en(read_enable_even[0]),
    .rd_addr(read_addr_even[0]),
    .rd_data(read_data_even[0])
  );

  difrx_sram u_bank_s0_odd (
    .wr_clk(pclk_root),
    .wr_en(bank_write[0]),
    .wr_addr(bank_addr),
    .wr_data(bank_data_odd),
    .rd_clk(sclk_a_root),
    .rd_en(read_enable_odd[0]),
    .rd_addr(read_addr_odd[0]),
    .rd_data(read_data_odd[0])
  );

  difrx_sram u_bank_s1_even (
    .wr_clk(pclk_root),
    .wr_en(bank_write[1]),
    .wr_addr(bank_addr),
    .wr_data(bank_data_even),
    .rd_clk(sclk_a_root),
    .rd_en(read_enable_even[1]),
    .rd_addr(read_addr_even[1]),
    .rd_data(read_data_even[1])
  );

  difrx_sram u_bank_s1_odd (
    .wr_clk(pclk_root),
    .wr_en(bank_write[1]),
    .wr_addr(bank_addr),
    .wr_data(bank_data_odd),
    .rd_clk(sclk_a_root),
    .rd_en(read_enable_odd[1]),
    .rd_addr(read_addr_odd[1]),
    .rd_data(read_data_odd[1])
  );

  difrx_sram u_bank_s2_even (
    .wr_clk(pclk_root),
    .wr_en(bank_write[2]),
    .wr_addr(bank_addr),
    .wr_data(bank_data_even),
    .rd_clk(sclk_b_root),
    .rd_en(read_enable_even[2]),
    .rd_addr(read_addr_even[2]),
    .rd_data(read_data_even[2])
  );

  difrx_sram u_bank_s2_odd (
    .wr_clk(pclk_root),
    .wr_en(bank_write[2]),
    .wr_addr(bank_addr),
    .wr_data(bank_data_odd),
    .rd_clk(sclk_b_root),
    .rd_en(read_enable_odd[2]),
    .rd_addr(read_addr_odd[2]),
    .rd_data(read_data_odd[2])
  );

  difrx_sram u_bank_s3_even (
    .wr_clk(pclk_root),
    .wr_en(bank_write[3]),
    .wr_addr(bank_addr),
    .wr_data(bank_data_even),
    .rd_clk(sclk_b_root),
    .rd_en(read_enable_even[3]),
    .rd_addr(read_addr_even[3]),
    .rd_data(read_data_even[3])
  );

  difrx_sram u_bank_s3_odd (
    .wr_clk(pclk_root),
    .wr_en(bank_write[3]),
    .wr_addr(bank_addr),
    .wr_data(bank_data_odd),
    .rd_clk(sclk_b_root),
    .rd_en(read_enable_odd[3]),
    .rd_addr(read_addr_odd[3]),
    .rd_data(read_data_odd[3])
  );

  // Output ports, streams 0 and 1 on A, 2 and 3 on B
  difrx_port #(
    .FARROW_ORDER(FARROW_ORDER)
  ) u_port_a (
    .clk(sclk_a_root),
    .rst_n(sclk_a_rst_n),
    .out_rst_n(sclk_a_out_rst_n),
    .scan_en(scan_en),
    .port_enable(port_enable[0]),
    .msg_req(msg_req[1:0]),
    .msg_kind(msg_kind[1:0]),
    .msg_pos(msg_pos[1:0]),
    .msg_first(msg_first[1:0]),
    .msg_ratio(msg_ratio[1:0]),
    .msg_ack(msg_ack[1:0]),
    .wcount_gray(wcount_gray[1:0]),
    .rcount_gray(rcount_gray[1:0]),
    .count_gray(count_gray[0]),
    .rd_en_even(read_enable_even[1:0]),
    .rd_en_odd(read_enable_odd[1:0]),
    .rd_addr_even(read_addr_even[1:0]),
    .rd_addr_odd(read_addr_odd[1:0]),
    .rd_data_even(read_data_even[1:0]),
    .rd_data_odd(read_data_odd[1:0]),
    .out_data(sa_data),
    .out_valid(sa_valid),
    .out_stream(sa_stream)
  );

  difrx_port #(
    .FARROW_ORDER(FARROW_ORDER)
  ) u_port_b (
    .clk(sclk_b_root),
    .rst_n(sclk_b_rst_n),
    .out_rst_n(sclk_b_out_rst_n),
    .scan_en(scan_en),
    .port_enable(port_enable[1]),
    .msg_req(msg_req[3:2]),
    .msg_kind(msg_kind[3:2]),
    .msg_pos(msg_pos[3:2]),
    .msg_first(msg_first[3:2]),
    .msg_ratio(msg_ratio[3:2]),
    .msg_ack(msg_ack[3:2]),
    .wcount_gray(wcount_gray[3:2]),
    .rcount_gray(rcount_gray[3:2]),
    .count_gray(count_gray[1]),
    .rd_en_even(read_enable_even[3:2]),
    .rd_en_odd(read_enable_odd[3:2]),
    .rd_addr_even(read_addr_even[3:2]),
    .rd_addr_odd(read_addr_odd[3:2]),
    .rd_data_even(read_data_even[3:2]),
    .rd_data_odd(read_data_odd[3:2]),
    .out_data(sb_data),
    .out_valid(sb_valid),
    .out_stream(sb_stream)
  );

endmodule
