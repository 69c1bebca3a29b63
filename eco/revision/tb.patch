diff -ru a/tb/ofec_tb.sv b/tb/ofec_tb.sv
--- a/tb/ofec_tb.sv
+++ b/tb/ofec_tb.sv
@@ -40,6 +40,8 @@
   localparam logic [11:0] ENCODED = 12'h014;
   localparam logic [11:0] DROPPED = 12'h018;
   localparam logic [11:0] SLIPS = 12'h01C;
+  localparam logic [11:0] REVISION = 12'h020;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0301;
 
   // traffic kinds
   localparam int IDLE = 0;
@@ -167,12 +169,26 @@
   always @(posedge clk) cyc <= cyc + 1;
 
   // each run has its own seed and hclk phase unless the plusargs give them
-  string run_names[12] = '{"workload", "stalls", "bursts", "align", "enable", "reset_clk", "reset_hclk",
-                           "reset_both", "mode_writes", "registers", "model_case", "snapshots"};
-  real run_phases[12] = '{0.37, 1.10, 0.05, 2.21, 0.83, 1.61, 0.52, 1.37, 2.02, 0.91, 1.77, 1.19};
+  string run_names[13] = '{"workload", "stalls", "bursts", "align", "enable", "reset_clk", "reset_hclk",
+                           "reset_both", "mode_writes", "registers", "model_case", "snapshots", "revision"};
+  real run_phases[13] = '{0.37, 1.10, 0.05, 2.21, 0.83, 1.61, 0.52, 1.37, 2.02, 0.91, 1.77, 1.19, 0.66};
+
+  // A run may name several tests, as in +test=registers,revision. They follow one another after one
+  // power-up, with the seed and hclk phase of the first.
+  function automatic void split_tests(string names, ref string tests[$]);
+    int start = 0;
+    tests.delete();
+    for (int i = 0; i <= names.len(); i++)
+      if (i == names.len() || names[i] == ",") begin
+        tests.push_back(names.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
 
-  function automatic int run_number(string name);
-    foreach (run_names[i]) if (run_names[i] == name) return i;
+  function automatic int run_number(string names);
+    string tests[$];
+    split_tests(names, tests);
+    foreach (run_names[i]) if (run_names[i] == tests[0]) return i;
     return 0;
   endfunction
 
@@ -544,6 +560,7 @@
   bit hjudge = 0;
   int hreset_edges = 0;
   int last_waits = 0;
+  int transfer_waits[$];
   int snap_first = 0;
   int snap_last = 0;
   bit snap_cut = 0;
@@ -659,6 +676,7 @@
     logic [31:0] sample;
     aborted = 0;
     last_waits = 0;
+    transfer_waits.delete();
     rdata.delete();
     @(posedge hclk);
     #0.3;
@@ -692,6 +710,7 @@
         if (waits > WAIT_LIMIT)
           fail($sformatf("transfer to %h took %0d wait states", ops[d].addr, waits));
         if (waits > last_waits) last_waits = waits;
+        transfer_waits.push_back(waits);
         data_phase_done(ops[d], sample);
       end
       waits = 0;
@@ -1367,7 +1386,7 @@
   endtask
 
   task automatic test_registers();
-    logic [11:0] unmapped[8] = '{12'h020, 12'h024, 12'h040, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
+    logic [11:0] unmapped[8] = '{12'h02C, 12'h024, 12'h040, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
     ahb_op_t ops[$];
     logic [31:0] rdata[$];
     logic [31:0] value;
@@ -1383,6 +1402,7 @@
     expect_read(ENCODED, 32'h0, "ENCODED reset value");
     expect_read(DROPPED, 32'h0, "DROPPED reset value");
     expect_read(SLIPS, 32'h0, "SLIPS reset value");
+    expect_read(REVISION, REVISION_VALUE, "REVISION");
 
     // unmapped addresses
     foreach (unmapped[i]) begin
@@ -1429,7 +1449,7 @@
     ops.push_back(op(1, BLOCK_ALIGN, 32'h0));
     ops.push_back(op(0, BLOCK_ALIGN));
     ops.push_back(op(0, STATUS));
-    ops.push_back(op(0, 12'h020));
+    ops.push_back(op(0, REVISION));
     ops.push_back(op(1, SNAPSHOT, 32'h0));
     ops.push_back(op(0, ACCEPTED));
     ops.push_back(op(0, ENCODED));
@@ -1448,7 +1468,7 @@
       if (rdata[0] !== 32'h1) fail($sformatf("back-to-back MODE read %h", rdata[0]));
       if (rdata[1][7:0] !== 8'h0 || rdata[1][31:9] != 0) fail($sformatf("back-to-back BLOCK_ALIGN read %h", rdata[1]));
       if (rdata[2][31:2] != 0 || rdata[2][1] !== 1'b1) fail($sformatf("back-to-back STATUS read %h", rdata[2]));
-      if (rdata[3] !== 32'h0) fail($sformatf("back-to-back unmapped read %h", rdata[3]));
+      if (rdata[3] !== REVISION_VALUE) fail($sformatf("back-to-back REVISION read %h", rdata[3]));
       if (rdata[8] !== 32'h0) fail($sformatf("back-to-back SNAPSHOT read %h", rdata[8]));
       if (rdata[9][0] !== 1'b1) fail($sformatf("back-to-back BLOCK_ALIGN read %h", rdata[9]));
     end
@@ -1639,8 +1659,279 @@
     $display("snapshots compared %0d", snapshots_checked);
   endtask
 
+  // REVISION
+
+  // hrdata outside the data phase of a read that the block took, from the bus alone
+  bit hrdata_judge = 0;
+  bit read_phase = 0;
+
+  always @(posedge hclk)
+    if (!hresetn) read_phase <= 0;
+    else if (hready) read_phase <= hsel && htrans[1] && !hwrite;
+
+  always @(negedge hclk)
+    if (hrdata_judge && !read_phase && hrdata !== 32'h0)
+      fail($sformatf("hrdata %h outside the data phase of a read", hrdata));
+
+  // the nine unlisted addresses one haddr[11:2] bit from REVISION; the tenth is MODE
+  localparam logic [11:0] NEIGHBOURS[9] = '{12'h024, 12'h028, 12'h030, 12'h060, 12'h0A0, 12'h120, 12'h220, 12'h420,
+                                            12'h820};
+
+  // a sequence and the value and mask of each read
+  ahb_op_t rev_ops[$];
+  logic [31:0] rev_want[$];
+  logic [31:0] rev_mask[$];
+
+  function automatic bit never_waits(logic [11:0] addr, bit write);
+    return addr[11:2] > 10'd3 || addr[11:2] == 10'd2 || (addr[11:2] == 10'd3 && !write);
+  endfunction
+
+  function automatic void rev_read(logic [11:0] addr, logic [31:0] want, logic [31:0] mask = 32'hffff_ffff);
+    rev_ops.push_back(op(0, addr));
+    rev_want.push_back(want);
+    rev_mask.push_back(mask);
+  endfunction
+
+  function automatic void rev_write(logic [11:0] addr, logic [31:0] data);
+    rev_ops.push_back(op(1, addr, data));
+  endfunction
+
+  function automatic void rev_revision();
+    rev_read(REVISION, REVISION_VALUE);
+  endfunction
+
+  function automatic void rev_mode(bit e, bit a);
+    rev_read(MODE, {30'h0, a, e});
+  endfunction
+
+  // BLOCK_ALIGN without LOCKED, STATUS without BUSY
+  function automatic void rev_block_align(bit r);
+    rev_read(BLOCK_ALIGN, {31'h0, r}, 32'hffff_feff);
+  endfunction
+
+  function automatic void rev_status(bit ready);
+    rev_read(STATUS, {30'h0, ready, 1'b0}, 32'hffff_fffe);
+  endfunction
+
+  task automatic rev_run(string what);
+    logic [31:0] rdata[$];
+    bit aborted;
+    int r = 0;
+    ahb_seq(rev_ops, rdata, aborted);
+    if (aborted || rdata.size() != rev_want.size() || transfer_waits.size() != rev_ops.size()) begin
+      fail($sformatf("%s: %0d of %0d transfers ended", what, transfer_waits.size(), rev_ops.size()));
+    end else begin
+      foreach (rev_ops[i]) begin
+        string name = rev_ops[i].addr == REVISION ? "REVISION" : $sformatf("%h", rev_ops[i].addr);
+        if (never_waits(rev_ops[i].addr, rev_ops[i].write) && transfer_waits[i] != 0)
+          fail($sformatf("%s: %s %s, transfer %0d, took %0d wait states", what, rev_ops[i].write ? "write" : "read",
+                         name, i, transfer_waits[i]));
+        if (!rev_ops[i].write) begin
+          if ((rdata[r] & rev_mask[r]) !== rev_want[r])
+            fail($sformatf("%s: read %s, transfer %0d, gave %h, expected %h", what, name, i, rdata[r], rev_want[r]));
+          r++;
+        end
+      end
+    end
+    rev_ops.delete();
+    rev_want.delete();
+    rev_mask.delete();
+  endtask
+
+  // REVISION between every pair of transfers, reads and writes of every other register
+  task automatic revision_around_all(string what, bit ready);
+    bit [2:0] held = {held_enable, held_align, held_relock};
+    rev_revision();
+    rev_revision();
+    rev_mode(held[2], held[1]);
+    rev_revision();
+    rev_write(MODE, 32'h2);
+    rev_revision();
+    rev_mode(0, 1);
+    rev_revision();
+    rev_block_align(held[0]);
+    rev_revision();
+    rev_write(BLOCK_ALIGN, {31'h0, !held[0]});
+    rev_revision();
+    rev_block_align(!held[0]);
+    rev_revision();
+    rev_status(ready);
+    rev_revision();
+    rev_write(STATUS, 32'hffff_ffff);
+    rev_revision();
+    rev_read(SNAPSHOT, 0);
+    rev_revision();
+    rev_write(SNAPSHOT, 0);
+    for (logic [11:0] a = ACCEPTED; a <= SLIPS; a += 4) begin
+      rev_revision();
+      rev_read(a, 0, 32'h0);
+    end
+    rev_revision();
+    for (logic [11:0] a = ACCEPTED; a <= SLIPS; a += 4) begin
+      rev_write(a, 32'hffff_ffff);
+      rev_revision();
+    end
+    foreach (NEIGHBOURS[i]) begin
+      rev_read(NEIGHBOURS[i], 0);
+      rev_revision();
+      rev_write(NEIGHBOURS[i], 32'hffff_ffff);
+      rev_revision();
+    end
+    rev_write(MODE, {30'h0, held[1], held[2]});
+    rev_write(BLOCK_ALIGN, {31'h0, held[0]});
+    rev_revision();
+    rev_mode(held[2], held[1]);
+    rev_block_align(held[0]);
+    rev_run(what);
+  endtask
+
+  // hresetn across REVISION reads, with a REVISION read in every address phase, and the read in the
+  // first cycle after release
+  task automatic revision_reset_cut(int cycles);
+    @(posedge hclk);
+    #0.3;
+    hsel = 1;
+    htrans = 2'b10;
+    hwrite = 0;
+    haddr = REVISION;
+    @(posedge hclk);
+    #0.3;
+    hresetn = 0;
+    @(negedge hclk);
+    if (hreadyout !== 1'b1 || hrdata !== REVISION_VALUE)
+      fail($sformatf("REVISION read taken before hresetn: hreadyout %b, hrdata %h", hreadyout, hrdata));
+    repeat (cycles) begin
+      @(negedge hclk);
+      if (hreadyout !== 1'b1 || hrdata !== 32'h0)
+        fail($sformatf("REVISION read during hresetn: hreadyout %b, hrdata %h", hreadyout, hrdata));
+    end
+    @(posedge hclk);
+    #0.3;
+    hresetn = 1;
+    snap_open = 0;
+    open_window(held_enable, held_align, held_relock);
+    @(negedge hclk);
+    if (hrdata !== 32'h0) fail($sformatf("hrdata %h in the last cycle of hresetn", hrdata));
+    @(posedge hclk);
+    #0.3;
+    bus_idle();
+    @(negedge hclk);
+    if (hreadyout !== 1'b1 || hrdata !== REVISION_VALUE)
+      fail($sformatf("REVISION read in the first cycle after hresetn: hreadyout %b, hrdata %h", hreadyout, hrdata));
+  endtask
+
+  // a REVISION read that is not taken leaves hrdata at 0
+  task automatic revision_not_taken(bit select, logic [1:0] transfer, bit block);
+    @(posedge hclk);
+    #0.3;
+    hsel = select;
+    htrans = transfer;
+    hwrite = 0;
+    haddr = REVISION;
+    hready_block = block;
+    @(posedge hclk);
+    #0.3;
+    bus_idle();
+    hready_block = 0;
+    @(negedge hclk);
+    if (hrdata !== 32'h0)
+      fail($sformatf("hrdata %h after a REVISION read with hsel %b htrans %b hready %b", hrdata, select, transfer,
+                     !block));
+  endtask
+
+  task automatic test_revision();
+    logic [31:0] status;
+    set_relock(1);
+    set_mode(0, 0);
+    wait_ready();
+    hrdata_judge = 1;
+
+    revision_around_all("configured", 1);
+
+    // a MODE transfer in progress, and REVISION held in its address phase while a MODE read waits
+    rev_write(MODE, 32'h1);
+    rev_revision();
+    rev_status(1);
+    rev_read(STATUS, 32'h1, 32'h1);
+    rev_revision();
+    rev_mode(1, 0);
+    rev_revision();
+    rev_write(MODE, 32'h3);
+    rev_write(MODE, 32'h2);
+    rev_revision();
+    rev_mode(0, 1);
+    rev_revision();
+    rev_write(BLOCK_ALIGN, 32'h0);
+    rev_block_align(0);
+    rev_revision();
+    rev_write(BLOCK_ALIGN, 32'h1);
+    rev_revision();
+    rev_revision();
+    rev_block_align(1);
+    rev_run("during a MODE transfer");
+    if (last_waits == 0) fail("no transfer waited for the clk domain");
+
+    // writes to REVISION are ignored and start no transfer
+    wait_ready();
+    rev_write(REVISION, 32'hffff_ffff);
+    rev_revision();
+    rev_write(REVISION, 32'h0);
+    rev_status(1);
+    rev_read(STATUS, 32'h0, 32'h1);
+    rev_write(REVISION, 32'hffff_ffff);
+    rev_write(REVISION, 32'h0000_0000);
+    rev_revision();
+    rev_mode(0, 1);
+    rev_block_align(1);
+    rev_write(REVISION, 32'hffff_fcfe);
+    rev_revision();
+    rev_run("after writes to REVISION");
+
+    // transfers that must not be taken: not selected, IDLE, BUSY, hready low
+    revision_not_taken(0, 2'b10, 0);
+    revision_not_taken(1, 2'b00, 0);
+    revision_not_taken(1, 2'b01, 0);
+    revision_not_taken(1, 2'b10, 1);
+    rev_revision();
+    rev_run("after transfers that are not taken");
+
+    // the clk domain in reset
+    fork
+      clk_reset(400, 0.2, 0.4);
+      begin
+        status = 32'h2;
+        wait (!rst_n);
+        while (status[1]) reg_read(STATUS, status);
+        revision_around_all("during rst_n", 0);
+        if (!clk_side_in_reset()) fail("the REVISION reads ended after rst_n");
+      end
+    join
+    wait_ready();
+    revision_around_all("after rst_n", 1);
+
+    // hresetn
+    for (int cycles = 4; cycles <= 6; cycles++) begin
+      revision_reset_cut(cycles);
+      rev_revision();
+      rev_mode(held_enable, held_align);
+      rev_revision();
+      rev_run("after hresetn");
+    end
+    hclk_reset(4);
+    open_window(held_enable, held_align, held_relock);
+    rev_revision();
+    rev_revision();
+    rev_mode(held_enable, held_align);
+    rev_run("in the first transfers after hresetn");
+    wait_ready();
+    revision_around_all("after hresetn", 1);
+    hrdata_judge = 0;
+    check_counters("after the REVISION run");
+  endtask
+
   initial begin
     string message;
+    string tests[$];
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = run_number(test_name) + 1;
     verbose = $test$plusargs("verbose");
@@ -1662,7 +1953,8 @@
              test_name, seed, period_ns, hclk_phase_ns, ROWS_PER_LANE);
 
     power_up();
-    case (test_name)
+    split_tests(test_name, tests);
+    foreach (tests[t]) case (tests[t])
       "workload": test_workload();
       "stalls": test_stalls();
       "bursts": test_bursts();
@@ -1675,7 +1967,8 @@
       "registers": test_registers();
       "model_case": test_model_case();
       "snapshots": test_snapshots();
-      default: fail({"unknown test ", test_name});
+      "revision": test_revision();
+      default: fail({"unknown test ", tests[t]});
     endcase
     stop_traffic();
 
