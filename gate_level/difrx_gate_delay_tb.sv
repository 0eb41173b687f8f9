`include "gate_probes.vh"

// Stall resets and PORT_CTRL writes near an sclk edge: the routed netlist with SDF delays against
// the release's RTL

`timescale 1ps/1ps

// One sample port: its clock with the stops, the per-edge check and the setup and hold watch
module difrx_gate_delay_port #(
  parameter string LETTER = "a",
  parameter int WATCHED = 35
) (
  output logic              sclk,
  input  logic              started,
  input  longint            pclk_period,
  input  longint            pclk_offset,
  input  logic              gate_valid,
  input  logic              gate_stream,
  input  logic [31:0]       gate_data,
  input  logic              rtl_valid,
  input  logic              rtl_stream,
  input  logic [31:0]       rtl_data,
  input  logic [31:0]       rtl_farrow,
  input  logic [WATCHED-1:0] d_pins,
  input  logic [WATCHED-1:0] clk_pins,
  input  logic              clear_pin,
  input  logic              capture_reset,
  input  logic              rtl_config_request,
  input  logic              rtl_port_enable,
  input  logic              rtl_next_valid,
  input  logic [31:0]       rtl_next_y,
  input  logic              enable_first_d,
  input  logic              enable_first_clk,
  input  logic              enable_first_q,
  input  logic              reset_first_d,
  input  logic              reset_first_clk,
  input  logic              reset_first_q,
  input  int                inject_served,
  input  longint            inject_header,
  output int                inject_request,
  output int                inject_kind,
  output logic              done,
  output int                failures
);

  localparam longint PERIOD = 16180;
  localparam longint HALF = PERIOD / 2;
  localparam int MAX_OFFSETS = 1024;
  localparam int OUTPUTS = WATCHED - 1;
  localparam int READY_EDGES = 8;
  localparam int VALID_TIMEOUT_EDGES = 600;
  localparam int WRITE_EDGES = 6;
  localparam int WRITE_READY_EDGES = 2000;
  localparam int KIND_DISABLE_RESET = 1;
  localparam int KIND_ENABLE = 2;

  string corner;
  logic [8*96-1:0] names [0:WATCHED-1];
  longint setup_ps [0:WATCHED-1];
  longint hold_ps [0:WATCHED-1];
  longint wire_d_ps [0:WATCHED-1];
  longint wire_clk_ps [0:WATCHED-1];
  longint cross_a;
  longint cross_b;
  longint phase;
  longint margin;
  int share;
  int shares;
  longint fine_step;
  longint coarse_step;
  longint coarse_span;
  longint fine_margin;

  // Run state
  longint grid_base;
  longint grid_index;
  longint last_edge;
  int edge_count;
  int failing_edges;
  int watch_failures;
  int watch_notes;
  int stops;
  longint offsets [0:MAX_OFFSETS-1];
  int n_offsets;
  longint current_offset;
  logic in_stop;
  logic calibrated;
  logic ready;

  // Calibration
  longint assert_delay;
  longint stall_cycles;
  longint clock_min;
  longint clock_at [0:WATCHED-1];
  longint reset_first [0:WATCHED-1];
  longint reset_last [0:WATCHED-1];
  longint first_change [0:WATCHED-1];
  longint last_change [0:WATCHED-1];
  longint window_low;
  longint window_high;

  // Stall reset of the stop under way
  longint assert_predicted;
  longint assert_measured;
  longint assert_pclk;
  longint relax_from;
  longint relax_to;
  longint first_after;
  int expect_assert;
  logic recording;

  // Valid samples since the last resume
  int edges_since_resume;
  logic [1:0] seen_valid;
  int recent_mismatch;

  // PORT_CTRL write state and outcome counts
  string mode;
  int writes;
  longint write_cycles;
  longint enable_arrival;
  longint reset_arrival;
  longint enable_clock;
  longint reset_clock;
  longint write_time;
  longint enable_write_time;
  longint enable_d_change;
  longint reset_d_change;
  longint enable_clock_rise;
  longint reset_clock_rise;
  int capture_edge;
  int enable_taken_edge;
  int reset_taken_edge;
  int next_edge_outcome;
  logic history_valid [0:7];
  logic [31:0] history_y [0:7];
  int resolved [0:1][0:1];
  longint crossing [0:1];
  longint first_setup [0:1];
  longint first_hold [0:1];
  longint first_wire_d [0:1];
  longint first_wire_clk [0:1];
  int shown_next;
  int shown_either;

  function automatic longint pclk_time(input longint index);
    return pclk_offset + index * pclk_period;
  endfunction

  // Index of the last pclk edge at or before t
  function automatic longint pclk_before(input longint t);
    return (t - pclk_offset) / pclk_period;
  endfunction

  task automatic fail_line(input string text);
    failures++;
    $display("GATE FAIL port %s corner %s: %s", LETTER, corner, text);
  endtask

  // Inputs of the run
  initial begin
    int file;
    string path;
    int status;
    done = 1'b0;
    failures = 0;
    sclk = 1'b0;
    calibrated = 1'b0;
    in_stop = 1'b0;
    recording = 1'b0;
    expect_assert = 0;
    edge_count = 0;
    failing_edges = 0;
    watch_failures = 0;
    watch_notes = 0;
    stops = 0;
    n_offsets = 0;
    current_offset = 0;
    relax_from = -1;
    relax_to = -1;
    first_after = -1;
    assert_measured = -1;
    if (!$value$plusargs("corner=%s", corner)) corner = "?";
    if (!$value$plusargs("share=%d", share)) share = 0;
    if (!$value$plusargs("shares=%d", shares)) shares = 1;
    if (!$value$plusargs("fine_step=%d", fine_step)) fine_step = 10;
    if (!$value$plusargs("coarse_step=%d", coarse_step)) coarse_step = 250;
    if (!$value$plusargs("coarse_span=%d", coarse_span)) coarse_span = 2000;
    if (!$value$plusargs("fine_margin=%d", fine_margin)) fine_margin = 200;
    if (!$value$plusargs("mode=%s", mode)) mode = "stall";
    if (mode != "stall" && mode != "ctrl") $fatal(1, "+mode=%s: stall or ctrl", mode);
    inject_request = 0;
    inject_kind = 0;
    writes = 0;
    write_time = -1;
    capture_edge = -1;
    shown_next = 0;
    shown_either = 0;
    for (int e = 0; e < 2; e++) for (int r = 0; r < 2; r++) resolved[e][r] = 0;
    for (int i = 0; i < 8; i++) begin
      history_valid[i] = 1'b0;
      history_y[i] = '0;
    end

    if (!$value$plusargs({"watch_", LETTER, "=%s"}, path)) $fatal(1, "no +watch_%s=<file>", LETTER);
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    for (int i = 0; i < WATCHED; i++) begin
      status = $fscanf(file, "%s %d %d %d %d\n", names[i], setup_ps[i], hold_ps[i], wire_d_ps[i], wire_clk_ps[i]);
      if (status != 5) $fatal(1, "%s: line %0d unreadable", path, i + 1);
    end
    $fclose(file);

    if (!$value$plusargs({"crossings_", LETTER, "=%s"}, path)) $fatal(1, "no +crossings_%s=<file>", LETTER);
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    status = $fscanf(file, "%d %d\n", cross_a, cross_b);
    if (status != 2) $fatal(1, "%s unreadable", path);
    $fclose(file);

    // Setup and hold of the enable's and the reset's first stages, then the wires left out
    if (mode == "ctrl") begin
      logic [8*96-1:0] name;
      if (!$value$plusargs({"first_", LETTER, "=%s"}, path)) $fatal(1, "no +first_%s=<file>", LETTER);
      file = $fopen(path, "r");
      if (file == 0) $fatal(1, "cannot read %s", path);
      for (int i = 0; i < 2; i++) begin
        status = $fscanf(file, "%s %d %d %d %d\n", name, first_setup[i], first_hold[i], first_wire_d[i], first_wire_clk[i]);
        if (status != 5) $fatal(1, "%s: line %0d unreadable", path, i + 1);
      end
      $fclose(file);
    end

    // Every sclk edge falls at one of three phases of pclk, a third of a pclk period apart. The
    // crossings into pclk settle at their first stages up to cross_a ps after an sclk edge, and
    // those out of pclk up to cross_b ps after a pclk edge, where the zero-delay RTL takes both at
    // the edge. An edge in between would let the netlist and the RTL take a crossing a cycle
    // apart, and their loops would part for good.
    phase = ((cross_b - cross_a) / 2 + 1618 + 9708) % 9708;
    margin = 1618 - (cross_a + cross_b) / 2;
    $display("GRID port %s corner %s: sclk edges %0d ps after a pclk edge and every third of a pclk period on, %0d ps from the crossings' window",
             LETTER, corner, phase, margin);
    if (margin < 100) fail_line($sformatf("the crossings' window leaves %0d ps to the sclk grid", margin));
  end

  // Setup and hold watch
  longint d_change [0:WATCHED-1];
  longint clk_rise [0:WATCHED-1];
  logic [WATCHED-1:0] d_seen;
  logic [WATCHED-1:0] clk_seen;
  initial begin
    for (int i = 0; i < WATCHED; i++) begin
      d_change[i] = -1000000;
      clk_rise[i] = -1000000;
      clock_at[i] = -1;
      reset_first[i] = -1;
      reset_last[i] = -1;
      first_change[i] = 1000000;
      last_change[i] = -1;
    end
    d_seen = 'x;
    clk_seen = 'x;
  end

  task automatic watch_violation(input int i, input longint d_real, input longint c_real);
    string what;
    what = $sformatf("%0s D changed %0d ps from its clock (setup %0d ps, hold %0d ps), offset %0d ps",
                     names[i], d_real - c_real, setup_ps[i], hold_ps[i], current_offset);
    if (i < OUTPUTS) begin
      watch_failures++;
      fail_line({"watch: ", what});
    end else if (capture_reset !== 1'b1) begin
      // The port reset holds the register clear, so its D does not matter
    end else if (in_stop) begin
      watch_notes++;
      $display("GATE NOTE port %s corner %s: capture register samples the port reset by design: %s", LETTER, corner, what);
    end else begin
      watch_failures++;
      fail_line({"watch: ", what});
    end
  endtask

  always @(d_pins) begin
    longint now;
    now = $time;
    for (int i = 0; i < WATCHED; i++) begin
      if (d_pins[i] !== d_seen[i]) begin
        d_change[i] = now;
        // A register that the port reset holds clear does not take its D
        if (recording && (i < OUTPUTS || capture_reset === 1'b1)) begin
          if (reset_first[i] < 0) reset_first[i] = now;
          reset_last[i] = now;
        end
        // A change after the clock inside a positive hold
        if (hold_ps[i] > 0 && now + wire_d_ps[i] < clk_rise[i] + wire_clk_ps[i] + hold_ps[i])
          watch_violation(i, now + wire_d_ps[i], clk_rise[i] + wire_clk_ps[i]);
      end
    end
    d_seen = d_pins;
  end

  always @(clk_pins) begin
    longint now;
    longint d_real;
    longint c_real;
    now = $time;
    for (int i = 0; i < WATCHED; i++) begin
      if (clk_pins[i] === 1'b1 && clk_seen[i] !== 1'b1) begin
        clk_rise[i] = now;
        d_real = d_change[i] + wire_d_ps[i];
        c_real = now + wire_clk_ps[i];
        if (d_real > c_real - setup_ps[i] && d_real < c_real + hold_ps[i]) watch_violation(i, d_real, c_real);
        else if (d_real > c_real - setup_ps[i] && d_real <= c_real && hold_ps[i] <= 0) watch_violation(i, d_real, c_real);
      end
    end
    clk_seen = clk_pins;
  end

  // Stall resets in the netlist
  always @(negedge clear_pin) begin
    if (started && $time > 0) begin
      if (expect_assert > 0) begin
        assert_measured = $time;
        expect_assert = 0;
      end else begin
        fail_line($sformatf("stall reset at %0d ps outside any stop", $time));
      end
    end
  end

  // Per-edge check, at the falling edge
  logic [33:0] shown;
  logic shown_stream;
  longint edge_time;
  logic [31:0] farrow_before;

  task automatic check_edge(input longint t, input logic [31:0] farrow);
    logic [33:0] gate_word;
    logic [33:0] rtl_word;
    logic [33:0] next_word;
    int index;
    logic relaxed;
    logic after_write;
    logic legal;
    string expected;
    gate_word = {gate_valid, gate_stream, gate_data};
    rtl_word = {rtl_valid, rtl_stream, rtl_data};
    relaxed = relax_from >= 0 && t >= relax_from && t <= relax_to;
    index = 0;
    if (first_after >= 0 && t >= first_after) index = int'((t - first_after) / PERIOD) + 1;
    else if (first_after >= 0) index = 1 - int'((first_after - t) / PERIOD);

    // The RTL takes a PORT_CTRL write at the first edge after it, and shows the last Farrow
    // stage's sample two edges later. If both synchronisers of the netlist take the write one
    // edge later, it shows the next sample whole one edge after that: valid from h1_valid and
    // the enable three edges back, the data from h3's input two edges back.
    after_write = capture_edge >= 0 && edge_count == capture_edge + 3;
    if (capture_edge >= 0) index = edge_count - capture_edge;
    next_word = history_valid[(edge_count - 3) % 8] ? {1'b1, rtl_stream, history_y[(edge_count - 2) % 8]}
                                                    : {1'b0, rtl_stream, 32'd0};
    history_valid[edge_count % 8] = rtl_next_valid;
    history_y[edge_count % 8] = rtl_next_y;

    if (after_write) begin
      legal = !$isunknown(gate_word) && (gate_word === rtl_word || gate_word === next_word);
      expected = $sformatf("%b/%08h/%b or %b/%08h/%b", rtl_valid, rtl_data, rtl_stream, next_word[33], next_word[31:0],
                           next_word[32]);
      if (gate_word === rtl_word && gate_word === next_word) next_edge_outcome = 3;
      else if (gate_word === next_word) next_edge_outcome = 2;
      else if (gate_word === rtl_word) next_edge_outcome = 1;
    end else if (relaxed) begin
      legal = 1'b0;
      if ($isunknown(gate_word)) legal = 1'b0;
      else if (gate_valid == 1'b0 && gate_data == 32'd0) legal = 1'b1;
      else if (gate_valid == 1'b1 && gate_data == farrow && gate_stream == ~shown_stream) legal = 1'b1;
      expected = $sformatf("0/00000000/- or 1/%08h/%b", farrow, ~shown_stream);
    end else begin
      legal = !$isunknown(gate_word) && gate_word === rtl_word;
      expected = $sformatf("%b/%08h/%b", rtl_valid, rtl_data, rtl_stream);
    end
    if (!legal) begin
      failing_edges++;
      recent_mismatch = edges_since_resume;
      fail_line($sformatf("offset %0d ps edge %0d%s at %0d ps: gate %b/%08h/%b, expected %s",
                          current_offset, index, relaxed || after_write ? " (relaxed)" : "", t, gate_valid, gate_data,
                          gate_stream, expected));
    end
    shown_stream = gate_stream;
    edges_since_resume++;
    if (rtl_valid === 1'b1 && legal) seen_valid[rtl_stream] = 1'b1;
  endtask

  // One rising edge at time t, checked half a period later
  task automatic edge_at(input longint t);
    logic [31:0] farrow;
    if (t < $time) $fatal(1, "port %s: edge at %0d ps is in the past", LETTER, t);
    #(t - $time);
    farrow = rtl_farrow;
    last_edge = t;
    edge_count++;
    sclk = 1'b1;
    #(HALF);
    sclk = 1'b0;
    check_edge(t, farrow);
  endtask

  function automatic longint next_grid(input longint t);
    longint k;
    k = (t - grid_base + PERIOD - 1) / PERIOD;
    if (k < grid_index) k = grid_index;
    return k;
  endfunction

  // Run on the grid until ready to stop, from a grid edge of phase 0
  task automatic run_until_ready(input int timeout_edges, input int parity = -1);
    int waited;
    waited = 0;
    ready = 1'b0;
    forever begin
      edge_at(grid_base + grid_index * PERIOD);
      grid_index++;
      waited++;
      if (edges_since_resume >= READY_EDGES && seen_valid == 2'b11 && edges_since_resume - recent_mismatch > READY_EDGES
          && grid_index % 3 == 0 && (parity < 0 || shown_stream === 1'(parity))) begin
        ready = 1'b1;
        break;
      end
      if (waited > timeout_edges) begin
        fail_line($sformatf("no valid samples of both streams within %0d edges before stop %0d", timeout_edges, stops + 1));
        return;
      end
    end
  endtask

  // Resume on the grid once the stall request has fallen, and the synchroniser released in both
  task automatic resume_after(input longint stall_pclk);
    longint earliest;
    earliest = pclk_time(stall_pclk + 12) + assert_delay + 3000;
    grid_index = next_grid(earliest);
    while (grid_index % 3 != 0) grid_index++;
    in_stop = 1'b0;
    edges_since_resume = 0;
    recent_mismatch = -1000;
    seen_valid = 2'b00;
  endtask

  // First two stops: the clock stays low through the stall reset, which gives its delay from
  // pclk, its pclk cycle and the reset's arrival at the output registers' D pins. A D pin moves
  // only if its register would take a 1, so the two stops start from either stream, and from
  // different samples, to see more of them.
  task automatic calibrate();
    longint first_pclk;
    longint delay_seen;
    longint cycles_seen;
    for (int pass = 0; pass < 2; pass++) begin
      run_until_ready(VALID_TIMEOUT_EDGES * 4, pass);
      if (!ready) return;
      for (int i = 0; i < WATCHED; i++) clock_at[i] = clk_rise[i] - last_edge;
      clock_min = clock_at[0];
      for (int i = 0; i < OUTPUTS; i++) if (clock_at[i] < clock_min) clock_min = clock_at[i];
      first_pclk = pclk_before(last_edge) + 1;
      in_stop = 1'b1;
      expect_assert = 1;
      assert_measured = -1;
      recording = 1'b0;
      fork
        begin
          wait (assert_measured >= 0);
          recording = 1'b1;
          #(30000);
          recording = 1'b0;
        end
        begin
          #(pclk_time(first_pclk + 90) - $time);
        end
      join_any
      disable fork;
      recording = 1'b0;
      if (assert_measured < 0) begin
        fail_line("calibration stop produced no stall reset within 90 pclk cycles");
        expect_assert = 0;
        ready = 1'b0;
        return;
      end
      assert_pclk = pclk_before(assert_measured);
      delay_seen = assert_measured - pclk_time(assert_pclk);
      cycles_seen = assert_pclk - first_pclk;
      if (pass > 0 && (delay_seen != assert_delay || cycles_seen != stall_cycles)) begin
        fail_line($sformatf("calibration stops disagree: %0d ps after %0d pclk edges, then %0d ps after %0d",
                            assert_delay, stall_cycles, delay_seen, cycles_seen));
        ready = 1'b0;
        return;
      end
      assert_delay = delay_seen;
      stall_cycles = cycles_seen;
      for (int i = 0; i < WATCHED; i++) begin
        if (reset_first[i] >= 0) begin
          first_change[i] = reset_first[i] - assert_measured < first_change[i] ? reset_first[i] - assert_measured : first_change[i];
          last_change[i] = reset_last[i] - assert_measured > last_change[i] ? reset_last[i] - assert_measured : last_change[i];
        end
        reset_first[i] = -1;
        reset_last[i] = -1;
      end
      resume_after(assert_pclk);
    end

    window_low = 1000000;
    window_high = -1000000;
    for (int i = 0; i < WATCHED; i++) begin
      if (last_change[i] < 0) continue;
      if (clock_at[i] - last_change[i] < window_low) window_low = clock_at[i] - last_change[i];
      if (clock_at[i] - first_change[i] > window_high) window_high = clock_at[i] - first_change[i];
    end
    $display("CALIBRATION port %s corner %s: stall reset %0d ps after pclk edge %0d, %0d pclk edges after the last sclk edge; output registers clocked %0d ps after the pin",
             LETTER, corner, assert_delay, assert_pclk, stall_cycles, clock_min);
    for (int i = 0; i < WATCHED; i++) begin
      if (last_change[i] >= 0)
        $display("ARRIVAL port %s corner %s: %0s clock %0d ps, reset at D %0d to %0d ps, edges at offsets below %0d to %0d ps take the reset",
                 LETTER, corner, names[i], clock_at[i], first_change[i], last_change[i],
                 clock_at[i] - last_change[i], clock_at[i] - first_change[i]);
      else
        $display("ARRIVAL port %s corner %s: %0s clock %0d ps, D unchanged by the reset", LETTER, corner, names[i], clock_at[i]);
    end
    if (window_high < window_low) begin
      fail_line("the reset reached no output register's D pin in the calibration stops");
      ready = 1'b0;
      return;
    end
    calibrated = 1'b1;
  endtask

  // Offsets of this share: coarse over the span and fine over the calibrated window
  task automatic plan_offsets();
    longint all [0:MAX_OFFSETS-1];
    int n;
    longint low;
    longint high;
    longint value;
    logic seen;
    n = 0;
    for (value = -coarse_span; value <= coarse_span; value += coarse_step) begin
      all[n] = value;
      n++;
    end
    low = ((window_low - fine_margin) / fine_step) * fine_step - fine_step;
    high = ((window_high + fine_margin) / fine_step) * fine_step + fine_step;
    for (value = low; value <= high && n < MAX_OFFSETS; value += fine_step) begin
      seen = 1'b0;
      for (int i = 0; i < n; i++) if (all[i] == value) seen = 1'b1;
      if (!seen) begin
        all[n] = value;
        n++;
      end
    end
    // The two first stages can take a write apart only between their crossings, which may be
    // closer than a fine step, so each crossing and the picosecond after it are stepped too
    if (mode == "ctrl") begin
      for (int i = 0; i < 4; i++) begin
        value = crossing[i / 2] + i % 2;
        seen = 1'b0;
        for (int j = 0; j < n; j++) if (all[j] == value) seen = 1'b1;
        if (!seen && n < MAX_OFFSETS) begin
          all[n] = value;
          n++;
        end
      end
    end

    // Sort
    for (int i = 1; i < n; i++) begin
      value = all[i];
      for (int j = i - 1; j >= -1; j--) begin
        if (j < 0 || all[j] <= value) begin
          all[j + 1] = value;
          break;
        end
        all[j + 1] = all[j];
      end
    end
    n_offsets = 0;
    for (int i = share; i < n; i += shares) begin
      offsets[n_offsets] = all[i];
      n_offsets++;
    end
    $display("PLAN port %s corner %s: %0d offsets in all (fine %0d to %0d ps by %0d, coarse +-%0d ps by %0d), %0d in share %0d of %0d",
             LETTER, corner, n, low, high, fine_step, coarse_span, coarse_step, n_offsets, share, shares);
  endtask

  // One stop whose stall reset asserts offset ps after the second returning edge
  task automatic stop_at(input longint offset);
    longint first_pclk;
    longint stall_pclk;
    longint second;
    longint times [0:4];
    longint rtl_first;
    longint net_first;
    longint nudged;
    run_until_ready(VALID_TIMEOUT_EDGES);
    if (!ready) return;
    first_pclk = pclk_before(last_edge) + 1;
    stall_pclk = first_pclk + stall_cycles;
    assert_predicted = pclk_time(stall_pclk) + assert_delay;

    // No returning edge may meet a pclk edge, where the RTL would race
    nudged = offset;
    for (int attempt = 0; attempt < 10; attempt++) begin
      logic close;
      close = 1'b0;
      second = assert_predicted - nudged;
      for (int k = 0; k < 5; k++) begin
        times[k] = second + (k - 1) * PERIOD;
        if ((times[k] - pclk_offset) % pclk_period < 3 || (times[k] - pclk_offset) % pclk_period > pclk_period - 3)
          close = 1'b1;
      end
      if (!close) break;
      nudged += 4;
    end
    current_offset = nudged;

    rtl_first = -1;
    net_first = -1;
    for (int k = 0; k < 5; k++) begin
      if (rtl_first < 0 && times[k] > pclk_time(stall_pclk)) rtl_first = times[k];
      if (net_first < 0 && times[k] + clock_min > assert_predicted) net_first = times[k];
    end
    relax_from = rtl_first < net_first ? rtl_first : net_first;
    relax_to = net_first + PERIOD;
    first_after = net_first;

    in_stop = 1'b1;
    stops++;
    assert_measured = -1;
    expect_assert = 1;
    for (int k = 0; k < 5; k++) edge_at(times[k]);
    if (assert_measured < 0) begin
      fail_line($sformatf("offset %0d ps: the stop produced no stall reset (expected at %0d ps)", nudged, assert_predicted));
      expect_assert = 0;
    end else if (assert_measured != assert_predicted) begin
      fail_line($sformatf("offset %0d ps: stall reset at %0d ps, calibration gave %0d ps", nudged, assert_measured,
                          assert_predicted));
    end
    $display("STOP port %s corner %s: offset %0d ps, stall reset at %0d ps, second returning edge at %0d ps",
             LETTER, corner, nudged, assert_measured, second);
    resume_after(stall_pclk);
    relax_from = -1;
    relax_to = -1;
    first_after = -1;
  endtask

  // The RTL's write and the netlist's first stages
  always @(posedge rtl_config_request) begin
    if (mode == "ctrl" && started && write_time < 0) begin
      write_time = $time;
      capture_edge = edge_count + 1;
    end
  end

  always @(negedge rtl_port_enable) if (mode == "ctrl" && started) enable_write_time = $time;
  always @(negedge enable_first_d) if (write_time >= 0 && enable_d_change < 0) enable_d_change = $time;
  always @(negedge reset_first_d) if (write_time >= 0 && reset_d_change < 0) reset_d_change = $time;
  always @(posedge enable_first_clk) enable_clock_rise = $time;
  always @(posedge reset_first_clk) reset_clock_rise = $time;
  always @(negedge enable_first_q) if (write_time >= 0 && enable_taken_edge < 0) enable_taken_edge = edge_count;
  always @(negedge reset_first_q) if (write_time >= 0 && reset_taken_edge < 0) reset_taken_edge = edge_count;

  task automatic forget_write();
    write_time = -1;
    enable_write_time = -1;
    capture_edge = -1;
    enable_d_change = -1;
    reset_d_change = -1;
    enable_taken_edge = -1;
    reset_taken_edge = -1;
    next_edge_outcome = 0;
  endtask

  // A configuration packet with one write, or the writes that enable the port again, put on the
  // bus by the top; the clock runs on the grid until its header is transferred
  task automatic request_write(input int kind);
    int waited;
    inject_kind = kind;
    inject_request++;
    waited = 0;
    while (inject_served != inject_request) begin
      edge_at(grid_base + grid_index * PERIOD);
      grid_index++;
      waited++;
      if (waited > 200) begin
        fail_line($sformatf("configuration packet %0d not on the bus within 200 edges", inject_request));
        ready = 1'b0;
        return;
      end
    end
  endtask

  task automatic enable_again();
    request_write(KIND_ENABLE);
    edges_since_resume = 0;
    recent_mismatch = -1000;
    seen_valid = 2'b00;
  endtask

  // First write on the grid: the write's pclk edge after its header, the first stages' D pins
  // after the write and their clock pins after the sclk pin
  task automatic calibrate_write();
    int waited;
    run_until_ready(VALID_TIMEOUT_EDGES * 4);
    if (!ready) return;
    forget_write();
    request_write(KIND_DISABLE_RESET);
    if (!ready) return;
    waited = 0;
    while (write_time < 0 || edge_count < capture_edge + WRITE_EDGES) begin
      edge_at(grid_base + grid_index * PERIOD);
      grid_index++;
      waited++;
      if (waited > 100) break;
    end
    enable_clock = enable_clock_rise - last_edge;
    reset_clock = reset_clock_rise - last_edge;
    if (write_time < 0 || enable_write_time != write_time || enable_d_change < 0 || reset_d_change < 0) begin
      fail_line($sformatf("calibration write not seen whole: RTL reset request %0d ps, enable %0d ps, netlist D pins %0d and %0d ps",
                          write_time, enable_write_time, enable_d_change, reset_d_change));
      ready = 1'b0;
      return;
    end
    write_cycles = pclk_before(write_time) - inject_header;
    enable_arrival = enable_d_change - write_time;
    reset_arrival = reset_d_change - write_time;
    if (enable_taken_edge != capture_edge || reset_taken_edge != capture_edge) begin
      fail_line($sformatf("grid edge %0d: the netlist took the calibration write at edges %0d and %0d",
                          capture_edge, enable_taken_edge, reset_taken_edge));
      ready = 1'b0;
      return;
    end
    // The simulation's flip-flops take D at the clock pin. A real one may take either value while
    // D changes in its setup and hold window, with the wires into D and the clock added back, so
    // the fine steps span both.
    begin
      longint taken [0:1];
      longint aperture_low [0:1];
      longint aperture_high [0:1];
      taken[0] = enable_arrival - enable_clock;
      taken[1] = reset_arrival - reset_clock;
      crossing[0] = taken[0];
      crossing[1] = taken[1];
      window_low = 1000000;
      window_high = -1000000;
      for (int i = 0; i < 2; i++) begin
        aperture_low[i] = taken[i] + first_wire_d[i] - first_wire_clk[i] - first_hold[i];
        aperture_high[i] = taken[i] + first_wire_d[i] - first_wire_clk[i] + first_setup[i];
        if (taken[i] < window_low) window_low = taken[i];
        if (aperture_low[i] < window_low) window_low = aperture_low[i];
        if (taken[i] > window_high) window_high = taken[i];
        if (aperture_high[i] > window_high) window_high = aperture_high[i];
      end
      $display("CALIBRATION port %s corner %s: write %0d pclk edges after its header; enable first stage D %0d ps after the write, clock %0d ps; reset first stage D %0d ps, clock %0d ps",
               LETTER, corner, write_cycles, enable_arrival, enable_clock, reset_arrival, reset_clock);
      $display("APERTURE port %s corner %s: the simulation takes the write at edges later than %0d ps (enable) and %0d ps (reset) after it; with setup and hold, enable %0d to %0d ps, reset %0d to %0d ps",
               LETTER, corner, taken[0], taken[1], aperture_low[0], aperture_high[0], aperture_low[1], aperture_high[1]);
    end
    forget_write();
    enable_again();
    if (ready) calibrated = 1'b1;
  endtask

  // One write whose sclk edge falls offset ps after the RTL's write edge, and the edges after it
  task automatic write_at(input longint offset);
    longint predicted;
    longint times [0:WRITE_EDGES-1];
    longint nudged;
    string outcome;
    run_until_ready(WRITE_READY_EDGES);
    if (!ready) return;
    forget_write();
    request_write(KIND_DISABLE_RESET);
    if (!ready) return;
    predicted = pclk_time(inject_header + write_cycles);

    // No edge may meet a pclk edge, where the RTL would race
    nudged = offset;
    for (int attempt = 0; attempt < 10; attempt++) begin
      logic close;
      close = 1'b0;
      for (int k = 0; k < WRITE_EDGES; k++) begin
        times[k] = predicted + nudged + k * PERIOD;
        if ((times[k] - pclk_offset) % pclk_period < 3 || (times[k] - pclk_offset) % pclk_period > pclk_period - 3)
          close = 1'b1;
      end
      if (!close) break;
      nudged += 4;
    end
    current_offset = nudged;

    // The gap before the first of these edges is one to two periods, since the clock may stop
    // but never run fast
    while (grid_base + (grid_index + 1) * PERIOD <= times[0]) begin
      edge_at(grid_base + grid_index * PERIOD);
      grid_index++;
    end
    if (times[0] - last_edge < PERIOD) begin
      fail_line($sformatf("offset %0d ps: the header came too late to place the edges", nudged));
      ready = 1'b0;
      return;
    end
    writes++;
    for (int k = 0; k < WRITE_EDGES; k++) edge_at(times[k]);

    if (write_time != predicted || enable_write_time != write_time) begin
      fail_line($sformatf("offset %0d ps: RTL write at %0d ps (enable %0d ps), predicted %0d ps", nudged, write_time,
                          enable_write_time, predicted));
    end else if (enable_d_change - write_time != enable_arrival || reset_d_change - write_time != reset_arrival) begin
      fail_line($sformatf("offset %0d ps: first stages' D pins %0d and %0d ps after the write, calibration gave %0d and %0d ps",
                          nudged, enable_d_change - write_time, reset_d_change - write_time, enable_arrival, reset_arrival));
    end else if (enable_taken_edge - capture_edge < 0 || enable_taken_edge - capture_edge > 1
                 || reset_taken_edge - capture_edge < 0 || reset_taken_edge - capture_edge > 1) begin
      fail_line($sformatf("offset %0d ps: the netlist's synchronisers took the write %0d and %0d edges after the RTL",
                          nudged, enable_taken_edge - capture_edge, reset_taken_edge - capture_edge));
    end else begin
      resolved[enable_taken_edge - capture_edge][reset_taken_edge - capture_edge]++;
      if (next_edge_outcome == 2) shown_next++;
      if (next_edge_outcome == 3) shown_either++;
    end
    case (next_edge_outcome)
      1: outcome = "the RTL's word";
      2: outcome = "the next sample whole";
      3: outcome = "a word both rules give";
      default: outcome = "an illegal word";
    endcase
    $display("WRITE port %s corner %s: offset %0d ps, RTL write at %0d ps, enable taken %0d and reset %0d edges after the RTL, third edge after the capture shows %0s",
             LETTER, corner, nudged, write_time, enable_taken_edge - capture_edge, reset_taken_edge - capture_edge, outcome);

    // Back on the grid, well before the reset request falls
    grid_index = next_grid(last_edge + PERIOD);
    while (grid_index % 3 != 0) grid_index++;
    forget_write();
    enable_again();
  endtask

  // Clock and stops
  initial begin
    wait (started);
    #(pclk_time(13) - $time);
    grid_base = pclk_time(13) + phase;
    grid_index = 0;
    last_edge = 0;
    edges_since_resume = 0;
    recent_mismatch = -1000;
    seen_valid = 2'b00;
    shown_stream = 1'b0;
    if (mode == "ctrl") begin
      calibrate_write();
      if (calibrated) begin
        plan_offsets();
        for (int i = 0; i < n_offsets; i++) begin
          write_at(offsets[i]);
          if (!ready) begin
            fail_line($sformatf("%0d of %0d writes not run", n_offsets - i, n_offsets));
            break;
          end
        end
        current_offset = 0;
        run_until_ready(WRITE_READY_EDGES);
      end
      $display("SUMMARY port %s corner %s share %0d: %0d writes, %0d failing edges, %0d watch failures, %0d failures",
               LETTER, corner, share, writes, failing_edges, watch_failures, failures);
      $display("OUTCOMES port %s corner %s share %0d: %0d same edge, %0d enable first, %0d reset first, %0d both later; next sample shown %0d, either %0d",
               LETTER, corner, share, resolved[0][0], resolved[0][1], resolved[1][0], resolved[1][1], shown_next, shown_either);
    end else begin
      calibrate();
      if (calibrated) begin
        plan_offsets();
        for (int i = 0; i < n_offsets; i++) begin
          stop_at(offsets[i]);
          if (!ready) begin
            fail_line($sformatf("%0d of %0d stops not run", n_offsets - i, n_offsets));
            break;
          end
        end
        current_offset = 0;
        run_until_ready(VALID_TIMEOUT_EDGES);
      end
      $display("SUMMARY port %s corner %s share %0d: %0d stops, %0d failing edges, %0d watch failures, %0d capture notes, %0d failures",
               LETTER, corner, share, stops, failing_edges, watch_failures, watch_notes, failures);
    end
    done = 1'b1;

    // The clock runs on until the other port is done too, or its stall timer would fire
    forever begin
      edge_at(grid_base + grid_index * PERIOD);
      grid_index++;
    end
  end

endmodule

module difrx_gate_delay_tb;

  localparam int MAX_BEATS = 1 << 17;

  logic        pclk;
  logic        sclk_a;
  logic        sclk_b;
  logic        rst_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        started;

  wire         gate_tready;
  wire [31:0]  gate_sa_data;
  wire         gate_sa_valid;
  wire         gate_sa_stream;
  wire [31:0]  gate_sb_data;
  wire         gate_sb_valid;
  wire         gate_sb_stream;
  wire [7:0]   gate_scan_out;
  wire         rtl_tready;
  wire [31:0]  rtl_sa_data;
  wire         rtl_sa_valid;
  wire         rtl_sa_stream;
  wire [31:0]  rtl_sb_data;
  wire         rtl_sb_valid;
  wire         rtl_sb_stream;
  wire [7:0]   rtl_scan_out;

  // Scan is off throughout
  difrx_gate gate (
    .pclk(pclk), .sclk_a(sclk_a), .sclk_b(sclk_b), .scan_clk(1'b0), .rst_n(rst_n),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(gate_scan_out),
    .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(gate_tready),
    .sa_data(gate_sa_data), .sa_valid(gate_sa_valid), .sa_stream(gate_sa_stream),
    .sb_data(gate_sb_data), .sb_valid(gate_sb_valid), .sb_stream(gate_sb_stream)
  );

  difrx rtl (
    .pclk(pclk), .sclk_a(sclk_a), .sclk_b(sclk_b), .scan_clk(1'b0), .rst_n(rst_n),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(rtl_scan_out),
    .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(rtl_tready),
    .sa_data(rtl_sa_data), .sa_valid(rtl_sa_valid), .sa_stream(rtl_sa_stream),
    .sb_data(rtl_sb_data), .sb_valid(rtl_sb_valid), .sb_stream(rtl_sb_stream)
  );

  // Netlist probes
  wire [`GATE_A_WATCHED-1:0] a_d_pins = `GATE_A_D;
  wire [`GATE_A_WATCHED-1:0] a_clk_pins = `GATE_A_CLK;
  wire [`GATE_B_WATCHED-1:0] b_d_pins = `GATE_B_D;
  wire [`GATE_B_WATCHED-1:0] b_clk_pins = `GATE_B_CLK;
  wire a_clear = `GATE_A_CLEAR;
  wire b_clear = `GATE_B_CLEAR;
  wire a_capture_reset = `GATE_A_CAPTURE_RESET;
  wire b_capture_reset = `GATE_B_CAPTURE_RESET;
  wire [31:0] a_farrow = rtl.u_port_a.farrow_y;
  wire [31:0] b_farrow = rtl.u_port_b.farrow_y;

  // The RTL's next sample, as h3 would load it, for an edge that shows it after a PORT_CTRL write
  function automatic logic [15:0] rounded_sample(input logic signed [17:0] h3);
    logic signed [17:0] rounded;
    rounded = (h3 + 18'sd1) >>> 1;
    if (rounded > 18'sd32767) return 16'h7FFF;
    if (rounded < -18'sd32768) return 16'h8000;
    return rounded[15:0];
  endfunction

  wire a_next_valid = rtl.u_port_a.h1_valid & rtl.u_port_a.enable;
  wire b_next_valid = rtl.u_port_b.h1_valid & rtl.u_port_b.enable;
  wire [31:0] a_next_y = {rounded_sample(rtl.u_port_a.u_farrow.g_channel[1].h3_next),
                          rounded_sample(rtl.u_port_a.u_farrow.g_channel[0].h3_next)};
  wire [31:0] b_next_y = {rounded_sample(rtl.u_port_b.u_farrow.g_channel[1].h3_next),
                          rounded_sample(rtl.u_port_b.u_farrow.g_channel[0].h3_next)};

  // Both synchronisers' first stages in the netlist
  wire a_enable_d = `GATE_A_ENABLE_FIRST.D;
  wire a_enable_clk = `GATE_A_ENABLE_FIRST.CLK;
  wire a_enable_q = `GATE_A_ENABLE_FIRST.Q;
  wire a_reset_d = `GATE_A_RESET_FIRST.D;
  wire a_reset_clk = `GATE_A_RESET_FIRST.CLK;
  wire a_reset_q = `GATE_A_RESET_FIRST.Q;
  wire b_enable_d = `GATE_B_ENABLE_FIRST.D;
  wire b_enable_clk = `GATE_B_ENABLE_FIRST.CLK;
  wire b_enable_q = `GATE_B_ENABLE_FIRST.Q;
  wire b_reset_d = `GATE_B_RESET_FIRST.D;
  wire b_reset_clk = `GATE_B_RESET_FIRST.CLK;
  wire b_reset_q = `GATE_B_RESET_FIRST.Q;

  longint pclk_period;
  longint pclk_offset;
  longint input_delay;
  logic a_done;
  logic b_done;
  int a_failures;
  int b_failures;
  int inject_request [0:1];
  int inject_kind [0:1];
  int inject_served [0:1];
  longint inject_header [0:1];

  difrx_gate_delay_port #(.LETTER("a"), .WATCHED(`GATE_A_WATCHED)) u_port_a (
    .sclk(sclk_a), .started(started), .pclk_period(pclk_period), .pclk_offset(pclk_offset),
    .gate_valid(gate_sa_valid), .gate_stream(gate_sa_stream), .gate_data(gate_sa_data),
    .rtl_valid(rtl_sa_valid), .rtl_stream(rtl_sa_stream), .rtl_data(rtl_sa_data), .rtl_farrow(a_farrow),
    .d_pins(a_d_pins), .clk_pins(a_clk_pins), .clear_pin(a_clear), .capture_reset(a_capture_reset),
    .rtl_config_request(rtl.config_request[0]), .rtl_port_enable(rtl.port_enable[0]),
    .rtl_next_valid(a_next_valid), .rtl_next_y(a_next_y),
    .enable_first_d(a_enable_d), .enable_first_clk(a_enable_clk), .enable_first_q(a_enable_q),
    .reset_first_d(a_reset_d), .reset_first_clk(a_reset_clk), .reset_first_q(a_reset_q),
    .inject_served(inject_served[0]), .inject_header(inject_header[0]),
    .inject_request(inject_request[0]), .inject_kind(inject_kind[0]),
    .done(a_done), .failures(a_failures)
  );

  difrx_gate_delay_port #(.LETTER("b"), .WATCHED(`GATE_B_WATCHED)) u_port_b (
    .sclk(sclk_b), .started(started), .pclk_period(pclk_period), .pclk_offset(pclk_offset),
    .gate_valid(gate_sb_valid), .gate_stream(gate_sb_stream), .gate_data(gate_sb_data),
    .rtl_valid(rtl_sb_valid), .rtl_stream(rtl_sb_stream), .rtl_data(rtl_sb_data), .rtl_farrow(b_farrow),
    .d_pins(b_d_pins), .clk_pins(b_clk_pins), .clear_pin(b_clear), .capture_reset(b_capture_reset),
    .rtl_config_request(rtl.config_request[1]), .rtl_port_enable(rtl.port_enable[1]),
    .rtl_next_valid(b_next_valid), .rtl_next_y(b_next_y),
    .enable_first_d(b_enable_d), .enable_first_clk(b_enable_clk), .enable_first_q(b_enable_q),
    .reset_first_d(b_reset_d), .reset_first_clk(b_reset_clk), .reset_first_q(b_reset_q),
    .inject_served(inject_served[1]), .inject_header(inject_header[1]),
    .inject_request(inject_request[1]), .inject_kind(inject_kind[1]),
    .done(b_done), .failures(b_failures)
  );

  // pclk and the packet beats of a case of the release's bench
  string cases;
  string sdf;
  string path;
  logic [31:0] config_word [0:15];
  logic [99:0] beat [0:MAX_BEATS-1];
  int n_beats;
  int next_beat;
  longint pclk_edge;
  int ready_failures;
  longint limit_ps;
  logic [64:0] packet [0:7];
  int packet_beats;
  int packet_next;
  int packet_port;
  logic injecting;
  int file;
  int status;

  initial begin
    started = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b1;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    next_beat = 0;
    pclk_edge = 0;
    ready_failures = 0;
    injecting = 1'b0;
    for (int p = 0; p < 2; p++) begin
      inject_served[p] = 0;
      inject_header[p] = -1;
    end
    for (int i = 0; i < 16; i++) config_word[i] = '0;
    for (int i = 0; i < MAX_BEATS; i++) beat[i] = '1;
    if (!$value$plusargs("case=%s", cases)) $fatal(1, "no +case=<case folder>");
    $readmemh({cases, "/config.hex"}, config_word);
    $readmemh({cases, "/beats.hex"}, beat);
    pclk_period = longint'(config_word[0]);
    pclk_offset = longint'(config_word[1]);
    n_beats = int'(config_word[7]);
    if (pclk_period != 9708) $fatal(1, "the sclk grid needs a pclk period of 9708 ps, the case has %0d", pclk_period);
    if (n_beats < 1 || beat[n_beats - 1] == '1) $fatal(1, "no beats in %s", cases);
    if (!$value$plusargs("limit_ns=%d", limit_ps)) limit_ps = 400000;
    limit_ps = limit_ps * 1000;

    if (!$value$plusargs("input_delay=%d", input_delay)) $fatal(1, "no +input_delay=<ps>");
    if (!$value$plusargs("sdf=%s", sdf)) $fatal(1, "no +sdf=<file>");
    $sdf_annotate(sdf, gate);
    $display("case %s: %0d beats, pclk %0d ps, inputs %0d ps after pclk", cases, n_beats, pclk_period, input_delay);

    // Chip reset, released in mid cycle, and the sample clocks start after it
    #1;
    rst_n = 1'b0;
    #(pclk_offset + 3 * pclk_period + pclk_period / 2 - $time);
    rst_n = 1'b1;
    started = 1'b1;
  end

  // pclk
  initial begin
    #(pclk_offset);
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2);
      pclk = 1'b0;
      #(pclk_period - pclk_period / 2);
    end
  end

  // A configuration packet of a port's run: the PORT_CTRL write that clears the enable bit and
  // sets the reset bit, or the writes that enable the port again with a target fill of 64, so
  // that its streams give valid samples again sooner
  task automatic build_packet(input int port, input int kind);
    logic [31:0] header;
    packet_port = port;
    packet_next = 0;
    packet_beats = kind == 1 ? 4 : 6;
    header = 32'h18100000 | 32'(6 + 2 * (packet_beats - 3));
    packet[0] = {1'b0, header, 32'd0};
    packet[1] = {1'b0, 32'h005A1C40, 32'h000000C0};
    packet[2] = {1'b0, 64'd0};
    if (kind == 1) begin
      packet[3] = {1'b1, 32'h10 + 32'(port), 32'd2};
    end else begin
      packet[3] = {1'b0, 32'h0C + 32'(2 * port), 32'd64};
      packet[4] = {1'b0, 32'h0C + 32'(2 * port + 1), 32'd64};
      packet[5] = {1'b1, 32'h10 + 32'(port), 32'd1};
    end
  endtask

  // Packet source on the RTL's tready, inputs driven where the netlist's budget expects them. A
  // configuration packet goes in only between two packets of the case, and a presented beat is
  // never taken back.
  always @(posedge pclk) begin
    longint k;
    logic held;
    k = pclk_edge;
    pclk_edge++;
    held = s_axis_tvalid && !rtl_tready;
    if (s_axis_tvalid && rtl_tready && injecting) begin
      if (packet_next == 0) begin
        inject_header[packet_port] = k;
        inject_served[packet_port] = inject_request[packet_port];
      end
      packet_next++;
      if (packet_next == packet_beats) injecting = 1'b0;
    end else if (s_axis_tvalid && rtl_tready) begin
      next_beat++;
    end
    #(input_delay);
    if (!injecting && !held && (next_beat == 0 || beat[next_beat - 1][64])) begin
      for (int p = 0; p < 2; p++) begin
        if (!injecting && inject_served[p] != inject_request[p]) begin
          build_packet(p, inject_kind[p]);
          injecting = 1'b1;
        end
      end
    end
    if (injecting) begin
      s_axis_tvalid = 1'b1;
      s_axis_tlast = packet[packet_next][64];
      s_axis_tdata = packet[packet_next][63:0];
    end else if (next_beat < n_beats && k + 1 >= longint'(beat[next_beat][99:68])) begin
      s_axis_tvalid = 1'b1;
      s_axis_tlast = beat[next_beat][64];
      s_axis_tdata = beat[next_beat][63:0];
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
      s_axis_tdata = '0;
    end
  end

  // The netlist must take the same beats
  always @(negedge pclk) begin
    if (started && pclk_edge > 6 && gate_tready !== rtl_tready) begin
      ready_failures++;
      if (ready_failures <= 10)
        $display("GATE FAIL tready: pclk edge %0d, netlist %b, RTL %b", pclk_edge, gate_tready, rtl_tready);
    end
  end

  // End
  initial begin
    wait (a_done && b_done);
    $display("GATE DELAY END %0d failures (port A %0d, port B %0d, tready %0d)", a_failures + b_failures + ready_failures,
             a_failures, b_failures, ready_failures);
    $finish;
  end

  initial begin
    #1;
    #(limit_ps);
    $display("GATE FAIL watchdog: the run did not end within %0d ns", limit_ps / 1000);
    $display("GATE DELAY END watchdog");
    $finish;
  end

endmodule
