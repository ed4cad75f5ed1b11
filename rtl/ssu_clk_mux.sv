// Glitch-free switch of the core clock between clk_hr and clk_lr.
module ssu_clk_mux (
  input  logic clk_hr,
  input  logic clk_lr,
  input  logic rst_core_n,
  input  logic test_mode,
  input  logic sel_lr,
  output logic clk_out
);

  logic rst_hr_n;
  logic rst_lr_n;
  logic sel_lr_in_hr;
  logic sel_lr_in_lr;
  logic lr_on_in_hr;
  logic hr_on_in_lr;
  logic enable_hr;
  logic enable_lr;
  logic hr_on_q;            // hr gate passed the last clk_hr edge
  logic lr_on_q;            // lr gate passed the last clk_lr edge
  logic clk_hr_gated;
  logic clk_lr_gated;
  logic clk_hr_gated_n;
  logic clk_lr_gated_n;

  // RESET SYNCHRONIZERS
  ssu_reset_sync u_reset_sync_hr (
    .clk        (clk_hr),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_hr_n)
  );

  ssu_reset_sync u_reset_sync_lr (
    .clk        (clk_lr),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_lr_n)
  );

  // HR SIDE
  ssu_sync #(.RESET_VALUE(1'b0)) u_sync_sel_hr (
    .clk   (clk_hr),
    .rst_n (rst_hr_n),
    .d     (sel_lr),
    .q     (sel_lr_in_hr)
  );

  // The lr side counts as on until its state has been seen off after reset, so a
  // reset that arrives while clk_lr runs stops both gates before clk_hr restarts.
  ssu_sync #(.RESET_VALUE(1'b1)) u_sync_lr_on (
    .clk   (clk_hr),
    .rst_n (rst_hr_n),
    .d     (lr_on_q),
    .q     (lr_on_in_hr)
  );

  assign enable_hr = !sel_lr_in_hr && !lr_on_in_hr;

  always_ff @(posedge clk_hr or negedge rst_hr_n) begin
    if (!rst_hr_n) begin
      hr_on_q <= 1'b0;
    end else begin
      hr_on_q <= enable_hr;
    end
  end

  // The mux's gates drive its matched inverters directly.
  ssu_clk_gate #(
    .OUTPUT_STAGE (1'b0)
  ) u_gate_hr (
    .clk         (clk_hr),
    .enable      (enable_hr),
    .test_enable (1'b0),
    .clk_gated   (clk_hr_gated)
  );

  // LR SIDE
  ssu_sync #(.RESET_VALUE(1'b0)) u_sync_sel_lr (
    .clk   (clk_lr),
    .rst_n (rst_lr_n),
    .d     (sel_lr),
    .q     (sel_lr_in_lr)
  );

  ssu_sync #(.RESET_VALUE(1'b1)) u_sync_hr_on (
    .clk   (clk_lr),
    .rst_n (rst_lr_n),
    .d     (hr_on_q),
    .q     (hr_on_in_lr)
  );

  assign enable_lr = sel_lr_in_lr && !hr_on_in_lr;

  always_ff @(posedge clk_lr or negedge rst_lr_n) begin
    if (!rst_lr_n) begin
      lr_on_q <= 1'b0;
    end else begin
      lr_on_q <= enable_lr;
    end
  end

  ssu_clk_gate #(
    .OUTPUT_STAGE (1'b0)
  ) u_gate_lr (
    .clk         (clk_lr),
    .enable      (enable_lr),
    .test_enable (1'b0),
    .clk_gated   (clk_lr_gated)
  );

  // COMBINING GATE
  // Inverters and a NAND form the OR of the gated clocks. Unlike an OR2 cell, which
  // rises about 47 ps faster than it falls at the slow corner, this keeps rise and fall
  // through the mux within 25 ps of each other, so no clk_hr phase drops under 3.6 ns.
  sg13g2_inv_4 u_inv_hr (
    .A (clk_hr_gated),
    .Y (clk_hr_gated_n)
  );

  sg13g2_inv_4 u_inv_lr (
    .A (clk_lr_gated),
    .Y (clk_lr_gated_n)
  );

  sg13g2_nand2_2 u_combine (
    .A (clk_lr_gated_n),
    .B (clk_hr_gated_n),
    .Y (clk_out)
  );

endmodule
