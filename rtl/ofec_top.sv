module ofec_top
  import ofec_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                pay_valid,
  input  logic                                pay_sof,
  input  logic [BEAT_BITS-1:0]                pay_data,
  output logic                                row_valid,
  output logic                                row_bstart,
  output logic [ROWS_PER_SET*ROW_BITS-1:0]    row_data,
  input  logic                                hclk,
  input  logic                                hresetn,
  input  logic                                hsel,
  input  logic [11:0]                         haddr,
  input  logic [1:0]                          htrans,
  input  logic                                hwrite,
  input  logic [2:0]                          hsize,
  input  logic [31:0]                         hwdata,
  input  logic                                hready,
  output logic                                hreadyout,
  output logic                                hresp,
  output logic [31:0]                         hrdata,
  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [SCAN_CHAINS-1:0]              scan_in,
  output logic [SCAN_CHAINS-1:0]              scan_out
);

  localparam int TOP_SCAN_CHAINS = TOP_CLK_SCAN_CHAINS + TOP_HCLK_SCAN_CHAINS;
  localparam int LANE_PAYLOAD_BITS = PAYLOAD_BITS * ROWS_PER_LANE;
  localparam int LANE_ROW_BITS = ROW_BITS * ROWS_PER_LANE;

  // resets
  logic             gearbox_rst_n;
  logic [LANES-1:0] lane_rst_n;
  logic             top_rst_n;
  logic             mesh_release_n;

  ofec_clkrst u_clkrst (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .gearbox_rst_n  (gearbox_rst_n),
    .lane_rst_n     (lane_rst_n),
    .top_rst_n      (top_rst_n),
    .mesh_release_n (mesh_release_n)
  );

  // input station
  logic                 beat_valid;
  logic                 beat_sof;
  logic [BEAT_BITS-1:0] beat_data;

  ofec_in_station u_in_station (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .pay_valid  (pay_valid),
    .pay_sof    (pay_sof),
    .pay_data   (pay_data),
    .beat_valid (beat_valid),
    .beat_sof   (beat_sof),
    .beat_data  (beat_data)
  );

  // gearbox
  logic                        cfg_enable;
  logic                        cfg_align;
  logic                        cfg_relock;
  logic                        set_valid;
  logic                        set_restart;
  logic [LANES*LANE_PAYLOAD_BITS-1:0] set_data;
  logic                        stat_accept;
  logic                        stat_drop;
  logic                        stat_slip;
  logic                        stat_locked;

  ofec_gearbox u_gearbox (
    .clk         (clk),
    .rst_n       (gearbox_rst_n),
    .beat_valid  (beat_valid),
    .beat_sof    (beat_sof),
    .beat_data   (beat_data),
    .cfg_enable  (cfg_enable),
    .cfg_align   (cfg_align),
    .cfg_relock  (cfg_relock),
    .set_valid   (set_valid),
    .set_restart (set_restart),
    .set_data    (set_data),
    .stat_accept (stat_accept),
    .stat_drop   (stat_drop),
    .stat_slip   (stat_slip),
    .stat_locked (stat_locked),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_SCAN_CHAINS +: GEARBOX_SCAN_CHAINS]),
    .scan_out    (scan_out[TOP_SCAN_CHAINS +: GEARBOX_SCAN_CHAINS])
  );

  // lanes
  logic [LANES-1:0]                    lane_row_valid;
  logic [LANES-1:0]                    lane_row_bstart;
  logic [LANES-1:0][LANE_ROW_BITS-1:0] lane_row_data;
  logic [LANES-1:0][LANE_ROW_BITS-1:0] lane_hist_out;
  logic [LANES-1:0][LANE_ROW_BITS-1:0] lane_hist_in;

  ofec_lane u_lane0 (
    .clk         (clk),
    .rst_n       (lane_rst_n[0]),
    .lane_id     (2'd0),
    .pay_valid   (set_valid),
    .pay_restart (set_restart),
    .pay_data    (set_data[0*LANE_PAYLOAD_BITS +: LANE_PAYLOAD_BITS]),
    .row_valid   (lane_row_valid[0]),
    .row_bstart  (lane_row_bstart[0]),
    .row_data    (lane_row_data[0]),
    .hist_out    (lane_hist_out[0]),
    .hist_in     (lane_hist_in[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + GEARBOX_SCAN_CHAINS + 0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out    (scan_out[TOP_SCAN_CHAINS + GEARBOX_SCAN_CHAINS + 0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  ofec_lane u_lane1 (
    .clk         (clk),
    .rst_n       (lane_rst_n[1]),
    .lane_id     (2'd1),
    .pay_valid   (set_valid),
    .pay_restart (set_restart),
    .pay_data    (set_data[1*LANE_PAYLOAD_BITS +: LANE_PAYLOAD_BITS]),
    .row_valid   (lane_row_valid[1]),
    .row_bstart  (lane_row_bstart[1]),
    .row_data    (lane_row_data[1]),
    .hist_out    (lane_hist_out[1]),
    .hist_in     (lane_hist_in[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + GEARBOX_SCAN_CHAINS + 1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out    (scan_out[TOP_SCAN_CHAINS + GEARBOX_SCAN_CHAINS + 1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  ofec_lane u_lane2 (
    .clk         (clk),
    .rst_n       (lane_rst_n[2]),
    .lane_id     (2'd2),
    .pay_valid   (set_valid),
    .pay_restart (set_restart),
    .pay_data    (set_data[2*LANE_PAYLOAD_BITS +: LANE_PAYLOAD_BITS]),
    .row_valid   (lane_row_valid[2]),
    .row_bstart  (lane_row_bstart[2]),
    .row_data    (lane_row_data[2]),
    .hist_out    (lane_hist_out[2]),
    .hist_in     (lane_hist_in[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + GEARBOX_SCAN_CHAINS + 2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out    (scan_out[TOP_SCAN_CHAINS + GEARBOX_SCAN_CHAINS + 2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  ofec_lane u_lane3 (
    .clk         (clk),
    .rst_n       (lane_rst_n[3]),
    .lane_id     (2'd3),
    .pay_valid   (set_valid),
    .pay_restart (set_restart),
    .pay_data    (set_data[3*LANE_PAYLOAD_BITS +: LANE_PAYLOAD_BITS]),
    .row_valid   (lane_row_valid[3]),
    .row_bstart  (lane_row_bstart[3]),
    .row_data    (lane_row_data[3]),
    .hist_out    (lane_hist_out[3]),
    .hist_in     (lane_hist_in[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + GEARBOX_SCAN_CHAINS + 3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out    (scan_out[TOP_SCAN_CHAINS + GEARBOX_SCAN_CHAINS + 3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // history mesh
  ofec_mesh u_mesh (
    .clk       (clk),
    .release_n (mesh_release_n),
    .advance   (set_valid),
    .scan_en   (scan_en),
    .hist_out  (lane_hist_out),
    .hist_in   (lane_hist_in)
  );

  // output station
  ofec_out_station u_out_station (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .lane_row_valid  (lane_row_valid),
    .lane_row_bstart (lane_row_bstart[0]),
    .lane_row_data   (lane_row_data),
    .row_valid       (row_valid),
    .row_bstart      (row_bstart),
    .row_data        (row_data)
  );

  // register block
  ofec_regs u_regs (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .clk         (clk),
    .rst_n       (top_rst_n),
    .port_rst_n  (rst_n),
    .set_valid   (set_valid),
    .set_restart (set_restart),
    .stat_accept (stat_accept),
    .stat_drop   (stat_drop),
    .stat_slip   (stat_slip),
    .stat_locked (stat_locked),
    .cfg_enable  (cfg_enable),
    .cfg_align   (cfg_align),
    .cfg_relock  (cfg_relock)
  );

  assign hresp = 1'b0;

  // the top's own chains are tied off until they are stitched
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // every transfer is a word, and the output follows lane 0
  logic unused_inputs;

  assign unused_inputs = ^{hsize, scan_in[TOP_SCAN_CHAINS-1:0], lane_row_bstart[LANES-1:1]};

endmodule
