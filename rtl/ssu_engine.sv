// Region engine with stub evaluation and best-four ranking.
module ssu_engine (
  input  logic        clk,            // gated core clock
  input  logic        rst_n,
  input  logic        start,
  input  logic [10:0] start_low,
  input  logic [7:0]  start_half_width,
  input  logic [3:0]  start_pred_bend,
  input  logic [2:0]  start_bend_width,
  input  logic [1:0]  start_k_minus1,
  input  logic [7:0]  start_tag,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_crossing,
  input  logic [1:0]  word_bank,
  output logic        active,
  output logic        result_valid,
  output logic [63:0] result_stubs,   // rank 0 in bits 15:0
  output logic [1:0]  result_k_minus1,
  output logic [7:0]  result_tag
);

  // Candidate layout: weight [23:20], source key [19:16], stub [15:0].
  // An empty candidate is all zero, and its stub valid bit is 0.
  localparam int CANDIDATE_BITS = 24;

  logic [8:0]  stage_q;

  logic [10:0] context_low_q;
  logic [7:0]  context_half_width_q;
  logic [3:0]  context_pred_bend_q;
  logic [2:0]  context_bend_width_q;
  logic [1:0]  context_k_minus1_q;
  logic [7:0]  context_tag_q;

  logic [10:0] evaluate_low_q;
  logic [7:0]  evaluate_half_width_q;
  logic [3:0]  evaluate_pred_bend_q;
  logic [2:0]  evaluate_bend_width_q;
  logic [1:0]  evaluate_k_minus1_q;
  logic [7:0]  evaluate_tag_q;

  logic [1:0]  done_k_minus1_q;
  logic [7:0]  done_tag_q;

  logic        input_valid_q;
  logic [63:0] input_data_q;
  logic        input_crossing_q;
  logic [1:0]  input_bank_q;
  logic        input_upper;

  logic [3:0][CANDIDATE_BITS-1:0] evaluated;
  logic [3:0][CANDIDATE_BITS-1:0] evaluated_q;
  logic [3:0][CANDIDATE_BITS-1:0] kept_q;
  logic [7:0][CANDIDATE_BITS-1:0] candidate;
  logic [7:0][8:0]                order;
  logic [7:0][7:0]                beaten_by;
  logic [7:0][2:0]                rank;
  logic [3:0][CANDIDATE_BITS-1:0] best;

  // PROGRESS
  // Bit k is set at edge E+k after a dispatch edge E. Words enter the input
  // register at E+4 to E+7 and the last merge is at E+9.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 9'd0;
    end else begin
      stage_q <= {stage_q[7:0], start};
    end
  end

  assign active = |stage_q;

  // CONTEXT
  // The next region can be dispatched at E+4 while this one is still
  // evaluated, so the context moves down two further registers.
  always_ff @(posedge clk) begin
    if (start) begin
      context_low_q <= start_low;
      context_half_width_q <= start_half_width;
      context_pred_bend_q <= start_pred_bend;
      context_bend_width_q <= start_bend_width;
      context_k_minus1_q <= start_k_minus1;
      context_tag_q <= start_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_q[3]) begin
      evaluate_low_q <= context_low_q;
      evaluate_half_width_q <= context_half_width_q;
      evaluate_pred_bend_q <= context_pred_bend_q;
      evaluate_bend_width_q <= context_bend_width_q;
      evaluate_k_minus1_q <= context_k_minus1_q;
      evaluate_tag_q <= context_tag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_q[7]) begin
      done_k_minus1_q <= evaluate_k_minus1_q;
      done_tag_q <= evaluate_tag_q;
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data_q <= word_data;
    input_crossing_q <= word_crossing;
    input_bank_q <= word_bank;
  end

  // EVALUATE
  assign input_upper = (input_bank_q != evaluate_low_q[10:9]);

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic [15:0] stub;
    logic [10:0] distance_from_low;
    logic        in_window;
    logic [4:0]  bend_difference;
    logic [3:0]  bend_distance;
    logic        accept;
    logic [3:0]  weight;

    assign stub = input_data_q[16*s +: 16];
    assign distance_from_low = stub[10:0] - evaluate_low_q;
    assign in_window = (distance_from_low <= {2'b00, evaluate_half_width_q, 1'b0});
    assign bend_difference = {stub[14], stub[14:11]} - {evaluate_pred_bend_q[3], evaluate_pred_bend_q};
    assign bend_distance = bend_difference[4] ? 4'(-bend_difference) : bend_difference[3:0];
    assign accept = input_valid_q & stub[15] & in_window & (bend_distance <= {1'b0, evaluate_bend_width_q});

    // round(15 exp(-d*d/18)) for d = 0 to 7
    always_comb begin
      case (bend_distance[2:0])
        3'd0: weight = 4'd15;
        3'd1: weight = 4'd14;
        3'd2: weight = 4'd12;
        3'd3: weight = 4'd9;
        3'd4: weight = 4'd6;
        3'd5: weight = 4'd4;
        3'd6: weight = 4'd2;
        default: weight = 4'd1;
      endcase
    end

    assign evaluated[s] = accept ? {weight, input_crossing_q, input_upper, 2'(s), stub} : '0;
  end

  always_ff @(posedge clk) begin
    evaluated_q <= evaluated;
  end

  // MERGE
  // The kept list is in rank order, so its entries need no comparison
  // among themselves. Equal order values go to the lower index.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      candidate[i] = stage_q[5] ? '0 : kept_q[i];
      candidate[i+4] = evaluated_q[i];
    end
    for (int i = 0; i < 8; i++) begin
      order[i] = {candidate[i][15], candidate[i][23:20], ~candidate[i][19:16]};
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (i == j) begin
          beaten_by[i][j] = 1'b0;
        end else if ((i < 4) && (j < 4)) begin
          beaten_by[i][j] = (j < i);
        end else if (j < i) begin
          beaten_by[i][j] = (order[j] >= order[i]);
        end else begin
          beaten_by[i][j] = (order[j] > order[i]);
        end
      end
    end
    for (int i = 0; i < 8; i++) begin
      rank[i] = 3'd0;
      for (int j = 0; j < 8; j++) begin
        rank[i] = rank[i] + {2'b00, beaten_by[i][j]};
      end
    end
    for (int r = 0; r < 4; r++) begin
      best[r] = '0;
      for (int i = 0; i < 8; i++) begin
        best[r] = best[r] | ({CANDIDATE_BITS{rank[i] == 3'(r)}} & candidate[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    kept_q <= best;
  end

  // RESULT
  // The merge output of the last window cycle goes straight to the result
  // queue, which saves a cycle of latency.
  assign result_valid = stage_q[8];
  assign result_k_minus1 = done_k_minus1_q;
  assign result_tag = done_tag_q;

  for (genvar r = 0; r < 4; r++) begin : g_result
    assign result_stubs[16*r +: 16] = best[r][15:0];
  end

endmodule
