module ofec_regs_counters
  import ofec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             set_valid,
  input  logic             set_restart,
  input  logic             stat_accept,
  input  logic             stat_drop,
  input  logic             stat_slip,
  output logic [3:0][31:0] counts
);

  // event registers at the partition pins
  logic accept_q;
  logic drop_q;
  logic slip_q;
  logic set_q;
  logic set_done;

  if (ROWS_PER_LANE == 2) begin : gen_full_set
    logic unused_restart;

    assign unused_restart = set_restart;
    assign set_done = set_valid;
  end else begin : gen_half_set
    // a set is encoded when its second half leaves the gearbox
    logic second_half;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second_half <= 1'b0;
      end else if (set_valid) begin
        second_half <= set_restart | ~second_half;
      end
    end

    assign set_done = set_valid & second_half & ~set_restart;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
      drop_q <= 1'b0;
      slip_q <= 1'b0;
      set_q <= 1'b0;
    end else begin
      accept_q <= stat_accept;
      drop_q <= stat_drop;
      slip_q <= stat_slip;
      set_q <= set_done;
    end
  end

  // counters
  logic [31:0] accepted;
  logic [31:0] encoded;
  logic [31:0] dropped;
  logic [31:0] slips;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= '0;
      encoded <= '0;
      dropped <= '0;
      slips <= '0;
    end else begin
      if (accept_q) begin
        accepted <= accepted + 32'd1;
      end
      if (set_q) begin
        encoded <= encoded + 32'd1;
      end
      if (drop_q) begin
        dropped <= dropped + 32'd1;
      end
      if (slip_q) begin
        slips <= slips + 32'd1;
      end
    end
  end

  assign counts[0] = accepted;
  assign counts[1] = encoded;
  assign counts[2] = dropped;
  assign counts[3] = slips;

endmodule
