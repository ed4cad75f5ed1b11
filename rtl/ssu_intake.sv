// Stub intake, sorting each crossing into the four bank write words.
module ssu_intake #(
  parameter int MAP_DEPTH = 256
) (
  input  logic                         clk_bx,
  input  logic                         rst_bx_sync_n,
  input  logic [127:0]                 stub_in,
  input  logic                         stub_bc0,
  output logic                         wr_en,
  output logic [$clog2(MAP_DEPTH)-1:0] wr_addr,
  output logic [255:0]                 wr_data
);

  localparam int ADDRESS_BITS = $clog2(MAP_DEPTH);

  logic [127:0]            stub_q;
  logic                    bc0_q;
  logic [ADDRESS_BITS-1:0] last_crossing_q;   // map address of the previous crossing
  logic [ADDRESS_BITS-1:0] crossing;
  logic                    orbit_synced_q;
  logic [255:0]            binned;

  // STUB REGISTER
  always_ff @(posedge clk_bx) begin
    stub_q <= stub_in;
    bc0_q <= stub_bc0;
  end

  // CROSSING COUNTER
  // The count wraps at the map depth, and the orbit signal starts it again at 0.
  assign crossing = bc0_q ? ADDRESS_BITS'(0) : last_crossing_q + ADDRESS_BITS'(1);

  always_ff @(posedge clk_bx or negedge rst_bx_sync_n) begin
    if (!rst_bx_sync_n) begin
      last_crossing_q <= ADDRESS_BITS'(0);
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
  // A lane goes to its bank's slot given by the number of valid lanes of that bank
  // before it; lanes past the fourth of a bank are dropped.
  logic [3:0][7:0]      lane_in_bank;
  logic [3:0][7:0][3:0] lanes_before;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 8; lane++) begin
        lane_in_bank[bank][lane] = stub_q[16 * lane + 15] && (stub_q[16 * lane + 9 +: 2] == 2'(bank));
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      lanes_before[bank][0] = 4'd0;
      for (int lane = 1; lane < 8; lane++) begin
        lanes_before[bank][lane] = lanes_before[bank][lane - 1] + 4'(lane_in_bank[bank][lane - 1]);
      end
    end
  end

  always_comb begin
    binned = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int slot = 0; slot < 4; slot++) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (lane_in_bank[bank][lane] && lanes_before[bank][lane] == 4'(slot)) begin
            binned[64 * bank + 16 * slot +: 16] = stub_q[16 * lane +: 16];
          end
        end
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
