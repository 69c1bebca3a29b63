module ofec_mesh
  import ofec_pkg::*;
(
  input  logic                                                        clk,
  input  logic                                                        release_n,
  input  logic                                                        advance,
  input  logic                                                        scan_en,
  input  logic [LANES-1:0][LANES-1:0][GROUP_BITS*ROWS_PER_LANE-1:0] hist_out,
  output logic [LANES-1:0][LANES-1:0][GROUP_BITS*ROWS_PER_LANE-1:0] hist_in
);

  // hist_out[k][g] is lane k's word for lane g, hist_in[g][k] is lane g's word from lane k

  ofec_mesh_link u_link_0_0 (
    .clk       (clk),
    .release_n (release_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .link_in   (hist_out[0][0]),
    .link_out  (hist_in[0][0])
  );

  ofec_mesh_link u_link_0_1 (
    .clk       (clk),
    .release_n (release_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .link_in   (hist_out[0][1]),
    .link_out  (hist_in[1][0])
  );

  ofec_mesh_link u_link_0_2 (
    .clk       (clk),
    .release_n (release_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .link_in   (hist_out[0][2]),
    .link_out  (hist_in[2][0])
  );

  ofec_mesh_link u_link_0_3 (
    .clk       (clk),
    .release_n (release_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .link_in   (hist_out[0][3]),
    .link_out  (hist_in[3][0])
  );

  ofec_mesh_link u_link_1_0 (
    .clk       (clk),
    .release_n (release_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .link_in   (hist_out[1][0]),
    .link_out  (hist_in[0][1])
  );

  ofec_mesh_link u_link_1_1 (
    .clk       (clk),
    .release_n (release_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .link_in   (hist_out[1][1]),
    .link_out  (hist_in[1][1])
  );

  ofec_mesh_link u_link_1_2 (
    .clk       (clk),
    .release_n (release_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .link_in   (hist_out[1][2]),
    .link_out  (hist_in[2][1])
  );

  ofec_mesh_link u_link_1_3 (
    .clk       (clk),
    .release_n (release_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .link_in   (hist_out[1][3]),
    .link_out  (hist_in[3][1])
  );

  ofec_mesh_link u_link_2_0 (
    .clk       (clk),
    .release_n (release_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .link_in   (hist_out[2][0]),
    .link_out  (hist_in[0][2])
  );

  ofec_mesh_link u_link_2_1 (
    .clk       (clk),
    .release_n (release_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .link_in   (hist_out[2][1]),
    .link_out  (hist_in[1][2])
  );

  ofec_mesh_link u_link_2_2 (
    .clk       (clk),
    .release_n (release_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .link_in   (hist_out[2][2]),
    .link_out  (hist_in[2][2])
  );

  ofec_mesh_link u_link_2_3 (
    .clk       (clk),
    .release_n (release_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .link_in   (hist_out[2][3]),
    .link_out  (hist_in[3][2])
  );

  ofec_mesh_link u_link_3_0 (
    .clk       (clk),
    .release_n (release_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .link_in   (hist_out[3][0]),
    .link_out  (hist_in[0][3])
  );

  ofec_mesh_link u_link_3_1 (
    .clk       (clk),
    .release_n (release_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .link_in   (hist_out[3][1]),
    .link_out  (hist_in[1][3])
  );

  ofec_mesh_link u_link_3_2 (
    .clk       (clk),
    .release_n (release_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .link_in   (hist_out[3][2]),
    .link_out  (hist_in[2][3])
  );

  ofec_mesh_link u_link_3_3 (
    .clk       (clk),
    .release_n (release_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .link_in   (hist_out[3][3]),
    .link_out  (hist_in[3][3])
  );

endmodule
