// Window arithmetic, request queue and choice of engine and bank cycles.
module ssu_dispatch #(
  parameter int NUM_ENGINES = 4,
  parameter int MAP_DEPTH = 256
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic                         req_valid,
  input  logic [$clog2(MAP_DEPTH)-1:0] req_crossing,
  input  logic [10:0]                  req_seed,
  input  logic                         req_orbit_last,
  input  logic [1:0]                   req_k_minus1,
  input  logic [23:0]                  cone_entry,
  output logic [2:0]                   queue_count,
  output logic                         queue_pop,
  input  logic [3:0][2:0]              bank_busy,       // address cycles E+1 to E+3
  output logic [3:0][3:0]              slot_first,      // table entry of the crossing N read
  output logic [3:0][3:0]              slot_second,     // table entry of the crossing N+1 read
  output logic [2:0]                   dispatch_engine,
  output logic [$clog2(MAP_DEPTH)-1:0] address_first,
  output logic [$clog2(MAP_DEPTH)-1:0] address_second,
  input  logic                         result_space,
  output logic                         dispatch_valid,
  output logic [NUM_ENGINES-1:0]       engine_start,
  output logic [NUM_ENGINES-1:0]       engine_next,
  output logic [10:0]                  context_low,
  output logic [7:0]                   context_half_width,
  output logic [3:0]                   context_pred_bend,
  output logic [2:0]                   context_bend_width,
  output logic [1:0]                   context_k_minus1,
  output logic [7:0]                   context_tag
);

  localparam int QUEUE_DEPTH = 4;
  localparam int ADDRESS_BITS = $clog2(MAP_DEPTH);

  logic [8:0]              offset;
  logic [7:0]              half_width;
  logic [10:0]             centre;
  logic [10:0]             window_low;
  logic                    two_banks;
  logic [ADDRESS_BITS-1:0] address_next;

  logic [QUEUE_DEPTH-1:0][10:0]             queue_low_q;
  logic [QUEUE_DEPTH-1:0][7:0]              queue_half_width_q;
  logic [QUEUE_DEPTH-1:0][3:0]              queue_pred_bend_q;
  logic [QUEUE_DEPTH-1:0][2:0]              queue_bend_width_q;
  logic [QUEUE_DEPTH-1:0][1:0]              queue_k_minus1_q;
  logic [QUEUE_DEPTH-1:0][ADDRESS_BITS-1:0] queue_first_q;
  logic [QUEUE_DEPTH-1:0][ADDRESS_BITS-1:0] queue_second_q;
  logic [QUEUE_DEPTH-1:0]                   queue_two_q;
  logic [QUEUE_DEPTH-1:0]                   queue_write;
  logic [QUEUE_DEPTH-1:0]                   queue_clk;
  logic [1:0]                               write_pointer_q;
  logic [1:0]                               read_pointer_q;
  logic [2:0]                               count_q;

  logic [1:0]  phase_q;
  logic [2:0]  class_low;          // cycles E+1 to E+3 only
  logic [3:0]  class_low_first;
  logic [3:0]  class_low_second;
  logic [2:0]  class_high;         // cycles E+1 to E+3 only
  logic [3:0]  class_high_first;
  logic [3:0]  class_high_second;

  logic [1:0]  lower_bank;
  logic [1:0]  upper_bank;
  logic [2:0]  busy_lower;
  logic [2:0]  busy_upper;
  logic        head_two;
  logic        lower_free_low;
  logic        lower_free_high;
  logic        upper_free_low;
  logic        upper_free_high;
  logic        choice_two_low;
  logic        choice_two_high;
  logic        choice_one_low;
  logic        choice_one_high;
  logic        bank_ok;
  logic        lower_in_low;

  logic [2:0]                      engine_q;
  logic [NUM_ENGINES-1:0][1:0]     engine_wait_q;
  logic                            engine_free;
  logic                            dispatch;

  // WINDOW ARITHMETIC
  assign offset = cone_entry[23:15];
  assign half_width = cone_entry[14:7];
  assign centre = req_seed + {{2{offset[8]}}, offset};
  assign window_low = centre - {3'b000, half_width};
  assign two_banks = ({1'b0, window_low[8:0]} + {1'b0, half_width, 1'b0}) >= 10'd512;
  assign address_next = req_orbit_last ? ADDRESS_BITS'(0) : req_crossing + ADDRESS_BITS'(1);

  // REQUEST QUEUE
  // The write stays a load condition behind the gate. Every gate is open in
  // test_mode, and the queue must still keep its requests in scan capture.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    assign queue_write[i] = req_valid & (write_pointer_q == 2'(i));

    ssu_clk_gate u_clk_gate (
      .clk         (clk),
      .enable      (queue_write[i]),
      .test_enable (test_mode),
      .clk_gated   (queue_clk[i])
    );

    always_ff @(posedge queue_clk[i]) begin
      if (queue_write[i]) begin
        queue_low_q[i] <= window_low;
        queue_half_width_q[i] <= half_width;
        queue_pred_bend_q[i] <= cone_entry[6:3];
        queue_bend_width_q[i] <= cone_entry[2:0];
        queue_k_minus1_q[i] <= req_k_minus1;
        queue_first_q[i] <= req_crossing;
        queue_second_q[i] <= address_next;
        queue_two_q[i] <= two_banks;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 2'd0;
      read_pointer_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      if (req_valid) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (dispatch) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      count_q <= count_q + {2'b00, req_valid} - {2'b00, dispatch};
    end
  end

  assign queue_count = count_q;
  assign queue_pop = dispatch;

  // PHASE AND CLASSES
  // Bit k-1 of a class mask or slot stands for address cycle E+k. The
  // phase of cycle E+k is phase_q+k, and class L holds phases 0 and 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 2'd0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  always_comb begin
    case (phase_q)
      2'd0: begin
        class_low = 3'b001;
        class_low_first = 4'b0001;
        class_low_second = 4'b1000;
        class_high_first = 4'b0010;
        class_high_second = 4'b0100;
      end
      2'd1: begin
        class_low = 3'b100;
        class_low_first = 4'b0100;
        class_low_second = 4'b1000;
        class_high_first = 4'b0001;
        class_high_second = 4'b0010;
      end
      2'd2: begin
        class_low = 3'b110;
        class_low_first = 4'b0010;
        class_low_second = 4'b0100;
        class_high_first = 4'b0001;
        class_high_second = 4'b1000;
      end
      default: begin
        class_low = 3'b011;
        class_low_first = 4'b0001;
        class_low_second = 4'b0010;
        class_high_first = 4'b0100;
        class_high_second = 4'b1000;
      end
    endcase
  end

  assign class_high = ~class_low;

  // BANK CHOICE
  // Cycle E+4 is not in the tables yet, so it is always free.
  assign lower_bank = queue_low_q[read_pointer_q][10:9];
  assign upper_bank = lower_bank + 2'd1;
  assign busy_lower = bank_busy[lower_bank];
  assign busy_upper = bank_busy[upper_bank];
  assign head_two = queue_two_q[read_pointer_q];

  assign lower_free_low = ~|(busy_lower & class_low);
  assign lower_free_high = ~|(busy_lower & class_high);
  assign upper_free_low = ~|(busy_upper & class_low);
  assign upper_free_high = ~|(busy_upper & class_high);

  assign choice_two_low = head_two & lower_free_low & upper_free_high;
  assign choice_two_high = head_two & lower_free_high & upper_free_low;
  assign choice_one_low = ~head_two & lower_free_low;
  assign choice_one_high = ~head_two & lower_free_high;
  assign bank_ok = choice_two_low | choice_two_high | choice_one_low | choice_one_high;
  assign lower_in_low = choice_two_low | choice_one_low;

  // ENGINE TURN
  assign engine_free = (engine_wait_q[engine_q] == 2'd0);
  assign dispatch = (count_q != 3'd0) & engine_free & result_space & bank_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_q <= 3'd0;
    end else if (dispatch) begin
      if (engine_q == 3'(NUM_ENGINES - 1)) begin
        engine_q <= 3'd0;
      end else begin
        engine_q <= engine_q + 3'd1;
      end
    end
  end

  // An engine can take its next region at the last edge of its window.
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        engine_wait_q[e] <= 2'd0;
      end else if (engine_start[e]) begin
        engine_wait_q[e] <= 2'd3;
      end else if (engine_wait_q[e] != 2'd0) begin
        engine_wait_q[e] <= engine_wait_q[e] - 2'd1;
      end
    end

    assign engine_start[e] = dispatch & (engine_q == 3'(e));
    assign engine_next[e] = (count_q != 3'd0) & (engine_q == 3'(e));
  end

  // TABLE WRITES
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      slot_first[b] = 4'b0000;
      slot_second[b] = 4'b0000;
      if (dispatch && (lower_bank == 2'(b))) begin
        slot_first[b] = lower_in_low ? class_low_first : class_high_first;
        slot_second[b] = lower_in_low ? class_low_second : class_high_second;
      end
      if (dispatch && head_two && (upper_bank == 2'(b))) begin
        slot_first[b] = lower_in_low ? class_high_first : class_low_first;
        slot_second[b] = lower_in_low ? class_high_second : class_low_second;
      end
    end
  end

  assign dispatch_valid = dispatch;
  assign dispatch_engine = engine_q;
  assign address_first = queue_first_q[read_pointer_q];
  assign address_second = queue_second_q[read_pointer_q];

  // ENGINE CONTEXT
  assign context_low = queue_low_q[read_pointer_q];
  assign context_half_width = queue_half_width_q[read_pointer_q];
  assign context_pred_bend = queue_pred_bend_q[read_pointer_q];
  assign context_bend_width = queue_bend_width_q[read_pointer_q];
  assign context_k_minus1 = queue_k_minus1_q[read_pointer_q];
  assign context_tag = queue_first_q[read_pointer_q][7:0];

endmodule
