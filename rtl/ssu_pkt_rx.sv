// Packet intake, decode, control word and rate-switch hold.
module ssu_pkt_rx #(
  parameter int MAP_DEPTH = 256
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [31:0]                  pkt_data,
  input  logic                         pkt_valid,
  output logic                         pkt_ready,
  input  logic [2:0]                   queue_count,    // request queue entries
  input  logic                         queue_pop,      // dispatch at this edge
  output logic                         req_valid,
  output logic [$clog2(MAP_DEPTH)-1:0] req_crossing,
  output logic [10:0]                  req_seed,
  output logic [4:0]                   req_energy,
  output logic                         req_orbit_last,
  output logic [1:0]                   k_minus1,
  output logic                         cone_write,
  output logic [4:0]                   cone_index,
  output logic [23:0]                  cone_data,
  output logic                         rate_lr,
  output logic                         hold
);

  localparam int ADDRESS_BITS = $clog2(MAP_DEPTH);

  localparam logic [1:0] TYPE_REQUEST = 2'b00;
  localparam logic [1:0] TYPE_WRITE = 2'b01;
  localparam logic [5:0] CONTROL_ADDRESS = 6'd32;

  logic        taken;
  logic [31:0] packet_q;
  logic        packet_valid_q;
  logic        is_request;
  logic        is_write;
  logic        control_write;
  logic [1:0]  k_minus1_q;
  logic        rate_q;
  logic        lock_q;
  logic        hold_start;
  logic        hold_next;
  logic        hold_q;
  logic [3:0]  hold_count_q;
  logic [2:0]  pending_next;
  logic        pkt_ready_q;

  // PACKET REGISTER
  assign taken = pkt_valid & pkt_ready_q;

  always_ff @(posedge clk) begin
    if (taken) begin
      packet_q <= pkt_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_valid_q <= 1'b0;
    end else begin
      packet_valid_q <= taken;
    end
  end

  // DECODE
  assign is_request = packet_valid_q & (packet_q[31:30] == TYPE_REQUEST);
  assign is_write = packet_valid_q & (packet_q[31:30] == TYPE_WRITE);
  assign control_write = is_write & (packet_q[29:24] == CONTROL_ADDRESS);

  assign req_valid = is_request;
  // Crossing bit 8 sits in packet bit 25, which a map of 256 ignores.
  assign req_crossing = ADDRESS_BITS'({packet_q[25], packet_q[7:0]});
  assign req_seed = packet_q[18:8];
  assign req_energy = packet_q[23:19];
  assign req_orbit_last = packet_q[24];

  // While the lock is set, cone writes are taken and dropped here, after the
  // shared decode, so that control writes still reach the control register.
  assign cone_write = is_write & ~packet_q[29] & ~lock_q;
  assign cone_index = packet_q[28:24];
  assign cone_data = packet_q[23:0];

  // CONTROL REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k_minus1_q <= 2'd1;
      rate_q <= 1'b0;
      lock_q <= 1'b0;
    end else if (control_write) begin
      k_minus1_q <= packet_q[1:0];
      rate_q <= packet_q[2];
      lock_q <= packet_q[3];
    end
  end

  assign k_minus1 = k_minus1_q;
  assign rate_lr = rate_q;

  // RATE-SWITCH HOLD
  // The hold starts at the edge that takes the write, one edge before the
  // rate bit moves, so it is decoded from the port and not from packet_q.
  assign hold_start = taken
                    & (pkt_data[31:30] == TYPE_WRITE)
                    & (pkt_data[29:24] == CONTROL_ADDRESS)
                    & (pkt_data[2] != rate_q);
  assign hold_next = hold_start | (hold_q & (hold_count_q != 4'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
      hold_count_q <= 4'd0;
    end else begin
      hold_q <= hold_next;
      if (hold_start) begin
        hold_count_q <= 4'd15;
      end else if (hold_count_q != 4'd0) begin
        hold_count_q <= hold_count_q - 4'd1;
      end
    end
  end

  assign hold = hold_q;

  // READY
  // Requests in the packet register and the queue after this edge, plus one
  // that may be taken at the next edge, must fit the four queue entries.
  assign pending_next = queue_count
                      + {2'b00, is_request}
                      - {2'b00, queue_pop}
                      + {2'b00, taken & (pkt_data[31:30] == TYPE_REQUEST)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_ready_q <= 1'b0;
    end else begin
      pkt_ready_q <= ~hold_next & (pending_next <= 3'd3);
    end
  end

  assign pkt_ready = pkt_ready_q;

endmodule
