// runs of ofec_tb, included in the module

task automatic test_workload();
  int phases[4] = '{7, 0, 45, 100};
  int worst = 1 << 30;
  set_relock(1);
  set_mode(1, 0);
  foreach (phases[p]) begin
    int first, last;
    if (p > 0) restart_encoder(0);
    @(posedge clk);
    #0.1;
    start_spread(phases[p]);
    first = cyc;
    wait_cycles(720);
    last = cyc;
    stop_traffic();

    // whole 128-cycle windows after the start-up window
    for (int w = first + 128; w + 128 <= last; w += 128) begin
      int count = 0;
      for (int c = w; c < w + 128; c++) count += rv_log[c % LOG_CYCLES];
      if (count * 8 < worst) worst = count * 8;
    end
  end
  $display("FIGURE coded_bits_per_cycle %0d", worst);
  $display("FIGURE payload_latency_cycles %0d", max_latency);
  check_counters("after the workload");
endtask

function automatic void steer(int sets, int stalls);
  for (int i = 0; i < sets; i++) steer_want.push_back(1);
  for (int i = 0; i < stalls; i++) steer_want.push_back(0);
endfunction

task automatic run_steer();
  @(posedge clk);
  #0.1;
  traffic = STEER;
  while (traffic == STEER) @(posedge clk);
  stop_traffic();
endtask

task automatic test_stalls();
  set_relock(1);
  set_mode(1, 0);

  // a stall right after the first sets of an epoch
  foreach (stall_before[j]) if (j >= 1) begin
    restart_encoder(0);
    steer(j, 1);
    steer(12, 1);
    steer(20, 0);
    run_steer();
  end

  // stalls between runs of every length, and back-to-back stalls
  restart_encoder(0);
  for (int round = 0; round < 3; round++)
    for (int run = 1; run <= 10; run++) steer(run, 1 + (run + round) % 3);
  steer(30, 8);
  steer(30, 9);
  steer(15, 20);
  steer(40, 1);
  run_steer();

  // irregular input at several rates
  restart_encoder(0);
  random_percent = 80;
  traffic = RANDOM;
  wait_cycles(400);
  random_percent = 50;
  wait_cycles(300);
  stop_traffic();

  restart_encoder(0);
  start_spread(21);
  for (int i = 0; i < 12; i++) begin
    wait_cycles(30 + rand_below(40));
    traffic = IDLE;
    wait_cycles(1 + i % 3);
    traffic = SPREAD;
  end
  stop_traffic();
  check_counters("after the stalls");

  for (int j = 1; j <= 8; j++)
    if (j != 7 && stall_before[j] == 0) fail($sformatf("no stall was seen right before set %0d", j));
  for (int g = 1; g <= 3; g++)
    if (gap_count[g] == 0) fail($sformatf("no gap of %0d cycles was seen", g));
  if (gap_count[8] + gap_count[9] + gap_count[15] == 0) fail("no gap as long as the history loop was seen");
  $display("stalls before sets 1-8: %0d %0d %0d %0d %0d %0d %0d %0d", stall_before[1], stall_before[2],
           stall_before[3], stall_before[4], stall_before[5], stall_before[6], stall_before[7], stall_before[8]);
  $display("gaps of 0-3 cycles: %0d %0d %0d %0d, 8 or more: %0d", gap_count[0], gap_count[1], gap_count[2],
           gap_count[3], gap_count[8] + gap_count[9] + gap_count[15]);
endtask

task automatic test_bursts();
  set_relock(1);
  set_mode(1, 0);

  traffic = FULL;
  wait_cycles(200);
  stop_traffic();
  check_counters("after a full-rate burst");

  for (int round = 0; round < 8; round++) begin
    traffic = FULL;
    wait_cycles(10 + rand_below(50));
    if (round == 3) check_counters("during bursts");
    traffic = IDLE;
    wait_cycles(rand_below(20));
  end
  random_percent = 93;
  traffic = RANDOM;
  wait_cycles(150);
  check_counters("during random traffic");
  wait_cycles(150);
  stop_traffic();
  check_counters("after the bursts");

  if (cands[0].dropped == 0) fail("no beat was dropped");
  if (cands[0].boundary_accepts == 0) fail("no beat was taken with more than 2,784 bits buffered");
  $display("dropped %0d, accepted above 2,784 buffered bits %0d", cands[0].dropped, cands[0].boundary_accepts);
endtask

task automatic test_align();
  set_relock(1);
  set_mode(1, 1);

  // unlocked: beats are ignored
  start_spread(3);
  wait_cycles(150);
  check_counters("unlocked");
  check_locked(0);

  // lock, then an aligned sof every 111 beats
  sof_count = 0;
  sof_period = 111;
  wait_cycles(500);
  check_locked(1);
  check_counters("locked");

  // a misaligned sof relocks
  sof_count = 0;
  wait_cycles(400);
  check_counters("after a relock");
  check_locked(1);

  // with RELOCK at 0 it is only counted
  set_relock(0);
  sof_count = 40;
  wait_cycles(450);
  check_counters("slips without relock");
  check_locked(1);

  // random sofs while beats are dropped, without and with relock
  sof_period = 0;
  sof_random_percent = 3;
  traffic = FULL;
  wait_cycles(150);
  set_relock(1);
  wait_cycles(150);
  sof_random_percent = 0;
  stop_traffic();
  check_counters("after random sofs");
  if (cands[0].slips < 3) fail("too few slips were provoked");
  $display("slips %0d, restarts %0d", cands[0].slips, cands[0].restarts);
endtask

task automatic test_enable();
  set_relock(1);
  set_mode(1, 0);
  start_spread(11);

  for (int i = 0; i < 4; i++) begin
    wait_cycles(80 + rand_below(100));
    set_mode(0, 0);
    wait_cycles(20 + rand_below(60));
    if (i == 1) check_counters("while disabled");
    set_mode(1, 0);
  end

  // ALIGN changes while enabled
  sof_count = 0;
  sof_period = 111;
  wait_cycles(100);
  set_mode(1, 1);
  wait_cycles(300);
  check_locked(1);
  set_mode(1, 0);
  wait_cycles(200);
  set_mode(1, 1);
  wait_cycles(250);
  set_mode(0, 1);
  wait_cycles(40);
  set_mode(1, 1);
  wait_cycles(250);
  check_counters("after ALIGN changes");

  // a write that changes neither bit
  set_mode(1, 1);
  wait_cycles(100);
  stop_traffic();
  check_counters("after the enable changes");
  $display("candidates at most %0d", max_candidates);
endtask

task automatic test_reset_clk();
  set_relock(1);
  set_mode(1, 0);
  start_spread(5);

  for (int i = 0; i < 8; i++) begin
    real assert_ns = 0.05 + 0.05 * rand_below(8);
    real release_ns = assert_ns + 0.05 * rand_below(8);
    if (release_ns > period_ns - 0.1) release_ns = period_ns - 0.1;
    wait_cycles(60 + rand_below(90));
    case (i % 4)
      0: clk_reset(16, assert_ns, release_ns);
      1: begin
        // a configuration transfer still crossing
        reg_write(BLOCK_ALIGN, {31'h0, !held_relock});
        repeat (i / 4) @(posedge hclk);
        clk_reset(16, assert_ns, release_ns);
      end
      2: begin
        // a snapshot waiting for the clk domain
        fork
          reg_write(SNAPSHOT, 0);
          begin
            repeat (1 + i / 4) @(posedge hclk);
            clk_reset(16, assert_ns, release_ns);
          end
        join
      end
      3: begin
        // the configuration changes while the clk domain is in reset
        fork
          clk_reset(16, assert_ns, release_ns);
          begin
            @(posedge hclk);
            reg_write(MODE, {30'h0, !held_align, 1'b1});
            if (last_waits != 0) fail("MODE write waited while the clk domain was in reset");
          end
        join
        sof_count = 0;
        sof_period = held_align ? 111 : 0;
      end
    endcase
    wait_cycles(40);
    expect_read(MODE, {30'h0, held_align, held_enable}, "MODE after rst_n");
    set_relock(held_relock);
    if (i % 2 == 1) check_counters("after rst_n");
  end
  stop_traffic();
  check_counters("after the clk resets");
endtask

task automatic test_reset_hclk();
  set_relock(1);
  set_mode(1, 0);
  start_spread(9);

  for (int kind = 0; kind < 2; kind++)
    for (int d = 0; d < 12; d++) begin
      logic [31:0] value;
      bit aborted;
      fork
        begin
          if (kind == 0) reg_write(BLOCK_ALIGN, {31'h0, !held_relock});
          else reg_write(SNAPSHOT, 0);
        end
        begin
          repeat (d) @(posedge hclk);
          hclk_reset(4);
        end
      join
      open_window(held_enable, held_align, held_relock);

      // a write in the first cycle after release
      reg_write(BLOCK_ALIGN, {31'h0, !held_relock});
      reg_read(BLOCK_ALIGN, value);
      if (value[0] !== held_relock)
        fail($sformatf("BLOCK_ALIGN reads %h after hresetn, RELOCK expected %0d", value, held_relock));
      expect_read(MODE, {30'h0, held_align, held_enable}, "MODE after hresetn");
      expect_read(ACCEPTED, 0, "ACCEPTED copy after hresetn");
      expect_read(SLIPS, 0, "SLIPS copy after hresetn");
      if (d % 4 == 3) check_counters("after hresetn");
      wait_cycles(rand_below(30));
    end
  wait_cycles(100);
  stop_traffic();
  check_counters("after the hclk resets");
endtask

task automatic test_reset_both();
  int overlaps[9] = '{99, 6, 4, 3, 2, 1, 0, -2, 5};

  foreach (overlaps[n]) begin
    int overlap = overlaps[n];
    logic [31:0] mode_value, align_value;
    bit cleared;
    set_relock(0);
    set_mode(1, n % 2);
    start_spread(n * 13);
    wait_cycles(100);
    traffic = IDLE;
    wait_cycles(20);

    fork
      begin
        @(posedge hclk);
        #0.3;
        hresetn = 0;
        repeat (8) @(posedge hclk);
        #0.3;
        hresetn = 1;
        snap_zero = 1;
      end
      begin
        // rst_n falls overlap hclk cycles before hresetn rises, or with it when overlap is 99
        if (overlap == 99) begin
          @(posedge hclk);
          #0.3;
        end else begin
          @(posedge hclk);
          #(0.3 + 2.5 * (8 - overlap) - 0.2);
        end
        rst_n = 0;
        all_reset_assert();
        repeat (17) @(posedge clk);
        #(period_ns * 0.45);
        rst_n = 1;
        all_reset_release(cyc + 4, 0, 0, 1);
      end
    join
    repeat (3) @(posedge hclk);

    wait_ready();
    reg_read(MODE, mode_value);
    reg_read(BLOCK_ALIGN, align_value);
    cleared = mode_value[1:0] == 2'b00 && align_value[0] == 1'b1;
    if (overlap >= 4 && !cleared)
      fail($sformatf("overlap of %0d hclk cycles: MODE %h BLOCK_ALIGN %h, reset values expected",
                     overlap, mode_value, align_value));
    if (overlap < 0 && (mode_value[1:0] != {n % 2 == 1, 1'b1} || align_value[0] != 0))
      fail($sformatf("rst_n after hresetn: MODE %h BLOCK_ALIGN %h, held values expected", mode_value, align_value));
    held_enable = mode_value[0];
    held_align = mode_value[1];
    held_relock = align_value[0];
    all_apply(held_enable, held_align, held_relock);
    $display("overlap %0d: MODE %h BLOCK_ALIGN %h", overlap, mode_value, align_value);

    // traffic follows what MODE reads
    sof_count = 0;
    sof_period = 111;
    start_spread(n * 7);
    wait_cycles(250);
    stop_traffic();
    check_counters("after both resets");
    sof_period = 0;
  end
endtask

task automatic test_mode_writes();
  int lengths[6] = '{1, 2, 3, 1, 2, 3};
  logic [1:0] values[6][3] = '{'{2'b11, 0, 0}, '{2'b00, 2'b01, 0}, '{2'b01, 2'b10, 2'b11},
                               '{2'b01, 0, 0}, '{2'b11, 2'b00, 0}, '{2'b10, 2'b01, 2'b11}};
  set_relock(1);
  set_mode(1, 0);

  for (int s = 0; s < 6; s++) begin
    ahb_op_t ops[$];
    logic [31:0] rdata[$];
    bit aborted;
    for (int w = 0; w < lengths[s]; w++) ops.push_back(op(1, MODE, {30'h0, values[s][w]}));
    ahb_seq(ops, rdata, aborted);
    if (s < 3) clk_reset(16, 0.1 + 0.1 * s, 0.5);
    else begin
      hclk_reset(4);
      open_window(held_enable, held_align, held_relock);
    end
    repeat (3) @(posedge hclk);
    wait_ready();
    expect_read(MODE, {30'h0, values[s][lengths[s] - 1]}, "MODE after writes and a reset");

    // traffic follows the last value written
    sof_count = 0;
    sof_period = 111;
    start_spread(s * 17 + 2);
    wait_cycles(300);

    // a write of the value in use changes nothing
    if (held_enable) set_mode(held_enable, held_align);
    wait_cycles(100);
    stop_traffic();
    check_counters("after writes and a reset");
    sof_period = 0;
  end
endtask

task automatic raw_attempt(bit select, logic [1:0] transfer, bit block);
  @(posedge hclk);
  #0.3;
  hsel = select;
  htrans = transfer;
  hwrite = 1;
  haddr = MODE;
  hsize = 3'd2;
  hready_block = block;
  @(posedge hclk);
  #0.3;
  bus_idle();
  hready_block = 0;
  hwdata = 32'h3;
  @(posedge hclk);
  #0.3;
endtask

task automatic test_registers();
  logic [11:0] unmapped[8] = '{12'h020, 12'h024, 12'h040, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
  ahb_op_t ops[$];
  logic [31:0] rdata[$];
  logic [31:0] value;
  bit aborted;

  // reset values
  expect_read(MODE, 32'h0, "MODE reset value");
  expect_read(BLOCK_ALIGN, 32'h1, "BLOCK_ALIGN reset value");
  wait_ready();
  expect_read(STATUS, 32'h2, "STATUS when configured");
  expect_read(SNAPSHOT, 32'h0, "SNAPSHOT read");
  expect_read(ACCEPTED, 32'h0, "ACCEPTED reset value");
  expect_read(ENCODED, 32'h0, "ENCODED reset value");
  expect_read(DROPPED, 32'h0, "DROPPED reset value");
  expect_read(SLIPS, 32'h0, "SLIPS reset value");

  // unmapped addresses
  foreach (unmapped[i]) begin
    reg_write(unmapped[i], 32'hffff_ffff);
    expect_read(unmapped[i], 32'h0, "unmapped address");
  end
  expect_read(MODE, 32'h0, "MODE after unmapped writes");
  expect_read(BLOCK_ALIGN, 32'h1, "BLOCK_ALIGN after unmapped writes");

  // read-only registers and fields
  reg_write(STATUS, 32'hffff_ffff);
  wait_ready();
  for (logic [11:0] a = ACCEPTED; a <= SLIPS; a += 4) begin
    reg_write(a, 32'hffff_ffff);
    expect_read(a, 32'h0, "counter copy after a write");
  end
  reg_write(MODE, 32'hffff_fffc);
  expect_read(MODE, 32'h0, "MODE unused bits");
  reg_write(BLOCK_ALIGN, 32'hffff_fefe);
  reg_read(BLOCK_ALIGN, value);
  if (value !== 32'h0) fail($sformatf("BLOCK_ALIGN reads %h after writing only unused and read-only bits", value));
  reg_write(BLOCK_ALIGN, 32'hffff_ffff);
  expect_read(BLOCK_ALIGN, 32'h1, "BLOCK_ALIGN after writing all ones");
  reg_write(MODE, 32'hffff_ffff);
  expect_read(MODE, 32'h3, "MODE after writing all ones");
  set_mode(0, 0);

  // hsize and haddr[1:0] are ignored
  reg_write(12'h003, 32'h0000_0001, 3'd0);
  reg_read(12'h002, value, 3'd1);
  if (value !== 32'h1) fail($sformatf("MODE reads %h through a halfword read at 0x002", value));
  reg_write(12'h005, 32'h0000_0000, 3'd1);
  reg_read(12'h007, value, 3'd0);
  if (value !== 32'h0) fail($sformatf("BLOCK_ALIGN reads %h after a byte write at 0x005", value));
  reg_write(12'h006, 32'h0000_0001, 3'd2);
  expect_read(BLOCK_ALIGN, 32'h1, "BLOCK_ALIGN after a write at 0x006");

  // back-to-back transfers with traffic
  start_spread(30);
  wait_cycles(150);
  ops.push_back(op(1, MODE, 32'h1));
  ops.push_back(op(0, MODE));
  ops.push_back(op(1, BLOCK_ALIGN, 32'h0));
  ops.push_back(op(0, BLOCK_ALIGN));
  ops.push_back(op(0, STATUS));
  ops.push_back(op(0, 12'h020));
  ops.push_back(op(1, SNAPSHOT, 32'h0));
  ops.push_back(op(0, ACCEPTED));
  ops.push_back(op(0, ENCODED));
  ops.push_back(op(0, DROPPED));
  ops.push_back(op(0, SLIPS));
  ops.push_back(op(0, SNAPSHOT));
  ops.push_back(op(1, BLOCK_ALIGN, 32'h1));
  ops.push_back(op(0, BLOCK_ALIGN));
  ahb_seq(ops, rdata, aborted);
  if (rdata.size() != 10) fail($sformatf("%0d reads returned from 10", rdata.size()));
  else begin
    gear_model keep[$];
    if (rdata[0] !== 32'h1) fail($sformatf("back-to-back MODE read %h", rdata[0]));
    if (rdata[1][7:0] !== 8'h0 || rdata[1][31:9] != 0) fail($sformatf("back-to-back BLOCK_ALIGN read %h", rdata[1]));
    if (rdata[2][31:2] != 0 || rdata[2][1] !== 1'b1) fail($sformatf("back-to-back STATUS read %h", rdata[2]));
    if (rdata[3] !== 32'h0) fail($sformatf("back-to-back unmapped read %h", rdata[3]));
    if (rdata[8] !== 32'h0) fail($sformatf("back-to-back SNAPSHOT read %h", rdata[8]));
    if (rdata[9][0] !== 1'b1) fail($sformatf("back-to-back BLOCK_ALIGN read %h", rdata[9]));
    foreach (cands[i]) begin
      bit ok = 1;
      for (int c = 0; c < 4; c++) ok &= cands[i].count_seen(c, rdata[4 + c], snap_first - 12, snap_last);
      if (ok) keep.push_back(cands[i]);
    end
    if (keep.size() == 0)
      fail($sformatf("back-to-back counters %0d %0d %0d %0d, reference %0d %0d %0d %0d", rdata[4], rdata[5],
                     rdata[6], rdata[7], cands[0].accepted, cands[0].encoded, cands[0].dropped, cands[0].slips));
    else cands = keep;
  end

  // transfers that must not be taken: IDLE, BUSY, not selected, hready low
  raw_attempt(1, 2'b00, 0);
  raw_attempt(1, 2'b01, 0);
  raw_attempt(0, 2'b10, 0);
  raw_attempt(1, 2'b10, 1);
  expect_read(MODE, 32'h1, "MODE after transfers that are not taken");
  wait_cycles(100);
  stop_traffic();
  check_counters("after the register run");
endtask

task automatic test_model_case();
  $readmemh("tests/cases/sustained_p7_in.hex", case_in);
  $readmemh("tests/cases/sustained_p7_rows.hex", case_rows);
  case_lines = 600;
  if (case_rows[598] == 0) fail("the case files were not read");
  set_relock(1);
  set_mode(1, 0);
  @(posedge clk);
  #0.1;
  case_line = 0;
  traffic = FILE;
  while (case_line < case_lines) @(posedge clk);
  traffic = IDLE;
  wait_cycles(20);
  drain();
  if (case_sets != 599) fail($sformatf("%0d sets seen, the case file holds 599", case_sets));
  check_counters("after the case");
endtask
