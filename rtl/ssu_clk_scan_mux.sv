// Scan clock mux, clk_scan selected in test_mode.
module ssu_clk_scan_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  logic clk_selected;

  sg13g2_mux2_1 u_mux (
    .A0 (clk_func),
    .A1 (clk_scan),
    .S  (test_mode),
    .X  (clk_selected)
  );

  // The mux cell widens the high phase by about 40 ps at the slow corner, and the
  // lightly loaded buffers of the built tree widen it further, which the ungated
  // flops see as a short low phase. The second inverter of the pair drives the
  // tree root, a heavy load for its size, so it rises slower than it falls and
  // takes part of that back. The flops behind clock gates lose about 30 ps of high
  // phase at the gate, so the two inverters are sized to leave both phases above
  // 3.6 ns at every flop.
  logic clk_selected_n;

  sg13g2_inv_2 u_inv (
    .A (clk_selected),
    .Y (clk_selected_n)
  );

  sg13g2_inv_2 u_drive (
    .A (clk_selected_n),
    .Y (clk_out)
  );

endmodule
