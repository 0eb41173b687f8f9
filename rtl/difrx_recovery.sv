// Clock recovery: loop datapath, loop state, message senders and stall detection
//
// One datapath serves all four streams. A packet that qualifies at its decision becomes an error,
// a saturated integrator and a clamped ratio over the next three edges. Each stream has a sender
// that passes stop, load and ratio messages to its port over a toggle handshake, and each port has
// a stall detector on its sample count that requests the stall reset and re-centres the port's
// streams when the count moves again.
module difrx_recovery (
  input  logic             clk,
  input  logic             rst_n,

  // Configuration
  input  logic [3:0][10:0] target_fill,
  input  logic [3:0][4:0]  gain_p,
  input  logic [3:0][4:0]  gain_i,
  input  logic [1:0]       port_reset_write,

  // Decision
  input  logic             decide_rebase,
  input  logic             decide_acquire,
  input  logic             decide_overflow,
  input  logic             decide_loop,
  input  logic [1:0]       decide_stream,
  input  logic [15:0]      decide_time,

  // Commit
  input  logic             commit_valid,
  input  logic [1:0]       commit_stream,
  input  logic [15:0]      commit_time,

  // Stream state
  input  logic [3:0]       acquired,
  input  logic [3:0][15:0] first_written,

  // Arrival state
  input  logic [3:0][15:0] arrival_rcount,
  input  logic [3:0]       arrival_usable,
  input  logic [1:0]       arrival_moved,

  // Port channels
  output logic [3:0]       msg_req,
  output logic [3:0][1:0]  msg_kind,
  output logic [3:0][15:0] msg_pos,
  output logic [3:0][15:0] msg_first,
  output logic [3:0][31:0] msg_ratio,
  input  logic [3:0]       msg_ack,
  input  logic [3:0][15:0] rcount_gray,
  input  logic [1:0][3:0]  count_gray,

  // Port reset requests
  output logic [1:0]       config_request,
  output logic [1:0]       stall_request,

  // Packet domain view of the ports
  output logic [3:0][15:0] rcount,
  output logic [3:0][15:0] reff,
  output logic [3:0]       load_active,
  output logic [3:0]       stop_active,
  output logic [1:0]       moved_recent,
  output logic [1:0]       stalled
);

  localparam logic [1:0] KIND_RATIO = 2'd0;
  localparam logic [1:0] KIND_STOP = 2'd1;
  localparam logic [1:0] KIND_LOAD = 2'd2;
  localparam logic [31:0] RATIO_NOMINAL = 32'h40000000;
  localparam logic [31:0] RATIO_MIN = 32'h20000000;
  localparam logic [31:0] RATIO_MAX = 32'h7FFFFFFF;

  // 30.72 / 103 of a sample per pclk cycle, in 16 fractional bits
  localparam logic [31:0] NOMINAL_STEP = 32'd19547;

  logic [3:0][15:0] rcount_sync;
  logic [1:0][3:0]  count_sync;
  logic [3:0]       ack_sync;

  logic [1:0][3:0] count_last;
  logic [1:0]      moved;
  logic [1:0][3:0] moved_history;
  logic [1:0][4:0] moved_mask;
  logic [1:0][5:0] stall_timer;
  logic [1:0]      stall_wrap;
  logic [1:0]      restart;

  logic [1:0][3:0] config_count;
  logic [1:0][3:0] stall_count;
  logic [1:0]      request_rise;
  logic [1:0]      port_request;

  logic [31:0] nominal_count;
  logic [15:0] nominal_samples;

  logic [3:0]       stop_pending;
  logic [3:0]       load_pending;
  logic [3:0]       ratio_pending;
  logic [3:0][15:0] load_pos;
  logic [3:0][15:0] load_first;
  logic [3:0][15:0] rebase;
  logic [3:0][31:0] integral;
  logic [3:0][31:0] ratio;
  logic [3:0][31:0] load_ratio;
  logic [3:0]       ack_wait;

  logic [3:0]      in_flight;
  logic [3:0]      busy;
  logic [3:0]      send;
  logic [3:0][1:0] send_kind;

  logic [15:0] decide_position;
  logic [15:0] commit_position;

  logic        loop_go;
  logic [1:0]  loop_stream;
  logic [15:0] loop_time;
  logic [10:0] loop_fill;
  logic [15:0] loop_read;
  logic [4:0]  loop_kp;
  logic [4:0]  loop_ki;

  logic [15:0] error;
  logic [47:0] error_wide;
  logic        error_go;
  logic [1:0]  error_stream;
  logic [31:0] integral_present;
  logic [47:0] step_integral;
  logic [47:0] step_proportional;

  logic [48:0] integral_sum;
  logic [31:0] integral_new;
  logic        integral_go;
  logic [1:0]  integral_stream;
  logic [31:0] integral_value;
  logic [48:0] ratio_offset;

  logic [48:0] ratio_sum;
  logic [31:0] ratio_new;

  // Crossings from the sample clocks
  difrx_sync #(.WIDTH(64)) u_rcount_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(rcount_gray),
    .q(rcount_sync)
  );

  difrx_sync #(.WIDTH(8)) u_count_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(count_gray),
    .q(count_sync)
  );

  difrx_sync #(.WIDTH(4)) u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(msg_ack),
    .q(ack_sync)
  );

  // Read count decode
  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    for (int i = 0; i < 16; i++) begin
      gray_to_binary[i] = ^(gray >> i);
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rcount <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        rcount[s] <= gray_to_binary(rcount_sync[s]);
      end
    end
  end

  // Stall detection
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      moved[p] = (count_sync[p] != count_last[p]) & (moved_mask[p] == 5'd0);
      moved_recent[p] = moved_history[p] != 4'd0;
      stall_wrap[p] = ~moved[p] & (stall_timer[p] == 6'd63);
      restart[p] = moved[p] & stalled[p];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_last <= '0;
      moved_history <= '0;
      stall_timer <= '0;
      stalled <= '0;
    end else begin
      count_last <= count_sync;
      for (int p = 0; p < 2; p++) begin
        moved_history[p] <= (moved_history[p] << 1) | 4'(moved[p]);
        if (moved[p]) begin
          stall_timer[p] <= 6'd0;
        end else begin
          stall_timer[p] <= stall_timer[p] + 6'd1;
        end
        if (stall_wrap[p]) begin
          stalled[p] <= 1'b1;
        end else if (restart[p]) begin
          stalled[p] <= 1'b0;
        end
      end
    end
  end

  // Port reset requests, 12 cycles each
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      request_rise[p] = port_reset_write[p] | stall_wrap[p];
      port_request[p] = config_request[p] | stall_request[p];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_request <= '0;
      config_count <= '0;
      stall_request <= '0;
      stall_count <= '0;
      moved_mask <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        // Every write of the reset bit starts the 12 cycles again
        if (port_reset_write[p]) begin
          config_request[p] <= 1'b1;
          config_count[p] <= 4'd0;
        end else if (config_request[p]) begin
          config_request[p] <= config_count[p] != 4'd11;
          config_count[p] <= config_count[p] + 4'd1;
        end

        if (stall_wrap[p]) begin
          stall_request[p] <= 1'b1;
          stall_count[p] <= 4'd0;
        end else if (stall_request[p]) begin
          stall_request[p] <= stall_count[p] != 4'd11;
          stall_count[p] <= stall_count[p] + 4'd1;
        end

        // The port reset clears its sample count, so moves are ignored for 16 cycles
        if (request_rise[p]) begin
          moved_mask[p] <= 5'd16;
        end else if (moved_mask[p] != 5'd0) begin
          moved_mask[p] <= moved_mask[p] - 5'd1;
        end
      end
    end
  end

  // Nominal sample count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nominal_count <= '0;
    end else begin
      nominal_count <= nominal_count + NOMINAL_STEP;
    end
  end

  assign nominal_samples = nominal_count[31:16];

  // Ratio of a load, without the proportional part. The load's position already removes the error
  // that the proportional step was set to correct. Adding the nominal ratio only carries into
  // bits 31:30, so the clamp reads them. A function keeps the word's part selects out of the
  // loop, where Icarus Verilog cannot elaborate them on a packed array.
  function automatic logic [31:0] clamp_load(logic [31:0] value);
    unique case (value[31:30])
      2'b00: clamp_load = {2'b01, value[29:0]};
      2'b01: clamp_load = RATIO_MAX;
      2'b10: clamp_load = RATIO_MIN;
      2'b11: clamp_load = value[29] ? {2'b00, value[29:0]} : RATIO_MIN;
    endcase
  endfunction

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      load_ratio[s] = clamp_load(integral[s]);
    end
  end

  // Channel state and read count used by the writer
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      in_flight[s] = msg_req[s] != ack_sync[s];
      busy[s] = in_flight[s] | ack_wait[s];
      send[s] = ~busy[s] & ~port_request[s / 2] & (stop_pending[s] | load_pending[s] | ratio_pending[s]);
      if (stop_pending[s]) begin
        send_kind[s] = KIND_STOP;
      end else if (load_pending[s]) begin
        send_kind[s] = KIND_LOAD;
      end else begin
        send_kind[s] = KIND_RATIO;
      end
      load_active[s] = load_pending[s] | (busy[s] & (msg_kind[s] == KIND_LOAD));
      stop_active[s] = stop_pending[s] | (busy[s] & (msg_kind[s] == KIND_STOP));
      reff[s] = load_active[s] ? load_pos[s] : rcount[s];
    end
  end

  // Message registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      msg_req <= '0;
      msg_kind <= '0;
      msg_pos <= '0;
      msg_first <= '0;
      msg_ratio <= '0;
      ack_wait <= '0;
    end else begin
      // The channel stays busy one cycle after the acknowledge, until the read count that the
      // port moved one sclk cycle earlier has been decoded
      ack_wait <= in_flight;
      for (int s = 0; s < 4; s++) begin
        // The port reset clears the receiver, so the channel starts again from its reset state
        if (request_rise[s / 2]) begin
          msg_req[s] <= 1'b0;
          msg_kind[s] <= KIND_STOP;
        end else if (send[s]) begin
          msg_req[s] <= ~msg_req[s];
          msg_kind[s] <= send_kind[s];
        end
        if (send[s]) begin
          msg_ratio[s] <= (send_kind[s] == KIND_LOAD) ? load_ratio[s] : ratio[s];
        end
        if (send[s] && (send_kind[s] == KIND_LOAD)) begin
          msg_pos[s] <= load_pos[s];
          msg_first[s] <= load_first[s];
        end
      end
    end
  end

  // Pending flags and load positions
  assign decide_position = decide_time - {5'd0, target_fill[decide_stream]};
  assign commit_position = commit_time - {5'd0, target_fill[commit_stream]};

  // Where two rules set or clear the same flag or load at one edge, the later block below wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_pending <= '0;
      load_pending <= '0;
      ratio_pending <= '0;
      load_pos <= '0;
      load_first <= '0;
      rebase <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        // Sent messages
        if (send[s] && (send_kind[s] == KIND_STOP)) begin
          stop_pending[s] <= 1'b0;
        end
        if (send[s] && (send_kind[s] == KIND_LOAD)) begin
          load_pending[s] <= 1'b0;
        end
        if (send[s]) begin
          ratio_pending[s] <= 1'b0;
        end

        // A stall reset sends again what the port had not acknowledged
        if (stall_wrap[s / 2] && in_flight[s]) begin
          if (msg_kind[s] == KIND_STOP) begin
            stop_pending[s] <= 1'b1;
          end else if (msg_kind[s] == KIND_LOAD) begin
            load_pending[s] <= 1'b1;
          end else begin
            ratio_pending[s] <= 1'b1;
          end
        end

        // Restart after a stall
        if (restart[s / 2] && acquired[s]) begin
          load_pending[s] <= 1'b1;
          load_pos[s] <= rebase[s] + nominal_samples;
          load_first[s] <= first_written[s];
        end

        // Loop update
        if (integral_go && (integral_stream == 2'(s))) begin
          ratio_pending[s] <= 1'b1;
        end

        // Commit of an acquiring packet
        if (commit_valid && (commit_stream == 2'(s))) begin
          load_pending[s] <= 1'b1;
          load_pos[s] <= commit_position;
          load_first[s] <= commit_time;
        end

        // Writer decision
        if (decide_rebase && (decide_stream == 2'(s))) begin
          rebase[s] <= decide_position - nominal_samples;
        end
        if (decide_overflow && (decide_stream == 2'(s))) begin
          load_pending[s] <= 1'b1;
          load_pos[s] <= decide_position;
          load_first[s] <= first_written[s];
        end
        if (decide_acquire && (decide_stream == 2'(s))) begin
          stop_pending[s] <= 1'b1;
          load_pending[s] <= 1'b0;
          ratio_pending[s] <= 1'b0;
        end

        // Configuration reset of the port, at every write of its reset bit
        if (port_reset_write[s / 2]) begin
          stop_pending[s] <= 1'b0;
          load_pending[s] <= 1'b0;
          ratio_pending[s] <= 1'b0;
        end
      end
    end
  end

  // Loop inputs at the decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_go <= 1'b0;
      loop_stream <= '0;
      loop_time <= '0;
      loop_fill <= '0;
      loop_read <= '0;
      loop_kp <= '0;
      loop_ki <= '0;
    end else begin
      loop_go <= decide_loop & arrival_usable[decide_stream] & arrival_moved[decide_stream[1]] & ~stalled[decide_stream[1]];
      if (decide_loop) begin
        loop_stream <= decide_stream;
        loop_time <= decide_time;
        loop_fill <= target_fill[decide_stream];
        loop_read <= arrival_rcount[decide_stream];
        loop_kp <= gain_p[decide_stream];
        loop_ki <= gain_i[decide_stream];
      end
    end
  end

  // Error and shifted steps. The stream's integrator is picked here already, because its next
  // update is at least six cycles away, and the integrator stage adds the nominal ratio to the
  // proportional step, so the ratio edge is left with one two-input sum.
  assign error = loop_time - {5'd0, loop_fill} - loop_read;
  assign error_wide = {{2{error[15]}}, error, 30'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_go <= 1'b0;
      error_stream <= '0;
      integral_present <= '0;
      step_integral <= '0;
      step_proportional <= '0;
    end else begin
      error_go <= loop_go;
      if (loop_go) begin
        error_stream <= loop_stream;
        integral_present <= integral[loop_stream];
        step_integral <= $signed(error_wide) >>> loop_ki;
        step_proportional <= $signed(error_wide) >>> loop_kp;
      end
    end
  end

  // Integrator with saturation
  assign integral_sum = {{17{integral_present[31]}}, integral_present} + {step_integral[47], step_integral};

  always_comb begin
    if (integral_sum[48:31] == 18'd0 || integral_sum[48:31] == 18'h3FFFF) begin
      integral_new = integral_sum[31:0];
    end else if (integral_sum[48]) begin
      integral_new = 32'h80000000;
    end else begin
      integral_new = 32'h7FFFFFFF;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral_go <= 1'b0;
      integral_stream <= '0;
      integral_value <= '0;
      ratio_offset <= '0;
    end else begin
      integral_go <= error_go;
      if (error_go) begin
        integral_stream <= error_stream;
        integral_value <= integral_new;
        ratio_offset <= {17'd0, RATIO_NOMINAL} + {step_proportional[47], step_proportional};
      end
    end
  end

  // Ratio with clamp
  assign ratio_sum = ratio_offset + {{17{integral_value[31]}}, integral_value};

  always_comb begin
    if (ratio_sum[48] || (ratio_sum[47:29] == 19'd0)) begin
      ratio_new = RATIO_MIN;
    end else if (ratio_sum[47:31] != 17'd0) begin
      ratio_new = RATIO_MAX;
    end else begin
      ratio_new = ratio_sum[31:0];
    end
  end

  // Per-stream loop state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
      ratio <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (error_go && (error_stream == 2'(s))) begin
          integral[s] <= integral_new;
        end
        if (integral_go && (integral_stream == 2'(s))) begin
          ratio[s] <= ratio_new;
        end
        if (commit_valid && (commit_stream == 2'(s))) begin
          integral[s] <= '0;
          ratio[s] <= RATIO_NOMINAL;
        end
      end
    end
  end

  // Loop state held over a stop
  // From 16 cycles after the port's count last moved, the integrator and ratio of its streams stay
  // as they are until the count moves again or, after a stall, until the stream's restart load has
  // completed. Two writes are allowed: a commit, which starts the stream afresh, and the update of
  // a packet decided while its port was not stalled, from a header taken while the port's count
  // still moved. The source may hold tvalid low between header beats for any time, so that update
  // can land well into the hold. Only the assertion and the covers below read the restart record,
  // the hold flags and the allowed updates, so synthesis drops them.
  logic [3:0] restart_wait;
  logic [3:0] loop_hold;
  logic       update_allowed;
  logic       error_allowed;
  logic       integral_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_wait <= '0;
      update_allowed <= 1'b0;
      error_allowed <= 1'b0;
      integral_allowed <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        restart_wait[s] <= (restart[s / 2] & acquired[s]) | (restart_wait[s] & load_active[s]);
      end
      update_allowed <= decide_loop & ~stalled[decide_stream[1]] & arrival_moved[decide_stream[1]];
      error_allowed <= update_allowed;
      integral_allowed <= error_allowed;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      loop_hold[s] = stalled[s / 2] | (stall_timer[s / 2] >= 6'd16) | restart_wait[s];
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_loop_held
    loop_state_held: assert property (@(posedge clk) disable iff (!rst_n)
        loop_hold[s] |=> ((integral[s] == $past(integral[s])
                           || $past(error_go && error_stream == 2'(s) && error_allowed))
                          && (ratio[s] == $past(ratio[s])
                              || $past(integral_go && integral_stream == 2'(s) && integral_allowed)))
                         || ($past(commit_valid && commit_stream == 2'(s)) && integral[s] == '0
                             && ratio[s] == RATIO_NOMINAL))
      else $error("loop state of stream %0d changed while its port is stopped: integrator %h to %h, ratio %h to %h",
                  s, $past(integral[s]), integral[s], $past(ratio[s]), ratio[s]);
  end

  // Loop state at both ends of each hold window, for the stop and restart record. Verilator runs
  // cover statements only in a build with --coverage-user, so only such a bench prints these lines.
  for (genvar s = 0; s < 4; s++) begin : g_loop_window
    loop_hold_start: cover property (@(posedge clk) disable iff (!rst_n) $rose(loop_hold[s]))
      $info("LOOP HOLD start stream %0d at %0t ps: integrator %h, ratio %h",
            s, $realtime, $sampled(integral[s]), $sampled(ratio[s]));
    loop_hold_moved: cover property (@(posedge clk) disable iff (!rst_n)
        $fell(loop_hold[s]) && !$past(restart_wait[s]))
      $info("LOOP HOLD end stream %0d at %0t ps after move: integrator %h, ratio %h",
            s, $realtime, $sampled(integral[s]), $sampled(ratio[s]));
    loop_hold_loaded: cover property (@(posedge clk) disable iff (!rst_n)
        $fell(loop_hold[s]) && $past(restart_wait[s]))
      $info("LOOP HOLD end stream %0d at %0t ps after load: integrator %h, ratio %h",
            s, $realtime, $sampled(integral[s]), $sampled(ratio[s]));
  end

endmodule
