module ofec_mesh_link
  import ofec_pkg::*;
(
  input  logic                                clk,
  input  logic                                release_n,
  input  logic                                advance,
  input  logic                                scan_en,
  input  logic [GROUP_BITS*ROWS_PER_LANE-1:0] link_in,
  output logic [GROUP_BITS*ROWS_PER_LANE-1:0] link_out
);

  logic                                link_rst_q;
  logic                                enable;
  logic                                clk_a;
  logic                                clk_b;
  logic [GROUP_BITS*ROWS_PER_LANE-1:0] station_a;
  logic [GROUP_BITS*ROWS_PER_LANE-1:0] station_b;

  // link reset
  // Each link registers the released reset itself, so that no one register drives all 16 links' stations.
  always_ff @(posedge clk) begin
    link_rst_q <= release_n;
  end

  // the gates also open in reset, so that every station is cleared
  assign enable = advance | ~link_rst_q;

  ofec_clock_gate u_gate_a (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (clk_a)
  );

  ofec_clock_gate u_gate_b (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (clk_b)
  );

  // station a
  always_ff @(posedge clk_a) begin
    if (!link_rst_q) begin
      station_a <= '0;
    end else begin
      station_a <= link_in;
    end
  end

  // station b
  always_ff @(posedge clk_b) begin
    if (!link_rst_q) begin
      station_b <= '0;
    end else begin
      station_b <= station_a;
    end
  end

  assign link_out = station_b;

endmodule
