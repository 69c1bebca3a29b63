`timescale 1ns/1ps

module crossing_tb;

  localparam logic [11:0] MODE = 12'h000;
  localparam logic [11:0] BLOCK_ALIGN = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] SNAPSHOT = 12'h00C;
  localparam logic [11:0] ACCEPTED = 12'h010;
  localparam logic [11:0] DROPPED = 12'h018;
  localparam int RST_CYCLES = 16;
  localparam int HRESET_CYCLES = 4;
  localparam int WAIT_LIMIT = 20;
  localparam int SET_WINDOW = 100;
  localparam int READ_DELAY = 20;
  localparam int SNAPSHOT_SPACING = 40;
  localparam real DRIVE = 0.3;

  function automatic real plusarg_real(string name);
    real value;
    if (!$value$plusargs({name, "=%f"}, value)) value = 0.0;
    return value;
  endfunction

  real period = plusarg_real("clk_period_ns");
  real hperiod = plusarg_real("hclk_period_ns");
  int group;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pay_valid = 1'b0;
  logic pay_sof = 1'b0;
  logic [1023:0] pay_data = '0;
  logic row_valid, row_bstart;
  logic [1023:0] row_data;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout, hresp;
  logic [31:0] hrdata;
  logic [46:0] scan_out;

  // one slave on the bus
  assign hready = hreadyout;

  ofec_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pay_valid  (pay_valid),
    .pay_sof    (pay_sof),
    .pay_data   (pay_data),
    .row_valid  (row_valid),
    .row_bstart (row_bstart),
    .row_data   (row_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // clocks
  realtime clk_edge;

  initial begin
    real high;
    high = $floor(period * 500.0) / 1000.0;
    #0.2;
    forever begin
      #(period - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  always @(posedge clk) clk_edge = $realtime;

  function automatic realtime clk_edge_after(realtime time_ns);
    return clk_edge + period * $ceil((time_ns - clk_edge) / period);
  endfunction

  // An anchor asks for a rising hclk edge at that time. The next low phase is lengthened by less than one
  // period so that every later edge falls on the anchor's grid, which holds the phase against clk for a case.
  realtime hclk_anchor = -1.0;

  initial begin
    realtime rise;
    realtime ahead;
    #0.7;
    forever begin
      rise = $realtime + hperiod / 2;
      if (hclk_anchor > 0.0) begin
        ahead = hclk_anchor - rise;
        if (ahead > 0.0) rise += ahead - hperiod * $floor(ahead / hperiod);
        hclk_anchor = -1.0;
      end
      #(rise - $realtime) hclk = 1'b1;
      #(hperiod / 2) hclk = 1'b0;
    end
  end

  task automatic wait_until(realtime time_ns);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  // traffic
  bit traffic = 1'b0;
  bit sof_beat = 1'b0;
  int beat = 0;

  always @(negedge clk) begin
    beat++;
    pay_valid = traffic | sof_beat;
    pay_sof = sof_beat;
    pay_data = {32{beat}};
    sof_beat = 1'b0;
  end

  // sets leaving
  bit watching = 1'b0;
  int sets = 0;
  int unknown_rows = 0;

  always @(posedge clk) begin
    if (row_valid === 1'b1) sets++;
    else if (watching && row_valid !== 1'b0) unknown_rows++;
  end

  task automatic count_sets(int cycles, output int count);
    int start = sets;
    repeat (cycles) @(posedge clk);
    count = sets - start;
  endtask

  // cases and port failures
  int cases = 0;
  int failed_cases = 0;
  string case_name;
  int failures_before;

  function automatic void begin_case(string name);
    case_name = name;
    cases++;
    failures_before = crossing_report::all_failed();
  endfunction

  function automatic void end_case();
    if (crossing_report::all_failed() > failures_before) begin
      failed_cases++;
      $display("failed case: %s", case_name);
    end
  endfunction

  function automatic void port_fail(string message);
    crossing_report::fail("ports", {case_name, ": ", message});
  endfunction

  // AHB-Lite transfers
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } access_t;

  function automatic access_t access(bit write, logic [11:0] address, logic [31:0] data = '0);
    access_t result;
    result.write = write;
    result.address = address;
    result.data = data;
    return result;
  endfunction

  // Pipelined transfers from the next rising hclk edge on. Each data phase gives its read value and the
  // time of the edge that ends it.
  task automatic transfers(input access_t accesses[$], output logic [31:0] values[$], output realtime ends[$]);
    int next = 0;
    int data_phase = -1;
    int waits = 0;
    logic ready;
    logic [31:0] sample;

    values.delete();
    ends.delete();
    @(posedge hclk);
    #(DRIVE);
    forever begin
      if (next < accesses.size()) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = accesses[next].address;
        hwrite = accesses[next].write;
        hsize = 3'd2;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
      end
      if (data_phase >= 0) hwdata = accesses[data_phase].write ? accesses[data_phase].data : '0;
      @(negedge hclk);
      ready = hreadyout;
      sample = hrdata;
      @(posedge hclk);
      if (ready !== 1'b1) begin
        waits++;
        if (waits > WAIT_LIMIT) begin
          port_fail($sformatf("a transfer to %h took more than %0d wait states",
                              data_phase >= 0 ? accesses[data_phase].address : haddr, WAIT_LIMIT));
          break;
        end
        #(DRIVE);
        continue;
      end
      waits = 0;
      if (data_phase >= 0) begin
        values.push_back(sample);
        ends.push_back($realtime);
      end
      if (next >= accesses.size()) break;
      data_phase = next;
      next++;
      #(DRIVE);
    end
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  // the same, with the first address phase taken at the rising edge at address_edge
  task automatic transfers_at(input realtime address_edge, input access_t accesses[$], output logic [31:0] values[$],
                              output realtime ends[$]);
    if ($realtime > address_edge - 1.5 * hperiod) port_fail("a timed transfer was planned too late");
    wait_until(address_edge - 1.5 * hperiod);
    transfers(accesses, values, ends);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] values[$];
    realtime ends[$];
    transfers({access(1'b1, address, data)}, values, ends);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    logic [31:0] values[$];
    realtime ends[$];
    transfers({access(1'b0, address)}, values, ends);
    value = values.size() > 0 ? values[0] : 'x;
  endtask

  task automatic read_register_at(realtime address_edge, logic [11:0] address, output logic [31:0] value);
    logic [31:0] values[$];
    realtime ends[$];
    transfers_at(address_edge, {access(1'b0, address)}, values, ends);
    value = values.size() > 0 ? values[0] : 'x;
  endtask

  // MODE 0x1 written and read back, and sets leaving
  task automatic start_encoding(output bit running);
    logic [31:0] mode;
    int count;
    write_register(MODE, 32'h1);
    read_register(MODE, mode);
    count_sets(2 * SET_WINDOW, count);
    running = mode === 32'h1 && count > 0;
    if (!running) port_fail($sformatf("before the resets MODE reads %h and %0d sets left", mode, count));
  endtask

  // group 1: hresetn alone soon after the release of rst_n

  // The first low sample of hresetn comes lag hclk cycles after the release of rst_n, at an hclk edge that
  // is phase after a clk edge. From 2 hclk cycles on the configuration must be kept.
  task automatic bus_reset_after_release(real phase, real lag, output bit kept);
    bit running;
    realtime low_edge;
    realtime release_time;
    logic [31:0] mode;
    int count;

    begin_case($sformatf("group 1, phase %0.3f ns, first low sample %0.2f hclk after the release", phase, lag));
    start_encoding(running);
    low_edge = clk_edge_after($realtime + RST_CYCLES * period + (lag + 4.0) * hperiod) + phase;
    release_time = low_edge - lag * hperiod;
    hclk_anchor = low_edge;
    fork
      begin
        wait_until(release_time - RST_CYCLES * period);
        rst_n = 1'b0;
        wait_until(release_time);
        rst_n = 1'b1;
      end
      begin
        wait_until(low_edge - DRIVE);
        hresetn = 1'b0;
        wait_until(low_edge + HRESET_CYCLES * hperiod - DRIVE);
        hresetn = 1'b1;
      end
    join
    read_register_at(low_edge + (HRESET_CYCLES + READ_DELAY) * hperiod, MODE, mode);
    count_sets(SET_WINDOW, count);

    kept = mode === 32'h1 && count > 0;
    if (!(mode === 32'h0 && count == 0) && !kept) begin
      port_fail($sformatf("MODE reads %h and %0d sets left in %0d cycles", mode, count, SET_WINDOW));
    end else if (lag >= 2.0 && !kept) begin
      port_fail($sformatf("MODE reads %h and no set left in %0d cycles, the configuration was cleared", mode,
                          SET_WINDOW));
    end
    end_case();
  endtask

  // both resets, overlapping by at least 4 hclk cycles, with hresetn inside rst_n or rst_n inside hresetn
  task automatic overlapping_resets(real phase, bit nested);
    bit running;
    realtime low_edge;
    realtime fall;
    realtime last_release;
    logic [31:0] mode;
    int count;
    int low_cycles = nested ? HRESET_CYCLES : 2 * HRESET_CYCLES;

    begin_case($sformatf("group 1, phase %0.3f ns, hresetn %s rst_n", phase, nested ? "inside" : "around"));
    start_encoding(running);
    low_edge = clk_edge_after($realtime + RST_CYCLES * period + 8.0 * hperiod) + phase;
    fall = nested ? low_edge - 1.0 : low_edge + 2.2 * hperiod;
    hclk_anchor = low_edge;
    fork
      begin
        wait_until(fall);
        rst_n = 1'b0;
        wait_until(fall + RST_CYCLES * period);
        rst_n = 1'b1;
      end
      begin
        wait_until(low_edge - DRIVE);
        hresetn = 1'b0;
        wait_until(low_edge + low_cycles * hperiod - DRIVE);
        hresetn = 1'b1;
      end
    join
    last_release = fall + RST_CYCLES * period > low_edge + low_cycles * hperiod ? fall + RST_CYCLES * period
                                                                           : low_edge + low_cycles * hperiod;
    read_register_at(last_release + (READ_DELAY + 1) * hperiod, MODE, mode);
    count_sets(SET_WINDOW, count);
    if (mode !== 32'h0 || count != 0) begin
      port_fail($sformatf("MODE reads %h and %0d sets left in %0d cycles, the overlap must clear the configuration",
                          mode, count, SET_WINDOW));
    end
    end_case();
  endtask

  task automatic group_bus_reset();
    real lags[$];
    string outcomes;
    bit kept;

    for (int step = 0; step < 55; step++) lags.push_back(0.55 + 0.1 * step);
    traffic = 1'b1;
    for (int index = 0; index < 4; index++) begin
      real phase = (index + 0.125) * period / 4.0;
      outcomes = "";
      foreach (lags[lag]) begin
        bus_reset_after_release(phase, lags[lag], kept);
        outcomes = {outcomes, kept ? "k" : "c"};
      end
      overlapping_resets(phase, 1'b1);
      overlapping_resets(phase, 1'b0);
      $display("group 1 phase %0.3f ns, first low sample %0.2f to %0.2f hclk: %s", phase, lags[0], lags[$],
               outcomes);
    end
  endtask

  // group 2: a MODE write that ends about when rst_n is released

  // The release is half a clk period after a clk edge, and the hclk edges come phase after it. The write's
  // data phase is meant to end at the first hclk edge from offset on. A pair puts a write of 0x1 just ahead
  // of it, so that the held value changes at two edges in a row.
  task automatic write_at_release(real phase, real offset, bit pair, output realtime ended);
    access_t writes[$];
    logic [31:0] values[$];
    realtime ends[$];
    logic [31:0] value;
    realtime release_time;
    realtime data_end;

    begin_case($sformatf("group 2, phase %0.3f ns, %s ending from %0.2f ns", phase, pair ? "pair" : "write",
                         offset));
    write_register(MODE, 32'h0);
    read_register(MODE, value);
    if (value !== 32'h0) port_fail($sformatf("MODE reads %h before the reset, not 0", value));
    repeat (8) @(posedge hclk);

    release_time = clk_edge_after($realtime + 20 * period + 8.0 * hperiod) + period / 2.0;
    data_end = release_time + phase + hperiod * $ceil((offset - phase) / hperiod);
    hclk_anchor = release_time + phase;
    if (pair) writes.push_back(access(1'b1, MODE, 32'h1));
    writes.push_back(access(1'b1, MODE, 32'h3));
    ended = -1.0;
    fork
      begin
        wait_until(release_time - 20 * period);
        rst_n = 1'b0;
        wait_until(release_time);
        rst_n = 1'b1;
      end
      begin
        transfers_at(data_end - writes.size() * hperiod, writes, values, ends);
        if (ends.size() > 0) ended = ends[$] - release_time;
      end
    join

    wait_until(release_time + READ_DELAY * hperiod);
    read_register(MODE, value);
    if (value !== 32'h3) port_fail($sformatf("MODE reads %h after the write of 3 ending %0.3f ns after the release",
                                             value, ended));

    // one beat with pay_sof locks the gearbox only if the clk domain took ENABLE and ALIGN
    @(posedge clk);
    sof_beat = 1'b1;
    repeat (20) @(posedge clk);
    read_register(BLOCK_ALIGN, value);
    if (value !== 32'h101) port_fail($sformatf("BLOCK_ALIGN reads %h after a beat with pay_sof, not 0x101 (locked)",
                                               value));
    end_case();
  endtask

  task automatic group_write_at_release();
    realtime ended;
    real first;
    real last;
    for (int pair = 0; pair < 2; pair++) begin
      for (int index = 0; index < 20; index++) begin
        real phase = 0.125 * index;
        first = 1.0e9;
        last = -1.0e9;
        for (int step = 0; step < 6; step++) begin
          write_at_release(phase, -3.75 + 1.25 * step, pair, ended);
          if (ended < first) first = ended;
          if (ended > last) last = ended;
        end
        $display("group 2 phase %0.3f ns, %s: data phases ended %0.3f to %0.3f ns after the release", phase,
                 pair ? "pairs" : "writes", first, last);
      end
    end
  endtask

  // group 3: rst_n during a counter snapshot

  // Two SNAPSHOT writes SNAPSHOT_SPACING hclk cycles apart with a beat in every clk cycle, so the second
  // reads the clk cycles between the two. rst_n falls lag after the edge that takes the second write's
  // address phase, which is phase after a clk edge.
  task automatic reset_during_snapshot(real phase, real lag, output logic [31:0] total);
    logic [31:0] values[$];
    realtime ends[$];
    logic [31:0] value;
    logic [31:0] accepted;
    logic [31:0] dropped;
    realtime second;
    real span;
    int polls;

    begin_case($sformatf("group 3, phase %0.3f ns, rst_n %0.2f ns after the write", phase, lag));
    polls = 0;
    do begin
      read_register(STATUS, value);
      polls++;
    end while (value !== 32'h2 && polls < 40);
    if (value !== 32'h2) port_fail($sformatf("STATUS reads %h, not ready and idle", value));

    second = clk_edge_after($realtime + (SNAPSHOT_SPACING + 6) * hperiod) + phase;
    hclk_anchor = second;
    transfers_at(second - SNAPSHOT_SPACING * hperiod, {access(1'b1, SNAPSHOT, 32'h0)}, values, ends);
    fork
      transfers_at(second, {access(1'b1, SNAPSHOT, 32'h0)}, values, ends);
      begin
        wait_until(second + lag);
        rst_n = 1'b0;
        repeat (RST_CYCLES) @(posedge clk);
        #(0.4 * period);
        rst_n = 1'b1;
      end
    join
    read_register(ACCEPTED, accepted);
    read_register(DROPPED, dropped);

    // one beat a clk cycle, with each end of the interval known to one clk cycle
    span = SNAPSHOT_SPACING * hperiod / period;
    total = accepted + dropped;
    if ($isunknown(total) || (total != 0 && total != $floor(span) && total != $ceil(span))) begin
      port_fail($sformatf("ACCEPTED %0d and DROPPED %0d add up to %0d, not 0 or %0d to %0d beats", accepted, dropped,
                          total, int'($floor(span)), int'($ceil(span))));
    end
    end_case();
  endtask

  task automatic group_snapshot_reset();
    logic [31:0] total;
    string outcomes;
    bit running;
    traffic = 1'b1;
    start_encoding(running);
    for (int index = 0; index < 8; index++) begin
      real phase = (index + 0.25) * period / 8.0;
      outcomes = "";
      for (int step = 0; step <= 120; step++) begin
        reset_during_snapshot(phase, 2.0 + 0.1 * step, total);
        outcomes = {outcomes, total == 0 ? "0" : "n"};
      end
      $display("group 3 phase %0.3f ns, rst_n 2.00 to 14.00 ns after the write: %s", phase, outcomes);
    end
  endtask

  // run
  initial begin
    int passed;

    if (!$value$plusargs("group=%d", group)) group = 0;
    if (period <= 0.0 || hperiod <= 0.0 || !(group inside {1, 2, 3})) begin
      $display("CROSSING FAIL: +clk_period_ns, +hclk_period_ns and +group=1|2|3 are needed");
      $finish;
    end

    // both resets at power-up
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        #(0.4 * period);
        rst_n = 1'b1;
      end
      begin
        repeat (HRESET_CYCLES) @(posedge hclk);
        #(DRIVE);
        hresetn = 1'b1;
      end
    join
    repeat (8) @(posedge hclk);
    watching = 1'b1;

    case (group)
      1: group_bus_reset();
      2: group_write_at_release();
      3: group_snapshot_reset();
    endcase
    repeat (8) @(posedge hclk);

    if (unknown_rows > 0) port_fail($sformatf("row_valid unknown in %0d cycles", unknown_rows));
    $display("CROSSING rule a: %0d loads checked, %0d failed, closest change %s before and %s after a load",
             crossing_report::loads, crossing_report::failed("rule a"), crossing_report::closest(crossing_report::load_before),
             crossing_report::closest(crossing_report::load_after));
    $display("CROSSING rule b: %0d copies checked, %0d failed, closest change %s before a copy", crossing_report::copies,
             crossing_report::failed("rule b"), crossing_report::closest(crossing_report::copy_before));
`ifndef CROSSING_ONE_COPY
    $display("CROSSING rule c: %0d writes of a left copy checked, %0d failed, the closest %s after its switch",
             crossing_report::switches, crossing_report::failed("rule c"),
             crossing_report::closest(crossing_report::rewrite_after));
`endif
    $display("CROSSING ports: %0d failed", crossing_report::failed("ports"));
    $display("CROSSING cases: %0d run, %0d failed", cases, failed_cases);
    passed = crossing_report::failures.num() == 0 && cases > 0 && crossing_report::loads > 0
             && (group != 3 || crossing_report::copies > 0)
`ifndef CROSSING_ONE_COPY
             && (group != 2 || crossing_report::switches > 0)
`endif
             ;
    $display("CROSSING %s group %0d at %0.3f ns", passed ? "PASS" : "FAIL", group, $realtime);
    $finish;
  end

  initial begin
    #2ms;
    $display("CROSSING FAIL: group %0d did not finish in 2 ms", group);
    $finish;
  end

endmodule
