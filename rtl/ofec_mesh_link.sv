module ofec_mesh_link
  import ofec_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                enable,
  input  logic                                scan_en,
  input  logic [GROUP_BITS*ROWS_PER_LANE-1:0] link_in,
  output logic [GROUP_BITS*ROWS_PER_LANE-1:0] link_out
);

  logic                                clk_a;
  logic                                clk_b;
  logic [GROUP_BITS*ROWS_PER_LANE-1:0] station_a;
  logic [GROUP_BITS*ROWS_PER_LANE-1:0] station_b;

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
    if (!rst_n) begin
      station_a <= '0;
    end else begin
      station_a <= link_in;
    end
  end

  // station b
  always_ff @(posedge clk_b) begin
    if (!rst_n) begin
      station_b <= '0;
    end else begin
      station_b <= station_a;
    end
  end

  assign link_out = station_b;

endmodule
