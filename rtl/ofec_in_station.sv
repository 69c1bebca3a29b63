module ofec_in_station
  import ofec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pay_valid,
  input  logic                 pay_sof,
  input  logic [BEAT_BITS-1:0] pay_data,
  output logic                 beat_valid,
  output logic                 beat_sof,
  output logic [BEAT_BITS-1:0] beat_data
);

  logic                 valid_q;
  logic                 sof_q;
  logic [BEAT_BITS-1:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= pay_valid;
    end
  end

  // qualified by valid_q
  always_ff @(posedge clk) begin
    sof_q <= pay_sof;
    data_q <= pay_data;
  end

  assign beat_valid = valid_q;
  assign beat_sof = sof_q;
  assign beat_data = data_q;

endmodule
