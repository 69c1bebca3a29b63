module ofec_out_station
  import ofec_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           scan_en,
  input  logic [LANES-1:0]                               lane_row_valid,
  input  logic                                           lane_row_bstart,
  input  logic [LANES-1:0][ROW_BITS*ROWS_PER_LANE-1:0]   lane_row_data,
  output logic                                           row_valid,
  output logic                                           row_bstart,
  output logic [ROWS_PER_SET*ROW_BITS-1:0]               row_data
);

  logic [LANES-1:0][2*ROW_BITS-1:0] station_data;
  logic                             station_valid;
  logic                             station_bstart;

  if (ROWS_PER_LANE == 2) begin : gen_full_set

    // station, one quarter for each lane behind its own clock gate
    for (genvar k = 0; k < LANES; k++) begin : gen_quarter
      logic quarter_clk;
      logic [2*ROW_BITS-1:0] quarter_q;

      ofec_clock_gate u_gate (
        .clk       (clk),
        .enable    (lane_row_valid[k]),
        .scan_en   (scan_en),
        .gated_clk (quarter_clk)
      );

      always_ff @(posedge quarter_clk) begin
        quarter_q <= lane_row_data[k];
      end

      assign station_data[k] = quarter_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        station_valid <= 1'b0;
      end else begin
        station_valid <= lane_row_valid[0];
      end
    end

    always_ff @(posedge clk) begin
      station_bstart <= lane_row_bstart;
    end

  end else begin : gen_half_set

    // a lane delivers row 2k, then row 2k+1 on the next valid
    logic [LANES-1:0] second_half;
    logic             first_bstart;

    for (genvar k = 0; k < LANES; k++) begin : gen_quarter
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          second_half[k] <= 1'b0;
        end else if (lane_row_valid[k]) begin
          second_half[k] <= ~second_half[k];
        end
      end

      logic first_clk;
      logic second_clk;
      logic [ROW_BITS-1:0] first_q;
      logic [ROW_BITS-1:0] second_q;

      ofec_clock_gate u_first_gate (
        .clk       (clk),
        .enable    (lane_row_valid[k] & ~second_half[k]),
        .scan_en   (scan_en),
        .gated_clk (first_clk)
      );

      ofec_clock_gate u_second_gate (
        .clk       (clk),
        .enable    (lane_row_valid[k] & second_half[k]),
        .scan_en   (scan_en),
        .gated_clk (second_clk)
      );

      always_ff @(posedge first_clk) begin
        first_q <= lane_row_data[k];
      end

      always_ff @(posedge second_clk) begin
        second_q <= lane_row_data[k];
      end

      assign station_data[k] = {second_q, first_q};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        station_valid <= 1'b0;
      end else begin
        station_valid <= lane_row_valid[0] & second_half[0];
      end
    end

    // the block start may come with either half
    always_ff @(posedge clk) begin
      if (lane_row_valid[0] && !second_half[0]) begin
        first_bstart <= lane_row_bstart;
      end
    end

    always_ff @(posedge clk) begin
      station_bstart <= first_bstart | lane_row_bstart;
    end

  end

  // output port registers
  logic                             row_valid_q;
  logic                             row_bstart_q;
  logic [ROWS_PER_SET*ROW_BITS-1:0] row_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
      row_bstart_q <= 1'b0;
    end else begin
      row_valid_q <= station_valid;
      if (station_valid) begin
        row_bstart_q <= station_bstart;
      end
    end
  end

  logic port_clk;

  ofec_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (station_valid),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    row_data_q <= station_data;
  end

  assign row_valid = row_valid_q;
  assign row_bstart = row_bstart_q;
  assign row_data = row_data_q;

endmodule
