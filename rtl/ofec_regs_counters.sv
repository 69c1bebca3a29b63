module ofec_regs_counters
  import ofec_pkg::*;
#(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,
  input  logic             set_valid,
  input  logic             set_restart,
  input  logic             stat_accept,
  input  logic             stat_drop,
  input  logic             stat_slip,
  output logic [3:0][WIDTH-1:0] counts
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

  // counters, in the order of the register map
  localparam int HALF = WIDTH / 2;

  logic [3:0]            events;
  logic [3:0][WIDTH-1:0] count_q;
  logic [3:0]            low_full_q;

  assign events = {slip_q, drop_q, set_q, accept_q};

  // Each counter counts the events since the last snapshot or reset. A snapshot restarts it in the
  // cycle in which the snapshot copies it, with that cycle's event as its first count, and a counter
  // that has reached all ones holds there. The upper half steps on a registered all-ones flag of the
  // lower half, so no carry runs through the whole width in one cycle and the count stays exact.
  for (genvar i = 0; i < 4; i++) begin : gen_counter
    logic full;

    assign full = low_full_q[i] & (&count_q[i][WIDTH-1:HALF]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q[i] <= '0;
        low_full_q[i] <= 1'b0;
      end else if (restart) begin
        count_q[i] <= WIDTH'(events[i]);
        low_full_q[i] <= 1'b0;
      end else if (events[i] && !full) begin
        count_q[i][HALF-1:0] <= count_q[i][HALF-1:0] + HALF'(1);
        low_full_q[i] <= count_q[i][HALF-1:0] == {{(HALF - 1){1'b1}}, 1'b0};
        if (low_full_q[i]) begin
          count_q[i][WIDTH-1:HALF] <= count_q[i][WIDTH-1:HALF] + (WIDTH - HALF)'(1);
        end
      end
    end
  end

  assign counts = count_q;

endmodule
