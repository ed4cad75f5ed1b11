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

  // The gate cell rises about 20 ps slower than it falls at the slow corner, which
  // narrows the high phase behind it. The delay cell after it falls slower than it
  // rises by about as much, and both drive one fixed load, so the pair cancels at
  // both corners. The buffer after them is the root of the gated tree, so the tree
  // builder never loads the gate or the delay cell.
  if (OUTPUT_STAGE) begin : g_stage
    logic clk_stage;

    sg13g2_dlygate4sd2_1 u_stage (
      .A (clk_cell),
      .X (clk_stage)
    );

    sg13g2_buf_8 u_root (
      .A (clk_stage),
      .X (clk_gated)
    );
  end else begin : g_direct
    assign clk_gated = clk_cell;
  end

endmodule
