`timescale 1ns/1ps
module reset_x_tb;
  localparam realtime CLK_PERIOD = 0.941ns;
  localparam realtime HCLK_PERIOD = 2.5ns;
  localparam int RST_CYCLES = 16;
  localparam int HRESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 64;
  localparam int WAIT_LIMIT = 20;
  localparam logic [11:0] MODE = 12'h000;
  localparam logic [11:0] SNAPSHOT = 12'h00c;
  localparam logic [11:0] ACCEPTED = 12'h010;
  localparam string COUNTER_NAMES [4] = '{"ACCEPTED", "ENCODED", "DROPPED", "SLIPS"};

  // Every input is unknown until the sequence below drives it.
  logic clk, rst_n, pay_valid, pay_sof;
  logic [1023:0] pay_data;
  logic row_valid, row_bstart;
  logic [1023:0] row_data;
  logic hclk, hresetn, hsel, hwrite, hready, hreadyout, hresp;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic [2:0] hsize;
  logic [31:0] hwdata, hrdata;
  logic scan_en, test_mode;
  logic [46:0] scan_in, scan_out;

  ofec_top dut (.*);

  // free-running clocks, not in phase
  initial begin
    #0.2ns clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #0.7ns hclk = 1'b0;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // control pins at the top's ports and at the partitions' boundary
  wire [6:0] clk_controls = {row_valid, row_bstart, dut.u_gearbox.set_valid, dut.u_gearbox.set_restart,
                             dut.u_gearbox.stat_accept, dut.u_gearbox.stat_drop, dut.u_gearbox.stat_slip};
  wire [8:0] more_controls = {dut.u_gearbox.stat_locked, dut.u_lane0.row_valid, dut.u_lane0.row_bstart,
                              dut.u_lane1.row_valid, dut.u_lane1.row_bstart, dut.u_lane2.row_valid,
                              dut.u_lane2.row_bstart, dut.u_lane3.row_valid, dut.u_lane3.row_bstart};
  wire [1:0] hclk_controls = {hreadyout, hresp};

  localparam string CLK_NAMES [16] = '{
    "row_valid", "row_bstart", "u_gearbox.set_valid", "u_gearbox.set_restart", "u_gearbox.stat_accept",
    "u_gearbox.stat_drop", "u_gearbox.stat_slip", "u_gearbox.stat_locked", "u_lane0.row_valid",
    "u_lane0.row_bstart", "u_lane1.row_valid", "u_lane1.row_bstart", "u_lane2.row_valid",
    "u_lane2.row_bstart", "u_lane3.row_valid", "u_lane3.row_bstart"};
  localparam string HCLK_NAMES [2] = '{"hreadyout", "hresp"};

  bit checking;
  int unknown_cycles [string];
  realtime first_unknown [string];
  int failures;

  // One AHB-Lite transfer. hready follows hreadyout through the data phase, as the bus drives it, so that
  // a transfer with wait states is not cut short.
  task automatic transfer(input logic [11:0] address, input logic write, output logic [31:0] data,
                          output int waits);
    @(posedge hclk);
    #0.3ns;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    @(posedge hclk);
    #0.3ns;
    hsel = 1'b0;
    htrans = 2'b00;
    waits = 0;
    while (hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      hready = hreadyout;
      @(posedge hclk);
      #0.3ns;
      waits++;
    end
    hready = 1'b1;
    @(negedge hclk);
    data = hrdata;
  endtask

  function automatic void note(string name, logic value);
    if (!$isunknown(value)) return;
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name] = $realtime;
    end
    unknown_cycles[name]++;
  endfunction

  // sampled half a cycle after each rising edge
  always @(negedge clk) begin
    if (checking) begin
      automatic logic [15:0] values = {clk_controls, more_controls};
      for (int index = 0; index < 16; index++) note(CLK_NAMES[index], values[15 - index]);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      for (int index = 0; index < 2; index++) note(HCLK_NAMES[index], hclk_controls[1 - index]);
    end
  end

  initial begin
    logic [31:0] mode;
    logic [31:0] counts [4];
    logic [31:0] ignored;
    int waits;
    int longest;
    realtime start;

    // both resets together for their minimum lengths, as at power-up
    #1ns;
    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        #(CLK_PERIOD * 0.4);
        rst_n = 1'b1;
        pay_valid = 1'b0;
      end
      begin
        repeat (HRESET_CYCLES) @(posedge hclk);
        #0.3ns;
        hresetn = 1'b1;
        hsel = 1'b0;
        htrans = 2'b00;
        hready = 1'b1;
      end
    join
    checking = 1'b1;
    start = $realtime;
    $display("resets released, checks start at %0.3f ns", start);

    // idle traffic, then one read of MODE
    repeat (IDLE_CYCLES) @(posedge clk);
    transfer(MODE, 1'b0, mode, waits);
    longest = waits;
    $display("MODE read %h after %0d wait states", mode, waits);
    repeat (16) @(posedge clk);

    // a snapshot with hwdata unknown, then the four counters
    transfer(SNAPSHOT, 1'b1, ignored, waits);
    longest = waits > longest ? waits : longest;
    $display("SNAPSHOT written after %0d wait states", waits);
    foreach (counts[index]) begin
      transfer(ACCEPTED + 12'(4 * index), 1'b0, counts[index], waits);
      longest = waits > longest ? waits : longest;
      $display("%s read %h after %0d wait states", COUNTER_NAMES[index], counts[index], waits);
    end
    repeat (16) @(posedge clk);

    failures = 0;
    foreach (unknown_cycles[name]) begin
      $display("unknown: %s in %0d samples, first at %0.3f ns", name, unknown_cycles[name], first_unknown[name]);
      failures++;
    end
    if ($isunknown(mode)) begin
      $display("unknown: hrdata %b on the MODE read", mode);
      failures++;
    end
    foreach (counts[index]) begin
      if ($isunknown(counts[index])) begin
        $display("unknown: hrdata %b on the %s read", counts[index], COUNTER_NAMES[index]);
        failures++;
      end
    end
    if (longest >= WAIT_LIMIT) begin
      $display("a transfer took %0d wait states", longest);
      failures++;
    end
    $display("RESETX %s  16 clk and 2 hclk controls and 5 reads checked from %0.3f ns to %0.3f ns",
             failures ? "FAIL" : "PASS", start, $realtime);
    if (failures) $error("%0d checks failed", failures);
    $finish;
  end
endmodule
