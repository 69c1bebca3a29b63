`timescale 1ns/1ps

module counters_tb;

  parameter int WIDTH = 8;
  localparam int HALF = WIDTH / 2;
  localparam longint ALL_ONES = (longint'(1) << WIDTH) - 1;
  localparam longint LOW_ONES = (longint'(1) << HALF) - 1;
  localparam int CYCLES = 200000;

  logic clk = 0;
  logic rst_n = 0;
  logic restart = 0;
  logic set_valid = 0;
  logic set_restart = 0;
  logic stat_accept = 0;
  logic stat_drop = 0;
  logic stat_slip = 0;
  logic [3:0][WIDTH-1:0] counts;

  ofec_regs_counters #(
    .WIDTH (WIDTH)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .restart     (restart),
    .set_valid   (set_valid),
    .set_restart (set_restart),
    .stat_accept (stat_accept),
    .stat_drop   (stat_drop),
    .stat_slip   (stat_slip),
    .counts      (counts)
  );

  always #0.5 clk = ~clk;

  // random numbers of the bench's own, so that a run repeats
  logic [31:0] rand_state = 32'h1;

  function automatic int rand_below(int limit);
    logic [31:0] x;
    rand_state = rand_state + 32'h9e3779b9;
    x = rand_state;
    x ^= x >> 16;
    x *= 32'h7feb352d;
    x ^= x >> 15;
    x *= 32'h846ca68b;
    x ^= x >> 16;
    return int'(x % limit);
  endfunction

  // reference events and counts
  bit [3:0] events;
  longint expected[4] = '{0, 0, 0, 0};

  // cases seen
  int restarts_with_event = 0;
  int restarts_without_event = 0;
  int holds = 0;
  int restarts_full = 0;
  int resets_full = 0;
  int restarts_low_full = 0;
  int resets_low_full = 0;
  int carries = 0;

  int cycle = 0;
  int errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    if (errors == 0) first_error = message;
    errors++;
    if (errors <= 5) $display("error at cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit low_full(longint count);
    return (count & LOW_ONES) == LOW_ONES && count != ALL_ONES;
  endfunction

  // the inputs for the next clock edge, and the reference after it
  function automatic void step(bit reset, bit take, bit [3:0] inputs);
    for (int i = 0; i < 4; i++) begin
      if (reset) begin
        if (expected[i] == ALL_ONES) resets_full++;
        if (low_full(expected[i])) resets_low_full++;
        expected[i] = 0;
      end else if (take) begin
        if (events[i]) restarts_with_event++;
        else restarts_without_event++;
        if (expected[i] == ALL_ONES) restarts_full++;
        if (low_full(expected[i])) restarts_low_full++;
        expected[i] = events[i];
      end else if (events[i]) begin
        if (expected[i] == ALL_ONES) holds++;
        else begin
          if (low_full(expected[i])) carries++;
          expected[i]++;
        end
      end
    end
    events = reset ? 4'b0 : inputs;
    rst_n = !reset;
    restart = take;
    {stat_slip, stat_drop, set_valid, stat_accept} = inputs;
    set_restart = rand_below(8) == 0;
  endfunction

  // stimulus in segments of random density
  int segment_left = 0;
  int event_percent;
  int restart_per_mille;
  int reset_per_mille;
  int aim_percent;

  always @(negedge clk) begin
    bit reset, take, aimed;
    bit [3:0] inputs;

    for (int i = 0; i < 4; i++)
      if (cycle > 0 && counts[i] !== WIDTH'(expected[i]))
        fail($sformatf("counter %0d reads %h, expected %h", i, counts[i], WIDTH'(expected[i])));

    if (segment_left == 0) begin
      int densities[4] = '{3, 50, 90, 100};
      int restarts[4] = '{0, 2, 20, 200};
      segment_left = 50 + rand_below(2000);
      event_percent = densities[rand_below(4)];
      restart_per_mille = restarts[rand_below(4)];
      reset_per_mille = rand_below(3) == 0 ? 2 : 0;
      aim_percent = rand_below(2) * 50;
    end
    segment_left--;

    // restarts and resets aimed at all ones in either half
    aimed = 0;
    for (int i = 0; i < 4; i++) aimed |= expected[i] == ALL_ONES || low_full(expected[i]);
    aimed &= rand_below(100) < aim_percent;
    for (int i = 0; i < 4; i++) inputs[i] = rand_below(100) < event_percent;
    reset = cycle < 4 || rand_below(1000) < reset_per_mille || (aimed && rand_below(4) == 0);
    take = rand_below(1000) < restart_per_mille || aimed;
    step(reset, take, inputs);
    cycle++;
  end

  initial begin
    wait (cycle == CYCLES);
    @(negedge clk);
    if (restarts_with_event == 0) fail("no restart with an event in its cycle");
    if (restarts_without_event == 0) fail("no restart without an event in its cycle");
    if (holds == 0) fail("no event at all ones");
    if (restarts_full == 0) fail("no restart at all ones");
    if (resets_full == 0) fail("no reset at all ones");
    if (restarts_low_full == 0) fail("no restart with the lower half at all ones");
    if (resets_low_full == 0) fail("no reset with the lower half at all ones");
    if (carries == 0) fail("no carry into the upper half");
    $display("width %0d: %0d cycles, restarts with an event %0d and without %0d, events held at all ones %0d,",
             WIDTH, cycle, restarts_with_event, restarts_without_event, holds);
    $display("  restarts and resets at all ones %0d and %0d, with the lower half at all ones %0d and %0d, carries %0d",
             restarts_full, resets_full, restarts_low_full, resets_low_full, carries);
    if (errors == 0) $display("COUNTERS PASS width %0d", WIDTH);
    else $display("COUNTERS FAIL width %0d: %s (%0d errors)", WIDTH, first_error, errors);
    $finish;
  end

endmodule
