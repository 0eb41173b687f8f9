diff --git a/model/difrx_model.py b/model/difrx_model.py
index 2c94f74..57bac56 100644
--- a/model/difrx_model.py
+++ b/model/difrx_model.py
@@ -785,6 +785,17 @@ def port_reset_registers():
     return r
 
 
+# The output register, the slot, the enable synchroniser, the last two Farrow stages and h3_valid
+# (the last valid flag) take the chip reset alone
+CHIP_RESET_ONLY = ("out_valid", "out_stream", "out_data", "slot", "enable_meta", "enable", "h2_stage", "h3_stage")
+
+
+def keep_chip_reset_only(source, target):
+    for name in CHIP_RESET_ONLY:
+        setattr(target, name, getattr(source, name))
+    target.valid_pipe = target.valid_pipe[:3] + source.valid_pipe[3:]
+
+
 def split_window(window):
     return ([signed(w >> 16, 16) for w in window], [signed(w, 16) for w in window])
 
@@ -797,15 +808,18 @@ class Port:
         self.name = "sclk_" + "ab"[index]
         self.r = port_reset_registers()
         self.sync = (0, 0)
+        self.out_sync = (0, 0)
         self.read_data = [[None, None], [None, None]]
 
-    # A stall reset leaves the output register alone; it takes the zeros at the port's next edge.
+    # A stall reset leaves alone what only the chip reset clears
     def clear(self, outputs=True):
-        held = (self.r.out_valid, self.r.out_stream, self.r.out_data)
+        held = self.r
         self.r = port_reset_registers()
         self.sync = (0, 0)
-        if not outputs:
-            self.r.out_valid, self.r.out_stream, self.r.out_data = held
+        if outputs:
+            self.out_sync = (0, 0)
+        else:
+            keep_chip_reset_only(held, self.r)
 
     def prepare(self, m):
         sim = self.sim
@@ -817,11 +831,14 @@ class Port:
             self.next_sync = (0, 0)
         else:
             self.next_sync = (int(not pk.config_request[p]), meta)
+        out_meta, out_released = self.out_sync
+        self.next_out_sync = (1, out_meta) if sim.rst_n else (0, 0)
         self.next_read_data = None
-        if not out:
+        if not out_released:
             self.next = port_reset_registers()
             return
 
+        # A port in reset still clocks what only the chip reset clears
         n = c.copy()
         enable = c.enable
         j = c.slot
@@ -929,10 +946,10 @@ class Port:
 
         n.slot = other
         n.count = (c.count + 1) & 15
-        if not self.next_sync[1]:
-            held = (n.out_valid, n.out_stream, n.out_data)
+        if not out or not self.next_sync[1]:
+            held = n
             n = port_reset_registers()
-            n.out_valid, n.out_stream, n.out_data = held
+            keep_chip_reset_only(held, n)
         self.next = n
 
     def farrow_stages(self, c, n):
@@ -966,6 +983,7 @@ class Port:
     def commit(self):
         self.r = self.next
         self.sync = self.next_sync
+        self.out_sync = self.next_out_sync
         if self.next_read_data is not None:
             self.read_data = self.next_read_data
 
@@ -1136,8 +1154,10 @@ class Simulator:
             lines = out[p]
             for number, (after_edge, gap) in enumerate(stops):
                 end = stops[number + 1][0] if number + 1 < len(stops) else len(lines)
+                # The first edge after the return still shows the sample of the last Farrow stage
+                # from before the stop, so the search starts at the second
                 found = None
-                for m in range(after_edge + 1, min(end, len(lines)) + 1):
+                for m in range(after_edge + 2, min(end, len(lines)) + 1):
                     if lines[m - 1][0]:
                         found = m
                         break
diff --git a/rtl/difrx_farrow.sv b/rtl/difrx_farrow.sv
index ed4fcd3..8a1c69a 100644
--- a/rtl/difrx_farrow.sv
+++ b/rtl/difrx_farrow.sv
@@ -53,10 +53,17 @@ module difrx_farrow #(
     if (!rst_n) begin
       mu_coeff <= '0;
       mu_h1 <= '0;
-      mu_h2 <= '0;
     end else begin
       mu_coeff <= mu;
       mu_h1 <= mu_coeff;
+    end
+  end
+
+  // mu_h2, h2 and c0_at_h2 feed h3 and take the chip reset alone (see the h3 register below)
+  always_ff @(posedge gated_clk or negedge out_rst_n) begin
+    if (!out_rst_n) begin
+      mu_h2 <= '0;
+    end else begin
       mu_h2 <= mu_h1;
     end
   end
@@ -140,8 +147,6 @@ module difrx_farrow #(
         h1 <= '0;
         c1_at_h1 <= '0;
         c0_at_h1 <= '0;
-        h2 <= '0;
-        c0_at_h2 <= '0;
       end else begin
         c2 <= c2_next;
         c1 <= c1_next;
@@ -149,17 +154,19 @@ module difrx_farrow #(
         h1 <= h1_next;
         c1_at_h1 <= c1;
         c0_at_h1 <= c0;
-        h2 <= h2_next;
-        c0_at_h2 <= c0_at_h1;
       end
     end
 
-    // The last sum feeds the output register, so only the chip reset clears it: a port reset
-    // that asserts between edges must not change the output's data inputs bit by bit.
+    // The last two stages take the chip reset alone. A port reset that asserts just before an
+    // edge can still let h3_valid take a 1 there, and h3 must then load the whole sample from h2.
     always_ff @(posedge gated_clk or negedge out_rst_n) begin
       if (!out_rst_n) begin
+        h2 <= '0;
+        c0_at_h2 <= '0;
         h3 <= '0;
       end else begin
+        h2 <= h2_next;
+        c0_at_h2 <= c0_at_h1;
         h3 <= h3_next;
       end
     end
diff --git a/rtl/difrx_port.sv b/rtl/difrx_port.sv
index 6369b08..1723446 100644
--- a/rtl/difrx_port.sv
+++ b/rtl/difrx_port.sv
@@ -40,9 +40,11 @@ module difrx_port #(
   logic [1:0] request;
   logic [1:0][14:0] wcount_sync;
 
+  // The enable gates the clock of the Farrow stages, so a port reset must not drop it between
+  // edges: its synchroniser takes the chip reset alone.
   difrx_sync #(.WIDTH(1)) u_enable_sync (
     .clk(clk),
-    .rst_n(rst_n),
+    .rst_n(out_rst_n),
     .d(port_enable),
     .q(enable)
   );
@@ -73,12 +75,19 @@ module difrx_port #(
     count_next = count_binary + 4'd1;
   end
 
+  // The slot keeps toggling through a port reset, so that stream follows it without the reset
+  always_ff @(posedge clk or negedge out_rst_n) begin
+    if (!out_rst_n) begin
+      slot <= 1'b0;
+    end else begin
+      slot <= ~slot;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      slot <= 1'b0;
       count_gray <= '0;
     end else begin
-      slot <= ~slot;
       count_gray <= count_next ^ (count_next >> 1);
     end
   end
@@ -295,21 +304,29 @@ module difrx_port #(
       coeff_valid <= 1'b0;
       h1_valid <= 1'b0;
       h2_valid <= 1'b0;
-      h3_valid <= 1'b0;
     end else begin
       coeff_valid <= window_valid & enable;
       h1_valid <= coeff_valid & enable;
       h2_valid <= h1_valid & enable;
+    end
+  end
+
+  // Capture point of the port reset. h3_valid is the one register in front of the outputs whose
+  // input the port reset can change between edges (h2_valid clears at once). Either value it
+  // settles to is legal, since h3 and the slot do not see the port reset: the next sample comes
+  // out whole one edge later, or not at all.
+  always_ff @(posedge clk or negedge out_rst_n) begin
+    if (!out_rst_n) begin
+      h3_valid <= 1'b0;
+    end else begin
       h3_valid <= h2_valid & enable;
     end
   end
 
   // Output register
   //
-  // Only the chip reset clears it asynchronously. A port reset (configuration or stall) clears
-  // h3_valid at once and the register takes the zeros at its next edge, so the value launched
-  // before a stop stays on the pins until the clock returns. stream toggles on its own value,
-  // which equals the slot after every edge; the slot itself clears between edges at a port reset.
+  // Only the chip reset clears it asynchronously, and none of its inputs sees the port reset
+  // but through h3_valid, so the pins move only at an edge of their own clock.
   always_ff @(posedge clk or negedge out_rst_n) begin
     if (!out_rst_n) begin
       out_valid <= 1'b0;
@@ -318,7 +335,7 @@ module difrx_port #(
     end else begin
       out_valid <= h3_valid;
       out_data <= h3_valid ? farrow_y : '0;
-      out_stream <= rst_n & ~out_stream;
+      out_stream <= ~slot;
     end
   end
 
diff --git a/tb/difrx_tb.sv b/tb/difrx_tb.sv
index 6835df3..414ddfd 100644
--- a/tb/difrx_tb.sv
+++ b/tb/difrx_tb.sv
@@ -182,7 +182,8 @@ module difrx_tb_port #(
         return_edge = edge_number;
         waiting_stop++;
       end
-      if (return_edge != 0) begin
+      // The returning edge still shows the last Farrow stage's sample from before the stop
+      if (return_edge != 0 && edge_number != return_edge) begin
         if (valid) begin
           if (edge_number - return_edge + 1 > worst_first_valid)
             worst_first_valid = edge_number - return_edge + 1;
diff --git a/tests/test_model.py b/tests/test_model.py
index ae3ccd8..25b16df 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -98,3 +98,31 @@ def test_acquisition_plays_after_the_fill():
     assert [model.unpack_sample(data) for _, _, data in shown] == samples[1:62]
     assert all(data == 0 for valid, _, data in lines if not valid)
     assert not any(line[0] for line in result["out"][1])
+
+
+def stopped_case(after_edge, gap_ps):
+    case, samples = acquisition_case(64)
+    case["n_pclk"] = 1000
+    case["stops"] = [[(after_edge, gap_ps)], []]
+    return case, samples
+
+
+def test_stall_reset_keeps_the_last_stage_and_the_stream():
+    clean, _ = stopped_case(0, 0)
+    lines = model.simulate(clean)["out"][0]
+    first_valid = next(m for m, line in enumerate(lines, 1) if line[0])
+
+    # a stop of 100 ns resumes, one of 1 us ends in a stall reset
+    after_edge = next(m for m in range(first_valid + 20, first_valid + 24) if lines[m][0])
+    short = model.simulate(stopped_case(after_edge, 100000)[0])["out"][0]
+    stalled = model.simulate(stopped_case(after_edge, 1000000)[0])["out"][0]
+
+    # the first edge after the stop shows the sample of the last Farrow stage either way
+    assert short[after_edge] == lines[after_edge]
+    assert stalled[after_edge] == lines[after_edge] and stalled[after_edge][0] == 1
+
+    # then nothing valid and data 0, with stream toggling at every edge
+    after = stalled[after_edge + 1:after_edge + 20]
+    assert all(valid == 0 and data == 0 for valid, _, data in after)
+    streams = [stream for _, stream, _ in stalled[first_valid:]]
+    assert all(a != b for a, b in zip(streams, streams[1:]))
