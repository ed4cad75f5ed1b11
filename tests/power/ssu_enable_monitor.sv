// Load-enable duty of one core register group, bound into ssu by the enable-duty script.
module ssu_enable_monitor #(
  parameter string UNIT = "unit",
  parameter string REGISTER = "register",
  parameter int    COPIES = 1,
  parameter int    FLOPS = 1,                // flops of each copy
  parameter bit    GATED = 1'b0,             // each copy behind a gate of its own
  parameter bit    ENGINE = 1'b0             // behind an engine gate
) (
  input logic              clk,              // clk_core
  input logic              rst_n,            // rst_core_sync_n
  input logic              test_mode,
  input logic [COPIES-1:0] enable,
  input logic [COPIES-1:0] gated_clk         // clock of each copy, where GATED
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORTS = 5;

  real    idle_from_ns = 400.0;
  real    idle_to_ns = 1900.0;
  longint edges = 0;
  longint idle_edges = 0;
  longint unknown = 0;
  longint loads [COPIES];
  longint idle_loads [COPIES];
  longint gated_edges [COPIES];

  initial begin
    void'($value$plusargs("idle_from_ns=%f", idle_from_ns));
    void'($value$plusargs("idle_to_ns=%f", idle_to_ns));
    foreach (loads[c]) begin
      loads[c] = 0;
      idle_loads[c] = 0;
      gated_edges[c] = 0;
    end
  end

  // LOADS
  // Values are read at the core edge, so they are those of the cycle that ends there.
  always @(posedge clk) begin
    if (rst_n === 1'b1 && test_mode === 1'b0) begin
      bit idle;
      idle = ($realtime >= idle_from_ns) && ($realtime < idle_to_ns);
      edges++;
      if (idle) idle_edges++;
      for (int c = 0; c < COPIES; c++) begin
        if (enable[c] !== 1'b0 && enable[c] !== 1'b1) begin
          unknown++;
          if (unknown <= REPORTS)
            $error("enable duty: %s %s copy %0d enable is %b at %0.1f ns", UNIT, REGISTER, c, enable[c], $realtime);
        end
        if (enable[c] === 1'b1) begin
          loads[c]++;
          if (idle) idle_loads[c]++;
        end
      end
    end
  end

  // GATED EDGES
  // A gate must pass exactly the core edges at which its enable was high.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    if (GATED) begin : g_gated
      always @(posedge gated_clk[c]) begin
        if (rst_n === 1'b1 && test_mode === 1'b0) gated_edges[c]++;
      end
    end
  end

  // SHARES
  function automatic real percent(longint count, longint total);
    return (total > 0) ? 100.0 * real'(count) / real'(total) : 0.0;
  endfunction

  final begin
    real run_mean;
    real run_busiest;
    real idle_mean;
    real idle_busiest;
    run_mean = 0.0;
    run_busiest = 0.0;
    idle_mean = 0.0;
    idle_busiest = 0.0;
    for (int c = 0; c < COPIES; c++) begin
      run_mean += percent(loads[c], edges) / real'(COPIES);
      idle_mean += percent(idle_loads[c], idle_edges) / real'(COPIES);
      if (percent(loads[c], edges) > run_busiest) run_busiest = percent(loads[c], edges);
      if (percent(idle_loads[c], idle_edges) > idle_busiest) idle_busiest = percent(idle_loads[c], idle_edges);
      if (GATED && gated_edges[c] != loads[c])
        $error("enable duty: %s %s copy %0d gate passed %0d edges, its enable was high at %0d",
               UNIT, REGISTER, c, gated_edges[c], loads[c]);
    end
    if (edges == 0 || idle_edges == 0)
      $error("enable duty: %s %s saw %0d core edges, %0d of them in the idle window", UNIT, REGISTER, edges, idle_edges);
    $display("enable duty: %s %s: %0d x %0d flops, %s, run %0.3f%% (busiest %0.3f%%) of %0d edges, idle %0.3f%% (busiest %0.3f%%) of %0d edges",
             UNIT, REGISTER, COPIES, FLOPS, GATED ? "gated" : (ENGINE ? "engine gate" : "not gated"),
             run_mean, run_busiest, edges, idle_mean, idle_busiest, idle_edges);
  end

endmodule
