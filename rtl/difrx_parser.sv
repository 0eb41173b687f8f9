// Packet input stage, header checks, stream lookup and arrival capture
//
// Every beat at the pins is registered into stage 1 together with its number in the packet and the
// writer's tag, and moves to stage 2 one edge later. From stage 2 we register the checks, payload
// length and stream lookup of a header beat and the class of beat 1. At each header beat we also
// latch the read counts, load flags and recent moves of all streams, for the loop update.
module difrx_parser (
  input  logic             clk,
  input  logic             rst_n,

  // Packet bus
  input  logic [63:0]      s_axis_tdata,
  input  logic             s_axis_tvalid,
  input  logic             s_axis_tlast,
  input  logic             s_axis_tready,

  // Writer tag for the beat at the pins
  input  logic             tag_payload,
  input  logic             tag_config,
  input  logic [1:0]       tag_stream,

  // Stream bindings
  input  logic [3:0][31:0] stream_id,
  input  logic [3:0]       stream_enable,
  input  logic [1:0]       port_enable,

  // State latched at each header
  input  logic [3:0][15:0] rcount,
  input  logic [3:0]       load_active,
  input  logic [1:0]       moved_recent,

  // Beat at the pins
  output logic             pin_accept,
  output logic             pin_last,
  output logic [8:0]       pin_number,

  // Stage 2
  output logic             beat_valid,
  output logic [63:0]      beat_data,
  output logic             beat_last,
  output logic             beat_end,
  output logic             beat_payload,
  output logic             beat_config,
  output logic [1:0]       beat_stream,

  // Packet header
  output logic             header_ok,
  output logic [8:0]       payload_beats,
  output logic [8:0]       end_number,
  output logic             match_valid,
  output logic [1:0]       match_stream,
  output logic             class_data,
  output logic             class_config,

  // Arrival state
  output logic [3:0][15:0] arrival_rcount,
  output logic [3:0]       arrival_usable,
  output logic [1:0]       arrival_moved
);

  localparam logic [31:0] CLASS_OUI = 32'h005A1C40;
  localparam logic [31:0] CLASS_DATA = 32'h00000001;
  localparam logic [31:0] CLASS_CONFIG = 32'h000000C0;

  logic [8:0] beat_count;

  logic [63:0] in_data;
  logic        in_last;
  logic        in_accept;
  logic [8:0]  in_number;
  logic        in_payload;
  logic        in_config;
  logic [1:0]  in_stream;

  logic [8:0] beat_number;

  logic        header_beat;
  logic        class_beat;
  logic [31:0] word0;
  logic [31:0] word1;
  logic [15:0] packet_size;
  logic        fields_ok;
  logic        size_ok;
  logic        lookup_valid;
  logic [1:0]  lookup_stream;

  // Beat at the pins
  assign pin_accept = s_axis_tvalid & s_axis_tready;
  assign pin_last = s_axis_tlast;
  assign pin_number = beat_count;

  // Beat count, saturating, cleared after tlast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (pin_accept) begin
      if (s_axis_tlast) begin
        beat_count <= '0;
      end else if (beat_count != 9'd511) begin
        beat_count <= beat_count + 9'd1;
      end
    end
  end

  // Stage 1 at the pins
  always_ff @(posedge clk) begin
    in_data <= s_axis_tdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_last <= 1'b0;
      in_accept <= 1'b0;
      in_number <= '0;
      in_payload <= 1'b0;
      in_config <= 1'b0;
      in_stream <= '0;
    end else begin
      in_last <= s_axis_tlast;
      in_accept <= pin_accept;
      in_number <= beat_count;
      in_payload <= pin_accept & tag_payload;
      in_config <= pin_accept & tag_config;
      in_stream <= tag_stream;
    end
  end

  // Stage 2
  always_ff @(posedge clk) begin
    beat_data <= in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_number <= '0;
      beat_payload <= 1'b0;
      beat_config <= 1'b0;
      beat_stream <= '0;
    end else begin
      beat_valid <= in_accept;
      beat_last <= in_last;
      beat_number <= in_number;
      beat_payload <= in_payload;
      beat_config <= in_config;
      beat_stream <= in_stream;
    end
  end

  assign beat_end = beat_last | (beat_number == end_number);

  // Header word checks and payload length
  assign header_beat = beat_valid & (beat_number == 9'd0);
  assign class_beat = beat_valid & (beat_number == 9'd1);
  assign word0 = beat_data[63:32];
  assign word1 = beat_data[31:0];
  assign packet_size = word0[15:0];

  assign fields_ok = (word0[31:28] == 4'b0001) & word0[27] & ~word0[26] & (word0[23:22] == 2'b00) & (word0[21:20] == 2'b01);
  assign size_ok = ~packet_size[0] & (packet_size >= 16'd8) & (packet_size <= 16'd518);

  // Stream lookup, lowest enabled match wins
  always_comb begin
    lookup_valid = 1'b0;
    lookup_stream = '0;
    for (int s = 3; s >= 0; s--) begin
      if ((stream_id[s] == word1) && stream_enable[s] && port_enable[s / 2]) begin
        lookup_valid = 1'b1;
        lookup_stream = 2'(s);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_ok <= 1'b0;
      payload_beats <= '0;
      end_number <= '0;
      match_valid <= 1'b0;
      match_stream <= '0;
    end else if (header_beat) begin
      header_ok <= fields_ok & size_ok;
      payload_beats <= packet_size[9:1] - 9'd3;
      end_number <= packet_size[9:1] - 9'd1;
      match_valid <= lookup_valid;
      match_stream <= lookup_stream;
    end
  end

  // Class ID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_data <= 1'b0;
      class_config <= 1'b0;
    end else if (class_beat) begin
      class_data <= (word0 == CLASS_OUI) & (word1 == CLASS_DATA);
      class_config <= (word0 == CLASS_OUI) & (word1 == CLASS_CONFIG);
    end
  end

  // Arrival capture
  logic capture_load;

  assign capture_load = header_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_rcount <= '0;
      arrival_usable <= '0;
      arrival_moved <= '0;
    end else if (capture_load) begin
      arrival_rcount <= rcount;
      arrival_usable <= ~load_active;
      arrival_moved <= moved_recent;
    end
  end

  // Capture latency, two edges from the header beat at the pins
  // The header transfers are recorded apart from the stage registers, so that a slip in the
  // pipeline shows. Only the assertions read the record, and synthesis ignores assertions.
  logic [1:0] header_transfer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_transfer <= '0;
    end else begin
      header_transfer <= {header_transfer[0], pin_accept & (beat_count == 9'd0)};
      assert (!capture_load || header_transfer[1])
        else $error("arrival capture loads with no header beat transferred two edges earlier");
      assert (!header_transfer[1] || capture_load)
        else $error("header beat transferred two edges earlier but the arrival capture does not load");
    end
  end

endmodule
