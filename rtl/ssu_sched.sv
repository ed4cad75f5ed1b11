// Bank read tables, read addresses and crossbar selects.
module ssu_sched #(
  parameter int MAP_DEPTH = 256
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [3:0][3:0]                   slot_first,
  input  logic [3:0][3:0]                   slot_second,
  input  logic [2:0]                        dispatch_engine,
  input  logic [$clog2(MAP_DEPTH)-1:0]      address_first,
  input  logic [$clog2(MAP_DEPTH)-1:0]      address_second,
  output logic [3:0][2:0]                   bank_busy,
  output logic [3:0]                        rd_en,
  output logic [3:0][$clog2(MAP_DEPTH)-1:0] rd_addr,
  output logic [3:0]                        read_valid,       // aligned with rd_data
  output logic [3:0][2:0]                   read_engine,
  output logic [3:0]                        read_crossing
);

  localparam int ADDRESS_BITS = $clog2(MAP_DEPTH);

  logic [3:0][3:0]                   busy_q;
  logic [3:0][3:0][2:0]              engine_q;
  logic [3:0][3:0][ADDRESS_BITS-1:0] address_q;
  logic [3:0][3:0]                   crossing_q;

  logic [3:0][2:0]      track_valid_q;
  logic [3:0][2:0][2:0] track_engine_q;
  logic [3:0][2:0]      track_crossing_q;

  // READ TABLES
  // Entry i is the read whose address register loads i edges from now.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar i = 0; i < 4; i++) begin : g_entry
      logic                    shift_busy;
      logic [2:0]              shift_engine;
      logic [ADDRESS_BITS-1:0] shift_address;
      logic                    shift_crossing;

      if (i < 3) begin : g_shift
        assign shift_busy = busy_q[b][i+1];
        assign shift_engine = engine_q[b][i+1];
        assign shift_address = address_q[b][i+1];
        assign shift_crossing = crossing_q[b][i+1];
      end else begin : g_last
        assign shift_busy = 1'b0;
        assign shift_engine = 3'd0;
        assign shift_address = ADDRESS_BITS'(0);
        assign shift_crossing = 1'b0;
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          busy_q[b][i] <= 1'b0;
        end else begin
          busy_q[b][i] <= shift_busy | slot_first[b][i] | slot_second[b][i];
        end
      end

      always_ff @(posedge clk) begin
        if (slot_first[b][i]) begin
          engine_q[b][i] <= dispatch_engine;
          address_q[b][i] <= address_first;
          crossing_q[b][i] <= 1'b0;
        end else if (slot_second[b][i]) begin
          engine_q[b][i] <= dispatch_engine;
          address_q[b][i] <= address_second;
          crossing_q[b][i] <= 1'b1;
        end else begin
          engine_q[b][i] <= shift_engine;
          address_q[b][i] <= shift_address;
          crossing_q[b][i] <= shift_crossing;
        end
      end
    end

    assign bank_busy[b] = busy_q[b][3:1];

    // READ PORT
    assign rd_en[b] = busy_q[b][0];
    assign rd_addr[b] = address_q[b][0];

    // READ TRACKING
    // Stages follow the bank's address register, the macro and the
    // read-data register.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        track_valid_q[b] <= 3'b000;
      end else begin
        track_valid_q[b] <= {track_valid_q[b][1:0], busy_q[b][0]};
      end
    end

    always_ff @(posedge clk) begin
      track_engine_q[b][0] <= engine_q[b][0];
      track_engine_q[b][1] <= track_engine_q[b][0];
      track_engine_q[b][2] <= track_engine_q[b][1];
      track_crossing_q[b] <= {track_crossing_q[b][1:0], crossing_q[b][0]};
    end

    assign read_valid[b] = track_valid_q[b][2];
    assign read_engine[b] = track_engine_q[b][2];
    assign read_crossing[b] = track_crossing_q[b][2];
  end

endmodule
