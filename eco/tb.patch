diff -ru a/tb/ofec_tb.sv b/tb/ofec_tb.sv
--- a/tb/ofec_tb.sv
+++ b/tb/ofec_tb.sv
@@ -28,6 +28,9 @@
   localparam int MESH_LATENCY = 3;
   localparam int LONGEST_LINK = 8;
   localparam int LINK_BITS = 32 * ROWS_PER_LANE;
+  localparam int SNAPSHOT_MARGIN = 5;
+  localparam int COPY_RETURN = 9;
+  localparam int READY_CYCLES = 12;
 
   localparam logic [11:0] MODE = 12'h000;
   localparam logic [11:0] BLOCK_ALIGN = 12'h004;
@@ -164,9 +167,9 @@
   always @(posedge clk) cyc <= cyc + 1;
 
   // each run has its own seed and hclk phase unless the plusargs give them
-  string run_names[11] = '{"workload", "stalls", "bursts", "align", "enable", "reset_clk", "reset_hclk",
-                           "reset_both", "mode_writes", "registers", "model_case"};
-  real run_phases[11] = '{0.37, 1.10, 0.05, 2.21, 0.83, 1.61, 0.52, 1.37, 2.02, 0.91, 1.77};
+  string run_names[12] = '{"workload", "stalls", "bursts", "align", "enable", "reset_clk", "reset_hclk",
+                           "reset_both", "mode_writes", "registers", "model_case", "snapshots"};
+  real run_phases[12] = '{0.37, 1.10, 0.05, 2.21, 0.83, 1.61, 0.52, 1.37, 2.02, 0.91, 1.77, 1.19};
 
   function automatic int run_number(string name);
     foreach (run_names[i]) if (run_names[i] == name) return i;
@@ -274,6 +277,9 @@
   int sof_random_percent = 0;
   int force_first = -1;
   int force_last = -1;
+  int slip_target = -1;
+  int slip_base = 0;
+  bit sof_pending = 0;
   int next_id = 0;
   int beat_cycle[$];
   int beats_sent = 0;
@@ -360,6 +366,10 @@
           sof_count++;
         end
         if (sof_random_percent > 0 && rand_below(100) < sof_random_percent) sof = 1;
+
+        // The reference has decided every beat but the one in the input station, so a pay_sof is held back
+        // while that beat's slip could reach the target.
+        if (slip_target >= 0) sof = cands[0].slips - slip_base + sof_pending < slip_target;
       end
       beat_store.push_back(data);
       beat_cycle.push_back(k);
@@ -375,6 +385,7 @@
     end
     pay_valid = pv;
     pay_sof = sof;
+    sof_pending = pv && sof;
     pay_data = data;
 
     // configuration window: one more candidate takes the new value in this cycle
@@ -535,7 +546,13 @@
   int last_waits = 0;
   int snap_first = 0;
   int snap_last = 0;
-  bit snap_zero = 1;
+  bit snap_cut = 0;
+  bit snap_open = 0;
+  bit [3:0] copies_seen;
+  int snapshots_checked = 0;
+  int copies_total[4] = '{0, 0, 0, 0};
+  logic [31:0] copies_read[4];
+  string snap_what = "snapshot";
 
   always @(posedge hclk) hreset_edges <= hresetn ? 0 : hreset_edges + 1;
 
@@ -555,7 +572,54 @@
     end
   endfunction
 
-  function automatic void data_phase_done(ahb_op_t op);
+  // The copies may read 0 when the clk domain was in reset, or not yet configured after it, during the
+  // transfer. It is configured from the release cycle on, and READY follows within READY_CYCLES.
+  function automatic bit copies_may_be_zero();
+    return clk_side_in_reset() || cands[0].reset_cycle >= snap_first
+           || (cands[0].release_cycle >= 0 && snap_last <= cands[0].release_cycle + READY_CYCLES);
+  endfunction
+
+  // The clk cycle of the copy does not show at the ports. In model cycles it follows the address phase and
+  // comes at least COPY_RETURN cycles before the data phase ends, 3 for the counter path and 6 for the
+  // acknowledge to cross back. Every cycle of that window with SNAPSHOT_MARGIN on either side is a candidate.
+  function automatic void snapshot_written();
+    bit zero;
+    snap_last = cyc;
+    zero = copies_may_be_zero();
+    snap_open = 1;
+    copies_seen = 0;
+    foreach (cands[i])
+      cands[i].take_snapshot(snap_first - SNAPSHOT_MARGIN, snap_last - COPY_RETURN + SNAPSHOT_MARGIN, zero);
+  endfunction
+
+  // copies against every candidate
+  function automatic void copies_done();
+    gear_model keep[$];
+    snap_open = 0;
+    snapshots_checked++;
+    foreach (copies_total[c]) copies_total[c] += copies_read[c];
+    foreach (cands[i]) if (cands[i].read_snapshot(copies_read)) keep.push_back(cands[i]);
+    if (keep.size() > 0) begin
+      cands = keep;
+      return;
+    end
+    fail($sformatf("%s: counters read ACCEPTED %0d ENCODED %0d DROPPED %0d SLIPS %0d, not an interval of the reference",
+                   snap_what, copies_read[0], copies_read[1], copies_read[2], copies_read[3]));
+    foreach (cands[0].copies[i])
+      if (i < 4 || verbose)
+        $display("  reference %0d %0d %0d %0d for a snapshot in cycles %0d to %0d", cands[0].copies[i].copy[0],
+                 cands[0].copies[i].copy[1], cands[0].copies[i].copy[2], cands[0].copies[i].copy[3],
+                 cands[0].copies[i].base.first, cands[0].copies[i].base.last);
+    $display("  snapshot in clk cycles %0d to %0d, %0d candidates", snap_first, snap_last, cands.size());
+    foreach (cands[i]) cands[i].copies.delete();
+  endfunction
+
+  function automatic void data_phase_done(ahb_op_t op, logic [31:0] sample);
+    if (!op.write && op.addr[11:5] == 0 && op.addr[4:2] >= 3'd4 && snap_open) begin
+      copies_read[op.addr[3:2]] = sample;
+      copies_seen[op.addr[3:2]] = 1;
+      if (&copies_seen) copies_done();
+    end
     if (op.write) begin
       case (op.addr[11:2])
         10'd0: begin
@@ -570,8 +634,7 @@
         end
         10'd3: begin
           if (verbose) $display("snapshot written in cycle %0d", cyc);
-          snap_last = cyc;
-          snap_zero = clk_side_in_reset();
+          snapshot_written();
         end
         default: ;
       endcase
@@ -614,6 +677,7 @@
       sample = hrdata;
       if (!hresetn) begin
         aborted = 1;
+        if (d >= 0 && ops[d].write && ops[d].addr[11:2] == 10'd3) snap_cut = 1;
         bus_idle();
         break;
       end
@@ -628,7 +692,7 @@
         if (waits > WAIT_LIMIT)
           fail($sformatf("transfer to %h took %0d wait states", ops[d].addr, waits));
         if (waits > last_waits) last_waits = waits;
-        data_phase_done(ops[d]);
+        data_phase_done(ops[d], sample);
       end
       waits = 0;
       if (i < ops.size()) begin
@@ -708,27 +772,15 @@
 
   // snapshot and counters, against every candidate
   task automatic check_counters(string what);
-    logic [31:0] values[4];
-    gear_model keep[$];
+    logic [31:0] value;
+    snap_what = what;
     reg_write(SNAPSHOT, 32'h0);
-    reg_read(ACCEPTED, values[0]);
-    reg_read(ENCODED, values[1]);
-    reg_read(DROPPED, values[2]);
-    reg_read(SLIPS, values[3]);
-    foreach (cands[i]) begin
-      bit ok = 1;
-      for (int c = 0; c < 4; c++)
-        if (snap_zero) ok &= values[c] == 0;
-        else ok &= cands[i].count_seen(c, values[c], snap_first - 12, snap_last);
-      if (ok) keep.push_back(cands[i]);
-    end
-    if (keep.size() == 0) begin
-      fail($sformatf("%s: counters read ACCEPTED %0d ENCODED %0d DROPPED %0d SLIPS %0d, reference %0d %0d %0d %0d",
-                     what, values[0], values[1], values[2], values[3],
-                     cands[0].accepted, cands[0].encoded, cands[0].dropped, cands[0].slips));
-      $display("  snapshot in clk cycles %0d to %0d, %0d candidates", snap_first, snap_last, cands.size());
-    end else
-      cands = keep;
+    reg_read(ACCEPTED, value);
+    reg_read(ENCODED, value);
+    reg_read(DROPPED, value);
+    reg_read(SLIPS, value);
+    if (snap_open) fail($sformatf("%s: the copies were not all read", what));
+    snap_what = "snapshot";
   endtask
 
   // resets
@@ -762,6 +814,7 @@
     $display("rst_n released in cycle %0d with MODE %0d%0d RELOCK %0d", cyc, held_align, held_enable, held_relock);
   endtask
 
+  // A snapshot cut by hresetn may have reached the clk domain up to the release.
   task automatic hclk_reset(int cycles);
     @(posedge hclk);
     #0.3;
@@ -769,7 +822,9 @@
     repeat (cycles) @(posedge hclk);
     #0.3;
     hresetn = 1;
-    snap_zero = 1;
+    snap_open = 0;
+    if (snap_cut) foreach (cands[i]) cands[i].cut_snapshot(snap_first - SNAPSHOT_MARGIN, cyc);
+    snap_cut = 0;
   endtask
 
   task automatic power_up();
@@ -1189,7 +1244,7 @@
           repeat (8) @(posedge hclk);
           #0.3;
           hresetn = 1;
-          snap_zero = 1;
+          snap_open = 0;
         end
         begin
           // rst_n falls overlap hclk cycles before hresetn rises, or with it when overlap is 99
@@ -1383,10 +1438,11 @@
     ops.push_back(op(0, SNAPSHOT));
     ops.push_back(op(1, BLOCK_ALIGN, 32'h1));
     ops.push_back(op(0, BLOCK_ALIGN));
+    snap_what = "back-to-back counters";
     ahb_seq(ops, rdata, aborted);
+    snap_what = "snapshot";
     if (rdata.size() != 11) fail($sformatf("%0d reads returned from 11", rdata.size()));
     else begin
-      gear_model keep[$];
       if (rdata[0] !== 32'h3) fail($sformatf("STATUS read %h right after a MODE write, READY and BUSY expected", rdata[0]));
       rdata.delete(0);
       if (rdata[0] !== 32'h1) fail($sformatf("back-to-back MODE read %h", rdata[0]));
@@ -1395,15 +1451,6 @@
       if (rdata[3] !== 32'h0) fail($sformatf("back-to-back unmapped read %h", rdata[3]));
       if (rdata[8] !== 32'h0) fail($sformatf("back-to-back SNAPSHOT read %h", rdata[8]));
       if (rdata[9][0] !== 1'b1) fail($sformatf("back-to-back BLOCK_ALIGN read %h", rdata[9]));
-      foreach (cands[i]) begin
-        bit ok = 1;
-        for (int c = 0; c < 4; c++) ok &= cands[i].count_seen(c, rdata[4 + c], snap_first - 12, snap_last);
-        if (ok) keep.push_back(cands[i]);
-      end
-      if (keep.size() == 0)
-        fail($sformatf("back-to-back counters %0d %0d %0d %0d, reference %0d %0d %0d %0d", rdata[4], rdata[5],
-                       rdata[6], rdata[7], cands[0].accepted, cands[0].encoded, cands[0].dropped, cands[0].slips));
-      else cands = keep;
     end
 
     // transfers that must not be taken: IDLE, BUSY, not selected, hready low
@@ -1436,6 +1483,162 @@
     check_counters("after the case");
   endtask
 
+  // SNAPSHOT and the reads of the four copies, as one burst
+  function automatic void push_snapshot(ref ahb_op_t ops[$]);
+    ops.push_back(op(1, SNAPSHOT));
+    for (logic [11:0] a = ACCEPTED; a <= SLIPS; a += 4) ops.push_back(op(0, a));
+  endfunction
+
+  task automatic snapshot_burst(string what, int snapshots = 1);
+    ahb_op_t ops[$];
+    logic [31:0] rdata[$];
+    bit aborted;
+    for (int n = 0; n < snapshots; n++) push_snapshot(ops);
+    snap_what = what;
+    ahb_seq(ops, rdata, aborted);
+    snap_what = "snapshot";
+  endtask
+
+  // full load with pay_sof on every beat until SLIPS counts n since the last snapshot
+  task automatic send_slips(int n);
+    slip_base = cands[0].slips;
+    slip_target = n;
+    traffic = FULL;
+    while (cands[0].slips - slip_base != n) @(posedge clk);
+  endtask
+
+  task automatic test_snapshots();
+    int start[4];
+    int checked;
+    bit exact = 0;
+    int copied[2] = '{0, 0};
+    int zero[2] = '{0, 0};
+    set_relock(0);
+    set_mode(1, 0);
+
+    // back-to-back snapshots at full load
+    check_counters("idle");
+    start = '{cands[0].accepted, cands[0].encoded, cands[0].dropped, cands[0].slips};
+    copies_total = '{0, 0, 0, 0};
+    checked = snapshots_checked;
+    traffic = FULL;
+    for (int round = 0; round < 4; round++) begin
+      // slips from random sofs
+      if (round == 2) begin
+        set_mode(1, 1);
+        sof_random_percent = 5;
+      end
+      wait_cycles(30 + rand_below(40));
+      snapshot_burst("back-to-back at full load", 6);
+    end
+    sof_random_percent = 0;
+    stop_traffic();
+    check_counters("after the full load");
+
+    // sum of the intervals
+    foreach (cands[i])
+      if (cands[i].accepted - start[0] == copies_total[0] && cands[i].encoded - start[1] == copies_total[1]
+          && cands[i].dropped - start[2] == copies_total[2] && cands[i].slips - start[3] == copies_total[3])
+        exact = 1;
+    if (!exact)
+      fail($sformatf("intervals add up to ACCEPTED %0d ENCODED %0d DROPPED %0d SLIPS %0d, reference %0d %0d %0d %0d",
+                     copies_total[0], copies_total[1], copies_total[2], copies_total[3], cands[0].accepted - start[0],
+                     cands[0].encoded - start[1], cands[0].dropped - start[2], cands[0].slips - start[3]));
+    if (copies_total[2] == 0 || copies_total[3] == 0) fail("no drop or no slip at full load");
+    $display("full load: ACCEPTED %0d ENCODED %0d DROPPED %0d SLIPS %0d over %0d snapshots", copies_total[0],
+             copies_total[1], copies_total[2], copies_total[3], snapshots_checked - checked);
+
+    // snapshot while in reset
+    set_mode(1, 0);
+    start_spread(17);
+    wait_cycles(200);
+    check_counters("before rst_n");
+    if (copies_read[0] == 0) fail("no beat was counted before rst_n");
+    fork
+      clk_reset(40, 0.2, 0.4);
+      begin
+        logic [31:0] status;
+        status = 32'h2;
+        wait (!rst_n);
+        while (status[1]) reg_read(STATUS, status);
+        snapshot_burst("while the clk domain is in reset");
+        if (last_waits != 0) fail($sformatf("SNAPSHOT took %0d wait states while not configured", last_waits));
+        if (!clk_side_in_reset()) fail("the snapshot ended after rst_n");
+      end
+    join
+    wait_cycles(40);
+    check_counters("after rst_n");
+
+    // rst_n across a snapshot at full load
+    traffic = FULL;
+    for (int d = 0; d < 16; d++) begin
+      wait_cycles(40 + rand_below(40));
+      fork
+        snapshot_burst("cut by rst_n");
+        begin
+          #(1.25 * d);
+          clk_reset(16, 0.05 + 0.05 * (d % 8), 0.5);
+        end
+      join
+      if (copies_read[0] == 0) zero[0]++;
+      else copied[0]++;
+      wait_cycles(40);
+      check_counters("after a snapshot cut by rst_n");
+    end
+
+    // snapshots around the release
+    for (int d = 3; d < 12; d++) begin
+      wait_cycles(40 + rand_below(40));
+      fork
+        clk_reset(16, 0.1 + 0.05 * d, 0.3);
+        begin
+          repeat (d) @(posedge hclk);
+          snapshot_burst("around the release of rst_n");
+        end
+      join
+      if (copies_read[0] == 0) zero[1]++;
+      else copied[1]++;
+      wait_cycles(40);
+      check_counters("after a snapshot around the release of rst_n");
+    end
+    stop_traffic();
+    check_counters("after the snapshot runs");
+    $display("snapshots cut by rst_n: %0d copied, %0d read 0; around its release: %0d copied, %0d read 0", copied[0],
+             zero[0], copied[1], zero[1]);
+    if (copied[0] == 0 || zero[0] == 0 || copied[1] == 0 || zero[1] == 0)
+      fail("the snapshots across rst_n did not give both a copy and 0");
+
+    // carry into the upper half
+    set_mode(1, 1);
+    check_counters("before the carry");
+    start = '{cands[0].accepted, cands[0].encoded, cands[0].dropped, cands[0].slips};
+    send_slips(65536);
+    while (cands[0].accepted - start[0] <= 66000) @(posedge clk);
+    stop_traffic();
+    slip_target = -1;
+    check_counters("after 65,536 slips");
+    $display("carry: ACCEPTED %0d ENCODED %0d DROPPED %0d SLIPS %0d", copies_read[0], copies_read[1], copies_read[2],
+             copies_read[3]);
+    if (copies_read[3] !== 32'h0001_0000 || copies_read[0] <= 32'h0001_0000 || copies_read[1] <= 32'h0001_0000)
+      fail($sformatf("SLIPS %h, ACCEPTED %h and ENCODED %h after 65,536 slips", copies_read[3], copies_read[0],
+                     copies_read[1]));
+
+    // rst_n with the carry flag set
+    send_slips(65535);
+    stop_traffic();
+    slip_target = -1;
+    clk_reset(16, 0.2, 0.5);
+    wait_cycles(40);
+    sof_random_percent = 10;
+    start_spread(3);
+    wait_cycles(200);
+    sof_random_percent = 0;
+    stop_traffic();
+    check_counters("after rst_n at SLIPS 0x0000_FFFF");
+    if (copies_read[3] == 0) fail("no slip after rst_n");
+    $display("snapshots compared %0d", snapshots_checked);
+  endtask
+
   initial begin
     string message;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -1443,6 +1646,10 @@
     verbose = $test$plusargs("verbose");
     if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 5;
     rand_state = mix32(seed);
+    if (ROWS_PER_LANE != 2) begin
+      encoded_from = -4;
+      encoded_to = 2;
+    end
     foreach (stall_before[i]) stall_before[i] = 0;
     foreach (stall_phase[i]) stall_phase[i] = 0;
     foreach (gap_count[i]) gap_count[i] = 0;
@@ -1467,6 +1674,7 @@
       "mode_writes": test_mode_writes();
       "registers": test_registers();
       "model_case": test_model_case();
+      "snapshots": test_snapshots();
       default: fail({"unknown test ", test_name});
     endcase
     stop_traffic();
diff -ru a/tb/ofec_tb_gear.sv b/tb/ofec_tb_gear.sv
--- a/tb/ofec_tb_gear.sv
+++ b/tb/ofec_tb_gear.sv
@@ -8,6 +8,12 @@
   localparam int BLOCK_BEATS = 111;
   localparam int COUNT_DEPTH = 256;
 
+  // A snapshot that copies the model's other counts of cycle c copies its ENCODED of a cycle from
+  // c + encoded_from to c + encoded_to. With half sets the gearbox takes two cycles for a set that the model
+  // emits in one, so the tb widens the range.
+  int encoded_from = 1;
+  int encoded_to = 1;
+
   // every beat sent, by id
   logic [1023:0] beat_store[$];
 
@@ -16,6 +22,19 @@
     int port_cycle;
   } entry_t;
 
+  // counts at the start of an interval
+  typedef struct {
+    int count[4];
+    int first;
+    int last;
+  } base_t;
+
+  // a possible copy and its new base
+  typedef struct {
+    int copy[4];
+    base_t base;
+  } copy_t;
+
   typedef struct {
     logic [887:0] payload;
     int index;
@@ -51,11 +70,17 @@
     // sets emitted and not yet out
     set_t pending[$];
 
-    // counters and their recent history
+    // counters since reset and their recent history
     int accepted, dropped, slips, encoded;
     int history_cycle[COUNT_DEPTH];
     int history_count[COUNT_DEPTH][4];
 
+    // intervals between snapshots
+    base_t bases[$];
+    base_t reset_bases[$];
+    copy_t copies[$];
+    int reset_cycle;
+
     // candidate bookkeeping
     bit applied;
     int restarts;
@@ -69,6 +94,8 @@
       station_valid = 0; station_sof = 0; station_id = 0; station_cycle = 0;
       accepted = 0; dropped = 0; slips = 0; encoded = 0;
       foreach (history_cycle[i]) history_cycle[i] = -1000;
+      bases.push_back(zero_base(-1));
+      reset_cycle = -1;
       applied = 0; restarts = 0; boundary_accepts = 0;
     endfunction
 
@@ -84,6 +111,7 @@
       c.pending = pending;
       c.accepted = accepted; c.dropped = dropped; c.slips = slips; c.encoded = encoded;
       c.history_cycle = history_cycle; c.history_count = history_count;
+      c.bases = bases; c.reset_bases = reset_bases; c.copies = copies; c.reset_cycle = reset_cycle;
       c.applied = applied; c.restarts = restarts; c.boundary_accepts = boundary_accepts;
       return c;
     endfunction
@@ -96,6 +124,10 @@
                     station_valid, station_sof, station_id,
                     accepted, dropped, slips, encoded);
       foreach (buffer[i]) s = {s, $sformatf("%0d,", buffer[i].id)};
+      foreach (bases[i]) s = {s, $sformatf("|%0d %0d %0d %0d", bases[i].count[0], bases[i].count[1],
+                                           bases[i].count[2], bases[i].count[3])};
+      foreach (copies[i]) s = {s, $sformatf("|%0d %0d %0d %0d", copies[i].copy[0], copies[i].copy[1],
+                                            copies[i].copy[2], copies[i].copy[3])};
       foreach (pending[i])
         s = {s, $sformatf("/%0d %0d %0d %0d %h", pending[i].index, pending[i].out_cycle,
                           pending[i].first_port_cycle, pending[i].optional,
@@ -154,6 +186,10 @@
       locked = 0;
       station_valid = 0;
       accepted = 0; dropped = 0; slips = 0; encoded = 0;
+      reset_bases = bases;
+      bases = '{zero_base(k)};
+      foreach (copies[i]) copies[i].base = zero_base(k);
+      reset_cycle = k;
     endfunction
 
     function void reset_release(int k, bit e, bit a, bit r);
@@ -251,12 +287,110 @@
       history_count[k % COUNT_DEPTH][3] = slips;
     endfunction
 
-    // a counter value copied somewhere in cycles first..last
-    function bit count_seen(int which, int value, int first, int last);
+    function base_t zero_base(int k);
+      base_t b;
+      b.count = '{0, 0, 0, 0};
+      b.first = k;
+      b.last = k;
+      return b;
+    endfunction
+
+    // counts copied in cycle c
+    function bit counts_at(int c, int encoded_cycle, output int counts[4]);
+      int cycles[4] = '{c, encoded_cycle, c, c};
+      foreach (cycles[i]) begin
+        if (cycles[i] < 0 || history_cycle[cycles[i] % COUNT_DEPTH] != cycles[i]) return 0;
+        counts[i] = history_count[cycles[i] % COUNT_DEPTH][i];
+      end
+      return 1;
+    endfunction
+
+    function void add_copy(copy_t found);
+      foreach (copies[i])
+        if (copies[i].copy == found.copy && copies[i].base.count == found.base.count) begin
+          if (found.base.first < copies[i].base.first) copies[i].base.first = found.base.first;
+          if (found.base.last > copies[i].base.last) copies[i].base.last = found.base.last;
+          return;
+        end
+      copies.push_back(found);
+    endfunction
+
+    function void bases_from_copies();
+      bases.delete();
+      foreach (copies[i]) begin
+        bit merged = 0;
+        foreach (bases[j])
+          if (bases[j].count == copies[i].base.count) begin
+            if (copies[i].base.first < bases[j].first) bases[j].first = copies[i].base.first;
+            if (copies[i].base.last > bases[j].last) bases[j].last = copies[i].base.last;
+            merged = 1;
+          end
+        if (!merged) bases.push_back(copies[i].base);
+      end
+    endfunction
+
+    // A snapshot in a cycle before the last reset ends its interval at the reset. With zero set the copies
+    // may also read 0 without a restart, as when the clk domain was not configured.
+    function void take_snapshot(int first, int last, bit zero);
+      copies.delete();
+      if (zero) begin
+        copy_t found;
+        found.copy = '{0, 0, 0, 0};
+        found.base = zero_base(reset_cycle);
+        add_copy(found);
+      end
       for (int c = first; c <= last; c++)
-        if (history_cycle[c % COUNT_DEPTH] == c && history_count[c % COUNT_DEPTH][which] == value)
-          return 1;
-      return 0;
+        for (int e = c + encoded_from; e <= c + encoded_to; e++) begin
+          int counts[4];
+          base_t from[$] = c < reset_cycle ? reset_bases : bases;
+          if (!counts_at(c, e, counts)) continue;
+          foreach (from[b]) begin
+            copy_t found;
+            bit negative = 0;
+            for (int i = 0; i < 4; i++) begin
+              found.copy[i] = counts[i] - from[b].count[i];
+              negative |= found.copy[i] < 0;
+            end
+            if (negative) continue;
+            if (c < reset_cycle) found.base = zero_base(reset_cycle);
+            else begin
+              found.base.count = counts;
+              found.base.first = c;
+              found.base.last = c;
+            end
+            add_copy(found);
+          end
+        end
+      bases_from_copies();
+    endfunction
+
+    // copies read back
+    function bit read_snapshot(logic [31:0] values[4]);
+      copy_t keep[$];
+      foreach (copies[i]) begin
+        bit match = 1;
+        for (int c = 0; c < 4; c++) match &= copies[i].copy[c] == values[c];
+        if (match) keep.push_back(copies[i]);
+      end
+      if (keep.size() == 0) return 0;
+      copies = keep;
+      bases_from_copies();
+      copies.delete();
+      return 1;
+    endfunction
+
+    // snapshot cut by hresetn, taken or not
+    function void cut_snapshot(int first, int last);
+      base_t kept[$] = bases;
+      take_snapshot(first, last, 0);
+      foreach (kept[i]) begin
+        copy_t found;
+        found.copy = '{0, 0, 0, 0};
+        found.base = kept[i];
+        add_copy(found);
+      end
+      bases_from_copies();
+      copies.delete();
     endfunction
 
     // bits the buffer will hold at the start of cycle k + 2 without a beat in cycle k
