// Stub intake, sorting each crossing into the four bank write words.
module ssu_intake (
  input  logic         clk_bx,
  input  logic         rst_bx_sync_n,
  input  logic [127:0] stub_in,
  input  logic         stub_bc0,
  output logic         wr_en,
  output logic [7:0]   wr_addr,
  output logic [255:0] wr_data
);

  logic [127:0] stub_q;
  logic         bc0_q;
  logic [7:0]   last_crossing_q;   // map address of the previous crossing
  logic [7:0]   crossing;
  logic         orbit_synced_q;
  logic [255:0] binned;

  // STUB REGISTER
  always_ff @(posedge clk_bx) begin
    stub_q <= stub_in;
    bc0_q <= stub_bc0;
  end

  // CROSSING COUNTER
  assign crossing = bc0_q ? 8'd0 : last_crossing_q + 8'd1;

  always_ff @(posedge clk_bx or negedge rst_bx_sync_n) begin
    if (!rst_bx_sync_n) begin
      last_crossing_q <= 8'd0;
    end else begin
      last_crossing_q <= crossing;
    end
  end

  // ORBIT SYNC FLAG
  always_ff @(posedge clk_bx or negedge rst_bx_sync_n) begin
    if (!rst_bx_sync_n) begin
      orbit_synced_q <= 1'b0;
    end else if (bc0_q) begin
      orbit_synced_q <= 1'b1;
    end
  end

  // BINNER
  // Each bank takes its first four valid lanes in lane order.
  always_comb begin
    logic [2:0] slot [4];
    logic [1:0] bank;
    binned = '0;
    for (int b = 0; b < 4; b++) begin
      slot[b] = 3'd0;
    end
    for (int lane = 0; lane < 8; lane++) begin
      bank = stub_q[16 * lane + 10 -: 2];
      if (stub_q[16 * lane + 15] && slot[bank] < 3'd4) begin
        binned[64 * bank + 16 * slot[bank] +: 16] = stub_q[16 * lane +: 16];
        slot[bank] = slot[bank] + 3'd1;
      end
    end
  end

  // BANK WRITE REGISTERS
  // No reset here, so an asynchronous reset can never move a macro input inside its
  // hold window. The enable is cleared synchronously by the reset instead.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk_bx) begin
    wr_en <= rst_bx_sync_n & (orbit_synced_q | bc0_q);
    wr_addr <= crossing;
    wr_data <= binned;
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
