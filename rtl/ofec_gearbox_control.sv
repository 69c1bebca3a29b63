module ofec_gearbox_control
  import ofec_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       beat_valid,
  input  logic       beat_sof,
  input  logic       cfg_enable,
  input  logic       cfg_align,
  input  logic       cfg_relock,
  output logic       write,
  output logic [1:0] write_entry,
  output logic [8:0] position,
  output logic [8:3] select_next,
  output logic       pack_load,
  output logic       second_half,
  output logic       set_valid,
  output logic       set_restart,
  output logic       stat_accept,
  output logic       stat_drop,
  output logic       stat_slip,
  output logic       stat_locked
);

  localparam int BEAT_BYTES = BEAT_BITS / 8;
  localparam int SET_BYTES = SET_PAYLOAD_BITS / 8;

  // the stream returns to a block boundary every 111 beats (lcm of 1024 and 1776 bits)
  localparam int ALIGN_BEATS = 111;

  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;
  logic [6:0] offset;
  logic [6:0] beat_count;
  logic       locked;
  logic       align_q;
  logic       fresh;
  logic       pack_valid;
  logic       pack_restart;

  logic       align_change;
  logic       locked_now;
  logic       live;
  logic       hunting;
  logic       slip;
  logic       restart;
  logic       offered;
  logic       ready;
  logic       emit;
  logic       wrap;
  logic [6:0] offset_step;
  logic       pop;
  logic       full;
  logic       accept;
  logic       drop;
  logic       unload;
  logic [1:0] head_next;
  logic [6:0] offset_next;

  // restart and alignment
  assign align_change = cfg_align ^ align_q;
  assign locked_now = locked & ~align_change;
  assign live = beat_valid & cfg_enable;
  assign hunting = cfg_align & ~locked_now;
  assign slip = live & cfg_align & locked_now & beat_sof & (beat_count != '0);
  assign restart = ~cfg_enable | align_change | (slip & cfg_relock);
  assign offered = live & (~hunting | beat_sof);

  // set leaving this cycle
  assign ready = count[2] | count[1] | (count[0] & (offset <= 7'(BEAT_BYTES - SET_BYTES)));
  assign {wrap, offset_step} = {1'b0, offset} + 8'(SET_BYTES);
  assign pop = emit & wrap;

  // drop rule, after this cycle's set
  assign full = count[2] & ~pop;
  assign accept = offered & (restart | ~full);
  assign drop = offered & ~restart & full;

  // A set already in the packing register has been emitted and completes, except on a relock, which
  // discards everything ahead of the slipped beat.
  assign unload = pack_valid & ~(slip & cfg_relock);

  // a set takes the packing register for two cycles when it leaves in halves
  generate
    if (ROWS_PER_LANE == 1) begin : g_halves
      logic second;

      assign emit = ready & ~pack_valid;
      assign pack_load = emit;
      assign second_half = second;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          second <= 1'b0;
          set_valid <= 1'b0;
        end else begin
          second <= unload;
          set_valid <= unload | second;
        end
      end
    end else begin : g_whole
      assign emit = ready;
      assign pack_load = 1'b1;
      assign second_half = 1'b0;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          set_valid <= 1'b0;
        end else begin
          set_valid <= unload;
        end
      end
    end
  endgenerate

  // queue pointers
  // head and offset are the rotation's selects, so their next values also load the copies in the packing unit.
  always_comb begin
    if (!rst_n) begin
      head_next = '0;
      offset_next = '0;
    end else if (restart) begin
      head_next = tail;
      offset_next = '0;
    end else begin
      head_next = head + 2'(pop);
      offset_next = emit ? offset_step : offset;
    end
  end

  always_ff @(posedge clk) begin
    head <= head_next;
    offset <= offset_next;
    if (!rst_n) begin
      tail <= '0;
      count <= '0;
    end else begin
      tail <= tail + 2'(accept);
      if (restart) begin
        count <= 3'(accept);
      end else begin
        count <= count + 3'(accept) - 3'(pop);
      end
    end
  end

  // alignment state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      locked <= 1'b0;
      align_q <= 1'b0;
    end else begin
      align_q <= cfg_align;
      locked <= (locked_now & cfg_enable) | (live & hunting & beat_sof);
      if (restart) begin
        beat_count <= 7'(accept);
      end else if (accept) begin
        beat_count <= (beat_count == 7'(ALIGN_BEATS - 1)) ? '0 : beat_count + 7'd1;
      end
    end
  end

  // set control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      pack_valid <= 1'b0;
      pack_restart <= 1'b0;
      set_restart <= 1'b0;
    end else begin
      pack_valid <= emit & ~restart;
      set_restart <= unload & pack_restart;
      if (emit) begin
        pack_restart <= fresh;
      end
      if (restart) begin
        fresh <= 1'b1;
      end else if (emit) begin
        fresh <= 1'b0;
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_accept <= 1'b0;
      stat_drop <= 1'b0;
      stat_slip <= 1'b0;
    end else begin
      stat_accept <= accept;
      stat_drop <= drop;
      stat_slip <= slip;
    end
  end

  assign stat_locked = locked;
  assign write = accept;
  assign write_entry = tail;
  assign position = {head, offset};
  assign select_next = {head_next, offset_next[6:3]};

endmodule
