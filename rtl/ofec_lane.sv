module ofec_lane
  import ofec_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [1:0]                            lane_id,
  input  logic                                  pay_valid,
  input  logic                                  pay_restart,
  input  logic [PAYLOAD_BITS*ROWS_PER_LANE-1:0] pay_data,
  output logic                                  row_valid,
  output logic                                  row_bstart,
  output logic [ROW_BITS*ROWS_PER_LANE-1:0]     row_data,
  output logic [ROW_BITS*ROWS_PER_LANE-1:0]     hist_out,
  input  logic [ROW_BITS*ROWS_PER_LANE-1:0]     hist_in,
  input  logic                                  scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0]           scan_in,
  output logic [LANE_SCAN_CHAINS-1:0]           scan_out
);

  localparam int LANE_ROW_BITS = ROW_BITS * ROWS_PER_LANE;
  localparam int LANE_PAYLOAD_BITS = PAYLOAD_BITS * ROWS_PER_LANE;

  // link pieces
  localparam int PIECES = 4;
  localparam int PIECE_BITS = 2 * ROWS_PER_LANE;
  localparam int EDGES_PER_SET = ROWS_PER_SET / (LANES * ROWS_PER_LANE);

  // The word read after pay_q takes set j reaches hist_in_q four adv edges later, with set j + 2R.
  localparam int READ_AHEAD = 2 * ROWS_PER_LANE;

  typedef logic [SET_INDEX_BITS-1:0] index_t;

  // clock gates
  logic gate_enable;
  logic input_clk;
  logic output_clk;

  assign gate_enable = pay_valid | ~rst_n;

  // Separate gates for the input registers and for hist_out_q beside the banks keep each gated tree local.
  ofec_clock_gate u_input_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  ofec_clock_gate u_output_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  // set position of pay_q
  // new_set is 1 when the unit that the next adv edge loads starts a new set (always at two rows a lane).
  logic new_set;
  logic [SET_INDEX_BITS:0] loaded_set;
  index_t set_count_q;
  index_t set_count_next;

  assign loaded_set = {1'b0, set_count_q} + (SET_INDEX_BITS+1)'(new_set);

  // The count saturates, because only its comparison with the delays is needed.
  always_comb begin
    set_count_next = set_count_q;
    if (pay_valid) begin
      if (pay_restart) begin
        set_count_next = '0;
      end else if (!loaded_set[SET_INDEX_BITS]) begin
        set_count_next = loaded_set[SET_INDEX_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_count_q <= '0;
    end else begin
      set_count_q <= set_count_next;
    end
  end

  // input registers
  logic [LANE_PAYLOAD_BITS-1:0] pay_q;
  logic pay_restart_q;
  logic [LANE_ROW_BITS-1:0] hist_in_q;

  always_ff @(posedge input_clk) begin
    if (!rst_n) begin
      pay_q <= '0;
      pay_restart_q <= 1'b0;
      hist_in_q <= '0;
    end else begin
      pay_q <= pay_data;
      pay_restart_q <= pay_restart;
      hist_in_q <= hist_in;
    end
  end

  // pieces of every link, by position
  logic [LANES-1:0][LANES-1:0][PIECES-1:0][PIECE_BITS-1:0] link_bits;
  logic [PIECES-1:0][LANES-1:0][LANES-1:0][PIECE_BITS-1:0] piece_in;
  logic [PIECES-1:0][LANES-1:0][LANES-1:0][PIECE_BITS-1:0] piece;

  assign link_bits = hist_in_q;

  always_comb begin
    for (int q = 0; q < PIECES; q++) begin
      for (int k = 0; k < LANES; k++) begin
        for (int g = 0; g < LANES; g++) begin
          piece_in[q][k][g] = link_bits[k][g][q];
        end
      end
    end
  end

  assign piece[0] = piece_in[0];

  // piece delays
  for (genvar q = 1; q < PIECES; q++) begin : g_piece
    localparam int DEPTH = q * EDGES_PER_SET;

    logic [DEPTH-1:0][LANES-1:0][LANES-1:0][PIECE_BITS-1:0] delay_q;

    always_ff @(posedge input_clk) begin
      if (!rst_n) begin
        delay_q <= '0;
      end else begin
        delay_q[0] <= piece_in[q];
        for (int s = 1; s < DEPTH; s++) begin
          delay_q[s] <= delay_q[s-1];
        end
      end
    end

    assign piece[q] = delay_q[DEPTH-1];
  end

  // start-up zeroing
  // The piece delays keep sets from before a restart, so each piece is zeroed here until its source set exists.
  // Each flag is loaded from the count that set_count_q takes at the same edge, so it always equals
  // set_count_q >= THRESHOLD and the compare stays off the path into the parity arrays.
  logic [PIECES-1:0][LANES-1:0][LANES-1:0] source_ready;

  for (genvar q = 0; q < PIECES; q++) begin : g_ready
    for (genvar k = 0; k < LANES; k++) begin : g_source
      for (genvar g = 0; g < LANES; g++) begin : g_bank
        localparam index_t THRESHOLD = index_t'(history_delay(k, g) + q);

        logic ready_q;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            ready_q <= index_t'(0) >= THRESHOLD;
          end else begin
            ready_q <= set_count_next >= THRESHOLD;
          end
        end

        assign source_ready[q][k][g] = ready_q;
      end
    end
  end

  // parity stage 1
  logic pay_new_q;
  logic stage1_valid_q;
  logic stage1_restart_q;
  logic stage1_new_set;
  logic [LANE_PAYLOAD_BITS-1:0] stage1_payload_q;
  logic [ROWS_PER_LANE-1:0][PARITY_BITS-1:0] parity;

  // Stage 1 and the row register load on every edge. While the encoder stalls they reload the same set, which keeps
  // row_data at its last value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pay_new_q <= 1'b0;
      stage1_valid_q <= 1'b0;
      stage1_restart_q <= 1'b0;
      stage1_payload_q <= '0;
    end else begin
      pay_new_q <= pay_valid;
      stage1_valid_q <= pay_new_q;
      stage1_restart_q <= pay_restart_q;
      stage1_payload_q <= pay_q;
    end
  end

  for (genvar h = 0; h < ROWS_PER_LANE; h++) begin : g_row
    logic [LANES-1:0][PIECES-1:0][LANES-1:0][1:0] old_bits;

    // old bit 32g + 8q + 2k + p
    always_comb begin
      for (int g = 0; g < LANES; g++) begin
        for (int q = 0; q < PIECES; q++) begin
          for (int k = 0; k < LANES; k++) begin
            for (int p = 0; p < 2; p++) begin
              old_bits[g][q][k][p] = piece[q][k][g][ROWS_PER_LANE*p + h] & source_ready[q][k][g];
            end
          end
        end
      end
    end

    ofec_parity u_parity (
      .clk(clk),
      .rst_n(rst_n),
      .old_bits(old_bits),
      .payload(pay_q[PAYLOAD_BITS*h +: PAYLOAD_BITS]),
      .parity(parity[h])
    );
  end

  // row register
  logic row_valid_q;
  logic [LANE_ROW_BITS-1:0] row_d;
  logic [LANE_ROW_BITS-1:0] row_q;
  index_t write_pointer_q;

  for (genvar h = 0; h < ROWS_PER_LANE; h++) begin : g_row_d
    assign row_d[ROW_BITS*h +: ROW_BITS] = {parity[h], stage1_payload_q[PAYLOAD_BITS*h +: PAYLOAD_BITS]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
      row_q <= '0;
    end else begin
      row_valid_q <= stage1_valid_q;
      row_q <= row_d;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
    end else if (stage1_valid_q) begin
      if (stage1_restart_q) begin
        write_pointer_q <= '0;
      end else begin
        write_pointer_q <= write_pointer_q + index_t'(stage1_new_set);
      end
    end
  end

  // bank write data and mask
  logic [LANES-1:0][BANK_WORD_BITS-1:0] write_data;
  logic [LANES-1:0][BANK_WORD_BITS-1:0] write_mask;
  logic [LANES-1:0][BANK_WORD_BITS-1:0] read_data;
  logic [LANES-1:0][1:0][PIECES-1:0][LANES-1:0][1:0] read_word;
  logic [LANES-1:0][LANES-1:0][PIECES-1:0][PIECE_BITS-1:0] hist_out_d;

  // bank, row, piece, destination lane, column
  assign read_word = read_data;

  if (ROWS_PER_LANE == 1) begin : g_half
    logic half_q;
    logic stage1_half_q;
    logic row_half_q;

    // half of the set in pay_q, then down the valid pipeline
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_q <= 1'b0;
      end else if (pay_valid) begin
        half_q <= ~pay_restart & ~half_q;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage1_half_q <= 1'b0;
        row_half_q <= 1'b0;
      end else begin
        stage1_half_q <= half_q;
        row_half_q <= stage1_half_q;
      end
    end

    assign new_set = half_q;
    assign stage1_new_set = ~stage1_half_q;

    for (genvar g = 0; g < LANES; g++) begin : g_bank
      assign write_data[g] = {2{row_q[GROUP_BITS*g +: GROUP_BITS]}};
      assign write_mask[g] = {{GROUP_BITS{row_half_q}}, {GROUP_BITS{~row_half_q}}};
    end

    // column of the half in pay_q, which the word meets again in hist_in_q
    always_comb begin
      for (int j = 0; j < LANES; j++) begin
        for (int g = 0; g < LANES; g++) begin
          for (int q = 0; q < PIECES; q++) begin
            for (int p = 0; p < 2; p++) begin
              hist_out_d[j][g][q][p] = read_word[g][p][q][j][half_q];
            end
          end
        end
      end
    end
  end else begin : g_whole
    assign new_set = 1'b1;
    assign stage1_new_set = 1'b1;

    for (genvar g = 0; g < LANES; g++) begin : g_bank
      for (genvar h = 0; h < ROWS_PER_LANE; h++) begin : g_row
        assign write_data[g][GROUP_BITS*h +: GROUP_BITS] = row_q[ROW_BITS*h + GROUP_BITS*g +: GROUP_BITS];
      end
      assign write_mask[g] = '1;
    end

    always_comb begin
      for (int j = 0; j < LANES; j++) begin
        for (int g = 0; g < LANES; g++) begin
          for (int q = 0; q < PIECES; q++) begin
            for (int p = 0; p < 2; p++) begin
              for (int b = 0; b < ROWS_PER_LANE; b++) begin
                hist_out_d[j][g][q][ROWS_PER_LANE*p + b] = read_word[g][p][q][j][b];
              end
            end
          end
        end
      end
    end
  end

  // history banks
  // The banks' delays differ by multiples of 28, so the low three bits of the four read pointers are one register,
  // kept for bank 0. Bank g's low bits differ from it by 28g mod 8, a constant 0 or 4.
  localparam int LOW_BITS = 3;
  localparam int HIGH_BITS = SET_INDEX_BITS - LOW_BITS;

  logic [LOW_BITS-1:0] read_low_q;
  logic [LOW_BITS-1:0] restart_low;
  logic [LOW_BITS-1:0] next_low;
  logic [LOW_BITS-1:0] read_low;

  // The macros take a pointer's next value on an adv edge and its held value otherwise, which is the word that the
  // pointer designates after the edge.
  assign restart_low = LOW_BITS'(READ_AHEAD - history_delay(int'(lane_id), 0));
  assign next_low = pay_restart ? restart_low : read_low_q + LOW_BITS'(new_set);
  assign read_low = pay_valid ? next_low : read_low_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_low_q <= '0;
    end else if (pay_valid) begin
      read_low_q <= next_low;
    end
  end

  for (genvar g = 0; g < LANES; g++) begin : g_bank
    localparam logic [LOW_BITS-1:0] LOW_OFFSET = LOW_BITS'(history_delay(0, g) - history_delay(0, 0));

    logic [LOW_BITS-1:0] bank_low;
    logic carry;
    logic [HIGH_BITS-1:0] restart_high;
    logic [HIGH_BITS-1:0] read_high_q;
    logic [HIGH_BITS-1:0] next_high;
    logic [HIGH_BITS-1:0] read_high;

    assign bank_low = read_low_q - LOW_OFFSET;
    assign carry = new_set & (&bank_low);
    assign restart_high = HIGH_BITS'((READ_AHEAD - history_delay(int'(lane_id), g)) >> LOW_BITS);
    assign next_high = pay_restart ? restart_high : read_high_q + HIGH_BITS'(carry);
    assign read_high = pay_valid ? next_high : read_high_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_high_q <= '0;
      end else if (pay_valid) begin
        read_high_q <= next_high;
      end
    end

    ofec_sram_2p u_sram (
      .clk(clk),
      .write_enable(row_valid_q),
      .write_address(write_pointer_q),
      .write_mask(write_mask[g]),
      .write_data(write_data[g]),
      .read_enable(1'b1),
      .read_address({read_high, read_low - LOW_OFFSET}),
      .read_data(read_data[g])
    );
  end

  // history output
  logic [LANE_ROW_BITS-1:0] hist_out_q;

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      hist_out_q <= '0;
    end else begin
      hist_out_q <= hist_out_d;
    end
  end

  // outputs
  assign row_valid = row_valid_q;
  assign row_bstart = ~write_pointer_q[0];
  assign row_data = row_q;
  assign hist_out = hist_out_q;

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
