`ifndef OFEC_ROWS_PER_LANE
`define OFEC_ROWS_PER_LANE 2
`endif

package ofec_pkg;

  // sizing
  localparam int ROWS_PER_LANE = `OFEC_ROWS_PER_LANE;
  localparam int LANES = 4;
  localparam int ROWS_PER_SET = 8;

  // widths
  localparam int BEAT_BITS = 1024;
  localparam int PAYLOAD_BITS = 111;
  localparam int PARITY_BITS = 17;
  localparam int ROW_BITS = 128;
  localparam int SET_PAYLOAD_BITS = ROWS_PER_SET * PAYLOAD_BITS;
  localparam int BANK_WORD_BITS = 64;
  localparam int GROUP_BITS = 32;

  // history
  localparam int HISTORY_SETS = 128;
  localparam int SET_INDEX_BITS = 7;
  localparam int SMALLEST_DELAY = 8;
  localparam int DELAY_STEP = 7;

  // scan chains
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int GEARBOX_SCAN_CHAINS = 16;
  localparam int TOP_CLK_SCAN_CHAINS = 14;
  localparam int TOP_HCLK_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = TOP_CLK_SCAN_CHAINS + TOP_HCLK_SCAN_CHAINS + GEARBOX_SCAN_CHAINS
                               + LANES * LANE_SCAN_CHAINS;

  // interleave map: delay in sets of a source lane's bank, before the piece delay
  function automatic int history_delay(int source_lane, int bank);
    return SMALLEST_DELAY + DELAY_STEP * (LANES * bank + source_lane);
  endfunction

endpackage
