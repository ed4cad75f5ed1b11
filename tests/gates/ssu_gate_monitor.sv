// Engine clock-gate monitor, bound into ssu by the gate check.
module ssu_gate_monitor #(
  parameter int ENGINES = 4
) (
  input logic               clk,         // clk_core
  input logic               rst_n,       // rst_core_sync_n
  input logic               test_mode,
  input logic               push,        // request enters the queue
  input logic               pop,         // dispatch
  input logic [ENGINES-1:0] enable       // enable pin of each engine gate
);

  localparam int WINDOW = 9;             // edges E+1 to E+9 after dispatch edge E
  localparam int REPORTS = 10;

  string  test_name = "run";
  int     waiting = 0;
  int     turn = 0;
  longint tick = 0;
  longint edges = 0;
  longint last_start [ENGINES];
  bit     started [ENGINES];
  longint closed [ENGINES];
  longint wrong_open = 0;
  longint wrong_closed = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "run";
    foreach (closed[e]) closed[e] = 0;
    foreach (started[e]) started[e] = 1'b0;
  end

  // Values are read at the core edge, so they are those of the cycle that ends there.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting = 0;
      turn = 0;
      foreach (started[e]) started[e] = 1'b0;
    end else begin
      tick++;

      // COMPARE WITH THE RULE
      if (test_mode === 1'b0) begin
        edges++;
        for (int e = 0; e < ENGINES; e++) begin
          logic expected;
          expected = (waiting > 0 && turn == e) || (started[e] && tick - last_start[e] <= WINDOW);
          if (enable[e] === 1'b0) closed[e]++;
          if (enable[e] !== expected) begin
            if (expected) wrong_closed++;
            else wrong_open++;
            if (wrong_open + wrong_closed <= REPORTS)
              $error("gate check: engine %0d gate enable %b at core edge %0d, expected %b (%0d waiting, engine %0d next, %s)",
                     e, enable[e], edges, expected, waiting, turn,
                     started[e] ? $sformatf("its last dispatch %0d edges before", tick - last_start[e]) : "no dispatch to it since reset");
          end
        end
      end

      // QUEUE AND TURN
      if (pop === 1'b1) begin
        last_start[turn] = tick;
        started[turn] = 1'b1;
        turn = (turn + 1) % ENGINES;
      end
      waiting += int'(push === 1'b1) - int'(pop === 1'b1);
    end
  end

  // SHARES AND RESULT
  final begin
    for (int e = 0; e < ENGINES; e++)
      $display("%s: engine %0d gate closed %0.1f%% of %0d core cycles", test_name, e,
               edges > 0 ? 100.0 * real'(closed[e]) / real'(edges) : 0.0, edges);
    $display("gate check: %0d core cycles, %0d open where closed was expected, %0d closed where open was expected",
             edges, wrong_open, wrong_closed);
    if (edges > 0 && wrong_open == 0 && wrong_closed == 0) $display("GATES PASS");
    else $display("GATES FAIL");
  end

endmodule
