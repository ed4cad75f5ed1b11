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

  // The mux cell widens the high phase, and the buffers of the built tree narrow it
  // by about 30 ps at the slow corner. An inverter pair drives the tree without
  // adding to that, since each inverter's rise and fall cancel across the pair.
  logic clk_selected_n;

  sg13g2_inv_4 u_inv (
    .A (clk_selected),
    .Y (clk_selected_n)
  );

  sg13g2_inv_4 u_drive (
    .A (clk_selected_n),
    .Y (clk_out)
  );

endmodule
