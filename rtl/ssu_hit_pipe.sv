// Two register stages on the chip hit bus.
module ssu_hit_pipe (
  input  logic         clk_bx,
  input  logic [127:0] hit_in,
  output logic [127:0] hit_out
);

  logic [127:0] stage1_q;
  logic [127:0] stage2_q;

  always_ff @(posedge clk_bx) begin
    stage1_q <= hit_in;
    stage2_q <= stage1_q;
  end

  assign hit_out = stage2_q;

endmodule
