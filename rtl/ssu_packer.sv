// Result queue in request order and the output word register.
module ssu_packer #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        reserve,
  output logic                        result_space,
  input  logic [NUM_ENGINES-1:0]       result_valid,
  input  logic [NUM_ENGINES-1:0][63:0] result_stubs,
  input  logic [NUM_ENGINES-1:0][1:0]  result_k_minus1,
  input  logic [NUM_ENGINES-1:0][7:0]  result_tag,
  input  logic                        hold,
  input  logic                        frm_ready,
  output logic [39:0]                 frm_data,
  output logic                        frm_valid
);

  localparam int QUEUE_DEPTH = 12;

  logic        write_valid;
  logic [63:0] write_stubs;
  logic [1:0]  write_k_minus1;
  logic [7:0]  write_tag;

  logic [QUEUE_DEPTH-1:0][63:0] queue_stubs_q;
  logic [QUEUE_DEPTH-1:0][1:0]  queue_k_minus1_q;
  logic [QUEUE_DEPTH-1:0][7:0]  queue_tag_q;
  logic [QUEUE_DEPTH-1:0]       queue_write;
  logic [QUEUE_DEPTH-1:0]       queue_clk;
  logic [3:0]                   write_pointer_q;
  logic [3:0]                   read_pointer_q;
  logic [3:0]                   filled_q;
  logic [3:0]                   reserved_q;

  logic [63:0] head_stubs;
  logic [1:0]  head_k_minus1;
  logic [7:0]  head_tag;
  logic [3:0]  rank_kept;
  logic [31:0] word_stubs;
  logic        last_word;
  logic        word_q;
  logic        taken;
  logic        load;
  logic        pop;
  logic [39:0] output_data_q;
  logic        output_valid_q;

  // RESULT SELECT
  // Engines finish in dispatch order, at most one per cycle.
  always_comb begin
    write_stubs = '0;
    write_k_minus1 = '0;
    write_tag = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      write_stubs = write_stubs | ({64{result_valid[e]}} & result_stubs[e]);
      write_k_minus1 = write_k_minus1 | ({2{result_valid[e]}} & result_k_minus1[e]);
      write_tag = write_tag | ({8{result_valid[e]}} & result_tag[e]);
    end
  end

  assign write_valid = |result_valid;

  // RESULT QUEUE
  // The write stays a load condition behind the gate. Every gate is open in
  // test_mode, and the queue must still keep its results in scan capture.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    assign queue_write[i] = write_valid & (write_pointer_q == 4'(i));

    ssu_clk_gate u_clk_gate (
      .clk         (clk),
      .enable      (queue_write[i]),
      .test_enable (test_mode),
      .clk_gated   (queue_clk[i])
    );

    always_ff @(posedge queue_clk[i]) begin
      if (queue_write[i]) begin
        queue_stubs_q[i] <= write_stubs;
        queue_k_minus1_q[i] <= write_k_minus1;
        queue_tag_q[i] <= write_tag;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 4'd0;
      read_pointer_q <= 4'd0;
      filled_q <= 4'd0;
      reserved_q <= 4'd0;
    end else begin
      if (write_valid) begin
        write_pointer_q <= (write_pointer_q == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : write_pointer_q + 4'd1;
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : read_pointer_q + 4'd1;
      end
      filled_q <= filled_q + {3'b000, write_valid} - {3'b000, pop};
      reserved_q <= reserved_q + {3'b000, reserve} - {3'b000, pop};
    end
  end

  // A place is held from dispatch until the last word leaves the queue.
  assign result_space = (reserved_q < 4'(QUEUE_DEPTH));

  // WORD FORMAT
  assign head_stubs = queue_stubs_q[read_pointer_q];
  assign head_k_minus1 = queue_k_minus1_q[read_pointer_q];
  assign head_tag = queue_tag_q[read_pointer_q];

  always_comb begin
    case (head_k_minus1)
      2'd0: rank_kept = 4'b0001;
      2'd1: rank_kept = 4'b0011;
      2'd2: rank_kept = 4'b0111;
      default: rank_kept = 4'b1111;
    endcase
  end

  always_comb begin
    if (word_q) begin
      word_stubs[15:0] = {16{rank_kept[2]}} & head_stubs[47:32];
      word_stubs[31:16] = {16{rank_kept[3]}} & head_stubs[63:48];
    end else begin
      word_stubs[15:0] = {16{rank_kept[0]}} & head_stubs[15:0];
      word_stubs[31:16] = {16{rank_kept[1]}} & head_stubs[31:16];
    end
  end

  assign last_word = word_q | ~head_k_minus1[1];

  // OUTPUT REGISTER
  assign taken = output_valid_q & ~hold & frm_ready;
  assign load = (~output_valid_q | taken) & (filled_q != 4'd0);
  assign pop = load & last_word;

  always_ff @(posedge clk) begin
    if (load) begin
      output_data_q <= {head_tag, word_stubs};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid_q <= 1'b0;
      word_q <= 1'b0;
    end else begin
      if (load) begin
        output_valid_q <= 1'b1;
        word_q <= ~last_word;
      end else if (taken) begin
        output_valid_q <= 1'b0;
      end
    end
  end

  assign frm_data = output_data_q;
  assign frm_valid = output_valid_q & ~hold;

endmodule
