// Output port of two streams
//
// Each stream keeps a read position (base and frac) that moves by its ratio at the stream's slot
// edge, every other edge. At a slot edge the stream's four-sample window comes from its window
// store, which reads from the even and odd banks over two edges only the words that are new to
// it, and the Farrow resampler turns the window into the sample that reaches the output register
// seven edges later. Messages from the packet domain set the ratio or load the position, and the
// read count goes back to the packet domain as a Gray register.
module difrx_port #(
  parameter int FARROW_ORDER = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               out_rst_n,
  input  logic               scan_en,
  input  logic               port_enable,
  input  logic [1:0]         msg_req,
  input  logic [1:0][1:0]    msg_kind,
  input  logic [1:0][15:0]   msg_pos,
  input  logic [1:0][15:0]   msg_first,
  input  logic [1:0][31:0]   msg_ratio,
  output logic [1:0]         msg_ack,
  input  logic [1:0][14:0]   wcount_gray,
  output logic [1:0][15:0]   rcount_gray,
  output logic [3:0]         count_gray,
  output logic [1:0]         rd_en_even,
  output logic [1:0]         rd_en_odd,
  output logic [1:0][9:0]    rd_addr_even,
  output logic [1:0][9:0]    rd_addr_odd,
  input  logic [1:0][31:0]   rd_data_even,
  input  logic [1:0][31:0]   rd_data_odd,
  output logic [31:0]        out_data,
  output logic               out_valid,
  output logic               out_stream
);

  localparam logic [1:0] KIND_STOP = 2'd1;
  localparam logic [1:0] KIND_LOAD = 2'd2;

  // Packet-domain inputs
  logic enable;
  logic [1:0] request;
  logic [1:0][14:0] wcount_sync;

  // The enable gates the clock of the Farrow stages, so a port reset must not drop it between
  // edges: its synchroniser takes the chip reset alone.
  difrx_sync #(.WIDTH(1)) u_enable_sync (
    .clk(clk),
    .rst_n(out_rst_n),
    .d(port_enable),
    .q(enable)
  );

  difrx_sync #(.WIDTH(2)) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(msg_req),
    .q(request)
  );

  difrx_sync #(.WIDTH(30)) u_wcount_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(wcount_gray),
    .q(wcount_sync)
  );

  // Slot and sample count
  logic slot;
  logic [3:0] count_binary;
  logic [3:0] count_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      count_binary[i] = ^(count_gray >> i);
    end
    count_next = count_binary + 4'd1;
  end

  // The slot keeps toggling through a port reset, so that stream follows it without the reset
  always_ff @(posedge clk or negedge out_rst_n) begin
    if (!out_rst_n) begin
      slot <= 1'b0;
    end else begin
      slot <= ~slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_gray <= '0;
    end else begin
      count_gray <= count_next ^ (count_next >> 1);
    end
  end

  // Message receivers
  logic [1:0] request_seen;
  logic [1:0] new_message;
  logic [1:0] stop_message;
  logic [1:0] load_message;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      new_message[j] = request[j] ^ request_seen[j];
      stop_message[j] = new_message[j] & (msg_kind[j] == KIND_STOP);
      load_message[j] = new_message[j] & (msg_kind[j] == KIND_LOAD);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= '0;
      msg_ack <= '0;
    end else begin
      request_seen <= request;
      msg_ack <= request_seen;
    end
  end

  // Window stores held off after a port reset
  //
  // For a few cycles after the port leaves reset the packet domain can still take it as stalled
  // and write late beats without the guard, or guard them against a restart load that is still on
  // its way. We keep the stores empty for 31 edges, which covers both, so that every read in that
  // time goes to the banks as before.
  logic [4:0] settle_count;
  logic store_ready;

  assign store_ready = &settle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!store_ready) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  // Per-stream results used across streams
  logic [1:0] read;
  logic [1:0][15:0] stream_mu;
  logic [1:0][1:0] stream_rotate;
  logic [1:0][9:0] even_address;
  logic [1:0][9:0] odd_address;
  logic [1:0][3:0][31:0] entries;

  // Bank addresses: first words at the slot edge, second words at the next edge
  logic [9:0] second_even;
  logic [9:0] second_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_even <= '0;
      second_odd <= '0;
    end else begin
      second_even <= even_address[slot] + 10'd1;
      second_odd <= odd_address[slot] + 10'd1;
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_stream
    logic [14:0] wcount_binary;
    logic [14:0] write_count;

    logic [15:0] base;
    logic [29:0] frac;
    logic [31:0] ratio;
    logic [15:0] first;
    logic primed;
    logic valid;
    logic extra_step;
    logic [15:0] read_count_gray;

    logic slot_edge;
    logic primed_now;
    logic update;
    logic [32:0] sum;
    logic step;
    logic [15:0] base_next;
    logic [15:0] ahead;
    logic lapping;

    // Write count copy (W >> 1)
    always_comb begin
      for (int i = 0; i < 15; i++) begin
        wcount_binary[i] = ^(wcount_sync[j] >> i);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_count <= '0;
      end else begin
        write_count <= wcount_binary;
      end
    end

    // Slot edge decisions, from the state before the edge
    assign slot_edge = slot == 1'(j);
    assign primed_now = primed | ($signed(base - first) >= 16'sd0);
    assign ahead = {write_count, 1'b0} - base;
    assign read[j] = slot_edge & enable & valid & primed_now & ($signed(ahead) >= 16'sd4)
                     & ($signed(ahead) <= 16'sd2048);

    // A fill and packet length beyond the buffer let the writer lap the read position and write
    // over stored words. We stop reusing 64 samples before that, which covers the lag of the
    // port's write count.
    assign lapping = $signed(ahead) >= 16'sd1984;
    // A stream whose source has stopped holds its position 2,048 past W, so that the 16-bit
    // distance never wraps back into the read window
    assign update = slot_edge & enable & valid & ($signed(ahead) > -16'sd2048);
    assign sum = {3'b000, frac} + {1'b0, ratio};
    assign step = update ? (sum[32:30] != '0) : extra_step;
    assign base_next = load_message[j] ? msg_pos[j] : base + 16'(step);

    assign stream_mu[j] = frac[29:14];
    assign stream_rotate[j] = base[1:0];
    assign even_address[j] = base[10:1] + 10'(base[0]);
    assign odd_address[j] = base[10:1];

    // A load at a slot edge wins over the step, and the reads of that edge use the old state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        base <= '0;
        frac <= '0;
        ratio <= '0;
        first <= '0;
        primed <= 1'b0;
        valid <= 1'b0;
        extra_step <= 1'b0;
        read_count_gray <= '0;
      end else begin
        base <= base_next;
        read_count_gray <= base_next ^ (base_next >> 1);
        if (load_message[j]) begin
          frac <= '0;
          first <= msg_first[j];
          primed <= 1'b0;
          extra_step <= 1'b0;
        end else if (update) begin
          frac <= sum[29:0];
          primed <= primed_now;
          extra_step <= sum[32:31] != '0;
        end else begin
          extra_step <= 1'b0;
        end
        if (new_message[j]) begin
          ratio <= msg_ratio[j];
        end
        valid <= enable & ~stop_message[j] & (load_message[j] | valid);
      end
    end

    assign rcount_gray[j] = read_count_gray;

    // The macro samples these at its clock edge, so the first read comes straight from the state.
    // The store reads each bank only for the words that it does not hold.
    difrx_window u_window (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .read(read[j]),
      .clear(load_message[j] | stop_message[j] | ~enable | ~store_ready | lapping | (slot_edge & ~read[j])),
      .base(base),
      .rd_en_even(rd_en_even[j]),
      .rd_en_odd(rd_en_odd[j]),
      .rd_data_even(rd_data_even[j]),
      .rd_data_odd(rd_data_odd[j]),
      .entry(entries[j])
    );

    assign rd_addr_even[j] = slot_edge ? even_address[j] : second_even;
    assign rd_addr_odd[j] = slot_edge ? odd_address[j] : second_odd;
  end

  // Read pipeline
  logic read_valid;
  logic [15:0] read_mu;
  logic [1:0] read_rotate;
  logic first_valid;
  logic [15:0] first_mu;
  logic [1:0] first_rotate;
  logic window_valid;
  logic [15:0] window_mu;
  logic [1:0] window_rotate;
  logic [3:0][31:0] window_store;
  logic [3:0][31:0] window;

  // The store of the slot edge's stream holds its window from slot edge + 2, when the last
  // entries load, until slot edge + 3, when the stream's next read first loads an entry again.
  // The window is that store on registered selects: the stream of two edges before (~slot after
  // them), rotated by base[1:0] so that the oldest sample is in word 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_mu <= '0;
      read_rotate <= '0;
      first_valid <= 1'b0;
      first_mu <= '0;
      first_rotate <= '0;
      window_valid <= 1'b0;
      window_mu <= '0;
      window_rotate <= '0;
    end else begin
      read_valid <= |read;
      read_mu <= stream_mu[slot];
      read_rotate <= stream_rotate[slot];

      first_valid <= read_valid;
      first_mu <= read_mu;
      first_rotate <= read_rotate;

      window_valid <= first_valid;
      window_mu <= first_mu;
      window_rotate <= first_rotate;
    end
  end

  assign window_store = slot ? entries[0] : entries[1];

  always_comb begin
    case (window_rotate)
      2'd0: window = window_store;
      2'd1: window = {window_store[0], window_store[3:1]};
      2'd2: window = {window_store[1:0], window_store[3:2]};
      default: window = {window_store[2:0], window_store[3]};
    endcase
  end

  // Farrow resampler
  logic [31:0] farrow_y;

  difrx_farrow #(.FARROW_ORDER(FARROW_ORDER)) u_farrow (
    .clk(clk),
    .rst_n(rst_n),
    .out_rst_n(out_rst_n),
    .enable(enable),
    .scan_en(scan_en),
    .window(window),
    .mu(window_mu),
    .y(farrow_y)
  );

  // Valid flags beside the Farrow stages
  logic coeff_valid;
  logic h1_valid;
  logic h2_valid;
  logic h3_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coeff_valid <= 1'b0;
      h1_valid <= 1'b0;
      h2_valid <= 1'b0;
    end else begin
      coeff_valid <= window_valid & enable;
      h1_valid <= coeff_valid & enable;
      h2_valid <= h1_valid & enable;
    end
  end

  // Capture point of the port reset. h3_valid is the one register in front of the outputs whose
  // input the port reset can change between edges (h2_valid clears at once). Either value it
  // settles to is legal, since h3 and the slot do not see the port reset: the next sample comes
  // out whole one edge later, or not at all.
  always_ff @(posedge clk or negedge out_rst_n) begin
    if (!out_rst_n) begin
      h3_valid <= 1'b0;
    end else begin
      h3_valid <= h2_valid & enable;
    end
  end

  // Output register
  //
  // Only the chip reset clears it asynchronously, and none of its inputs sees the port reset
  // but through h3_valid, so the pins move only at an edge of their own clock.
  always_ff @(posedge clk or negedge out_rst_n) begin
    if (!out_rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_stream <= 1'b0;
    end else begin
      out_valid <= h3_valid;
      out_data <= h3_valid ? farrow_y : '0;
      out_stream <= ~slot;
    end
  end

endmodule
