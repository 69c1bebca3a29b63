module ofec_gearbox_pack
  import ofec_pkg::*;
(
  input  logic                                          clk,
  input  logic [4*BEAT_BITS-1:0]                        queue,
  input  logic [2:0]                                    fine_position,
  input  logic [8:3]                                    select_next,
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

  // muxes of one level that share a copy of its select
  localparam int SLICE_BITS = 32;

  logic [QUEUE_BITS-1:0]       stage [3:9];
  logic [QUEUE_BITS-1:0]       rotated;
  logic [COARSE_BITS-1:0]      coarse_q;
  logic [2:0]                  fine_q;
  logic [COARSE_BITS-1:0]      shifted;

  // bits of a level's output that coarse_q needs, the lower levels following it
  function automatic int level_bits(int level);
    int bits;
    bits = COARSE_BITS;
    for (int lower = 3; lower < level; lower++) begin
      bits += 8 << lower;
    end
    return bits;
  endfunction

  // coarse rotation in 64-bit steps, level 8 first
  // Each slice of a level's muxes takes its own copy of the level's select, loaded as head and offset are, so
  // that no select drives the whole row. The bits above a level's need are left unrotated.
  assign stage[9] = queue;

  for (genvar level = 8; level >= 3; level--) begin : g_level
    localparam int STEP = 8 << level;
    localparam int BITS = level_bits(level);
    localparam int COPIES = (BITS + SLICE_BITS - 1) / SLICE_BITS;

    logic [COPIES-1:0]     select_q;
    logic [QUEUE_BITS-1:0] turned;

    always_ff @(posedge clk) begin
      select_q <= {COPIES{select_next[level]}};
    end

    assign turned = (stage[level+1] >> STEP) | (stage[level+1] << (QUEUE_BITS - STEP));

    for (genvar slice = 0; slice < COPIES; slice++) begin : g_slice
      localparam int LOW = slice * SLICE_BITS;
      localparam int WIDTH = BITS - LOW < SLICE_BITS ? BITS - LOW : SLICE_BITS;

      assign stage[level][LOW +: WIDTH] = select_q[slice] ? turned[LOW +: WIDTH] : stage[level+1][LOW +: WIDTH];
    end

    assign stage[level][QUEUE_BITS-1:BITS] = stage[level+1][QUEUE_BITS-1:BITS];
  end

  assign rotated = stage[3];

  // packing register
  always_ff @(posedge clk) begin
    if (load) begin
      coarse_q <= rotated[COARSE_BITS-1:0];
      fine_q <= fine_position;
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
