// Cone entries indexed by energy bin.
module ssu_cone_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [4:0]  write_index,
  input  logic [23:0] write_data,
  input  logic [4:0]  read_index,
  output logic [23:0] read_data
);

  logic [31:0][23:0] entry_q;
  logic [31:0]       entry_write;
  logic [31:0]       entry_clk;

  // ENTRIES
  // An entry's clock passes only the edge that writes it, so the entry
  // loads write_data at every edge it sees.
  for (genvar i = 0; i < 32; i++) begin : g_entry
    assign entry_write[i] = write_enable & (write_index == 5'(i));

    ssu_clk_gate u_clk_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (test_mode),
      .clk_gated   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        entry_q[i] <= '0;
      end else begin
        entry_q[i] <= write_data;
      end
    end
  end

  // READ PORT
  assign read_data = entry_q[read_index];

endmodule
