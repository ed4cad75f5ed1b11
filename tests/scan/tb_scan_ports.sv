`timescale 1ns/1ps
// Scan outputs of the RTL. The chains are stitched after placement, and until then
// the RTL ties scan_out low (specification, section Scan). The bench samples
// scan_out at both edges of every clock and at every change, through the resets,
// functional operation with traffic on the crossing and hit ports, scan shift and
// scan capture. Each sample must read 8'h00 in four states, so a bit that is high,
// unknown (as an undriven output variable reads) or high-impedance fails.
module tb_scan_ports;

  localparam real HR_HALF = 3.636;
  localparam real LR_HALF = 7.2725;
  localparam real BX_HALF = 12.475;
  localparam real SCAN_HALF = 25.0;
  localparam real LR_OFFSET = 1.1;          // clocks start off each other's edges
  localparam real BX_OFFSET = 0.7;
  localparam real SCAN_OFFSET = 2.3;
  localparam real RESET_LENGTH = 120.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam int  FUNCTIONAL_CYCLES = 200;  // clk_hr cycles after the release
  localparam int  SHIFT_CYCLES = 40;        // clk_scan cycles with scan_en high
  localparam int  CAPTURE_CYCLES = 4;       // clk_scan cycles with scan_en low
  localparam int  PHASES = 4;
  // Fewest samples a phase must take to count: the clk_hr edges of the reset and
  // functional phases, the clk_scan edges of the scan phases, less one
  localparam int  MIN_SAMPLES [PHASES] = '{32, 2 * FUNCTIONAL_CYCLES - 1, 2 * SHIFT_CYCLES - 1,
                                           2 * CAPTURE_CYCLES - 1};
  localparam string PHASE_NAME [PHASES] = '{"reset", "functional", "shift", "capture"};

  logic         clk_bx = 1'b0;
  logic         clk_hr = 1'b0;
  logic         clk_lr = 1'b0;
  logic         clk_scan = 1'b0;
  logic         rst_bx_n = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [127:0] stub_in = '0;
  logic         stub_bc0 = 1'b0;
  logic [127:0] hit_in = '0;
  logic [31:0]  pkt_data = '0;
  wire          pkt_ready;
  wire  [39:0]  frm_data;
  wire          frm_valid;
  wire  [127:0] hit_out;
  wire  [7:0]   scan_out;

  // Every port by name, the two flow controls tied
  ssu dut (
    .pkt_valid (1'b0),
    .frm_ready (1'b1),
    .*
  );

  // CLOCKS
  always #(HR_HALF) clk_hr = ~clk_hr;
  initial begin
    #(LR_OFFSET);
    forever #(LR_HALF) clk_lr = ~clk_lr;
  end
  initial begin
    #(BX_OFFSET);
    forever #(BX_HALF) clk_bx = ~clk_bx;
  end
  initial begin
    #(SCAN_OFFSET);
    forever #(SCAN_HALF) clk_scan = ~clk_scan;
  end

  // SAMPLES
  // From 0.1 ns on, so that the continuous assignments have settled
  int  phase = -1;
  int  samples [PHASES] = '{default: 0};
  int  wrong [PHASES] = '{default: 0};

  task automatic sample(string where);
    if (phase < 0) return;
    samples[phase]++;
    if (scan_out !== 8'h00) begin
      wrong[phase]++;
      if (wrong[phase] <= 5) begin
        $display("ERROR %0.3f ns, %s phase, %s: scan_out %b", $realtime, PHASE_NAME[phase], where, scan_out);
      end
    end
  endtask

  always @(scan_out) sample("change");
  always @(posedge clk_hr or negedge clk_hr) sample("clk_hr edge");
  always @(posedge clk_lr or negedge clk_lr) sample("clk_lr edge");
  always @(posedge clk_bx or negedge clk_bx) sample("clk_bx edge");
  always @(posedge clk_scan or negedge clk_scan) sample("clk_scan edge");

  // STIMULUS
  initial begin
    int passed;
    int failed;
    #0.1 phase = 0;

    // Resets from time zero, with crossings and hits already arriving
    fork
      forever begin
        @(posedge clk_bx);
        #(DRIVE_DELAY);
        stub_in = {$urandom, $urandom, $urandom, $urandom};
        hit_in = {$urandom, $urandom, $urandom, $urandom};
        stub_bc0 = ($urandom_range(0, 15) == 0);
        pkt_data = $urandom;
      end
    join_none
    #(RESET_LENGTH);
    rst_bx_n = 1'b1;
    rst_core_n = 1'b1;

    // Functional operation
    phase = 1;
    repeat (FUNCTIONAL_CYCLES) @(posedge clk_hr);

    // Scan shift: every register on clk_scan, scan inputs changing at each cycle
    @(negedge clk_scan);
    phase = 2;
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(negedge clk_scan);
      scan_in = 8'($urandom);
    end

    // Scan capture
    phase = 3;
    scan_en = 1'b0;
    repeat (CAPTURE_CYCLES) @(negedge clk_scan);

    // RESULTS
    phase = -1;
    passed = 0;
    failed = 0;
    for (int p = 0; p < PHASES; p++) begin
      if (wrong[p] == 0 && samples[p] >= MIN_SAMPLES[p]) begin
        passed++;
        $display("CHECK %s PASS scan_out 8'h00 in all %0d samples", PHASE_NAME[p], samples[p]);
      end else begin
        failed++;
        $display("CHECK %s FAIL %0d of %0d samples not 8'h00 (at least %0d samples needed)",
                 PHASE_NAME[p], wrong[p], samples[p], MIN_SAMPLES[p]);
      end
    end
    $display("scan ports: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
