// Cone entries indexed by energy bin.
module ssu_cone_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [4:0]  write_index,
  input  logic [23:0] write_data,
  input  logic [4:0]  read_index,
  output logic [23:0] read_data
);

  logic [31:0][23:0] entry_q;

  // ENTRIES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_q <= '0;
    end else if (write_enable) begin
      entry_q[write_index] <= write_data;
    end
  end

  // READ PORT
  assign read_data = entry_q[read_index];

endmodule
