`timescale 1ns/1ps

module ofec_mesh_tb;

  localparam int EXPECTED_LATENCY = 3;
  localparam int CYCLES = 420;
  localparam int FIRST_CHECKED = 200;
  localparam int LONGEST = 8;

  logic clk = 0, rst_n = 0;
  logic hclk = 0, hresetn = 0;
  logic pay_valid = 0, pay_sof = 0;
  logic [1023:0] pay_data = '0;
  logic row_valid, row_bstart;
  logic [1023:0] row_data;
  logic hsel = 0, hwrite = 0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic [31:0] hwdata = '0;
  logic hreadyout, hresp;
  logic [31:0] hrdata;
  logic [46:0] scan_out;

  ofec_top dut (
    .clk (clk), .rst_n (rst_n),
    .pay_valid (pay_valid), .pay_sof (pay_sof), .pay_data (pay_data),
    .row_valid (row_valid), .row_bstart (row_bstart), .row_data (row_data),
    .hclk (hclk), .hresetn (hresetn), .hsel (hsel), .haddr (haddr), .htrans (htrans),
    .hwrite (hwrite), .hsize (3'd2), .hwdata (hwdata), .hready (hreadyout),
    .hreadyout (hreadyout), .hresp (hresp), .hrdata (hrdata),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in ('0), .scan_out (scan_out)
  );

  always #0.4705 clk = ~clk;
  always #1.25 hclk = ~hclk;

  // history registers of every lane, one entry a cycle
  logic [255:0] out_log[4][CYCLES];
  logic [255:0] in_log[4][CYCLES];
  int cycle = -1;
  logic [31:0] state = 32'h2545_f491;

  always @(negedge clk) begin
    if (cycle >= 0 && cycle < CYCLES) begin
      out_log[0][cycle] = dut.u_lane0.hist_out_q;
      out_log[1][cycle] = dut.u_lane1.hist_out_q;
      out_log[2][cycle] = dut.u_lane2.hist_out_q;
      out_log[3][cycle] = dut.u_lane3.hist_out_q;
      in_log[0][cycle] = dut.u_lane0.hist_in_q;
      in_log[1][cycle] = dut.u_lane1.hist_in_q;
      in_log[2][cycle] = dut.u_lane2.hist_in_q;
      in_log[3][cycle] = dut.u_lane3.hist_in_q;
      cycle++;
    end
    // a beat in every cycle keeps the encoder advancing on every edge
    for (int w = 0; w < 32; w++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pay_data[32*w +: 32] = state;
    end
  end

  initial begin
    #20000;
    $display("MESH FAIL: watchdog");
    $finish;
  end

  task automatic write_mode(logic [31:0] value);
    @(posedge hclk);
    #0.3;
    hsel = 1;
    htrans = 2'b10;
    hwrite = 1;
    haddr = 12'h000;
    @(posedge hclk);
    #0.3;
    hsel = 0;
    htrans = 2'b00;
    hwdata = value;
    do @(posedge hclk); while (!hreadyout);
    #0.3;
  endtask

  initial begin
    int failures, watchdog;
    failures = 0;
    watchdog = 0;
    repeat (20) @(posedge clk);
    hresetn = 1;
    repeat (4) @(posedge hclk);
    #0.3 rst_n = 1;
    repeat (20) @(posedge clk);
    write_mode(32'h1);
    repeat (40) @(posedge hclk);
    @(posedge clk);
    #0.1;
    pay_valid = 1;
    cycle = 0;
    while (cycle < CYCLES && watchdog < 10 * CYCLES) begin
      @(posedge clk);
      watchdog++;
    end
    if (!row_valid) begin
      $display("MESH FAIL: the encoder is not advancing");
      failures++;
    end

    // every link k to j: hist_in_q of lane j, word k, follows hist_out_q of lane k, word j
    for (int k = 0; k < 4; k++)
      for (int j = 0; j < 4; j++) begin
        int fits[$];
        fits.delete();
        for (int latency = 1; latency <= LONGEST; latency++) begin
          bit same;
          same = 1;
          for (int c = FIRST_CHECKED; c < CYCLES; c++)
            if (in_log[j][c][64*k +: 64] !== out_log[k][c - latency][64*j +: 64]) same = 0;
          if (same) fits.push_back(latency);
        end
        if (fits.size() == 1 && fits[0] == EXPECTED_LATENCY)
          $display("link %0d to %0d: %0d cycles", k, j, fits[0]);
        else begin
          $display("MESH FAIL: link %0d to %0d fits latencies %p, expected exactly %0d",
                   k, j, fits, EXPECTED_LATENCY);
          failures++;
        end
      end
    if (failures == 0) $display("MESH PASS");
    else $display("MESH FAIL");
    $finish;
  end

endmodule
