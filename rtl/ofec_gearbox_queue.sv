module ofec_gearbox_queue
  import ofec_pkg::*;
(
  input  logic                   clk,
  input  logic                   write,
  input  logic [1:0]             write_entry,
  input  logic [BEAT_BITS-1:0]   beat_data,
  output logic [4*BEAT_BITS-1:0] queue
);

  logic [BEAT_BITS-1:0] entry [4];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (write && write_entry == 2'(index)) begin
        entry[index] <= beat_data;
      end
    end
  end

  assign queue = {entry[3], entry[2], entry[1], entry[0]};

endmodule
