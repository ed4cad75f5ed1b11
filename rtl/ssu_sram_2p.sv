// Two-port map macro of MAP_DEPTH x 32, written on port A and read on port B.
module ssu_sram_2p #(
  parameter int MAP_DEPTH = 256
) (
  input  logic                         clk_a,
  input  logic                         a_en,
  input  logic [$clog2(MAP_DEPTH)-1:0] a_addr,
  input  logic [31:0]                  a_data,
  input  logic                         clk_b,
  input  logic                         b_en,
  input  logic [$clog2(MAP_DEPTH)-1:0] b_addr,
  output logic [31:0]                  b_data,
  input  logic                         test_mode
);

  localparam int ADDRESS_BITS = $clog2(MAP_DEPTH);

  logic        a_memory_enable;
  logic        b_memory_enable;
  logic [31:0] a_dout_unused;

  // MACRO ENABLES
  assign a_memory_enable = a_en && !test_mode;
  assign b_memory_enable = b_en && !test_mode;

  // MACRO
  // The master follows the depth define, because a generate block would put
  // a scope into the instance name. The check below catches a depth that
  // does not match it.
`ifdef SSU_MAP_DEPTH
  localparam int MACRO_DEPTH = 512;
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
`else
  localparam int MACRO_DEPTH = 256;
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
`endif
    .A_CLK       (clk_a),
    .A_MEN       (a_memory_enable),
    .A_WEN       (a_en),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout_unused),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (ADDRESS_BITS'(0)),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk_b),
    .B_MEN       (b_memory_enable),
    .B_WEN       (1'b0),
    .B_REN       (b_en),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (ADDRESS_BITS'(0)),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  if (MAP_DEPTH != MACRO_DEPTH) begin : g_depth_check
    $error("MAP_DEPTH %0d does not match the %0d-word macro", MAP_DEPTH, MACRO_DEPTH);
  end

endmodule
