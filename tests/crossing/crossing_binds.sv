`timescale 1ns/1ps

// Release 2.0 as released sends one copy of the configuration and no select, so each bit stands for both
// copies there.
`ifdef CROSSING_ONE_COPY
bind ofec_regs_control crossing_load_check u_crossing_load (
  .clk              (clk),
  .rst_n            (rst_n),
  .load             (load_config),
  .request_snapshot (request_snapshot),
  .enable_copies    ({2{send_enable}}),
  .align_copies     ({2{send_align}}),
  .relock_copies    ({2{send_relock}}),
  .select           (1'b0),
  .loaded           ({enable_q, align_q, relock_q})
);
`else
bind ofec_regs_control crossing_load_check u_crossing_load (
  .clk              (clk),
  .rst_n            (rst_n),
  .load             (load_config),
  .request_snapshot (request_snapshot),
  .enable_copies    (send_enable),
  .align_copies     (send_align),
  .relock_copies    (send_relock),
  .select           (select_sync),
  .loaded           ({enable_q, align_q, relock_q})
);

bind ofec_regs_bus crossing_switch_check u_crossing_switch (
  .hclk          (hclk),
  .select        (select_q),
  .enable_copies (send_enable_q),
  .align_copies  (send_align_q),
  .relock_copies (send_relock_q)
);
`endif

bind ofec_regs_bus crossing_copy_check u_crossing_copy (
  .hclk     (hclk),
  .hresetn  (hresetn),
  .copy     (snapshot_done),
  .snapshot (snapshot)
);
