module ofec_gearbox_queue
  import ofec_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   write,
  input  logic [1:0]             write_entry,
  input  logic [BEAT_BITS-1:0]   beat_data,
  output logic [4*BEAT_BITS-1:0] queue
);

  logic [BEAT_BITS-1:0] entry [4];

  // one clock gate per entry, in place of a hold mux on each of its bits
  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic entry_clk;
    logic [BEAT_BITS-1:0] entry_q;

    ofec_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && write_entry == 2'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= beat_data;
    end

    assign entry[index] = entry_q;
  end

  assign queue = {entry[3], entry[2], entry[1], entry[0]};

endmodule
