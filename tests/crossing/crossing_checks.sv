`timescale 1ns/1ps

package crossing_report;
  int failures[string];
  int loads = 0;
  int copies = 0;
  int switches = 0;

  // closest changes of what was loaded or copied, before and after the edge
  realtime load_before = 1.0e9;
  realtime load_after = 1.0e9;
  realtime copy_before = 1.0e9;
  realtime rewrite_after = 1.0e9;

  function automatic void fail(string rule, string message);
    if (!failures.exists(rule)) failures[rule] = 0;
    failures[rule]++;
    if (failures[rule] <= 20) $display("CROSSING FAIL %s at %0.3f ns: %s", rule, $realtime, message);
  endfunction

  function automatic int failed(string rule);
    return failures.exists(rule) ? failures[rule] : 0;
  endfunction

  function automatic int all_failed();
    int total = 0;
    foreach (failures[rule]) total += failures[rule];
    return total;
  endfunction

  function automatic string closest(realtime span);
    return span < 1.0e8 ? $sformatf("%0.3f ns", span) : "none";
  endfunction

  // the crossing constraint's bound, the clk period of the design description
  function automatic real window_ns();
    real value;
    if (!$value$plusargs("clk_period_ns=%f", value) || value <= 0.0) return 0.0;
    return value;
  endfunction
endpackage

// rule a: the configuration copy that the clk side loads, and request_snapshot, are still for one clk period
module crossing_load_check (
  input logic       clk,
  input logic       rst_n,
  input logic       load,
  input logic       request_snapshot,
  input logic [1:0] enable_copies,
  input logic [1:0] align_copies,
  input logic [1:0] relock_copies,
  input logic       select,
  input logic [2:0] loaded
);

  real window = crossing_report::window_ns();

  wire [2:0] copy0 = {enable_copies[0], align_copies[0], relock_copies[0]};
  wire [2:0] copy1 = {enable_copies[1], align_copies[1], relock_copies[1]};

  realtime changed[3] = '{-1.0e9, -1.0e9, -1.0e9};
  logic [2:0] current[3];
  logic [2:0] previous[3];
  bit changed_at_edge[3];
  realtime edge_time = -1.0e9;
  int watched = -1;

  // A value that changes in the time step of the loading edge is caught here, after the edge's own check.
  // The first change of the loaded copy after its load is only reported, as the margin on the other side.
  function automatic void note(int source, logic [2:0] value);
    if ($realtime == edge_time) changed_at_edge[source] = 1'b1;
    if (source == watched) begin
      note_after($realtime - edge_time);
      watched = -1;
    end
    changed[source] = $realtime;
    previous[source] = current[source];
    current[source] = value;
  endfunction

  always @(copy0) note(0, copy0);
  always @(copy1) note(1, copy1);
  always @(request_snapshot) note(2, 3'(request_snapshot));

  initial if (window <= 0.0) crossing_report::fail("rule a", "no clk period given (+clk_period_ns)");

  always @(posedge clk) begin
    if (rst_n === 1'b1 && load === 1'b1) begin
      logic [2:0] at_edge[2];
      logic [2:0] earlier[3];
      realtime since[3];
      logic selected;
      int index;

      edge_time = $realtime;
      at_edge = '{copy0, copy1};
      selected = select;
      foreach (since[source]) since[source] = $realtime - changed[source];
      earlier = previous;
      changed_at_edge = '{0, 0, 0};
      watched = -1;
      @(negedge clk);

      // where the copies differ, the loaded value tells which one was taken
      if (at_edge[0] !== at_edge[1] && loaded === at_edge[0]) index = 0;
      else if (at_edge[0] !== at_edge[1] && loaded === at_edge[1]) index = 1;
      else if (at_edge[0] === at_edge[1] && loaded === at_edge[0]) index = selected === 1'b1;
      else index = -1;

      crossing_report::loads++;
      if (index < 0 || $isunknown(loaded)) begin
        crossing_report::fail("rule a", $sformatf("loaded %b at %0.3f ns from copies %b and %b, select %b", loaded,
                                                  edge_time, at_edge[0], at_edge[1], selected));
      end else if (changed_at_edge[index]) begin
        crossing_report::fail("rule a", $sformatf(
            "copy %0d (enable align relock) changed from %b at the load at %0.3f ns, select %b, loaded %b", index,
            at_edge[index], edge_time, selected, loaded));
      end else if (since[index] < window) begin
        crossing_report::fail("rule a", $sformatf(
            "copy %0d (enable align relock) changed from %b to %b %0.3f ns before the load at %0.3f ns, select %b",
            index, earlier[index], at_edge[index], since[index], edge_time, selected));
      end
      if (changed_at_edge[2] || since[2] < window) begin
        crossing_report::fail("rule a", $sformatf("request_snapshot changed %0.3f ns before the load at %0.3f ns",
                                                  changed_at_edge[2] ? 0.0 : since[2], edge_time));
      end

      if (index >= 0) begin
        if (since[index] < crossing_report::load_before) crossing_report::load_before = since[index];
        if (changed[index] > edge_time) note_after(changed[index] - edge_time);
        else watched = index;
      end
    end
  end

  function automatic void note_after(realtime after);
    if (after < crossing_report::load_after) crossing_report::load_after = after;
  endfunction

endmodule

// rule b: the counter snapshot that the hclk side copies is still for one clk period
module crossing_copy_check (
  input logic         hclk,
  input logic         hresetn,
  input logic         copy,
  input logic [127:0] snapshot
);

  real window = crossing_report::window_ns();

  realtime changed = -1.0e9;
  bit changed_at_edge;
  realtime edge_time = -1.0e9;
  logic [127:0] current;
  logic [127:0] previous;

  always @(snapshot) begin
    if ($realtime == edge_time) changed_at_edge = 1'b1;
    changed = $realtime;
    previous = current;
    current = snapshot;
  end

  initial if (window <= 0.0) crossing_report::fail("rule b", "no clk period given (+clk_period_ns)");

  always @(posedge hclk) begin
    if (hresetn === 1'b1 && copy === 1'b1) begin
      realtime since;
      logic [127:0] at_edge;
      logic [127:0] earlier;

      edge_time = $realtime;
      since = $realtime - changed;
      at_edge = snapshot;
      earlier = previous;
      changed_at_edge = 1'b0;
      @(negedge hclk);

      crossing_report::copies++;
      if (since < crossing_report::copy_before) crossing_report::copy_before = since;
      if (changed_at_edge) begin
        crossing_report::fail("rule b", $sformatf("snapshot changed from %h to %h at the copy at %0.3f ns", at_edge,
                                                  snapshot, edge_time));
      end else if (since < window) begin
        crossing_report::fail("rule b", $sformatf("snapshot changed from %h to %h %0.3f ns before the copy at %0.3f ns",
                                                  earlier, at_edge, since, edge_time));
      end
    end
  end

endmodule

// rule c: the copy that a switch of the select left is not written for four clk periods, three for the
// select's synchronizer, whose first stage may settle one edge late, and one for the crossing's bound
module crossing_switch_check (
  input logic       hclk,
  input logic       select,
  input logic [1:0] enable_copies,
  input logic [1:0] align_copies,
  input logic [1:0] relock_copies
);

  real window = 4.0 * crossing_report::window_ns();

  wire [2:0] copy0 = {enable_copies[0], align_copies[0], relock_copies[0]};
  wire [2:0] copy1 = {enable_copies[1], align_copies[1], relock_copies[1]};

  realtime switched = -1.0e9;

  // values ahead of the edge are read at the edge, those that it loaded at the falling edge after it
  always @(posedge hclk) begin
    logic selected;
    logic [2:0] loaded_before[2];
    logic [2:0] loaded_after[2];
    realtime edge_time;
    int left;

    edge_time = $realtime;
    selected = select;
    loaded_before = '{copy0, copy1};
    @(negedge hclk);
    loaded_after = '{copy0, copy1};

    if (!$isunknown(selected)) begin
      left = selected ? 0 : 1;
      if (loaded_after[left] !== loaded_before[left]) begin
        crossing_report::switches += select !== selected;
        if (edge_time - switched < crossing_report::rewrite_after) begin
          crossing_report::rewrite_after = edge_time - switched;
        end
        if (edge_time - switched < window) begin
          crossing_report::fail("rule c", $sformatf(
              "copy %0d written with %b at %0.3f ns, %0.3f ns after the select left it", left, loaded_after[left],
              edge_time, edge_time - switched));
        end
      end
      if (select !== selected) switched = edge_time;
    end
  end

endmodule
