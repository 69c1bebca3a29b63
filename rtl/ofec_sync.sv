module ofec_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // no reset on either stage, so a level is still seen while either domain is in reset
  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
