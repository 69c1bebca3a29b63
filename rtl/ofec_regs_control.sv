module ofec_regs_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request,
  input  logic             request_snapshot,
  input  logic [1:0]       send_enable,
  input  logic [1:0]       send_align,
  input  logic [1:0]       send_relock,
  input  logic             send_select,
  input  logic [3:0][31:0] counts,
  output logic             acknowledge,
  output logic             restart,
  output logic             configured,
  output logic [3:0][31:0] snapshot,
  output logic             cfg_enable,
  output logic             cfg_align,
  output logic             cfg_relock
);

  logic request_sync;

  ofec_sync u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  logic select_sync;

  ofec_sync u_sync_select (
    .clk (clk),
    .d   (send_select),
    .q   (select_sync)
  );

  // four-phase response
  logic ack_q;
  logic take;

  assign take = request_sync & ~ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else if (take) begin
      ack_q <= 1'b1;
    end else if (!request_sync) begin
      ack_q <= 1'b0;
    end
  end

  // configuration in use
  logic valid_q;
  logic enable_q;
  logic align_q;
  logic relock_q;
  logic load_config;

  // a snapshot request that finds the domain unconfigured loads the configuration
  // too, so that a snapshot in flight across rst_n does not delay the first beat
  assign load_config = take & (~request_snapshot | ~valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      enable_q <= 1'b0;
      align_q <= 1'b0;
      relock_q <= 1'b1;
    end else if (load_config) begin
      valid_q <= 1'b1;
      enable_q <= send_enable[select_sync];
      align_q <= send_align[select_sync];
      relock_q <= send_relock[select_sync];
    end
  end

  // counter snapshot; the counters restart in the cycle that copies them
  logic [3:0][31:0] snapshot_q;
  logic             take_snapshot;

  assign take_snapshot = take & request_snapshot;

  // Neither reset nor loaded during rst_n, because the hclk side may still copy it for two hclk cycles
  // after the reset clears the acknowledge.
  always_ff @(posedge clk) begin
    if (rst_n && take_snapshot) begin
      snapshot_q <= counts;
    end
  end

  assign acknowledge = ack_q;
  assign restart = take_snapshot;
  assign configured = valid_q;
  assign snapshot = snapshot_q;
  assign cfg_enable = enable_q & valid_q;
  assign cfg_align = align_q;
  assign cfg_relock = relock_q;

endmodule
