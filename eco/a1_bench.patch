generated with: for f in plu_model.sv plu_tb.sv; do diff -u --label a/tb/$f --label b/tb/$f tb/$f build/a1/tb/$f; done
--- a/tb/plu_model.sv
+++ b/tb/plu_model.sv
@@ -85,6 +85,8 @@
 
   // write buffer and recent writes
   bit          buffer_full;
+  int          write_wait;
+  bit          write_force;
   write_t      buffer;
   write_t      recent_writes[$];
   longint      last_issue_edge;
@@ -128,6 +130,14 @@
   int          max_grants;
 
   realtime     hclk_period;
+  realtime     clk_period;
+
+  // revision A1: forced writes and the write-forced status
+  bit          a1;
+  longint      forced_writes;
+  realtime     forced_at[$];
+  bit          forced_cut[$];
+  realtime     status_clear_time;
   int          clear_bound;
   int          snapshot_hclk;
 
@@ -138,6 +148,12 @@
     armed = 0;
     cycle = 0;
     hclk_period = 2.5;
+    clk_period = 0.943;
+    a1 = $test$plusargs("revision=a1");
+    forced_writes = 0;
+    status_clear_time = -1000;
+    write_wait = 0;
+    write_force = 0;
     clear_bound = 110;
     snapshot_hclk = 34;
     phase = RESET;
@@ -269,6 +285,7 @@
     end
     issue_now = buffer_full && pending == 0;
     pred_lookup_ready = open && (pending == 0 || (pending & ~cur_served) == 0);
+    if (a1 && write_force && pending != 0) pred_lookup_ready = 0;
     pred_table_ready = open && (!buffer_full || issue_now);
   endfunction
 
@@ -310,6 +327,11 @@
     if (buffer_full && n - buffer.accepted <= 3) mark_either(buffer.addr, buffer.data);
     recent_writes.delete();
     buffer_full = 0;
+    write_wait = 0;
+    write_force = 0;
+
+    // the reset may cut the level of a recent forced write short
+    foreach (forced_at[i]) if (now - forced_at[i] < 6 * clk_period * 1ns) forced_cut[i] = 1;
     active = 0;
     pending = '0;
     loads.delete();
@@ -522,6 +544,7 @@
     int unsigned events[COUNTERS] = '{0, 0, 0, 0};
     bit accept = lookup_valid && obs_lookup_ready;
     bit write_accept = table_valid && obs_table_ready;
+    bit write_waits = buffer_full && !issue_now;
 
     if (phase == RESET) return;
 
@@ -618,6 +641,21 @@
       next_write_tag = -1;
     end
 
+    // a write that waited 4 cycles after its acceptance edge forces its issue
+    if (write_waits) begin
+      write_wait++;
+      if (a1 && write_wait >= 4 && !write_force) begin
+        write_force = 1;
+        forced_writes++;
+        forced_at.push_back(now);
+        forced_cut.push_back(0);
+        if (verbose) $display("cycle %0d: write forced at edge %0d", cycle, at);
+      end
+    end else begin
+      write_wait = 0;
+      write_force = 0;
+    end
+
     replay_cycles += events[1];
     partner_lanes += events[2];
     push_history(events);
@@ -654,6 +692,7 @@
   // after hresetn no snapshot from before the reset is returned, so earlier clears no longer apply
   function void hreset_released(realtime t);
     hreset_release_time = t;
+    status_clear_time = t;
     clear_prev.delete();
     clear_cur.delete();
     for (longint q = hreset_cycle; q <= cycle + clear_bound; q++) clear_cur.push_back(q);
@@ -729,14 +768,44 @@
     longint first = cycle_at(t - snapshot_hclk * hclk_period * 1ns);
     bit [5:0] allowed = '0;
     if (value == 32'h1 && after_hreset(t)) return;
+    if (a1 && value == 32'h3 && after_hreset(t)) begin
+      check_write_forced(value[1], t);
+      return;
+    end
     for (longint s = first; s < cycle_modes.size(); s++) allowed |= cycle_modes[s];
     if ((value & ~32'h0000_0073) != 0) fail($sformatf("STATUS reads %h, unused bits set", value));
-    if (value[1] !== 1'b0) fail("STATUS.WRITE_FORCED reads 1 in A0");
+    if (!a1 && value[1] !== 1'b0) fail("STATUS.WRITE_FORCED reads 1 in A0");
+    if (a1) check_write_forced(value[1], t);
     if (!allowed[5] && (value[6:4] > 4 || !allowed[value[6:4]]))
       fail($sformatf("STATUS.APPLIED_MODE reads %0d, modes in use %b", value[6:4], allowed[4:0]));
     if (value[0] === 1'b0) mode_busy_clear(t);
   endfunction
 
+  // a clear written to STATUS takes effect at the edge that ends its data phase
+  function void status_clear(realtime t);
+    status_clear_time = t;
+  endfunction
+
+  // the read data was registered half a bus cycle before t, from the bit as that edge leaves it, which
+  // is the bit in the read's data phase. a forced write's level rises half a clock cycle after it is
+  // recorded, and every bus edge that samples it high sets the bit two edges later, so a read registered
+  // more than two bus cycles after the rise sees the bit set, and a clear registered less than two after
+  // the fall may be overridden. a tenth of a bus cycle is allowed for rounding.
+  function void check_write_forced(logic seen, realtime t);
+    realtime sampled = t - hclk_period * 0.5ns;
+    realtime cleared = status_clear_time + hclk_period * 0.5ns;
+    bit must = 0;
+    bit may = 0;
+    foreach (forced_at[i]) begin
+      realtime rise = forced_at[i] + clk_period * 0.5ns;
+      realtime fall = rise + 4 * clk_period * 1ns;
+      if (rise + 1.9 * hclk_period * 1ns < sampled && fall + 2.1 * hclk_period * 1ns > cleared) may = 1;
+      if (!forced_cut[i] && rise > cleared && rise + 2 * hclk_period * 1ns < sampled) must = 1;
+    end
+    if (seen !== 1'b1 && must) fail("STATUS.WRITE_FORCED reads 0 after a forced write");
+    if (seen !== 1'b0 && !may) fail("STATUS.WRITE_FORCED reads 1 with no forced write since the last clear");
+  endfunction
+
   // MODE_BUSY may clear only once the clock side runs the written mode with its ports open
   function void mode_busy_clear(realtime t);
     bit consistent = (phase == OPEN) && (mode == mode_reg || (mode < 0 && candidates[mode_reg]));
--- a/tb/plu_tb.sv
+++ b/tb/plu_tb.sv
@@ -260,7 +260,7 @@
           offer = 1;
         end
       end else if (workload) begin
-        if (write_queue.size() == 0) begin
+        if (write_queue.size() == 0 || model.a1) begin
           lookup_mask = 16'hffff;
           for (int l = 0; l < 16; l++) lookup_index[12*l +: 12] = 12'($urandom());
           offer = 1;
@@ -445,6 +445,7 @@
     case (addr)
       MODE_ADDR: model.mode_write(value, $realtime);
       CONTROL_ADDR: if (value[0]) model.counter_clear_requested();
+      STATUS_ADDR: if (model.a1 && value[1]) model.status_clear($realtime);
       default: ;
     endcase
   endfunction
@@ -695,6 +696,10 @@
     $display("FIGURE workload_from_ns %.1f", start / 1ns);
     $display("FIGURE workload_to_ns %.1f", $realtime / 1ns);
     if (figure < 15.0) model.fail($sformatf("workload serves %.3f lanes per cycle, below 15.0", figure));
+
+    // one write every 32 cycles, each forced at the cost of one acceptance slot
+    if (model.a1 && (figure < 15.49 || figure > 15.51))
+      model.fail($sformatf("workload serves %.3f lanes per cycle in A1, expected 15.5", figure));
     workload = 0;
     check_counters();
   endtask
@@ -865,7 +870,8 @@
     clk_cycles(100);
     bus_read(VECTORS_ADDR + 8'hc, value);
     clk_cycles(200);
-    if (model.writes_issued != start) model.fail("a write issued under sustained lookups");
+    if (!model.a1 && model.writes_issued != start) model.fail("a write issued under sustained lookups");
+    if (model.a1 && model.writes_issued != start + 2) model.fail("sustained lookups held a write back in A1");
     lookup_rate = 0;
     held_valid = 0;
     wait_quiet();
@@ -1421,8 +1427,22 @@
       return;
     end
 
+    // the A1 case is replayed with the interface's outcome in A1. the file still loses two slots, which
+    // the model check rejected, so only the edge after the force loses one.
+    if (a1 && model.a1) begin
+      case_vector_t v = vectors[0];
+      vectors.delete();
+      for (int i = 0; i <= 8; i++) begin
+        v.offer = i;
+        v.accept = i < 5 ? i : i + 1;
+        v.result = v.accept + v.latency;
+        vectors.push_back(v);
+      end
+      foreach (words[i]) if (words[i].offer >= 0) words[i].issue = 6;
+    end
+
     // the A1 case is replayed with its A0 outcome: a vector accepted at every edge up to 8, the write held
-    if (a1) begin
+    else if (a1) begin
       case_vector_t v = vectors[0];
       vectors.delete();
       for (int i = 0; i <= 8; i++) begin
@@ -1641,6 +1661,256 @@
     check_counters();
   endtask
 
+  // revision A1: a burst of vectors in 16-copy mode, every fourth lane on the word that each table write
+  // of the burst replaces. every write is forced and costs one acceptance slot
+  task automatic forced_burst(int vectors = 16, int writes = 1, int spacing = 0, bit timed_clears = 0);
+    int words[16];
+    int a = $urandom_range(4095);
+    longint forced = model.forced_writes;
+    longint start = cycle;
+    bit taken[longint];
+    foreach (words[l]) words[l] = (l % 4 == 0) ? a : $urandom_range(4095);
+    vector_accepted_at.delete();
+    word_accepted_at.delete();
+    model.tag_result.delete();
+    model.write_issue.delete();
+    for (int i = 0; i < vectors; i++) begin
+      vector_t v;
+      v.mask = 16'hffff;
+      v.grants = 1;
+      v.offer_at = 0;
+      v.tag = i;
+      for (int l = 0; l < 16; l++) v.index[12*l +: 12] = alias_of(words[l]);
+      vector_queue.push_back(v);
+    end
+    for (int w = 0; w < writes; w++) begin
+      word_t word;
+      word.addr = alias_of(a);
+      word.data = {$urandom(), $urandom()};
+      word.offer_at = start + 4 + w * spacing;
+      word.tag = w;
+      write_queue.push_back(word);
+    end
+    if (timed_clears) begin
+      racing_clear(forced + 1);
+      late_clear(forced + writes);
+    end
+    wait_quiet();
+
+    // count and order of results
+    for (int i = 0; i < vectors; i++) begin
+      if (!vector_accepted_at.exists(i) || !model.tag_result.exists(i)) begin
+        model.fail($sformatf("burst vector %0d was not accepted or returned", i));
+        return;
+      end
+      taken[vector_accepted_at[i]] = 1;
+      if (i > 0 && model.tag_result[i] <= model.tag_result[i - 1])
+        model.fail($sformatf("burst vector %0d returned at edge %0d, before vector %0d", i, model.tag_result[i], i - 1));
+    end
+    if (vector_accepted_at[vectors - 1] - vector_accepted_at[0] != vectors - 1 + writes)
+      model.fail($sformatf("%0d burst vectors accepted over %0d edges, expected %0d with %0d forced writes", vectors,
+                           vector_accepted_at[vectors - 1] - vector_accepted_at[0] + 1, vectors + writes, writes));
+    if (model.forced_writes != forced + writes)
+      model.fail($sformatf("%0d forced writes in the burst, expected %0d", model.forced_writes - forced, writes));
+
+    // the flag sets at the fourth edge after acceptance and the write issues two edges later. the only
+    // slot lost is the edge before the issue edge, so the vector just ahead sees the old word
+    for (int w = 0; w < writes; w++) begin
+      longint issued;
+      if (!word_accepted_at.exists(w) || !model.write_issue.exists(w)) begin
+        model.fail($sformatf("burst write %0d was not accepted or issued", w));
+        continue;
+      end
+      issued = model.write_issue[w];
+      if (issued - word_accepted_at[w] != 6)
+        model.fail($sformatf("burst write accepted at edge %0d issued at edge %0d, expected 6 edges later",
+                             word_accepted_at[w], issued));
+      if (!taken.exists(issued - 2) || taken.exists(issued - 1) || !taken.exists(issued))
+        model.fail($sformatf("vectors at edges %0d to %0d around the write issued at edge %0d: %b%b%b, expected 101",
+                             issued - 2, issued, issued, taken.exists(issued - 2), taken.exists(issued - 1),
+                             taken.exists(issued)));
+    end
+  endtask
+
+  task automatic wait_forced(longint n);
+    int waited = 0;
+    while (model.forced_writes < n) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 2000) begin
+        model.fail($sformatf("forced write %0d never came", n));
+        return;
+      end
+    end
+  endtask
+
+  // a clear written at once after the force may be overridden by the level, so the model takes either
+  // value. a second clear after the level has passed must hold
+  task automatic racing_clear(longint n);
+    logic [31:0] status;
+    wait_forced(n);
+    @(posedge hclk);
+    bus_write(STATUS_ADDR, 32'h0000_0002);
+    bus_read(STATUS_ADDR, status);
+    bus_write(STATUS_ADDR, 32'h0000_0002);
+    bus_read(STATUS_ADDR, status);
+    if (status[1] !== 1'b0) model.fail($sformatf("STATUS reads %h after a clear behind a forced write", status));
+  endtask
+
+  // the level lasts four clock cycles and sets the bit at most two bus edges after it falls, so a clear
+  // whose data phase starts at the first bus edge after the fall must hold
+  task automatic late_clear(longint n);
+    logic [31:0] status;
+    realtime fall;
+    wait_forced(n);
+    fall = model.forced_at[n - 1] + (4.5 * clk_period + 0.1 * hclk_period) * 1ns;
+    while ($realtime < fall) @(posedge hclk);
+    bus_write(STATUS_ADDR, 32'h0000_0002);
+    bus_read(STATUS_ADDR, status);
+    if (status[1] !== 1'b0)
+      model.fail($sformatf("STATUS reads %h after a clear written once the level of a forced write had fallen", status));
+  endtask
+
+  // a write accepted during a vector of 16 grant cycles in 1-copy mode waits until the vector's last
+  // grant cycle. it is forced when it waits four cycles, and a single-lane vector that follows at the
+  // edge that ends the long one then loses the next slot
+  task automatic force_boundary(int offset, bit follow);
+    int words[16];
+    longint start;
+    longint forced = model.forced_writes;
+    bit expect_forced = offset <= 12;
+    longint expect_issue = follow ? 18 : 17;
+    word_t word;
+    foreach (words[l]) words[l] = 5 + 16 * l;
+    bus_write(STATUS_ADDR, 32'h0000_0002);
+    vector_accepted_at.delete();
+    word_accepted_at.delete();
+    model.write_issue.delete();
+    start = cycle + 4;
+    push_vector(16'hffff, words, 16);
+    vector_queue[vector_queue.size() - 1].offer_at = start;
+    vector_queue[vector_queue.size() - 1].tag = 0;
+    if (follow)
+      for (int i = 1; i <= 2; i++) begin
+        push_vector(16'h0001, words, 1);
+        vector_queue[vector_queue.size() - 1].offer_at = start + 15 + i;
+        vector_queue[vector_queue.size() - 1].tag = i;
+      end
+    word.addr = alias_of($urandom_range(4095));
+    word.data = {$urandom(), $urandom()};
+    word.offer_at = start + offset;
+    word.tag = 0;
+    write_queue.push_back(word);
+    wait_quiet();
+
+    if (vector_accepted_at[0] != start || word_accepted_at[0] != start + offset) begin
+      model.fail($sformatf("boundary case: vector accepted at edge %0d and write at %0d, planned %0d and %0d",
+                           vector_accepted_at[0], word_accepted_at[0], start, start + offset));
+      return;
+    end
+    if (model.write_issue[0] != start + expect_issue)
+      model.fail($sformatf("write accepted %0d edges into a 16-cycle vector issued at edge %0d, expected %0d",
+                           offset, model.write_issue[0] - start, expect_issue));
+    if (follow && (vector_accepted_at[1] != start + 16 || vector_accepted_at[2] != start + 18))
+      model.fail($sformatf("vectors behind the forced write accepted at edges %0d and %0d, expected 16 and 18",
+                           vector_accepted_at[1] - start, vector_accepted_at[2] - start));
+    if (model.forced_writes != forced + expect_forced)
+      model.fail($sformatf("model counts %0d forced writes for a wait of %0d cycles", model.forced_writes - forced,
+                           16 - offset));
+    expect_write_forced(expect_forced);
+  endtask
+
+  // a STATUS read whose address phase is the data phase of a clear returns the bit as the clear leaves it
+  task automatic clear_then_read();
+    logic [31:0] status;
+    logic [31:0] unused;
+    bit error;
+    int clear = bus_post(1, STATUS_ADDR, 32'h0000_0002);
+    int read = bus_post(0, STATUS_ADDR);
+    bus_wait(clear, unused, error);
+    bus_wait(read, status, error);
+    if (status[1] !== 1'b0) model.fail($sformatf("STATUS reads %h in the cycle after a clear", status));
+  endtask
+
+  task automatic expect_write_forced(bit value);
+    logic [31:0] status;
+    repeat (8) @(posedge hclk);
+    bus_read(STATUS_ADDR, status);
+    if (status[1] !== value) model.fail($sformatf("STATUS reads %h, expected WRITE_FORCED %0d", status, value));
+  endtask
+
+  task automatic test_forced();
+    if (!model.a1) begin
+      model.fail("test=forced needs +revision=a1");
+      return;
+    end
+    startup();
+    load_table();
+    expect_write_forced(0);
+
+    // set once per forced write, kept until a one is written to it
+    repeat (3) begin
+      logic [31:0] unused;
+      bit error;
+      forced_burst();
+      expect_write_forced(1);
+      expect_write_forced(1);
+      bus_write(STATUS_ADDR, 32'hffff_fffd);
+      expect_write_forced(1);
+
+      // a one in bit 1 written elsewhere, or in a halfword transfer, clears nothing
+      bus_write(CONTROL_ADDR, 32'h0000_0002);
+      bus_write(VECTORS_ADDR, 32'h0000_0002);
+      bus_wait(bus_post(1, STATUS_ADDR, 32'h0000_0002, 3'd1), unused, error);
+      if (!error) model.fail("halfword write to STATUS got no ERROR response");
+      expect_write_forced(1);
+      clear_then_read();
+      expect_write_forced(0);
+    end
+
+    // two forced writes 64 cycles apart in one burst, each cleared behind its level
+    forced_burst(96, 2, 64, 1);
+    expect_write_forced(0);
+
+    // rst_n alone after an odd number of forced writes
+    assert_rst_n();
+    clk_cycles(20);
+    release_rst_n();
+    wait_mode_busy_clear();
+    expect_write_forced(0);
+    repeat (40) @(posedge hclk);
+    expect_write_forced(0);
+    forced_burst();
+    expect_write_forced(1);
+    bus_write(STATUS_ADDR, 32'h0000_0002);
+    expect_write_forced(0);
+
+    // hresetn alone after an odd number of forced writes since rst_n
+    repeat (2) forced_burst();
+    bus_write(STATUS_ADDR, 32'h0000_0002);
+    expect_write_forced(0);
+    @(posedge hclk);
+    hreset_request = 1;
+    repeat (4) @(posedge hclk);
+    hreset_request = 0;
+    repeat (2) @(posedge hclk);
+    wait_mode_busy_clear();
+    expect_write_forced(0);
+    repeat (40) @(posedge hclk);
+    expect_write_forced(0);
+    forced_burst();
+    expect_write_forced(1);
+
+    // waits of four and three cycles in 1-copy mode
+    set_mode(0);
+    load_table();
+    force_boundary(12, 0);
+    force_boundary(13, 0);
+    force_boundary(12, 1);
+    traffic(300, 100, -1, 20);
+    check_counters();
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "workload": test_workload();
@@ -1654,6 +1924,7 @@
       "random": test_random();
       "cases": test_cases();
       "case_rounds": test_case_rounds();
+      "forced": test_forced();
       default: model.fail({"unknown test ", name});
     endcase
   endtask
@@ -1710,6 +1981,7 @@
     model.verbose = $test$plusargs("verbose");
     if (!$value$plusargs("trace=%d", trace_from)) trace_from = 0;
     if (!$value$plusargs("hclk_period_ns=%f", model.hclk_period)) model.hclk_period = 2.5;
+    if (!$value$plusargs("period_ns=%f", model.clk_period)) model.clk_period = 0.943;
 
     run_test(test_name);
 
