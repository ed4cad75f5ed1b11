// Latch-based clock gate with test enable.
module ssu_clk_gate #(
  parameter bit OUTPUT_STAGE = 1'b1
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  logic clk_cell;

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (clk_cell)
  );

  // The gate cell rises slower than it falls, more so the larger its load, and
  // its slow rise also delays the rise through the next stage, both of which
  // narrow the high phase behind it. A gate of registers therefore drives one
  // small buffer, and the clock tree starts there.
  if (OUTPUT_STAGE) begin : g_stage
    sg13g2_buf_2 u_stage (
      .A (clk_cell),
      .X (clk_gated)
    );
  end else begin : g_direct
    assign clk_gated = clk_cell;
  end

endmodule
