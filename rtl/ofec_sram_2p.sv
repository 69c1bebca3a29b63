module ofec_sram_2p
  import ofec_pkg::*;
(
  input  logic                      clk,
  input  logic                      write_enable,
  input  logic [SET_INDEX_BITS-1:0] write_address,
  input  logic [BANK_WORD_BITS-1:0] write_mask,
  input  logic [BANK_WORD_BITS-1:0] write_data,
  input  logic                      read_enable,
  input  logic [SET_INDEX_BITS-1:0] read_address,
  output logic [BANK_WORD_BITS-1:0] read_data
);

  // both ports on the ungated clock
  fakeregfile_128x64 u_macro (
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(write_mask),
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data)
  );

endmodule
