// Map bank of two macros, written on clk_bx and read on the core clock.
module ssu_bank #(
  parameter int MAP_DEPTH = 256
) (
  input  logic                         clk_bx,
  input  logic                         clk_core,
  input  logic                         test_mode,
  input  logic                         rst_core_sync_n,
  input  logic                         wr_en,
  input  logic [$clog2(MAP_DEPTH)-1:0] wr_addr,
  input  logic [63:0]                  wr_data,
  input  logic                         rd_en,
  input  logic [$clog2(MAP_DEPTH)-1:0] rd_addr,
  output logic [63:0]                  rd_data
);

  logic                         rd_en_q;
  logic [$clog2(MAP_DEPTH)-1:0] rd_addr_q;
  logic [31:0]                  low_dout;
  logic [31:0]                  high_dout;

  // READ ADDRESS REGISTERS
  // The enable is cleared synchronously and the address has no reset.
  // An asynchronous reset could otherwise move a macro input inside its hold window.
  always_ff @(posedge clk_core) begin
    rd_en_q <= rd_en && rst_core_sync_n;
    rd_addr_q <= rd_addr;
  end

  // MACROS
  ssu_sram_2p #(
    .MAP_DEPTH (MAP_DEPTH)
  ) u_sram_low (
    .clk_a     (clk_bx),
    .a_en      (wr_en),
    .a_addr    (wr_addr),
    .a_data    (wr_data[31:0]),
    .clk_b     (clk_core),
    .b_en      (rd_en_q),
    .b_addr    (rd_addr_q),
    .b_data    (low_dout),
    .test_mode (test_mode)
  );

  ssu_sram_2p #(
    .MAP_DEPTH (MAP_DEPTH)
  ) u_sram_high (
    .clk_a     (clk_bx),
    .a_en      (wr_en),
    .a_addr    (wr_addr),
    .a_data    (wr_data[63:32]),
    .clk_b     (clk_core),
    .b_en      (rd_en_q),
    .b_addr    (rd_addr_q),
    .b_data    (high_dout),
    .test_mode (test_mode)
  );

  // READ DATA REGISTER
  always_ff @(posedge clk_core) begin
    rd_data <= {high_dout, low_dout};
  end

endmodule
