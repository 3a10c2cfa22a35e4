--- a/rtl/ctx_noc_ports.sv
+++ b/rtl/ctx_noc_ports.sv
@@ -28,6 +28,7 @@
 );
 
   logic        flush_request;
+  logic        flush_pending;      // core reset seen during the last acknowledge
   logic        flush_acknowledge;
   logic        acknowledge_core;
   logic        core_reset_noc;
@@ -47,8 +48,10 @@
   logic        awaiting_reset_cpl_next;
 
   // FLUSH REQUEST, CORE DOMAIN
-  // The request is held until the NoC side acknowledges it, so that a core
-  // reset of a single clk_core cycle still reaches the slower NoC domain.
+  // A core reset raises the request, which is held until the NoC side
+  // acknowledges it. A reset that comes while an acknowledge is still seen
+  // may give only a short request, so it is also kept pending, and the
+  // pending reset raises a whole request once the acknowledge has fallen.
   always_ff @(posedge clk_core) begin
     if (rst_core) begin
       flush_request <= 1'b1;
@@ -56,6 +59,10 @@
     else if (acknowledge_core) begin
       flush_request <= 1'b0;
     end
+    else if (flush_pending) begin
+      flush_request <= 1'b1;
+    end
+    flush_pending <= acknowledge_core && (flush_pending || rst_core);
   end
 
   ctx_sync u_acknowledge_sync (
@@ -64,7 +71,7 @@
     .q   (acknowledge_core)
   );
 
-  assign core_flush = flush_request || acknowledge_core;
+  assign core_flush = flush_request || acknowledge_core || flush_pending;
   assign core_clear = acknowledge_core;
 
   // FLUSH, NOC DOMAIN
@@ -129,9 +136,11 @@
   assign reset_cpl_taken = cpl_taken && !head_stale && head_data[C_KIND_HI:C_KIND_LO] == CPL_RESET;
   assign awaiting_reset_cpl_next = noc_flush || (awaiting_reset_cpl && !reset_cpl_taken);
 
+  // A head that a NoC reset drops during the flush is not stale, or the
+  // next reset completion to load would be taken as stale.
   always_ff @(posedge clk_noc) begin
     if (noc_flush) begin
-      head_stale <= head_valid_next;
+      head_stale <= head_valid_next && !rst_noc;
     end
     else if (cpl_taken) begin
       head_stale <= 1'b0;
--- a/tb/ctx_bench_probes.sv
+++ b/tb/ctx_bench_probes.sv
@@ -102,30 +102,46 @@
         && laxfield_ctx_tb.dut.u_core.u_table.writeback_priority === 1'b1)
       hazard_writeback_takeover++;
 
-  // CORE FLUSH REQUESTS
-  // Counts the requests that last one clk_core cycle, and those that fall before any
-  // clk_noc edge has sampled them, which leaves the NoC side unflushed for that core reset.
-  bit flush_request_sampled;
-  realtime flush_request_rose_at;
-
-  initial begin
-    flush_request_sampled = 0;
-    flush_request_rose_at = 0.0;
-  end
+  // CORE RESETS AND THE NOC FLUSH
+  // A core reset is answered once a clk_noc edge samples the flush request high at or after
+  // the rise of the synchronized reset. The bench collects the resets still unanswered after
+  // their reset completion.
+  always @(posedge laxfield_ctx_tb.dut.u_noc_ports.rst_core)
+    core_resets_unanswered++;
 
   always @(posedge laxfield_ctx_tb.dut.u_noc_ports.clk_noc)
     if (laxfield_ctx_tb.dut.u_noc_ports.flush_request === 1'b1)
-      flush_request_sampled = 1;
+      core_resets_unanswered = 0;
 
-  always @(posedge laxfield_ctx_tb.dut.u_noc_ports.flush_request)
-    flush_request_rose_at = $realtime;
+  // A reset seen together with the acknowledge stays pending until the acknowledge falls,
+  // and core_flush must be high from the cycle after a reset until the handshake is idle
+  // with nothing pending. The pending state is modelled from rst_core and the acknowledge,
+  // not read from the design.
+  bit core_reset_before;
+  bit reset_pending_seen;
+
+  initial begin
+    core_reset_before = 0;
+    reset_pending_seen = 0;
+  end
 
-  always @(negedge laxfield_ctx_tb.dut.u_noc_ports.flush_request) begin
-    if ($realtime - flush_request_rose_at < 1.5 * laxfield_ctx_tb.core_period)
-      flush_requests_short++;
-    if (!flush_request_sampled)
-      flush_requests_unsampled++;
-    flush_request_sampled = 0;
+  always @(posedge laxfield_ctx_tb.dut.u_noc_ports.clk_core) begin : flush_hold_check
+    bit reset;
+    bit request;
+    bit acknowledge;
+    reset = laxfield_ctx_tb.dut.u_noc_ports.rst_core === 1'b1;
+    request = laxfield_ctx_tb.dut.u_noc_ports.flush_request === 1'b1;
+    acknowledge = laxfield_ctx_tb.dut.u_noc_ports.u_acknowledge_sync.q === 1'b1;
+    if (reset && !core_reset_before && !request && acknowledge)
+      flush_window_starts++;
+    if (laxfield_ctx_tb.core_judge && (core_reset_before || request || acknowledge || reset_pending_seen)
+        && laxfield_ctx_tb.dut.u_noc_ports.core_flush !== 1'b1) begin
+      if (++probe_errors <= 20)
+        $display("BENCH FAIL probe t=%0.3f ns: core_flush low with %s", $realtime,
+                 reset_pending_seen ? "a core reset pending" : "the flush handshake busy");
+    end
+    reset_pending_seen = acknowledge && (reset_pending_seen || reset);
+    core_reset_before = reset;
   end
 
 endmodule
--- a/tb/ctx_ref_pkg.sv
+++ b/tb/ctx_ref_pkg.sv
@@ -183,8 +183,8 @@
   int hazard_writeback_takeover = 0;      // descriptor of the head's flow while the full buffer writes it back
   int gate_edges_checked = 0;
   int gate_shift_edges = 0;
-  int flush_requests_short = 0;           // core flush requests high for one clk_core cycle
-  int flush_requests_unsampled = 0;       // core flush requests that fell before a clk_noc edge saw them
+  int core_resets_unanswered = 0;         // core resets that no clk_noc edge has seen requested yet
+  int flush_window_starts = 0;            // core resets started with the request low and the acknowledge high
 
   // SEC-DED COLUMNS
   // Data bit i takes the i-th odd byte of weight 3, 5 or 7, by weight and then by value,
--- a/tb/ctx_tb_tests.svh
+++ b/tb/ctx_tb_tests.svh
@@ -618,6 +618,18 @@
     traffic_on = 1;
   endtask
 
+  // With the probes bound, a core reset that no clk_noc edge saw requested by the time its
+  // reset completion has been taken was left without a NoC flush.
+  int reset_flush_missed;
+
+  function automatic int take_unanswered_resets();
+    int unanswered;
+    unanswered = core_resets_unanswered;
+    core_resets_unanswered = 0;
+    reset_flush_missed += unanswered;
+    return unanswered;
+  endfunction
+
   task automatic test_core_reset();
     int lane;
     bit quiet_stream;
@@ -696,8 +708,16 @@
       end
     end
 
+    reset_flush_missed = 0;
     flush_window_resets();
+    close_resets_sweep();
     drain();
+    if (probes_bound != 0) begin
+      void'(take_unanswered_resets());
+      $display("FIGURE reset_flush_missed %0d", reset_flush_missed);
+      if (reset_flush_missed != 0)
+        model.fail($sformatf("%0d core resets were left without a NoC flush", reset_flush_missed));
+    end
   endtask
 
   // SECOND CORE RESET IN THE FLUSH WINDOW
@@ -705,7 +725,7 @@
   // edge after n1, the clk_noc edge at which noc_desc_ready is first low. The second reset
   // is one edge long as well and raises its own request offset cycles later. While the first
   // acknowledge is still high on the core side, that request lasts a single cycle and can
-  // fall between two clk_noc edges.
+  // fall between two clk_noc edges, so the reset must be kept pending until it is flushed.
   task automatic reset_in_flush_window(int phase, int offset, output real fall_phase);
     logic [63:0] held_word;
     int resets_before;
@@ -755,15 +775,7 @@
     fall_at = first_edge_at + 2.0 * core_period;
     fall_phase = fall_at - n1_at - noc_period * $floor((fall_at - n1_at) / noc_period);
     assert_at = first_edge_at + (offset - 0.7) * core_period;
-    if (assert_at > $realtime)
-      #(assert_at - $realtime);
-    rst_core_n = 1'b0;
-    model.core_reset_asserted($realtime);
-    core_reset_phase = 1;
-    core_phase_cycles = 0;
-    @(posedge clk_core);
-    #(core_period * 0.3);
-    rst_core_n = 1'b1;
+    core_reset_pulse(assert_at, 1);
 
     // the held completion is taken during the init, then the reset completion
     wait_cycles(rng.range(2, 40));
@@ -793,10 +805,10 @@
   task automatic flush_window_resets();
     string profile;
     int errors_before;
-    int short_before;
-    int unsampled_before;
-    int short_total;
-    int unsampled_total;
+    int window_before;
+    int window_total;
+    int missed_total;
+    int missed;
     real fall_phase;
 
     watchdog_cycles = core_cycle + 50000;
@@ -805,22 +817,23 @@
     config_percent = 0;
     cpl_ready_percent = 100;
     reopen_checked = 1;
-    short_total = 0;
-    unsampled_total = 0;
+    window_total = 0;
+    missed_total = 0;
+    void'(take_unanswered_resets());
     for (int phase = 0; phase < 5; phase++) begin
       profile = "";
       for (int offset = 1; offset <= 9; offset++) begin
-        errors_before = model.errors;
-        short_before = flush_requests_short;
-        unsampled_before = flush_requests_unsampled;
+        errors_before = model.errors + probe_errors;
+        window_before = flush_window_starts;
         reset_in_flush_window(phase, offset, fall_phase);
-        short_total += flush_requests_short - short_before;
-        unsampled_total += flush_requests_unsampled - unsampled_before;
-        profile = {profile, $sformatf(" %0d %s", offset, model.errors == errors_before ? "pass" : "FAIL")};
-        if (flush_requests_short != short_before)
-          profile = {profile, " short"};
-        if (flush_requests_unsampled != unsampled_before)
-          profile = {profile, " unsampled"};
+        missed = take_unanswered_resets();
+        window_total += flush_window_starts - window_before;
+        missed_total += missed;
+        profile = {profile, $sformatf(" %0d %s", offset, model.errors + probe_errors == errors_before ? "pass" : "FAIL")};
+        if (flush_window_starts != window_before)
+          profile = {profile, " window"};
+        if (missed != 0)
+          profile = {profile, $sformatf(" %0d missed", missed)};
         if (offset < 9)
           profile = {profile, ","};
       end
@@ -829,11 +842,182 @@
     end
     reopen_checked = 0;
     if (probes_bound != 0) begin
-      $display("BENCH core_reset: probes saw %0d second requests of one cycle, %0d of them between two clk_noc edges",
-               short_total, unsampled_total);
-      if (unsampled_total == 0)
-        model.fail("no second request fell between two clk_noc edges, so the sweep missed the flush window");
+      $display("BENCH core_reset: probes saw %0d of the 45 second resets start in the flush window, %0d core resets left without a NoC flush",
+               window_total, missed_total);
+      if (window_total == 0)
+        model.fail("no second reset started with the request low and the acknowledge high, so the sweep missed the flush window");
+    end
+  endtask
+
+  // CLOSE CORE RESETS
+  // A one-edge core reset is followed by more resets at the given spacings (clk_core cycles
+  // from the first assertion) and of the given lengths. A packet is held at its lane with a
+  // successor parked behind it, and a completion is held on offer. After the reset completion
+  // the lane and tag of each are used again, so a stale descriptor would show as a second
+  // restore.
+  task automatic close_core_resets(int phase, int spacings [$], int lengths [$]);
+    logic [63:0] held_word;
+    logic [63:0] parked_word;
+    int resets_before;
+    int lane;
+    int other;
+    int flow;
+    int other_flow;
+    realtime first_at;
+
+    wait_idle();
+    wait_cycles(30);
+    lane = rng.below(LANES);
+    other = (lane + 1 + rng.below(LANES - 1)) % LANES;
+    flow = rng.below(FLOWS);
+    do
+      other_flow = rng.below(FLOWS);
+    while (other_flow == flow);
+    hold_manual[lane] = 1;
+    held_word = make_packet(lane, flow);
+    send(held_word);
+    wait_restored(held_word);
+    parked_word = make_packet(other, flow);
+    send(parked_word);
+    cpl_hold_low = 1;
+    send(make_packet(other, other_flow));
+    for (int cycle = 0; cycle < 100 && noc_cpl_valid !== 1'b1; cycle++)
+      @(negedge clk_core);
+    if (noc_cpl_valid !== 1'b1)
+      model.fail("no completion on offer before the close core resets");
+
+    // the resets, and a descriptor offered while the stream is closed
+    resets_before = model.reset_completions;
+    do
+      @(negedge clk_core);
+    while (core_cycle % 5 != phase);
+    @(posedge clk_core);
+    first_at = $realtime + core_period * 0.3;
+    core_reset_pulse(first_at, 1);
+    foreach (spacings[i])
+      core_reset_pulse(first_at + spacings[i] * core_period, lengths[i]);
+    send(make_packet(rng.below(LANES), rng.below(FLOWS)));
+
+    wait_cycles(rng.range(2, 40));
+    cpl_hold_low = 0;
+    hold_manual[lane] = 0;
+    for (int cycle = 0; cycle < 1000 && model.reset_pending; cycle++)
+      @(negedge clk_core);
+    if (model.reset_pending) begin
+      model.fail($sformatf("no reset completion 1000 cycles after core resets at %p cycles", spacings));
+      finish_run();
+    end
+
+    // the held and parked packets' lanes and tags again, on new flows
+    send(packet_on_tag(held_word));
+    send(packet_on_tag(parked_word));
+    send(make_packet(rng.below(LANES), other_flow));
+    send(register_read(REG_SCRATCH, rng.next()));
+    wait_idle();
+    if (model.reset_completions != resets_before + 1)
+      model.fail($sformatf("core resets at %p cycles after a first one: %0d reset completions, one expected",
+                           spacings, model.reset_completions - resets_before));
+  endtask
+
+  // A packet on the lane and tag of an earlier word, with a new flow, or a new tag where the
+  // old one is taken.
+  function automatic logic [63:0] packet_on_tag(logic [63:0] old_word);
+    int lane;
+    int tag;
+    int flow;
+    int length;
+    logic [15:0] cookie;
+    logic [8:0] ignored;
+    lane = int'(old_word[61:59]);
+    tag = int'(old_word[47:40]);
+    flow = rng.below(FLOWS);
+    if (tag_busy[lane][tag] || flow == int'(old_word[58:48]))
+      return make_packet(lane, flow);
+    reserve_tag(lane, tag);
+    flow_used[flow] = 1;
+    length = rng.range(0, length_max);
+    cookie = 16'(rng.next());
+    ignored = 9'(rng.next());
+    return packet_descriptor(lane, flow, tag, length, 0, cookie, ignored);
+  endfunction
+
+  // A second reset at 2 to 21 cycles covers the first one's request, acknowledge and return
+  // phases and the cycles after them, once of one edge and at every third spacing of 20
+  // edges. Bursts of three follow.
+  task automatic close_resets_sweep();
+    string profile;
+    int errors_before;
+    int window_before;
+    int missed;
+    int window_total;
+    int missed_total;
+    int spacings [$];
+    int lengths [$];
+    int bursts [6][4];
+
+    bursts = '{'{2, 4, 1, 1}, '{3, 7, 1, 1}, '{5, 10, 1, 1}, '{8, 14, 1, 1}, '{11, 17, 1, 1}, '{4, 30, 20, 1}};
+
+    watchdog_cycles = core_cycle + 40000;
+    lanes_auto(1, 3, 100);
+    traffic_on = 0;
+    config_percent = 0;
+    cpl_ready_percent = 100;
+    reopen_checked = 1;
+    window_total = 0;
+    missed_total = 0;
+    void'(take_unanswered_resets());
+    for (int length = 1; length <= 20; length += 19) begin
+      profile = "";
+      for (int spacing = 2; spacing <= 21; spacing += (length == 1 ? 1 : 3)) begin
+        errors_before = model.errors + probe_errors;
+        window_before = flush_window_starts;
+        spacings.delete();
+        lengths.delete();
+        spacings.push_back(spacing);
+        lengths.push_back(length);
+        close_core_resets((spacing + length) % 5, spacings, lengths);
+        missed = take_unanswered_resets();
+        window_total += flush_window_starts - window_before;
+        missed_total += missed;
+        profile = {profile, $sformatf(" %0d %s", spacing, model.errors + probe_errors == errors_before ? "pass" : "FAIL")};
+        if (flush_window_starts != window_before)
+          profile = {profile, " window"};
+        if (missed != 0)
+          profile = {profile, $sformatf(" %0d missed", missed)};
+        if (spacing + (length == 1 ? 1 : 3) <= 21)
+          profile = {profile, ","};
+      end
+      $display("BENCH core_reset: second reset of %0d edges at 2 to 21 cycles after a one-edge reset:%s", length, profile);
     end
+
+    profile = "";
+    foreach (bursts[i]) begin
+      errors_before = model.errors + probe_errors;
+      window_before = flush_window_starts;
+      spacings.delete();
+      lengths.delete();
+      for (int j = 0; j < 2; j++) begin
+        spacings.push_back(bursts[i][j]);
+        lengths.push_back(bursts[i][j + 2]);
+      end
+      close_core_resets(i % 5, spacings, lengths);
+      missed = take_unanswered_resets();
+      window_total += flush_window_starts - window_before;
+      missed_total += missed;
+      profile = {profile, $sformatf(" %0d+%0d %s", bursts[i][0], bursts[i][1],
+                                    model.errors + probe_errors == errors_before ? "pass" : "FAIL")};
+      if (flush_window_starts != window_before)
+        profile = {profile, " window"};
+      if (missed != 0)
+        profile = {profile, $sformatf(" %0d missed", missed)};
+      if (i < 5)
+        profile = {profile, ","};
+    end
+    $display("BENCH core_reset: bursts of three resets, second and third at cycles:%s", profile);
+    reopen_checked = 0;
+    if (probes_bound != 0)
+      $display("BENCH core_reset: close resets started %0d times in the flush window, %0d core resets left without a NoC flush",
+               window_total, missed_total);
   endtask
 
   // NOC RESET IN MID-TRAFFIC
@@ -863,9 +1047,158 @@
       end
     end
     wait_cycles(300);
+    noc_reset_flush_sweep();
     drain();
   endtask
 
+  // NOC RESET IN THE FLUSH HANDSHAKE
+  // A one-edge core reset meets a NoC reset whose synchronized reset rises at clk_noc edge
+  // n0 + step. The flush request rises at clk_core edge 3 and n0 is the second clk_noc edge
+  // after it, so rst_noc_n falls step clk_noc edges after edge 3. A packet is held at its lane
+  // with a successor parked behind it, three packets are offered up to the reset, and a
+  // completion is held on offer. A NoC reset that meets the NoC side of the flush drops that
+  // completion, and a later one leaves it to be taken before the reset completion.
+  task automatic noc_reset_in_flush(int phase, int step, int cycles, output string outcome);
+    logic [63:0] held_word;
+    logic [63:0] parked_word;
+    logic [63:0] held_completion;
+    int resets_before;
+    int first;
+    int lane;
+    int other;
+    int flow;
+    int other_flow;
+    bit kept;
+    longint n1_expected;
+    longint n1_seen;
+
+    wait_idle();
+    wait_cycles(30);
+    lane = rng.below(LANES);
+    other = (lane + 1 + rng.below(LANES - 1)) % LANES;
+    flow = rng.below(FLOWS);
+    do
+      other_flow = rng.below(FLOWS);
+    while (other_flow == flow);
+    hold_manual[lane] = 1;
+    held_word = make_packet(lane, flow);
+    send(held_word);
+    wait_restored(held_word);
+    parked_word = make_packet(other, flow);
+    send(parked_word);
+    cpl_hold_low = 1;
+    send(make_packet(other, other_flow));
+    for (int cycle = 0; cycle < 100 && noc_cpl_valid !== 1'b1; cycle++)
+      @(negedge clk_core);
+    if (noc_cpl_valid !== 1'b1)
+      model.fail("no completion on offer before a core reset with a NoC reset");
+    held_completion = noc_cpl_data;
+    for (int i = 0; i < 3; i++)
+      send(make_packet(rng.below(LANES), rng.below(FLOWS)));
+
+    // core reset, n1 watched at the port
+    resets_before = model.reset_completions;
+    completion_log.delete();
+    completion_logging = 1;
+    n1_seen = -1;
+    short_core_reset(phase, 1);
+    repeat (2)
+      @(posedge clk_core);
+    n1_expected = noc_cycle + 3;
+    fork
+      begin
+        while (noc_desc_ready === 1'b1)
+          @(negedge clk_noc);
+        n1_seen = noc_cycle;
+      end
+    join_none
+
+    // NoC reset
+    repeat (step)
+      @(posedge clk_noc);
+    if (step > 0)
+      #(noc_period * rng.range(5, 95) / 100.0);
+    rst_noc_n = 1'b0;
+    repeat (cycles)
+      @(posedge clk_noc);
+    #(noc_period * rng.range(5, 95) / 100.0);
+    rst_noc_n = 1'b1;
+
+    wait_cycles(rng.range(2, 20));
+    cpl_hold_low = 0;
+    hold_manual[lane] = 0;
+    for (int cycle = 0; cycle < 1000 && model.reset_pending; cycle++)
+      @(negedge clk_core);
+    completion_logging = 0;
+    if (model.reset_pending) begin
+      model.fail($sformatf("no reset completion 1000 cycles after a core reset with a NoC reset at n0 + %0d", step));
+      finish_run();
+    end
+    if (n1_seen != n1_expected)
+      model.fail($sformatf("noc_desc_ready fell at clk_noc edge %0d after core reset edge 3, at the third expected",
+                           n1_seen - n1_expected + 3));
+    for (int cycle = 0; cycle < 20 && noc_desc_ready !== 1'b1; cycle++)
+      @(negedge clk_noc);
+    if (noc_desc_ready !== 1'b1) begin
+      model.fail($sformatf("descriptor stream still closed 20 clk_noc cycles after the reset completion, NoC reset of %0d cycles at n0 + %0d",
+                           cycles, step));
+      finish_run();
+    end
+
+    // the held completion, then the reset completion
+    kept = completion_log.size() != 0 && completion_log[0] === held_completion;
+    first = kept ? 1 : 0;
+    outcome = kept ? "kept" : "dropped";
+    if (completion_log.size() <= first || completion_log[first] !== {CPL_RESET, 61'd0})
+      model.fail($sformatf("NoC reset at n0 + %0d in a core reset: completion %h %s, the reset completion expected",
+                           step, completion_log.size() > first ? completion_log[first] : 64'bx,
+                           kept ? "after the held one" : "first"));
+    if (kept && step <= 2)
+      model.fail($sformatf("the held completion was offered after a NoC reset at n0 + %0d, within the core flush", step));
+    if (!kept && step >= 7)
+      model.fail($sformatf("the held completion was dropped by a NoC reset at n0 + %0d, after the core flush", step));
+
+    // the held and parked packets' lanes and tags again, on new flows
+    send(packet_on_tag(held_word));
+    send(packet_on_tag(parked_word));
+    send(register_read(REG_SCRATCH, rng.next()));
+    wait_idle();
+    if (model.reset_completions != resets_before + 1)
+      model.fail($sformatf("core reset with a NoC reset at n0 + %0d: %0d reset completions, one expected",
+                           step, model.reset_completions - resets_before));
+  endtask
+
+  // NoC resets of 1, 2 and 20 cycles at n0 to n1 + 6, with the core reset at a phase that
+  // moves with the step and length
+  task automatic noc_reset_flush_sweep();
+    int lengths [3];
+    string profile;
+    string outcome;
+    int errors_before;
+
+    watchdog_cycles = core_cycle + 30000;
+    lengths = '{1, 2, 20};
+    lanes_auto(1, 3, 100);
+    traffic_on = 0;
+    config_percent = 0;
+    cpl_ready_percent = 100;
+    reopen_checked = 1;
+    foreach (lengths[i]) begin
+      profile = "";
+      for (int step = 0; step <= 7; step++) begin
+        errors_before = model.errors + probe_errors;
+        noc_reset_in_flush((step + 2 * i) % 5, step, lengths[i], outcome);
+        profile = {profile, $sformatf(" %0d %s %s", step, model.errors + probe_errors == errors_before ? "pass" : "FAIL",
+                                      outcome)};
+        if (step < 7)
+          profile = {profile, ","};
+      end
+      $display("BENCH noc_reset: NoC reset of %0d cycles rising at n0 + 0 to 7 in a one-edge core reset, held completion:%s",
+               lengths[i], profile);
+    end
+    reopen_checked = 0;
+  endtask
+
   // EVERY RESOURCE FULL
   task automatic wait_stream_blocked(string what);
     desc_stall_run = 0;
--- a/tb/laxfield_ctx_tb.sv
+++ b/tb/laxfield_ctx_tb.sv
@@ -160,6 +160,7 @@
   int core_reset_edges;
   int core_release_edges;
   int noc_reset_edges;
+  int noc_release_edges;
   bit core_judge;
   bit noc_judge;
   int core_reset_phase;     // 0 normal, 1 waiting for noc_desc_ready to fall, 2 until the reset completion
@@ -172,6 +173,7 @@
     core_reset_edges = 0;
     core_release_edges = 1000;
     noc_reset_edges = 0;
+    noc_release_edges = 1000;
     core_judge = 0;
     noc_judge = 0;
     core_reset_phase = 1;
@@ -193,10 +195,14 @@
   end
 
   always @(posedge clk_noc) begin
-    if (!rst_noc_n)
+    if (!rst_noc_n) begin
       noc_reset_edges <= noc_reset_edges + 1;
-    else
+      noc_release_edges <= 0;
+    end else begin
       noc_reset_edges <= 0;
+      if (noc_release_edges < 1000)
+        noc_release_edges <= noc_release_edges + 1;
+    end
   end
 
   always @(negedge rst_noc_n)
@@ -445,6 +451,8 @@
   bit cpl_hold_low;               // also holds noc_cpl_ready low through a NoC reset
   bit cpl_offer_open;
   logic [63:0] cpl_offer_data;
+  bit completion_logging;
+  logic [63:0] completion_log [$];
   int desc_stall_run;
   int desc_stall_longest;
 
@@ -477,6 +485,7 @@
     cpl_hold_low = 0;
     cpl_offer_open = 0;
     cpl_offer_data = '0;
+    completion_logging = 0;
     desc_stall_run = 0;
     desc_stall_longest = 0;
     noc_desc_valid = 1'b0;
@@ -760,7 +769,8 @@
         (noc_cpl_valid !== 1'b1 || noc_cpl_data !== cpl_offer_data))
       model.fail($sformatf("completion withdrawn or changed before it was taken: had %h, now valid %b data %h",
                            cpl_offer_data, noc_cpl_valid, noc_cpl_data));
-    noc_reset_seen = !rst_noc_n;
+    // the synchronized reset lasts two clk_noc edges beyond the release
+    noc_reset_seen = !rst_noc_n || noc_release_edges < 3;
     if (noc_judge && noc_cpl_valid === 1'b1) begin
       if ($isunknown(noc_cpl_data))
         model.fail("unknown completion data");
@@ -770,6 +780,8 @@
       end
       if (cpl_ready_next) begin
         model.completion(noc_cpl_data, edge_at);
+        if (completion_logging)
+          completion_log.push_back(noc_cpl_data);
         traffic_completion(noc_cpl_data);
         reset_cpl_last_edge = reopen_checked && noc_cpl_data === {CPL_RESET, 61'd0};
         cpl_offer_open = 0;
@@ -912,7 +924,13 @@
       @(negedge clk_core);
     while (core_cycle % 5 != phase);
     @(posedge clk_core);
-    #(core_period * 0.3);
+    core_reset_pulse($realtime + core_period * 0.3, edges);
+  endtask
+
+  // core reset asserted at a given time, 0.3 cycles after a clk_core edge
+  task automatic core_reset_pulse(realtime at, int edges);
+    if (at > $realtime)
+      #(at - $realtime);
     rst_core_n = 1'b0;
     model.core_reset_asserted($realtime);
     core_reset_phase = 1;
--- a/tb/run_all.sh
+++ b/tb/run_all.sh
@@ -111,7 +111,10 @@
     "bench_gate_scan_en_dropped.patch|+test=idle_save|with scan_en high"
     "bench_late_reopen.patch|+test=core_reset|in the clk_noc cycle after the reset completion"
     "bench_two_reset_cpl.patch|+test=core_reset|reset completions, one expected"
-    "bench_request_two_cycles.patch|+test=core_reset|sweep missed the flush window"
+    "bench_eco1_flush_v1_0.patch|+test=core_reset|left without a NoC flush"
+    "bench_eco1_pending_no_request.patch|+test=core_reset|left without a NoC flush"
+    "bench_eco1_core_flush_no_pending.patch|+test=core_reset|core_flush low with a core reset pending"
+    "bench_eco1_head_stale_kept.patch|+test=noc_reset|descriptor stream still closed"
   )
   case_failed=0
   for entry in "${cases[@]}"; do
