// Clock-gate monitor for every gate beside the engines', bound into ssu.
module ssu_gate_load_monitor (
  input logic clk,         // clk_core
  input logic rst_n,       // rst_core_sync_n
  input logic test_mode
);

  localparam int REPORTS = 10;

  string  top = ssu_gate_load_pkg::parent($sformatf("%m"));
  string  test_name = "run";
  longint edges = 0;
  longint core_clock_edges = 0;
  longint closed [string];
  longint missed [string];
  int     reports = 0;

  initial if (!$value$plusargs("test=%s", test_name)) test_name = "run";

  always @(test_mode) ssu_gate_load_pkg::test_mode = test_mode;

  // KINDS OF GATE
  function automatic string relative(string path);
    return path.substr(top.len() + 1, path.len() - 1);
  endfunction

  function automatic string last_name(string path);
    for (int i = path.len() - 1; i >= 0; i--)
      if (path[i] == ".") return path.substr(i + 1, path.len() - 1);
    return path;
  endfunction

  function automatic bit starts(string text, string start);
    return text.len() >= start.len() && text.substr(0, start.len() - 1) == start;
  endfunction

  // The engines' own monitor covers g_engine[N].u_clk_gate, and the clock mux's gates
  // u_clk_mux.u_gate_* are no load gates.
  function automatic string kind(string path);
    string name = relative(path);
    string last = last_name(name);
    string index;
    if (starts(name, "u_clk_mux.")) return "clock mux";
    if (last != "u_clk_gate" && !starts(last, "u_clk_gate_")) return "unnamed";
    if (starts(name, "g_engine[") && name.len() >= 22 && name.substr(name.len() - 12, name.len() - 1) == "].u_clk_gate") begin
      index = name.substr(9, name.len() - 13);
      foreach (index[i]) if (index[i] < "0" || index[i] > "9") return "load";
      return "engine";
    end
    return "load";
  endfunction

  // Instance path with every index written as *, which names the gate's group
  function automatic string group_of(string path);
    string name = relative(path);
    string result = "";
    bit in_index = 1'b0;
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] == "[") begin
        in_index = 1'b1;
        result = {result, "[*"};
      end else if (name[i] == "]") begin
        in_index = 1'b0;
        result = {result, "]"};
      end else if (!in_index) begin
        result = {result, string'(name[i])};
      end
    end
    return result;
  endfunction

  // COMPARE WITH THE RULE
  // The enable is read just before the core edge, the value that the gate's latch keeps
  // through the high phase. A load due at that edge needs the gate open.
  always @(posedge clk) begin
    core_clock_edges++;
    if (rst_n === 1'b1 && test_mode === 1'b0) begin
      edges++;
      foreach (ssu_gate_load_pkg::enable_of[path]) begin
        if (kind(path) != "load") continue;
        if (!closed.exists(path)) begin
          closed[path] = 0;
          missed[path] = 0;
        end
        if (ssu_gate_load_pkg::enable_of[path] === 1'b0) closed[path]++;
        if (ssu_gate_load_pkg::due.exists(path) && ssu_gate_load_pkg::due[path] === 1'b1
            && ssu_gate_load_pkg::enable_of[path] !== 1'b1) begin
          missed[path]++;
          if (++reports <= REPORTS)
            $error("gate check: %s enable %b at core edge %0d, where its register has a load due",
                   relative(path), ssu_gate_load_pkg::enable_of[path], edges);
        end
      end
    end
  end

  // SHARES AND RESULT
  final begin
    automatic int     gates = 0;
    automatic int     engines = 0;
    automatic int     without_rule = 0;
    automatic int     without_gate = 0;
    automatic int     behind = 0;
    automatic int     unnamed = 0;
    automatic longint missed_total = 0;
    automatic longint differs_total = 0;
    automatic int     group_gates [string];
    automatic real    group_low [string];
    automatic real    group_high [string];

    foreach (ssu_gate_load_pkg::enable_of[path]) begin
      automatic string which = kind(path);
      if (which == "clock mux") continue;
      if (ssu_gate_load_pkg::clock_edges[path] != core_clock_edges) begin
        behind++;
        $error("gate check: %s saw %0d clock edges, the core clock %0d, so it is not on the core clock",
               relative(path), ssu_gate_load_pkg::clock_edges[path], core_clock_edges);
      end
      if (which == "unnamed") begin
        unnamed++;
        $error("gate check: clock gate %s is not named u_clk_gate", relative(path));
      end
      if (which == "engine") engines++;
      if (which != "load") continue;
      gates++;
      if (!ssu_gate_load_pkg::due.exists(path)) begin
        without_rule++;
        $error("gate check: no load rule for %s", relative(path));
      end
      if (closed.exists(path)) begin
        automatic real share = edges > 0 ? 100.0 * real'(closed[path]) / real'(edges) : 0.0;
        automatic string group = group_of(path);
        missed_total += missed[path];
        $display("%s: gate %s closed %0.2f%% of %0d core cycles", test_name, relative(path), share, edges);
        if (!group_gates.exists(group)) begin
          group_gates[group] = 0;
          group_low[group] = share;
          group_high[group] = share;
        end
        group_gates[group]++;
        if (share < group_low[group]) group_low[group] = share;
        if (share > group_high[group]) group_high[group] = share;
      end
    end
    foreach (ssu_gate_load_pkg::due[path]) begin
      if (!ssu_gate_load_pkg::enable_of.exists(path)) begin
        without_gate++;
        $error("gate check: a load rule names %s, which is no gate", relative(path));
      end
    end
    foreach (ssu_gate_load_pkg::differs[path]) differs_total += ssu_gate_load_pkg::differs[path];
    foreach (group_gates[group])
      $display("%s: group %s, %0d gates, closed %0.2f%% to %0.2f%% of %0d core cycles",
               test_name, group, group_gates[group], group_low[group], group_high[group], edges);
    $display("gate loads: %0d core cycles, %0d gates beside %0d engine gates, %0d loads missed, %0d edges with a register unlike its shadow, %0d gates without a rule, %0d rules without a gate, %0d gates off the core clock, %0d gates not named u_clk_gate",
             edges, gates, engines, missed_total, differs_total, without_rule, without_gate, behind, unnamed);
    if (edges > 0 && gates > 0 && missed_total == 0 && differs_total == 0 && without_rule == 0
        && without_gate == 0 && behind == 0 && unnamed == 0) $display("LOADS PASS");
    else $display("LOADS FAIL");
  end

endmodule
