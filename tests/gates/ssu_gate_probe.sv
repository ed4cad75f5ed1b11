// Probe bound into every clock gate, which the load monitor reads by instance path.
module ssu_gate_probe (
  input logic clk,
  input logic enable
);

  string path = ssu_gate_load_pkg::parent($sformatf("%m"));

  initial begin
    ssu_gate_load_pkg::clock_edges[path] = 0;
    ssu_gate_load_pkg::enable_of[path] = enable;
  end

  always @(enable) ssu_gate_load_pkg::enable_of[path] = enable;

  always @(posedge clk) ssu_gate_load_pkg::clock_edges[path]++;

endmodule
