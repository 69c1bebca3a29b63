module ofec_clkrst
  import ofec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  output logic             gearbox_rst_n,
  output logic [LANES-1:0] lane_rst_n,
  output logic             top_rst_n,
  output logic             mesh_release_n
);

  logic released_n;

  ofec_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (released_n)
  );

  // registered resets, one for each partition and one for the top
  logic             gearbox_rst_q;
  logic [LANES-1:0] lane_rst_q;
  logic             top_rst_q;

  always_ff @(posedge clk) begin
    gearbox_rst_q <= released_n;
    lane_rst_q <= {LANES{released_n}};
    top_rst_q <= released_n;
  end

  assign gearbox_rst_n = gearbox_rst_q;
  assign lane_rst_n = lane_rst_q;
  assign top_rst_n = top_rst_q;

  // every mesh link registers its own reset from this, on the same edge as top_rst_q
  assign mesh_release_n = released_n;

endmodule
