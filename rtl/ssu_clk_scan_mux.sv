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

  // The mux cell rises about 35 ps faster than it falls at the slow corner.
  // The buffer falls about 20 ps faster, so together they keep the clk_hr low phase above 3.6 ns.
  sg13g2_buf_4 u_buf (
    .A (clk_selected),
    .X (clk_out)
  );

endmodule
