module ofec_gearbox_pack
  import ofec_pkg::*;
(
  input  logic                                          clk,
  input  logic [4*BEAT_BITS-1:0]                        queue,
  input  logic [8:0]                                    position,
  input  logic                                          load,
  // only a set that leaves in halves uses second_half
  // verilator lint_off UNUSEDSIGNAL
  input  logic                                          second_half,
  // verilator lint_on UNUSEDSIGNAL
  output logic [PAYLOAD_BITS*LANES*ROWS_PER_LANE-1:0]   set_data
);

  localparam int QUEUE_BITS = 4 * BEAT_BITS;

  // the set plus the reach of the fine shift (seven bytes)
  localparam int COARSE_BITS = SET_PAYLOAD_BITS + 56;

  logic [QUEUE_BITS-1:0]       rotated;
  logic [COARSE_BITS-1:0]      coarse_q;
  logic [2:0]                  fine_q;
  logic [COARSE_BITS-1:0]      shifted;

  // coarse rotation in 64-bit steps
  always_comb begin
    rotated = queue;
    for (int level = 8; level >= 3; level--) begin
      if (position[level]) begin
        rotated = (rotated >> (8 << level)) | (rotated << (QUEUE_BITS - (8 << level)));
      end
    end
  end

  // packing register
  always_ff @(posedge clk) begin
    if (load) begin
      coarse_q <= rotated[COARSE_BITS-1:0];
      fine_q <= position[2:0];
    end
  end

  // fine shift in bytes
  always_comb begin
    shifted = coarse_q;
    for (int level = 0; level < 3; level++) begin
      if (fine_q[level]) begin
        shifted = shifted >> (8 << level);
      end
    end
  end

  // output register
  generate
    if (ROWS_PER_LANE == 1) begin : g_halves
      always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
          set_data[lane*PAYLOAD_BITS +: PAYLOAD_BITS] <=
            shifted[(2*lane + int'(second_half))*PAYLOAD_BITS +: PAYLOAD_BITS];
        end
      end
    end else begin : g_whole
      always_ff @(posedge clk) begin
        set_data <= shifted[SET_PAYLOAD_BITS-1:0];
      end
    end
  endgenerate

endmodule
