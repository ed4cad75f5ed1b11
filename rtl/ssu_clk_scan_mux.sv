// Scan clock mux, clk_scan selected in test_mode.
module ssu_clk_scan_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;
  logic clk_func_n;
  logic clk_scan_n;
  logic clk_selected;
  logic clk_selected_n;

  // SELECT
  sg13g2_inv_1 u_select_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  // NAND MUX
  // A mux2 cell falls about 35 ps slower than it rises at the slow corner, which
  // widens the high phase at every pin of the tree. Two NAND stages of equal size
  // and load cancel each other's asymmetry instead, and the pair of inverters after
  // them gives the tree root a fixed drive while the second NAND sees one small load.
  // The last inverter is large, so that its edges into the tree root are fast and
  // nearly equal.
  sg13g2_nand2_2 u_func (
    .A (clk_func),
    .B (test_mode_n),
    .Y (clk_func_n)
  );

  sg13g2_nand2_2 u_scan (
    .A (clk_scan),
    .B (test_mode),
    .Y (clk_scan_n)
  );

  sg13g2_nand2_2 u_mux (
    .A (clk_func_n),
    .B (clk_scan_n),
    .Y (clk_selected)
  );

  // DRIVE
  sg13g2_inv_2 u_inv (
    .A (clk_selected),
    .Y (clk_selected_n)
  );

  sg13g2_inv_8 u_drive (
    .A (clk_selected_n),
    .Y (clk_out)
  );

endmodule
