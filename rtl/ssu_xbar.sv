// Bank-to-engine crossbar for read data.
module ssu_xbar #(
  parameter int NUM_ENGINES = 4
) (
  input  logic [3:0][63:0]             bank_data,
  input  logic [3:0]                   read_valid,
  input  logic [3:0][2:0]              read_engine,
  input  logic [3:0]                   read_crossing,
  output logic [NUM_ENGINES-1:0]       word_valid,
  output logic [NUM_ENGINES-1:0][63:0] word_data,
  output logic [NUM_ENGINES-1:0]       word_crossing,
  output logic [NUM_ENGINES-1:0][1:0]  word_bank
);

  // SELECT
  // An engine has at most one read in flight per cycle, so the bank
  // selects are one-hot and an AND-OR tree is enough.
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    logic [3:0] hit;

    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign hit[b] = read_valid[b] & (read_engine[b] == 3'(e));
    end

    always_comb begin
      word_data[e] = '0;
      word_crossing[e] = 1'b0;
      word_bank[e] = 2'd0;
      for (int b = 0; b < 4; b++) begin
        word_data[e] = word_data[e] | ({64{hit[b]}} & bank_data[b]);
        word_crossing[e] = word_crossing[e] | (hit[b] & read_crossing[b]);
        word_bank[e] = word_bank[e] | ({2{hit[b]}} & 2'(b));
      end
    end

    assign word_valid[e] = |hit;
  end

endmodule
