`timescale 1ns/1ps

bind ofec_mesh_link grade_link_stations u_grade_stations (
  .clk        (clk),
  .link_reset (link_rst_q),
  .station_a  (64'(station_a)),
  .station_b  (64'(station_b))
);

bind ofec_top grade_link_resets u_grade_resets (
  .clk        (clk),
  .top_reset  (u_clkrst.top_rst_q),
  .link_reset ({u_mesh.u_link_3_3.link_rst_q, u_mesh.u_link_3_2.link_rst_q, u_mesh.u_link_3_1.link_rst_q,
                u_mesh.u_link_3_0.link_rst_q, u_mesh.u_link_2_3.link_rst_q, u_mesh.u_link_2_2.link_rst_q,
                u_mesh.u_link_2_1.link_rst_q, u_mesh.u_link_2_0.link_rst_q, u_mesh.u_link_1_3.link_rst_q,
                u_mesh.u_link_1_2.link_rst_q, u_mesh.u_link_1_1.link_rst_q, u_mesh.u_link_1_0.link_rst_q,
                u_mesh.u_link_0_3.link_rst_q, u_mesh.u_link_0_2.link_rst_q, u_mesh.u_link_0_1.link_rst_q,
                u_mesh.u_link_0_0.link_rst_q})
);

bind ofec_lane grade_zeroing_flags u_grade_flags (
  .clk         (clk),
  .rst_n       (rst_n),
  .pay_valid   (pay_valid),
  .pay_restart (pay_restart),
  .count       (set_count_q),
  .flags       (source_ready)
);

bind ofec_gearbox grade_select_copies u_grade_copies (
  .clk      (clk),
  .rst_n    (rst_n),
  .position (u_control.position),
  .copies_3 (128'(u_pack.g_level[3].select_q)),
  .copies_4 (128'(u_pack.g_level[4].select_q)),
  .copies_5 (128'(u_pack.g_level[5].select_q)),
  .copies_6 (128'(u_pack.g_level[6].select_q)),
  .copies_7 (128'(u_pack.g_level[7].select_q)),
  .copies_8 (128'(u_pack.g_level[8].select_q))
);

package grade_report;
  int failures = 0;
  int station_cycles = 0;
  int station_reset_edges = 0;
  int station_cleared = 0;

  function automatic void fail(string check, string message);
    failures++;
    if (failures <= 20) $display("GRADE FAIL %s at %0.3f ns: %s", check, $realtime, message);
  endfunction
endpackage

// every station of a link is 0 after each edge at which the link's reset register was low
module grade_link_stations (
  input logic        clk,
  input logic        link_reset,
  input logic [63:0] station_a,
  input logic [63:0] station_b
);

  logic started = 1'b0;
  logic reset_at_edge;
  logic held_data;

  always @(posedge clk) begin
    started <= 1'b1;
    reset_at_edge <= !link_reset;
    held_data <= |{station_a, station_b};
  end

  always @(negedge clk) begin
    if (started) begin
      grade_report::station_cycles++;
      if (reset_at_edge) begin
        grade_report::station_reset_edges++;
        if (held_data) grade_report::station_cleared++;
        if (|{station_a, station_b}) begin
          grade_report::fail("link stations", $sformatf("%m holds %h %h after a reset edge", station_a, station_b));
        end
      end
    end
  end

endmodule

// each link's reset register equals top_rst_q in every cycle
module grade_link_resets (
  input logic        clk,
  input logic        top_reset,
  input logic [15:0] link_reset
);

  logic started = 1'b0;
  int cycles = 0;
  int reset_cycles = 0;

  always @(posedge clk) started <= 1'b1;

  always @(negedge clk) begin
    if (started) begin
      cycles++;
      if (!top_reset) reset_cycles++;
      if (link_reset != {16{top_reset}}) begin
        grade_report::fail("link resets", $sformatf("links %b against top_rst_q %b", link_reset, top_reset));
      end
    end
  end

  final begin
    $display("GRADE link resets cycles %0d reset cycles %0d", cycles, reset_cycles);
    $display("GRADE link stations cycles %0d reset edges %0d cleared with data %0d", grade_report::station_cycles,
             grade_report::station_reset_edges, grade_report::station_cleared);
    $display("GRADE failures %0d", grade_report::failures);
  end

endmodule

// each zeroing flag equals set_count_q >= D(k, g) + q in every cycle after the lane's first reset edge
module grade_zeroing_flags (
  input logic                clk,
  input logic                rst_n,
  input logic                pay_valid,
  input logic                pay_restart,
  input logic [6:0]          count,
  input logic [3:0][3:0][3:0] flags
);

  string scope = $sformatf("%m");
  logic started = 1'b0;
  int cycles = 0;
  int restarts = 0;
  int saturated = 0;
  int changes = 0;
  logic [63:0] last_flags;

  always @(posedge clk) begin
    if (!rst_n) started <= 1'b1;
    if (started && pay_valid && pay_restart) restarts++;
  end

  always @(negedge clk) begin
    if (started) begin
      cycles++;
      if (count == 7'd127) saturated++;
      if (cycles > 1 && flags != last_flags) changes++;
      last_flags = flags;
      for (int q = 0; q < 4; q++) begin
        for (int k = 0; k < 4; k++) begin
          for (int g = 0; g < 4; g++) begin
            if (flags[q][k][g] != (int'(count) >= 8 + 7 * (4 * g + k) + q)) begin
              grade_report::fail("zeroing flags", $sformatf("%s flag q %0d k %0d g %0d is %b at count %0d", scope,
                                 q, k, g, flags[q][k][g], count));
            end
          end
        end
      end
    end
  end

  final begin
    $display("GRADE zeroing flags %m cycles %0d restarts %0d saturated %0d changes %0d", cycles, restarts, saturated,
             changes);
  end

endmodule

// every copy of a rotation select equals its bit of {head, offset} in every cycle after the first reset edge
module grade_select_copies (
  input logic         clk,
  input logic         rst_n,
  input logic [8:0]   position,
  input logic [127:0] copies_3,
  input logic [127:0] copies_4,
  input logic [127:0] copies_5,
  input logic [127:0] copies_6,
  input logic [127:0] copies_7,
  input logic [127:0] copies_8
);

  // 32 muxes a copy over the bits that each level must deliver
  localparam int COUNT [3:8] = '{30, 32, 36, 44, 60, 92};

  logic started = 1'b0;
  int cycles = 0;
  int changes = 0;
  logic [8:3] last_select;
  logic [127:0] copies [3:8];

  always @(posedge clk) begin
    if (!rst_n) started <= 1'b1;
  end

  always @(negedge clk) begin
    copies = '{copies_3, copies_4, copies_5, copies_6, copies_7, copies_8};
    if (started) begin
      cycles++;
      if (cycles > 1 && position[8:3] != last_select) changes++;
      last_select = position[8:3];
      for (int level = 3; level <= 8; level++) begin
        if (copies[level] != ({128{position[level]}} >> (128 - COUNT[level]))) begin
          grade_report::fail("select copies", $sformatf("level %0d copies %h against position bit %b", level,
                             copies[level], position[level]));
        end
      end
    end
  end

  final begin
    $display("GRADE select copies cycles %0d select changes %0d", cycles, changes);
  end

endmodule
