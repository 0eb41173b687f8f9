// Jitter-buffer writer: packet control, write counts and bank writes
//
// One state machine steps every packet through its header, the decision at edge 2 of the timestamp
// beat, any wait for the port, the zero fill of a gap and the payload, and drives tready. Payload and
// zero beats are registered for writing at the write cursor and reach the banks one edge later,
// which is where the write count of an in-order beat advances. The write counts go to the ports as
// Gray registers of W >> 1.
module difrx_writer (
  input  logic             clk,
  input  logic             rst_n,

  // Packet bus
  output logic             s_axis_tready,

  // Beat at the pins
  input  logic             pin_accept,
  input  logic             pin_last,
  input  logic [8:0]       pin_number,

  // Stage 2
  input  logic             beat_valid,
  input  logic [63:0]      beat_data,
  input  logic             beat_last,
  input  logic             beat_end,
  input  logic             beat_payload,
  input  logic [1:0]       beat_stream,

  // Packet header
  input  logic             header_ok,
  input  logic [8:0]       payload_beats,
  input  logic [8:0]       end_number,
  input  logic             match_valid,
  input  logic [1:0]       match_stream,
  input  logic             class_data,
  input  logic             class_config,

  // Tag for the parser
  output logic             tag_payload,
  output logic             tag_config,
  output logic [1:0]       tag_stream,

  // Configuration writes
  input  logic [3:0]       acquisition_drop,

  // Read counts and channel state
  input  logic [3:0][15:0] reff,
  input  logic [3:0]       stop_active,
  input  logic [3:0]       load_active,
  input  logic [1:0]       stalled,

  // Decision
  output logic             decide_rebase,
  output logic             decide_acquire,
  output logic             decide_overflow,
  output logic             decide_loop,
  output logic [1:0]       decide_stream,
  output logic [15:0]      decide_time,

  // Commit
  output logic             commit_valid,
  output logic [1:0]       commit_stream,
  output logic [15:0]      commit_time,

  // Stream state
  output logic [3:0]       acquired,
  output logic [3:0][15:0] first_written,

  // Bank writes
  output logic [3:0]       bank_write,
  output logic [9:0]       bank_addr,
  output logic [31:0]      bank_data_even,
  output logic [31:0]      bank_data_odd,

  // Write counts to the ports
  output logic [3:0][14:0] wcount_gray
);

  typedef enum logic [3:0] {
    HEADER,
    WAIT,
    DECIDE,
    STOP,
    OVERFLOW,
    FILL,
    PAYLOAD,
    CONFIG,
    DROP
  } state_t;

  state_t      state;
  logic [1:0]  packet_stream;
  logic [15:0] packet_time;
  logic        packet_gap;
  logic        packet_acquiring;
  logic [15:0] fill_last;
  logic [15:0] cursor;

  logic [3:0][15:0] wcount;
  logic [3:0][1:0]  old_count;

  logic        write_advance;
  logic [15:0] write_next;
  logic [1:0]  write_stream;
  logic        write_commit;

  logic [15:0] timestamp;
  logic [15:0] decide_wcount;
  logic [15:0] decide_reff;
  logic        decide_port;
  logic [15:0] time_minus_wcount;
  logic [15:0] time_minus_reff;
  logic [15:0] end_minus_reff;
  logic        discard;
  logic        jump;
  logic        acquire;
  logic        old;
  logic        late;
  logic        fits;
  logic        gap;
  logic        data_decision;
  logic        old_packet;

  logic packet_port;
  logic stop_exit;
  logic overflow_exit;

  logic        fill_beat;
  logic        payload_write;
  logic        write_beat;
  logic [1:0]  write_select;
  logic [15:0] wcount_now;
  logic [15:0] cursor_minus_wcount;
  logic [15:0] cursor_minus_reff;
  logic        in_order;
  logic        late_beat;
  logic        late_clear;
  logic        space;
  logic [15:0] next_minus_first;
  logic        first_behind;

  // Writer tag for the beat at the pins
  assign tag_payload = state == PAYLOAD;
  assign tag_config = state == CONFIG;
  assign tag_stream = packet_stream;

  // Decision on the timestamp beat in stage 2
  assign timestamp = beat_data[15:0];
  assign decide_wcount = wcount[match_stream];
  assign decide_reff = reff[match_stream];
  assign decide_port = match_stream[1];
  assign time_minus_wcount = timestamp - decide_wcount;
  assign time_minus_reff = timestamp - decide_reff;
  assign end_minus_reff = timestamp + {6'd0, payload_beats, 1'b0} - decide_reff;

  assign discard = beat_last | ~header_ok | ~(class_data | class_config) | (class_data & (~match_valid | timestamp[0]));
  assign jump = $signed(time_minus_wcount) >= 16'sd2048;
  assign acquire = ~acquired[match_stream] | jump;
  // A stalled port holds its read count at 0 in reset, so its packets are old only by the write
  // count, where their words already hold newer samples
  assign old = stalled[decide_port] ? ($signed(time_minus_wcount) < -16'sd2048)
                                    : ($signed(time_minus_reff) < 16'sd0);
  assign late = $signed(time_minus_wcount) < 16'sd0;
  assign fits = stalled[decide_port] | ($signed(end_minus_reff) <= 16'sd2048);
  assign gap = time_minus_wcount != 16'd0;

  assign data_decision = (state == DECIDE) & ~discard & class_data;
  assign old_packet = data_decision & ~acquire & old;

  assign decide_rebase = data_decision & (acquire | (~old & ~late));
  assign decide_acquire = data_decision & acquire;
  assign decide_overflow = data_decision & ~acquire & ~old & ~late & ~fits;
  assign decide_loop = data_decision & ~acquire & ~old & (late | fits);
  assign decide_stream = match_stream;
  assign decide_time = timestamp;

  // Waits for the port, which end early if it stalls
  assign packet_port = packet_stream[1];
  assign stop_exit = (state == STOP) & (~stop_active[packet_stream] | stalled[packet_port]);
  assign overflow_exit = (state == OVERFLOW) & (~load_active[packet_stream] | stalled[packet_port]);

  // Packet control. tvalid and tlast reach the state and tready here straight from the pins,
  // so this logic must stay shallow.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      s_axis_tready <= 1'b0;
    end else begin
      unique case (state)
        HEADER: begin
          s_axis_tready <= 1'b1;
          if (pin_accept && (pin_number == 9'd2)) begin
            state <= WAIT;
            s_axis_tready <= 1'b0;
          end
        end

        WAIT: begin
          state <= DECIDE;
        end

        DECIDE: begin
          if (discard) begin
            state <= state_t'(beat_last ? HEADER : DROP);
            s_axis_tready <= 1'b1;
          end else if (class_config) begin
            state <= CONFIG;
            s_axis_tready <= 1'b1;
          end else if (acquire) begin
            state <= STOP;
          end else if (old) begin
            state <= DROP;
            s_axis_tready <= 1'b1;
          end else if (late) begin
            state <= PAYLOAD;
            s_axis_tready <= 1'b1;
          end else if (!fits) begin
            state <= OVERFLOW;
          end else if (gap) begin
            state <= FILL;
          end else begin
            state <= PAYLOAD;
            s_axis_tready <= 1'b1;
          end
        end

        STOP: begin
          if (stop_exit) begin
            state <= PAYLOAD;
            s_axis_tready <= 1'b1;
          end
        end

        OVERFLOW: begin
          if (overflow_exit) begin
            if (packet_gap) begin
              state <= FILL;
            end else begin
              state <= PAYLOAD;
              s_axis_tready <= 1'b1;
            end
          end
        end

        FILL: begin
          if (cursor == fill_last) begin
            state <= PAYLOAD;
            s_axis_tready <= 1'b1;
          end
        end

        PAYLOAD, CONFIG: begin
          if (pin_accept && (pin_last || (pin_number == end_number))) begin
            state <= state_t'(pin_last ? HEADER : DROP);
          end
        end

        DROP: begin
          if (pin_accept && pin_last) begin
            state <= HEADER;
          end
        end

        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

  // Packet context, held from the decision to the next one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_stream <= '0;
      packet_time <= '0;
      packet_gap <= 1'b0;
      packet_acquiring <= 1'b0;
      fill_last <= '0;
    end else if (state == DECIDE) begin
      packet_stream <= match_stream;
      packet_time <= timestamp;
      packet_gap <= gap;
      packet_acquiring <= data_decision & acquire;
      fill_last <= timestamp - 16'd2;
    end
  end

  // Write cursor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cursor <= '0;
    end else if (state == DECIDE) begin
      cursor <= (~acquire & ~old & ~late & gap) ? decide_wcount : timestamp;
    end else if (stop_exit) begin
      cursor <= packet_time;
    end else if (write_beat) begin
      cursor <= cursor + 16'd2;
    end
  end

  // Beat registration for the banks
  assign fill_beat = state == FILL;
  assign payload_write = beat_valid & beat_payload;
  assign write_beat = fill_beat | payload_write;
  assign write_select = fill_beat ? packet_stream : beat_stream;
  // W moves one edge after its beat is registered, so a beat registered at the edge before
  // counts as written
  assign wcount_now = (write_advance && (write_stream == write_select)) ? write_next : wcount[write_select];
  assign cursor_minus_wcount = cursor - wcount_now;
  assign cursor_minus_reff = cursor - reff[write_select];
  assign in_order = cursor_minus_wcount == 16'd0;
  assign late_beat = $signed(cursor_minus_wcount) < 16'sd0;

  // New samples stay within 2,048 of the read count, late packets that run past W included
  assign space = packet_acquiring | stalled[write_select[1]]
                 | ($signed(cursor_minus_reff + 16'd2) <= 16'sd2048);

  // A word more than 2,048 behind W already holds a newer sample
  assign late_clear = ($signed(cursor_minus_wcount) >= -16'sd2048)
                      & (($signed(cursor_minus_reff) >= 16'sd16) | stalled[write_select[1]]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write <= '0;
      bank_addr <= '0;
      write_advance <= 1'b0;
      write_next <= '0;
      write_stream <= '0;
      write_commit <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        bank_write[s] <= write_beat & ((in_order & space) | (late_beat & late_clear)) & (write_select == 2'(s));
      end
      write_advance <= write_beat & in_order & space;
      write_commit <= payload_write & packet_acquiring & beat_end;
      if (write_beat) begin
        bank_addr <= cursor[10:1];
        write_next <= cursor + 16'd2;
        write_stream <= write_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_beat) begin
      bank_data_even <= fill_beat ? 32'd0 : beat_data[63:32];
      bank_data_odd <= fill_beat ? 32'd0 : beat_data[31:0];
    end
  end

  assign commit_valid = write_commit;
  assign commit_stream = write_stream;
  assign commit_time = packet_time;

  // Write counts and first written positions
  assign next_minus_first = write_next - first_written[write_stream];
  assign first_behind = $signed(next_minus_first) > 16'sd2048;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wcount <= '0;
      wcount_gray <= '0;
      first_written <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (stop_exit && (packet_stream == 2'(s))) begin
          wcount[s] <= packet_time;
          wcount_gray[s] <= packet_time[15:1] ^ (packet_time[15:1] >> 1);
          first_written[s] <= packet_time;
        end else if (write_advance && (write_stream == 2'(s))) begin
          wcount[s] <= write_next;
          wcount_gray[s] <= write_next[15:1] ^ (write_next[15:1] >> 1);
          if (first_behind) begin
            first_written[s] <= first_written[s] + 16'd2;
          end
        end
      end
    end
  end

  // Acquisition and old-packet counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acquired <= '0;
      old_count <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (write_commit && (write_stream == 2'(s))) begin
          acquired[s] <= 1'b1;
        end
        if (data_decision && (match_stream == 2'(s))) begin
          if (!old_packet) begin
            old_count[s] <= 2'd0;
          end else if (old_count[s] == 2'd3) begin
            old_count[s] <= 2'd0;
            acquired[s] <= 1'b0;
          end else begin
            old_count[s] <= old_count[s] + 2'd1;
          end
        end
        if (acquisition_drop[s]) begin
          acquired[s] <= 1'b0;
        end
      end
    end
  end

endmodule
