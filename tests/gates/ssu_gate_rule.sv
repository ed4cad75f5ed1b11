// Load rule of one group of gated registers, bound into the unit that holds them.
module ssu_gate_rule #(
  parameter string GATE = "g_entry[%0d].u_clk_gate",   // gate of register N, in the unit
  parameter int    GROUPS = 32,
  parameter int    WIDTH = 24,
  parameter bit    RESET_ZERO = 1'b1                   // registers cleared by rst_n
) (
  input logic                           clk,
  input logic                           rst_n,
  input logic [GROUPS-1:0]              due,           // ungated load enable of each register
  input logic [WIDTH-1:0]               data,          // value that a load takes
  input logic [GROUPS-1:0][WIDTH-1:0]   value          // the gated registers
);

  localparam int REPORTS = 5;

  string unit = ssu_gate_load_pkg::parent($sformatf("%m"));
  logic [GROUPS-1:0][WIDTH-1:0] shadow;
  logic [GROUPS-1:0]            known = '0;
  int                           reports = 0;

  function automatic string gate(int group);
    return {unit, ".", $sformatf(GATE, group)};
  endfunction

  // LOADS DUE, FOR THE MONITOR
  initial #0 for (int g = 0; g < GROUPS; g++) begin
    ssu_gate_load_pkg::due[gate(g)] = due[g];
    if (!ssu_gate_load_pkg::differs.exists(gate(g))) ssu_gate_load_pkg::differs[gate(g)] = 0;
  end

  always @(due) for (int g = 0; g < GROUPS; g++) ssu_gate_load_pkg::due[gate(g)] = due[g];

  // SHADOW COPY
  // Each register is compared with a copy that loads on the ungated enable. In test
  // mode every gate is open, so the copies are dropped until their next load.
  always @(posedge clk or negedge rst_n) begin
    if (rst_n === 1'b0) begin
      shadow = '0;
      known = {GROUPS{RESET_ZERO}};
    end else if (ssu_gate_load_pkg::test_mode !== 1'b0) begin
      known = '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (known[g] && value[g] !== shadow[g]) begin
          ssu_gate_load_pkg::differs[gate(g)]++;
          if (++reports <= REPORTS)
            $error("gate check: the register behind %s is %h, its shadow copy %h", gate(g), value[g], shadow[g]);
        end
        if (due[g] === 1'b1) begin
          shadow[g] = data;
          known[g] = 1'b1;
        end else if (due[g] !== 1'b0) begin
          known[g] = 1'b0;
        end
      end
    end
  end

endmodule
