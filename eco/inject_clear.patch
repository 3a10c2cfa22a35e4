diff -ruN a/rtl/ctx_core.sv b/rtl/ctx_core.sv
--- a/rtl/ctx_core.sv
+++ b/rtl/ctx_core.sv
@@ -60,7 +60,7 @@
 
   // REGISTER SIDE
   input  logic [1:0]                      inject_mode,
-  output logic                            inject_used,
+  output logic                            inject_taken,
   output logic                            ev_corrected,
   output logic                            ev_uncorrectable,
   output logic                            ev_unknown_save,
@@ -255,7 +255,7 @@
     .rd_first          (table_rd_first),
     .rd_inject         (table_rd_inject),
     .inject_mode       (inject_mode),
-    .inject_used       (inject_used),
+    .inject_taken      (inject_taken),
     .rs_valid          (rs_valid),
     .rs_entry          (rs_entry),
     .rs_corrected      (rs_corrected),
diff -ruN a/rtl/ctx_flow_table.sv b/rtl/ctx_flow_table.sv
--- a/rtl/ctx_flow_table.sv
+++ b/rtl/ctx_flow_table.sv
@@ -48,7 +48,7 @@
   output logic                rd_first,
   output logic [1:0]          rd_inject,
   input  logic [1:0]          inject_mode,
-  output logic                inject_used,
+  output logic                inject_taken,
 
   // BANK RESTORE STATUS
   input  logic [BANKS-1:0]      rs_valid,
@@ -204,7 +204,6 @@
   logic [1:0]            save_status;
   logic [P_W-1:0]        save_owner;
   logic                  read_start;
-  logic                  inject_pending;
 
   // WAITING PICK FIELDS
   logic [FLOW_W-1:0]     pick_flow;
@@ -584,22 +583,19 @@
   end
 
   // BANK READ REQUEST
-  // inject_used is a registered pulse. The register decoder clears the mode
-  // at the edge after the read, so the mode is masked for that one cycle to
-  // keep a second read from using it.
+  // A read that starts with mode 1 or 2 takes it, and the register decoder
+  // clears the mode at the edge that registers the read.
   assign read_start = read_any || desc_read_start;
-  assign inject_pending = !inject_used && (inject_mode == 2'd1 || inject_mode == 2'd2);
+  assign inject_taken = read_start && inject_mode != 2'd0;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       rd_valid <= '0;
-      inject_used <= 1'b0;
     end
     else begin
       for (int b = 0; b < BANKS; b++) begin
         rd_valid[b] <= read_start && (read_any ? pick_flow[1:0] : desc_flow[1:0]) == 2'(b);
       end
-      inject_used <= read_start && inject_pending;
     end
   end
 
@@ -611,7 +607,7 @@
     rd_tag <= read_any ? pick_packet[P_TAG_LO +: TAG_W] : desc_packet[P_TAG_LO +: TAG_W];
     rd_length <= read_any ? pick_packet[P_LENGTH_LO +: LEN_W] : desc_packet[P_LENGTH_LO +: LEN_W];
     rd_first <= read_any ? pick_packet[P_FIRST] : desc_packet[P_FIRST];
-    rd_inject <= inject_pending ? inject_mode : 2'd0;
+    rd_inject <= inject_mode;
   end
 
   // FORWARD DECISION
@@ -671,7 +667,7 @@
   end
 
   always_comb begin
-    busy = |rd_valid || forward_valid || ev_unknown_save || inject_used || |refill_pending;
+    busy = |rd_valid || forward_valid || ev_unknown_save || |refill_pending;
     for (int lane = 0; lane < LANES; lane++) begin
       busy |= has_wait[lane];
     end
diff -ruN a/rtl/ctx_regs.sv b/rtl/ctx_regs.sv
--- a/rtl/ctx_regs.sv
+++ b/rtl/ctx_regs.sv
@@ -22,7 +22,7 @@
 
   // CORE CONTROL AND STATUS
   output logic [1:0]  inject_mode,
-  input  logic        inject_used,
+  input  logic        inject_taken,
   input  logic        ev_corrected,
   input  logic        ev_uncorrectable,
   input  logic        ev_unknown_save,
@@ -59,8 +59,8 @@
   end
 
   // SCRATCH AND ECC_INJECT
-  // A write in the cycle of inject_used wins, because the mode that was
-  // used is the one that the write replaces.
+  // A write in the cycle in which a read takes the mode wins over the clear,
+  // because that read uses the old mode and the new one is for a later read.
   always_ff @(posedge clk) begin
     if (rst) begin
       scratch <= '0;
@@ -73,7 +73,7 @@
       if (write && address == REG_ECC_INJECT) begin
         inject <= in_data[1:0];
       end
-      else if (inject_used) begin
+      else if (inject_taken) begin
         inject <= '0;
       end
     end
diff -ruN a/rtl/laxfield_ctx.sv b/rtl/laxfield_ctx.sv
--- a/rtl/laxfield_ctx.sv
+++ b/rtl/laxfield_ctx.sv
@@ -72,7 +72,7 @@
   logic [63:0]         core_cpl_data;
   logic                core_cpl_ready;
   logic [1:0]          inject_mode;
-  logic                inject_used;
+  logic                inject_taken;
   logic                ev_corrected;
   logic                ev_uncorrectable;
   logic                ev_unknown_save;
@@ -243,7 +243,7 @@
     .read_data        (read_cpl_data),
     .read_ready       (read_cpl_ready),
     .inject_mode      (inject_mode),
-    .inject_used      (inject_used),
+    .inject_taken     (inject_taken),
     .ev_corrected     (ev_corrected),
     .ev_uncorrectable (ev_uncorrectable),
     .ev_unknown_save  (ev_unknown_save),
@@ -314,7 +314,7 @@
     .cpl_data           (core_cpl_data),
     .cpl_ready          (core_cpl_ready),
     .inject_mode        (inject_mode),
-    .inject_used        (inject_used),
+    .inject_taken       (inject_taken),
     .ev_corrected       (ev_corrected),
     .ev_uncorrectable   (ev_uncorrectable),
     .ev_unknown_save    (ev_unknown_save),
diff -ruN a/tb/ctx_bench_probes.sv b/tb/ctx_bench_probes.sv
--- a/tb/ctx_bench_probes.sv
+++ b/tb/ctx_bench_probes.sv
@@ -23,6 +23,9 @@
     bit valid;
     bit taken;
     logic [63:0] word;
+    realtime now;
+    // $realtime loses its fraction inside an assignment pattern in Verilator
+    now = $realtime;
     valid = laxfield_ctx_tb.dut.u_ingress_fifo.read_valid === 1'b1;
     word = laxfield_ctx_tb.dut.u_ingress_fifo.read_data;
     taken = valid && laxfield_ctx_tb.dut.u_ingress_fifo.read_ready === 1'b1
@@ -30,10 +33,10 @@
     if (valid && (!fifo_valid_before || fifo_taken_before))
       fifo_events.push_back('{FIFO_LOADED, word, fifo_edge_before});
     if (taken)
-      fifo_events.push_back('{FIFO_TAKEN, word, $realtime});
+      fifo_events.push_back('{FIFO_TAKEN, word, now});
     fifo_valid_before = valid;
     fifo_taken_before = taken;
-    fifo_edge_before = $realtime;
+    fifo_edge_before = now;
   end
 
   // REGIONAL CLOCK GATES
diff -ruN a/tb/ctx_ref_pkg.sv b/tb/ctx_ref_pkg.sv
--- a/tb/ctx_ref_pkg.sv
+++ b/tb/ctx_ref_pkg.sv
@@ -214,6 +214,8 @@
   // OPEN PACKET
   typedef enum int {PACKET_WAITING, PACKET_AT_LANE, PACKET_SAVED} packet_state_e;
 
+  typedef class ctx_inject_doubt;
+
   class ctx_packet;
     int serial;
     int lane;
@@ -226,6 +228,8 @@
     int inject;                 // 0 none, 1 corrected, 2 uncorrectable
     logic [119:0] inject_mask;  // data bits delivered inverted
     bit storage_error;          // the error sits in the SRAM word, not in ECC_INJECT
+    ctx_inject_doubt doubt;     // set while a write of ECC_INJECT leaves its mode open
+    bit status_counted;         // check-bit events of its restore counted
     realtime accepted_at;
     realtime left_fifo_at;      // edge that loaded the ingress FIFO output register, negative until seen
     realtime taken_at;          // edge at which the table took the descriptor
@@ -240,6 +244,103 @@
     context_t restored_context;
   endclass
 
+  // ECC_INJECT WRITTEN BEFORE ITS TARGET'S RESTORE
+  // The target's bank read may start before or after the write takes effect, and the
+  // ports do not show which. The model keeps every outcome still possible and drops each
+  // one that a restore, a completion or a register read contradicts:
+  //   0  the target read first with its own mode, the next bank read takes the new value
+  //   1  the write came first, the target takes the new value and the next read nothing
+  //   2  the write came first and the next packet read before the target, which gets nothing
+  localparam int OUTCOMES = 3;
+
+  class ctx_inject_doubt;
+    ctx_packet target;
+    ctx_packet next;
+    int target_mode;            // the target's own mode, before the write
+    logic [1:0] written;
+    bit possible [OUTCOMES];
+    bit failed;                 // no outcome left, so later checks keep stream order
+    bit superseded;             // a later write of ECC_INJECT
+
+    function new(ctx_packet packet, logic [1:0] value);
+      target = packet;
+      next = null;
+      target_mode = packet.inject;
+      written = value;
+      possible = '{1, 1, 0};
+      failed = 0;
+      superseded = 0;
+    endfunction
+
+    function int written_mode();
+      return (written == 2'd1 || written == 2'd2) ? int'(written) : 0;
+    endfunction
+
+    // the register once the written value has been used
+    function logic [1:0] used_value();
+      return written_mode() != 0 ? 2'd0 : written;
+    endfunction
+
+    function int mode(ctx_packet packet, int outcome);
+      if (packet == target)
+        return outcome == 0 ? target_mode : (outcome == 1 ? written_mode() : 0);
+      return outcome == 1 ? 0 : written_mode();
+    endfunction
+
+    function int count();
+      int total;
+      total = 0;
+      foreach (possible[outcome])
+        total += possible[outcome];
+      return total;
+    endfunction
+
+    function bit open();
+      return !failed && count() > 1;
+    endfunction
+
+    // the mode that every outcome left gives the packet, or -1
+    function int settled_mode(ctx_packet packet);
+      int found;
+      found = -1;
+      foreach (possible[outcome])
+        if (possible[outcome]) begin
+          if (found >= 0 && mode(packet, outcome) != found)
+            return -1;
+          found = mode(packet, outcome);
+        end
+      return found;
+    endfunction
+
+    function string outcomes();
+      string text;
+      text = "";
+      foreach (possible[outcome])
+        if (possible[outcome])
+          text = {text, text == "" ? "" : " or ", describe(outcome)};
+      return text == "" ? "none" : text;
+    endfunction
+
+    function string describe(int outcome);
+      return $sformatf("target mode %0d, next mode %0d", mode(target, outcome), mode(next, outcome));
+    endfunction
+
+    // A read accepted after the write sees the written value until a read that uses it has
+    // started, and the used value once it certainly has.
+    function bit read_allows(int outcome, logic [31:0] value, bit target_started, bit next_accepted,
+                             bit next_started);
+      bit early;
+      bit late;
+      early = value == {30'd0, written};
+      late = value == {30'd0, used_value()};
+      case (outcome)
+        0: return next_started ? late : (next_accepted ? early || late : early);
+        1: return target_started ? late : early || late;
+        default: return next_started || target_started ? late : (next_accepted ? early || late : early);
+      endcase
+    endfunction
+  endclass
+
   // CLEAR-ON-WRITE COUNTERS
   // A count is known at the ports only within a window, because a write, a read and the
   // counted event each take effect a few cycles after their port transfer.
@@ -321,6 +422,10 @@
     logic [31:0] alternative;
     ctx_clear clear;
     bit quiet;
+    ctx_inject_doubt doubt;     // ECC_INJECT read while a write leaves the mode open
+    bit target_started;
+    bit next_accepted;
+    bit next_started;
   endclass
 
   // REFERENCE MODEL
@@ -367,6 +472,9 @@
     logic [1:0] ecc_inject;
     int inject_pending;
     ctx_packet inject_target;
+    ctx_inject_doubt doubt;
+    logic [63:0] watched_word;  // a configuration word whose exit from the FIFO output register is timed
+    realtime watched_taken_at;
     ctx_counter corrected_count;
     ctx_counter uncorrectable_count;
     ctx_counter unknown_count;
@@ -433,6 +541,8 @@
       injected_restores = 0;
       storage_restores = 0;
       packet_serial = 0;
+      watched_word = 'x;
+      watched_taken_at = -1.0;
       read_count = 0;
       foreach (last_read[i])
         last_read[i] = '0;
@@ -442,9 +552,9 @@
       extra_reset_allowed = 0;
     endfunction
 
-    function void fail(string message);
+    function void fail(string message, bit always_shown = 0);
       errors++;
-      if (errors <= error_limit)
+      if (errors <= error_limit || always_shown)
         $display("BENCH FAIL %s t=%0.3f ns: %s", test_name, $realtime, message);
     endfunction
 
@@ -470,6 +580,7 @@
       ecc_inject = '0;
       inject_pending = 0;
       inject_target = null;
+      doubt = null;
       corrected_count.reset(now);
       uncorrectable_count.reset(now);
       unknown_count.reset(now);
@@ -533,6 +644,8 @@
           packet.inject = 0;
           packet.inject_mask = '0;
           packet.storage_error = 0;
+          packet.doubt = null;
+          packet.status_counted = 0;
           packet.word = word;
           packet.left_fifo_at = -1.0;
           packet.taken_at = -1.0;
@@ -574,6 +687,80 @@
       inject_target = packet;
       inject_pending = 0;
       ecc_inject = '0;
+      if (doubt != null && doubt.open() && !doubt.superseded && doubt.next == null) begin
+        doubt.next = packet;
+        packet.doubt = doubt;
+        doubt.possible[2] = doubt.target.state == PACKET_WAITING;
+      end
+    endfunction
+
+    // A write of ECC_INJECT before the target's restore leaves open which of the two reads
+    // takes which mode. The stream-order view (outcome 0) stays in the registers above until
+    // another outcome is settled.
+    function void open_doubt(logic [1:0] value);
+      if (doubt != null && doubt.open() && !doubt.superseded &&
+          (doubt.target.state == PACKET_WAITING || doubt.next == null ||
+           doubt.next.state == PACKET_WAITING))
+        fail("stimulus writes ECC_INJECT again before the previous write's target is known");
+      if (doubt != null)
+        doubt.superseded = 1;
+      if (inject_target == null || inject_target.state != PACKET_WAITING || inject_target.storage_error)
+        return;
+      doubt = new(inject_target, value);
+      inject_target.doubt = doubt;
+    endfunction
+
+    function void apply_mode(ctx_packet packet, int mode);
+      packet.inject = mode;
+      packet.inject_mask = mode == 2 ? 120'd3 : '0;
+    endfunction
+
+    // check-bit events of a restore, once its mode is known
+    function void count_status(ctx_packet packet);
+      if (packet.status_counted || packet.state == PACKET_WAITING)
+        return;
+      if (packet.doubt != null && packet.doubt.open() && packet.doubt.settled_mode(packet) < 0)
+        return;
+      packet.status_counted = 1;
+      if (packet.inject != 0 && !packet.storage_error)
+        injected_restores++;
+      if (packet.storage_error)
+        storage_restores++;
+      if (packet.inject == 1)
+        corrected_count.add_event(packet.offered_at - 12 * core_period, packet.offered_at + core_period);
+      if (packet.inject == 2)
+        uncorrectable_count.add_event(packet.offered_at - 12 * core_period, packet.offered_at + core_period);
+    endfunction
+
+    // Drops the outcomes that an observation rules out. Once a packet's mode is the same in
+    // every outcome left, it is fixed. Outcome 1 without a next packet leaves nothing pending.
+    function void settle(ctx_inject_doubt item, bit allowed [OUTCOMES], string seen);
+      int mode;
+      if (item.failed)
+        return;
+      foreach (allowed[outcome])
+        item.possible[outcome] &= allowed[outcome];
+      if (item.count() == 0) begin
+        item.failed = 1;
+        fail($sformatf("ECC_INJECT %0d written before the restore of lane %0d tag %0d: %s, which no outcome allows",
+                       item.written, item.target.lane, item.target.tag, seen));
+        return;
+      end
+      mode = item.settled_mode(item.target);
+      if (mode >= 0)
+        apply_mode(item.target, mode);
+      if (item.next != null) begin
+        mode = item.settled_mode(item.next);
+        if (mode >= 0)
+          apply_mode(item.next, mode);
+      end
+      if (item.count() == 1 && item.possible[1] && item.next == null && !item.superseded) begin
+        ecc_inject = item.used_value();
+        inject_pending = 0;
+      end
+      count_status(item.target);
+      if (item.next != null)
+        count_status(item.next);
     endfunction
 
     function void write_register(logic [7:0] address, logic [31:0] data, realtime now);
@@ -581,6 +768,7 @@
         REG_SCRATCH:
           scratch = data;
         REG_ECC_INJECT: begin
+          open_doubt(data[1:0]);
           ecc_inject = data[1:0];
           inject_pending = (data[1:0] == 2'd1 || data[1:0] == 2'd2) ? int'(data[1:0]) : 0;
         end
@@ -612,6 +800,12 @@
           read.expected = scratch;
         REG_ECC_INJECT: begin
           read.expected = {30'd0, ecc_inject};
+          if (doubt != null && doubt.open() && !doubt.superseded) begin
+            read.doubt = doubt;
+            read.target_started = doubt.target.state != PACKET_WAITING;
+            read.next_accepted = doubt.next != null;
+            read.next_started = doubt.next != null && doubt.next.state != PACKET_WAITING;
+          end
           // the clear on use may reach a read that follows the packet closely
           if (inject_target != null && inject_target.state == PACKET_WAITING) begin
             read.alternative_valid = 1;
@@ -688,6 +882,8 @@
 
     function void fifo_taken(logic [63:0] word, realtime at);
       ctx_packet packet;
+      if (word === watched_word)
+        watched_taken_at = at;
       packet = fifo_packet(word);
       if (packet == null || packet.taken_at >= 0.0)
         return;
@@ -809,9 +1005,11 @@
         fail($sformatf("flow %0d restored out of order: lane %0d tag %0d before the save of lane %0d tag %0d",
                        packet.flow, lane, tag, flow_queue[packet.flow][0].lane, flow_queue[packet.flow][0].tag));
 
+      if (packet.doubt != null && packet.doubt.open())
+        restore_in_doubt(packet, data[119:0]);
       base = saved[packet.flow] ^ packet.inject_mask;
       expected = counter_update(base, 14'(packet.length), packet.first);
-      if (data[119:0] !== expected)
+      if (data[119:0] !== expected && !(packet.doubt != null && packet.doubt.failed))
         fail($sformatf("restore lane %0d tag %0d flow %0d: expected context %h, seen %h",
                        lane, tag, packet.flow, expected, data[119:0]));
 
@@ -837,18 +1035,25 @@
                        packet.previous_saved_at < 0.0 ? 0.0 : (offered - packet.previous_saved_at) / core_period,
                        (offered - bound) / core_period));
 
-      // check-bit events
-      if (packet.inject != 0 && !packet.storage_error)
-        injected_restores++;
-      if (packet.storage_error)
-        storage_restores++;
-      if (packet.inject == 1)
-        corrected_count.add_event(offered - 12 * core_period, offered + core_period);
-      if (packet.inject == 2)
-        uncorrectable_count.add_event(offered - 12 * core_period, offered + core_period);
+      count_status(packet);
       return 1;
     endfunction
 
+    function void restore_in_doubt(ctx_packet packet, context_t data);
+      bit allowed [OUTCOMES];
+      context_t clean;
+      context_t flipped;
+      clean = counter_update(saved[packet.flow], 14'(packet.length), packet.first);
+      flipped = counter_update(saved[packet.flow] ^ 120'd3, 14'(packet.length), packet.first);
+      foreach (allowed[outcome])
+        allowed[outcome] = data === (packet.doubt.mode(packet, outcome) == 2 ? flipped : clean);
+      settle(packet.doubt, allowed, $sformatf("the %s restore on lane %0d tag %0d has %s",
+                                              packet == packet.doubt.target ? "target's" : "next packet's",
+                                              packet.lane, packet.tag,
+                                              data === flipped ? "data bits 1:0 inverted" :
+                                              data === clean ? "the data as saved" : "neither expected context"));
+    endfunction
+
     // LANE SAVE
     function void save(int lane, logic [127:0] data, realtime now);
       ctx_packet packet;
@@ -936,7 +1141,9 @@
             fail($sformatf("packet completion %h for lane %0d tag %0d with no save", word, lane, tag));
             return;
           end
-          if (word !== expected_completion(packet))
+          if (packet.doubt != null && packet.doubt.open())
+            completion_in_doubt(packet, word);
+          if (word !== expected_completion(packet) && !(packet.doubt != null && packet.doubt.failed))
             fail($sformatf("packet completion lane %0d tag %0d: expected %h, seen %h",
                            lane, tag, expected_completion(packet), word));
           open_packet[lane][tag] = null;
@@ -983,11 +1190,25 @@
       endcase
     endfunction
 
+    function void completion_in_doubt(ctx_packet packet, logic [63:0] word);
+      bit allowed [OUTCOMES];
+      int mode;
+      foreach (allowed[outcome]) begin
+        mode = packet.doubt.mode(packet, outcome);
+        allowed[outcome] = word === packet_completion(packet.lane, packet.flow, packet.tag, mode == 1, mode == 2,
+                                                      packet.cookie);
+      end
+      settle(packet.doubt, allowed, $sformatf("the %s completion on lane %0d tag %0d reports corrected %b uncorrectable %b",
+                                              packet == packet.doubt.target ? "target's" : "next packet's",
+                                              packet.lane, packet.tag, word[38], word[37]));
+    endfunction
+
     function void check_read(ctx_read read, logic [63:0] word, realtime now);
       logic [31:0] value;
       int low;
       int high;
       ctx_counter counter;
+      bit allowed [OUTCOMES];
 
       value = word[31:0];
       last_read[read.address] = value;
@@ -1032,6 +1253,14 @@
         return;
       end
 
+      if (read.doubt != null && !read.doubt.failed) begin
+        foreach (allowed[outcome])
+          allowed[outcome] = read.doubt.read_allows(outcome, value, read.target_started, read.next_accepted,
+                                                    read.next_started);
+        settle(read.doubt, allowed, $sformatf("a later read of ECC_INJECT returns %h", value));
+        return;
+      end
+
       if (value !== read.expected && !(read.alternative_valid && value === read.alternative))
         fail($sformatf("register 0x%02h reads %h, expected %h", read.address, value, read.expected));
     endfunction
diff -ruN a/tb/ctx_tb_tests.svh b/tb/ctx_tb_tests.svh
--- a/tb/ctx_tb_tests.svh
+++ b/tb/ctx_tb_tests.svh
@@ -493,9 +493,289 @@
     read_register(REG_UNCORRECTABLE, value);
     if (model.injected_restores != 23)
       model.fail($sformatf("%0d injected restores seen, 23 planned", model.injected_restores));
+
+    inject_write_sweep();
+    read_register(REG_CORRECTED, value);
+    read_register(REG_UNCORRECTABLE, value);
     drain();
   endtask
 
+  // ECC_INJECT WRITTEN AROUND A BANK READ START
+  // Lane 5 holds two restores at its port, so D1 waits in the table for a credit with mode 1.
+  // The lane takes a restore at edge R, which starts D1's read, and a write of ECC_INJECT is
+  // accepted at an offset from R, with a read of ECC_INJECT and D2 of lane 6 behind it. The
+  // model keeps the outcomes that the ports allow. With the FIFO monitor the bench also knows
+  // the cycle in which the decoder took the write and requires the one outcome it gives: a
+  // write taken in D1's read cycle or later leaves D1 with mode 1 and the new value for D2,
+  // and an earlier one goes to the first read to start.
+  localparam int BANK_RESTORE_EDGES = 7;   // a bank read started in cycle n is valid at the port from edge n+7
+  localparam int SWEEP_HELD_LANE = 5;
+  localparam int SWEEP_OTHER_LANE = 6;
+  localparam int SWEEP_CYCLES = 10;        // cycle offsets -10 to 9 are recorded
+
+  string sweep_order [3] = '{"write 2, read, D2", "write 2, D2, read", "write 3, read, D2"};
+  int sweep_steps [3];
+  int sweep_failed [3];
+  int sweep_outcomes [3][OUTCOMES];
+  bit sweep_cover [3][2 * SWEEP_CYCLES][8];
+  string sweep_failed_at [3];
+
+  function automatic longint to_ps(realtime at);
+    return longint'(at * 1000.0);
+  endfunction
+
+  task automatic wait_until_ps(longint at);
+    if (at > to_ps($realtime))
+      #((at - to_ps($realtime)) / 1000.0);
+  endtask
+
+  function automatic string status_text(logic [63:0] word);
+    if (word[38] && word[37])
+      return "corrected and uncorrectable";
+    if (word[38])
+      return "corrected";
+    if (word[37])
+      return "uncorrectable";
+    return "neither";
+  endfunction
+
+  function automatic string data_text(ctx_packet packet, context_t previous);
+    if (packet.restored_context === counter_update(previous ^ 120'd3, 14'(packet.length), packet.first))
+      return "with bits 1:0 inverted";
+    if (packet.restored_context === counter_update(previous, 14'(packet.length), packet.first))
+      return "as saved";
+    return "with other data";
+  endfunction
+
+  task automatic inject_sweep_step(int variant, longint offset);
+    logic [1:0] value;
+    logic [63:0] first_word;
+    logic [63:0] second_word;
+    logic [63:0] write_word;
+    logic [63:0] read_word;
+    logic [63:0] first_completion;
+    logic [63:0] second_completion;
+    string reads;
+    ctx_packet first;
+    ctx_packet second;
+    context_t first_before;
+    context_t second_before;
+    longint core_step;
+    longint noc_step;
+    longint noc_edge;
+    longint core_edge;
+    longint release_edge;
+    longint accept_edge;
+    longint first_start;
+    longint second_start;
+    int errors_before;
+    int restores_before;
+    int cycle;
+    int phase;
+    int expected;
+    bit found;
+    string timing;
+
+    errors_before = model.errors;
+    value = variant == 2 ? 2'd3 : 2'd2;
+    core_step = to_ps(core_period);
+    noc_step = to_ps(noc_period);
+    completion_log.delete();
+
+    // two restores queued at the held lane
+    write_register(REG_ECC_INJECT, 32'd0);
+    restore_hold_low[SWEEP_HELD_LANE] = 1;
+    send(make_packet(SWEEP_HELD_LANE, fresh_flow(sweep_steps[variant] % 4)));
+    send(make_packet(SWEEP_HELD_LANE, fresh_flow((sweep_steps[variant] + 1) % 4)));
+    wait_sent();
+    wait_cycles(RESTORE_BOUND + 2);
+
+    // D1 waits for a credit with mode 1
+    write_register(REG_ECC_INJECT, 32'd1);
+    first_word = make_packet(SWEEP_HELD_LANE, fresh_flow((sweep_steps[variant] + 2) % 4));
+    send(first_word);
+    wait_sent();
+    wait_cycles(RESTORE_BOUND + 2);
+    first = model.open_packet[SWEEP_HELD_LANE][int'(first_word[47:40])];
+    first_before = model.saved[first.flow];
+    if (first.state != PACKET_WAITING || first.inject != 1) begin
+      model.fail("ECC_INJECT sweep: D1 is not waiting with mode 1 before the lane is released");
+      restore_hold_low[SWEEP_HELD_LANE] = 0;
+      wait_idle();
+      return;
+    end
+
+    second_word = make_packet(SWEEP_OTHER_LANE, fresh_flow((sweep_steps[variant] + 3) % 4));
+    write_word = register_write(REG_ECC_INJECT, 32'(value), rng.next());
+    read_word = register_read(REG_ECC_INJECT, rng.next());
+    model.watched_word = write_word;
+    model.watched_taken_at = -1.0;
+
+    // release edge and write edge
+    @(posedge clk_noc);
+    noc_edge = to_ps($realtime);
+    @(negedge clk_core);
+    core_edge = to_ps(core_rise_at);
+    release_edge = core_edge + core_step * ((noc_edge + 10 * core_step - core_edge) / core_step);
+    found = 0;
+    for (int i = 0; i < 8 && !found; i++) begin
+      accept_edge = noc_edge + noc_step * ((release_edge + offset - noc_edge + noc_step / 2) / noc_step);
+      if (accept_edge - release_edge - offset < 10 && release_edge + offset - accept_edge < 10)
+        found = 1;
+      else
+        release_edge += core_step;
+    end
+    if (!found)
+      model.fail($sformatf("ECC_INJECT sweep: no clk_noc edge %0d ps from a clk_core edge", offset));
+
+    fork
+      begin
+        wait_until_ps(release_edge - core_step * 3 / 4);
+        restores_before = lane_restores[SWEEP_HELD_LANE];
+        restore_hold_low[SWEEP_HELD_LANE] = 0;
+        wait_until_ps(release_edge + core_step / 10);
+        if (lane_restores[SWEEP_HELD_LANE] != restores_before + 1)
+          model.fail("ECC_INJECT sweep: the held lane took no restore at its release edge");
+      end
+      begin
+        wait_until_ps(accept_edge - noc_step + noc_step / 10);
+        send(write_word);
+        if (variant == 1) begin
+          send(second_word);
+          send(read_word);
+        end else begin
+          send(read_word);
+          send(second_word);
+        end
+        wait_until_ps(accept_edge + noc_step / 10);
+        if (!desc_taken || desc_word !== write_word)
+          model.fail("ECC_INJECT sweep: the write was not accepted at its clk_noc edge");
+      end
+    join
+    wait_sent();
+    second = model.open_packet[SWEEP_OTHER_LANE][int'(second_word[47:40])];
+    second_before = model.saved[second.flow];
+
+    // both reads have started
+    wait_restored(first_word);
+    wait_restored(second_word);
+    check_register(REG_ECC_INJECT, value == 2'd3 ? 32'd3 : 32'd0, "ECC_INJECT after the reads of D1 and D2");
+    wait_idle();
+
+    if (first.doubt == null) begin
+      model.fail("ECC_INJECT sweep: D1 was restored before the write was accepted");
+      return;
+    end
+
+    // cycle of the write against D1's read start, from the FIFO monitor
+    first_start = to_ps(first.offered_at) - BANK_RESTORE_EDGES * core_step;
+    second_start = to_ps(second.offered_at) - BANK_RESTORE_EDGES * core_step;
+    phase = int'(((accept_edge - release_edge) % core_step + core_step) % core_step / (noc_step - core_step));
+    timing = "";
+    if (model.fifo_monitor) begin
+      if (model.watched_taken_at < 0.0) begin
+        model.fail("ECC_INJECT sweep: the FIFO monitor did not see the write leave the output register");
+      end else begin
+        cycle = int'(real'(to_ps(model.watched_taken_at) - core_step - first_start) / real'(core_step));
+        timing = $sformatf(", in cycle %0d from D1's read start", cycle);
+        if (cycle >= -SWEEP_CYCLES && cycle < SWEEP_CYCLES && phase < 8)
+          sweep_cover[variant][cycle + SWEEP_CYCLES][phase] = 1;
+        expected = cycle >= 0 ? 0 : (first_start < second_start ? 1 : 2);
+        if (!first.doubt.failed && (first.doubt.settled_mode(first) != first.doubt.mode(first, expected) ||
+                                    first.doubt.settled_mode(second) != first.doubt.mode(second, expected)))
+          model.fail($sformatf("ECC_INJECT sweep: write %0d ps from the release%s, so %s expected, ports show %s",
+                               offset, timing, first.doubt.describe(expected), first.doubt.outcomes()));
+      end
+    end
+
+    // step verdict
+    sweep_steps[variant]++;
+    for (int outcome = 0; outcome < OUTCOMES; outcome++)
+      if (first.doubt.count() == 1 && first.doubt.possible[outcome])
+        sweep_outcomes[variant][outcome]++;
+    if (model.errors != errors_before) begin
+      first_completion = '0;
+      second_completion = '0;
+      reads = "";
+      foreach (completion_log[i]) begin
+        if (completion_log[i][63:61] == CPL_PACKET && completion_log[i][60:58] == 3'(first.lane) &&
+            completion_log[i][46:39] == 8'(first.tag))
+          first_completion = completion_log[i];
+        if (completion_log[i][63:61] == CPL_PACKET && completion_log[i][60:58] == 3'(second.lane) &&
+            completion_log[i][46:39] == 8'(second.tag))
+          second_completion = completion_log[i];
+        if (completion_log[i][63:61] == CPL_READ && completion_log[i][60:53] == REG_ECC_INJECT)
+          reads = {reads, reads == "" ? "" : ", ", $sformatf("%0d", completion_log[i][31:0])};
+      end
+      sweep_failed[variant]++;
+      sweep_failed_at[variant] = {sweep_failed_at[variant], sweep_failed_at[variant] == "" ? "" : " ",
+                                  $sformatf("%0d", offset)};
+      model.fail($sformatf("ECC_INJECT sweep (%s): write accepted %0d ps from the release of lane %0d%s: D1 restored %s, completion %s; D2 restored %s, completion %s; ECC_INJECT read %s",
+                           sweep_order[variant], offset, SWEEP_HELD_LANE, timing,
+                           data_text(first, first_before), status_text(first_completion),
+                           data_text(second, second_before), status_text(second_completion), reads), 1);
+    end
+  endtask
+
+  // Five clk_core cycles span four clk_noc cycles, so the offsets lie on a 0.25 ns grid, and
+  // from -6 to +6 ns the write meets each of the four phases of clk_noc against clk_core at
+  // twelve offsets one cycle apart. At a given phase the crossing and the start take fixed
+  // times, so each phase moves the write over twelve consecutive cycles around D1's read.
+  task automatic inject_write_sweep();
+    longint grid;
+    longint first_offset;
+    longint core_edge;
+    longint noc_edge;
+    int low;
+    int high;
+    string missing;
+
+    grid = to_ps(noc_period) - to_ps(core_period);
+    @(posedge clk_noc);
+    noc_edge = to_ps($realtime);
+    @(negedge clk_core);
+    core_edge = to_ps(core_rise_at);
+    first_offset = -6000 + (((noc_edge - core_edge + 6000) % grid) + grid) % grid;
+    watchdog_cycles = core_cycle + 3 * 13000 / grid * 150 + 2000;
+    lanes_auto(1, 2, 100);
+    completion_logging = 1;
+
+    foreach (sweep_order[variant]) begin
+      sweep_failed_at[variant] = "";
+      for (longint offset = first_offset; offset <= 6000; offset += grid)
+        inject_sweep_step(variant, offset);
+    end
+    completion_logging = 0;
+    completion_log.delete();
+
+    // summary
+    foreach (sweep_order[variant]) begin
+      low = SWEEP_CYCLES;
+      high = -SWEEP_CYCLES;
+      missing = "";
+      for (int cycle = -SWEEP_CYCLES; cycle < SWEEP_CYCLES; cycle++)
+        for (int phase = 0; phase < 8; phase++)
+          if (sweep_cover[variant][cycle + SWEEP_CYCLES][phase]) begin
+            low = cycle < low ? cycle : low;
+            high = cycle > high ? cycle : high;
+          end
+      for (int cycle = -2; cycle <= 3; cycle++)
+        for (int phase = 0; phase < int'(to_ps(core_period) / grid); phase++)
+          if (model.fifo_monitor && !sweep_cover[variant][cycle + SWEEP_CYCLES][phase])
+            missing = {missing, $sformatf(" %0d/%0d", cycle, phase)};
+      $display("BENCH ecc: ECC_INJECT sweep (%s): %0d steps from %0d ps, %0d failed%s; D1 first %0d, write first %0d, D2 first %0d%s",
+               sweep_order[variant], sweep_steps[variant], first_offset, sweep_failed[variant],
+               sweep_failed[variant] != 0 ? {" at", " ", sweep_failed_at[variant], " ps"} : "",
+               sweep_outcomes[variant][0], sweep_outcomes[variant][1], sweep_outcomes[variant][2],
+               model.fifo_monitor ? $sformatf("; write cycles %0d to %0d from D1's read start", low, high) : "");
+      if (missing != "")
+        model.fail($sformatf("ECC_INJECT sweep (%s) left cycle/phase%s uncovered", sweep_order[variant], missing), 1);
+    end
+    if (sweep_failed[0] + sweep_failed[1] + sweep_failed[2] != 0)
+      model.fail($sformatf("ECC_INJECT sweep failed at %0d of %0d steps", sweep_failed[0] + sweep_failed[1] + sweep_failed[2],
+                           sweep_steps[0] + sweep_steps[1] + sweep_steps[2]), 1);
+  endtask
+
   // ECC_INJECT reaches only data bits 0 and 1. With the probes bound, bits of stored words
   // are inverted in the SRAM model instead: in each bank every one of the 128 single errors,
   // and for each of the 127 even syndromes a double error that gives it. Sixteen flows per
diff -ruN a/tb/run_all.sh b/tb/run_all.sh
--- a/tb/run_all.sh
+++ b/tb/run_all.sh
@@ -115,6 +115,7 @@
     "bench_eco1_pending_no_request.patch|+test=core_reset|left without a NoC flush"
     "bench_eco1_core_flush_no_pending.patch|+test=core_reset|core_flush low with a core reset pending"
     "bench_eco1_head_stale_kept.patch|+test=noc_reset|descriptor stream still closed"
+    "bench_lp_inject_registered_clear.patch|+test=ecc|ECC_INJECT sweep failed at"
   )
   case_failed=0
   for entry in "${cases[@]}"; do
