module ofec_gearbox
  import ofec_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        beat_valid,
  input  logic                                        beat_sof,
  input  logic [BEAT_BITS-1:0]                        beat_data,
  input  logic                                        cfg_enable,
  input  logic                                        cfg_align,
  input  logic                                        cfg_relock,
  output logic                                        set_valid,
  output logic                                        set_restart,
  output logic [PAYLOAD_BITS*LANES*ROWS_PER_LANE-1:0] set_data,
  output logic                                        stat_accept,
  output logic                                        stat_drop,
  output logic                                        stat_slip,
  output logic                                        stat_locked,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                                        scan_en,
  input  logic [GEARBOX_SCAN_CHAINS-1:0]              scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [GEARBOX_SCAN_CHAINS-1:0]              scan_out
);

  logic                   write;
  logic [1:0]             write_entry;
  logic [8:0]             position;
  logic [8:3]             select_next;
  logic                   pack_load;
  logic                   second_half;
  logic [4*BEAT_BITS-1:0] queue;

  ofec_gearbox_control u_control (
    .clk         (clk),
    .rst_n       (rst_n),
    .beat_valid  (beat_valid),
    .beat_sof    (beat_sof),
    .cfg_enable  (cfg_enable),
    .cfg_align   (cfg_align),
    .cfg_relock  (cfg_relock),
    .write       (write),
    .write_entry (write_entry),
    .position    (position),
    .select_next (select_next),
    .pack_load   (pack_load),
    .second_half (second_half),
    .set_valid   (set_valid),
    .set_restart (set_restart),
    .stat_accept (stat_accept),
    .stat_drop   (stat_drop),
    .stat_slip   (stat_slip),
    .stat_locked (stat_locked)
  );

  ofec_gearbox_queue u_queue (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (write),
    .write_entry (write_entry),
    .beat_data   (beat_data),
    .queue       (queue)
  );

  ofec_gearbox_pack u_pack (
    .clk           (clk),
    .queue         (queue),
    .fine_position (position[2:0]),
    .select_next   (select_next),
    .load          (pack_load),
    .second_half   (second_half),
    .set_data      (set_data)
  );

  // chains are stitched after the first placement
  assign scan_out = '0;

endmodule
