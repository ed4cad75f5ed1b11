`timescale 1ns/1ps
module tb_xstate;

  localparam real HR_HALF = 3.636;
  localparam real LR_HALF = 7.2725;
  localparam real BX_HALF = 12.475;
  localparam real LR_OFFSET = 1.1;          // clock starts off the reset edges
  localparam real BX_OFFSET = 0.7;
  localparam real RST_BX_LENGTH = 4 * 24.95;
  localparam real RST_CORE_LENGTH = 8 * 14.545;
  localparam int  RUN_CYCLES = 600;         // clk_hr cycles after the core reset release
  localparam int  READY_CYCLES = 12;
  localparam real DRIVE_DELAY = 1.0;

  logic         clk_bx = 1'b0;
  logic         clk_hr = 1'b0;
  logic         clk_lr = 1'b0;
  logic         rst_bx_n = 1'b0;
  logic         rst_core_n = 1'b0;
  logic [127:0] stub_in = '0;
  logic         stub_bc0 = 1'b0;
  logic [31:0]  pkt_data = '0;
  logic         pkt_valid = 1'b0;
  wire          pkt_ready;
  wire  [39:0]  frm_data;
  wire          frm_valid;
  wire  [127:0] hit_out;
  wire  [7:0]   scan_out;

  ssu dut (
    .clk_bx     (clk_bx),
    .clk_hr     (clk_hr),
    .clk_lr     (clk_lr),
    .clk_scan   (1'b0),
    .rst_bx_n   (rst_bx_n),
    .rst_core_n (rst_core_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out),
    .stub_in    (stub_in),
    .stub_bc0   (stub_bc0),
    .hit_in     (128'd0),
    .hit_out    (hit_out),
    .pkt_data   (pkt_data),
    .pkt_valid  (pkt_valid),
    .pkt_ready  (pkt_ready),
    .frm_data   (frm_data),
    .frm_valid  (frm_valid),
    .frm_ready  (1'b1)
  );

  wire core = dut.\u_scan_mux_core.u_drive .Y;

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

  // RESETS
  // Both asserted from time zero for exactly their minimum lengths
  bit  released = 1'b0;
  real release_time;
  initial begin
    #(RST_BX_LENGTH) rst_bx_n = 1'b1;
  end
  initial begin
    #(RST_CORE_LENGTH) rst_core_n = 1'b1;
    release_time = $realtime;
    released = 1'b1;
  end

  // CONTROL OUTPUT MONITOR
  // Every change after the release, and every clk_hr edge, must show 0 or 1.
  int  cycles_checked = 0;
  int  unknown_count = 0;
  int  ready_cycle = -1;

  task automatic check_known(string where);
    if ($isunknown({pkt_ready, frm_valid})) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $display("ERROR %0.3f ns (%s, clk_hr cycle %0d): pkt_ready %b frm_valid %b",
                 $realtime, where, cycles_checked, pkt_ready, frm_valid);
      end
    end
  endtask

  always @(pkt_ready or frm_valid) begin
    if (released) check_known("change");
  end

  always @(posedge clk_hr) begin
    if (released) begin
      check_known("clk_hr edge");
      cycles_checked++;
      if (ready_cycle < 0 && pkt_ready === 1'b1) ready_cycle = cycles_checked;
    end
  end

  always @(negedge clk_hr) begin
    if (released) check_known("clk_hr low phase");
  end

  // CROSSINGS
  // Crossing 0 at the first clk_bx edge after the release, then empty crossings,
  // so the map rows of the first crossings hold known data.
  initial begin
    wait (rst_bx_n);
    repeat (2) @(posedge clk_bx);
    #(DRIVE_DELAY) stub_bc0 = 1'b1;
    stub_in = {8{16'h8000 | 16'h0123}};
    @(posedge clk_bx);
    #(DRIVE_DELAY) stub_bc0 = 1'b0;
    stub_in = '0;
  end

  // PACKETS
  int words = 0;
  always @(posedge core) begin
    if (released && frm_valid === 1'b1) words++;
  end

  task automatic send(input logic [31:0] word);
    @(posedge core);
    #(DRIVE_DELAY);
    pkt_data = word;
    pkt_valid = 1'b1;
    forever begin
      @(posedge core);
      if (pkt_ready === 1'b1) break;
    end
    #(DRIVE_DELAY);
    pkt_valid = 1'b0;
    pkt_data = '0;
  endtask

  function automatic logic [31:0] request(logic [7:0] crossing, logic [10:0] seed);
    return {2'b00, 5'd0, 1'b0, 5'd0, seed, crossing};
  endfunction

  initial begin
    wait (released);
    wait (pkt_ready === 1'b1);
    // A cone entry and a control write that keeps the rate
    send({2'b01, 6'd0, 9'd0, 8'd255, 4'd0, 3'd7});
    send({2'b01, 6'd32, 21'd0, 1'b0, 2'd3});
    // Requests for written crossings, then one for a row that was never written
    for (int n = 0; n < 6; n++) begin
      send(request(8'(n % 3), 11'h123 + 11'(n * 97)));
    end
    send(request(8'd200, 11'h400));
  end

  // RESULTS
  initial begin
    int passed;
    int failed;
    wait (released);
    repeat (RUN_CYCLES) @(posedge clk_hr);
    #(DRIVE_DELAY);
    passed = 0;
    failed = 0;

    if (unknown_count == 0 && cycles_checked >= RUN_CYCLES) begin
      passed++;
      $display("CHECK known PASS pkt_ready and frm_valid known in all %0d clk_hr cycles after the release", cycles_checked);
    end else begin
      failed++;
      $display("CHECK known FAIL %0d unknown samples in %0d clk_hr cycles after the release", unknown_count, cycles_checked);
    end

    if (ready_cycle > 0) begin
      passed++;
      $display("CHECK ready_rises PASS pkt_ready up at clk_hr cycle %0d after the release", ready_cycle);
    end else begin
      failed++;
      $display("CHECK ready_rises FAIL pkt_ready never rose");
    end

    if (ready_cycle > 0 && ready_cycle <= READY_CYCLES) begin
      passed++;
      $display("CHECK ready_time PASS %0d clk_hr cycles, limit %0d", ready_cycle, READY_CYCLES);
    end else begin
      failed++;
      $display("CHECK ready_time FAIL %0d clk_hr cycles, limit %0d", ready_cycle, READY_CYCLES);
    end

    if (words > 0) begin
      passed++;
      $display("CHECK words PASS %0d output words", words);
    end else begin
      failed++;
      $display("CHECK words FAIL no output word");
    end

    $display("FIGURE ready_clk_hr_cycles %0d", ready_cycle);
    $display("FIGURE cycles_checked %0d", cycles_checked);
    $display("xstate: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
