module ofec_regs_bus (
  input  logic            hclk,
  input  logic            hresetn,
  input  logic            hsel,
  input  logic [11:0]     haddr,
  input  logic [1:0]      htrans,
  input  logic            hwrite,
  input  logic [31:0]     hwdata,
  input  logic            hready,
  input  logic            rst_n,
  output logic            hreadyout,
  output logic [31:0]     hrdata,
  output logic            request,
  output logic            request_snapshot,
  output logic [1:0]      send_enable,
  output logic [1:0]      send_align,
  output logic [1:0]      send_relock,
  output logic            send_select,
  input  logic            acknowledge,
  input  logic            configured,
  input  logic            locked,
  input  logic [3:0][31:0] snapshot
);

  localparam logic [2:0] MODE = 3'd0;
  localparam logic [2:0] BLOCK_ALIGN = 3'd1;
  localparam logic [2:0] STATUS = 3'd2;
  localparam logic [2:0] SNAPSHOT = 3'd3;
  localparam logic [2:0] ACCEPTED = 3'd4;
  localparam logic [2:0] ENCODED = 3'd5;
  localparam logic [2:0] DROPPED = 3'd6;
  localparam logic [2:0] SLIPS = 3'd7;

  // metal revision 0 on base-layer revision 5
  localparam logic [31:0] REVISION = 32'h0000_0500;

  // synchronizers from the clk domain
  logic ack_sync;
  logic ready_sync;
  logic locked_sync;

  ofec_sync u_sync_ack (
    .clk (hclk),
    .d   (acknowledge),
    .q   (ack_sync)
  );

  ofec_sync u_sync_ready (
    .clk (hclk),
    .d   (configured),
    .q   (ready_sync)
  );

  ofec_sync u_sync_locked (
    .clk (hclk),
    .d   (locked),
    .q   (locked_sync)
  );

  // rst_n itself, since ready_sync stays low for two hclk cycles after the clk domain is configured again
  logic clk_released;

  ofec_sync u_sync_released (
    .clk (hclk),
    .d   (rst_n),
    .q   (clk_released)
  );

  // address phase
  logic       phase_valid;
  logic       phase_write;
  logic       phase_mapped;
  logic [2:0] phase_index;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase_valid <= 1'b0;
    end else if (hready) begin
      phase_valid <= hsel & htrans[1];
    end
  end

  always_ff @(posedge hclk) begin
    if (hready) begin
      phase_write <= hwrite;
      phase_mapped <= haddr[11:5] == 7'd0;
      phase_index <= haddr[4:2];
    end
  end

  // REVISION read, decoded in full
  logic phase_revision;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase_revision <= 1'b0;
    end else if (hready) begin
      phase_revision <= hsel & htrans[1] & ~hwrite & (haddr[11:2] == 10'h008);
    end
  end

  // data phase decode
  logic phase_mode;
  logic phase_block_align;
  logic phase_config;
  logic phase_snapshot;

  assign phase_mode = phase_valid & phase_mapped & (phase_index == MODE);
  assign phase_block_align = phase_valid & phase_mapped & (phase_index == BLOCK_ALIGN);
  assign phase_config = phase_mode | phase_block_align;
  assign phase_snapshot = phase_valid & phase_mapped & phase_write & (phase_index == SNAPSHOT);

  // handshake state
  logic request_q;
  logic op_snapshot_q;
  logic config_pending_q;
  logic snapshot_issued_q;
  logic idle;
  logic busy;
  logic start_config;
  logic start_snapshot;
  logic snapshot_done;

  assign idle = ~request_q & ~ack_sync;
  assign busy = request_q | ack_sync | config_pending_q;
  assign snapshot_done = request_q & op_snapshot_q & ack_sync & snapshot_issued_q;

  // wait states
  logic config_wait;
  logic snapshot_wait;
  logic phase_end;
  logic config_write;

  assign config_wait = phase_config & ready_sync & busy;
  assign snapshot_wait = phase_snapshot & ready_sync & ~snapshot_done;
  assign hreadyout = ~(config_wait | snapshot_wait);
  assign phase_end = phase_valid & ~config_wait & ~snapshot_wait;
  assign config_write = phase_end & phase_write & phase_config;

  // held configuration, cleared by hresetn only while the clk domain is in reset
  logic held_enable;
  logic held_align;
  logic held_relock;

  always_ff @(posedge hclk) begin
    if (!hresetn && !clk_released) begin
      held_enable <= 1'b0;
      held_align <= 1'b0;
      held_relock <= 1'b1;
    end else if (hresetn && config_write && phase_mode) begin
      held_enable <= hwdata[0];
      held_align <= hwdata[1];
    end else if (hresetn && config_write && phase_block_align) begin
      held_relock <= hwdata[0];
    end
  end

  // requests
  assign start_config = idle & (config_pending_q | ~ready_sync);
  assign start_snapshot = idle & ~start_config & phase_snapshot & ready_sync & ~snapshot_issued_q;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request_q <= 1'b0;
    end else if (start_config || start_snapshot) begin
      request_q <= 1'b1;
    end else if (ack_sync) begin
      request_q <= 1'b0;
    end
  end

  // sent copies
  // The clk domain loads the copy that the synchronized select points at. A transfer writes that copy
  // while no request is up. While the clk domain is unconfigured and has not answered, a changed held
  // value goes into the other copy together with a switch of the select, so that a write during rst_n is
  // what the clk domain takes when it leaves reset and no copy changes while clk may load it.
  logic [1:0] send_enable_q;
  logic [1:0] send_align_q;
  logic [1:0] send_relock_q;
  logic       select_q;
  logic       switched_q;
  logic       held_changed;
  logic       follow_held;

  assign held_changed = {held_enable, held_align, held_relock}
                        != {send_enable_q[select_q], send_align_q[select_q], send_relock_q[select_q]};
  assign follow_held = request_q & ~ready_sync & ~ack_sync & held_changed & ~switched_q;

  always_ff @(posedge hclk) begin
    if (hresetn && (start_config || start_snapshot)) begin
      op_snapshot_q <= start_snapshot;
    end
  end

  always_ff @(posedge hclk) begin
    if (hresetn && (start_config || start_snapshot)) begin
      send_enable_q[select_q] <= held_enable;
      send_align_q[select_q] <= held_align;
      send_relock_q[select_q] <= held_relock;
    end else if (hresetn && follow_held) begin
      send_enable_q[!select_q] <= held_enable;
      send_align_q[!select_q] <= held_align;
      send_relock_q[!select_q] <= held_relock;
    end
  end

  // the copy left behind is rewritten no sooner than two hclk cycles after the switch
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      select_q <= 1'b0;
      switched_q <= 1'b0;
    end else begin
      select_q <= select_q ^ follow_held;
      switched_q <= follow_held;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_pending_q <= 1'b1;
    end else if (config_write) begin
      config_pending_q <= 1'b1;
    end else if (start_config) begin
      config_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snapshot_issued_q <= 1'b0;
    end else if (phase_end) begin
      snapshot_issued_q <= 1'b0;
    end else if (start_snapshot) begin
      snapshot_issued_q <= 1'b1;
    end
  end

  // counter copies
  logic [3:0][31:0] copies;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      copies <= '0;
    end else if (snapshot_done) begin
      copies <= snapshot;
    end else if (phase_end && phase_snapshot) begin
      copies <= '0;
    end
  end

  // read data
  always_comb begin
    hrdata = '0;
    if (phase_valid && phase_mapped && !phase_write) begin
      case (phase_index)
        MODE: begin
          hrdata[0] = held_enable;
          hrdata[1] = held_align;
        end
        BLOCK_ALIGN: begin
          hrdata[0] = held_relock;
          hrdata[8] = locked_sync;
        end
        STATUS: begin
          hrdata[0] = busy;
          hrdata[1] = ready_sync;
        end
        ACCEPTED: hrdata = copies[0];
        ENCODED: hrdata = copies[1];
        DROPPED: hrdata = copies[2];
        SLIPS: hrdata = copies[3];
        default: hrdata = '0;
      endcase
    end

    // REVISION is ORed in behind the decode rather than made a case item, because the routed top builds
    // it from spare gates on the drivers of bits 0, 8 and 9.
    hrdata = hrdata | (phase_revision ? REVISION : 32'h0);
  end

  // byte lanes, sequential hints and reserved bits
  logic unused_bits;

  assign unused_bits = ^{haddr[1:0], htrans[0], hwdata[31:2]};

  assign request = request_q;
  assign request_snapshot = op_snapshot_q;
  assign send_enable = send_enable_q;
  assign send_align = send_align_q;
  assign send_relock = send_relock_q;
  assign send_select = select_q;

endmodule
