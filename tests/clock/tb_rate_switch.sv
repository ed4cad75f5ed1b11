`timescale 1ns/100fs
module tb_rate_switch;

  localparam real HR_HALF = 3.636;
  localparam real LR_HALF = 7.2725;
  localparam real LR_PERIOD = 14.545;
  localparam real MAX_SWITCH_LR_CYCLES = 8.0;
  localparam int  SWITCHES = 3;             // each way
  localparam real DRIVE_DELAY = 0.5;        // inputs change this long after the packet port clock edge

  logic         clk_bx = 1'b0;
  logic         clk_hr = 1'b0;
  logic         clk_lr = 1'b0;
  logic         rst_bx_n = 1'b0;
  logic         rst_core_n = 1'b0;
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
    .stub_in    (128'd0),
    .stub_bc0   (1'b0),
    .hit_in     (128'd0),
    .hit_out    (hit_out),
    .pkt_data   (pkt_data),
    .pkt_valid  (pkt_valid),
    .pkt_ready  (pkt_ready),
    .frm_data   (frm_data),
    .frm_valid  (frm_valid),
    .frm_ready  (1'b1)
  );

  // CELL DELAYS
  string sdf_file;
  initial begin
    if (!$value$plusargs("SDF=%s", sdf_file)) begin
      $display("CHECK sdf FAIL no +SDF given");
      $fatal(1, "no SDF");
    end
    $sdf_annotate(sdf_file, dut);
  end

  // CLOCKS
  real lr_offset;
  initial begin
    if (!$value$plusargs("LR_OFFSET=%f", lr_offset)) begin
      lr_offset = 0.0;
    end
  end

  // PHASE LIMITS
  // The design bar and requirement 8's own limit
  real bar_ns;
  real requirement_ns;
  initial begin
    if (!$value$plusargs("BAR_NS=%f", bar_ns) || !$value$plusargs("REQUIREMENT_NS=%f", requirement_ns)) begin
      $display("CHECK limits FAIL no +BAR_NS and +REQUIREMENT_NS given");
      $fatal(1, "no phase limits");
    end
  end

  always #(HR_HALF) clk_hr = ~clk_hr;
  always #(12.475) clk_bx = ~clk_bx;
  initial begin
    #(lr_offset);
    forever #(LR_HALF) clk_lr = ~clk_lr;
  end

  // PROBES
  // The include, written for each netlist, gives the core scan mux output as the
  // first probe, then the pins chosen by the timer, and holds their gates open.
  `include "probes.svh"
  wire core = probe[0];
  wire gate_hr = dut.\u_clk_mux.u_gate_hr.u_cell .GCLK;
  wire gate_lr = dut.\u_clk_mux.u_gate_lr.u_cell .GCLK;

  // PHASE MONITOR
  // Armed at the first core edge after the reset release, when the core clock starts.
  bit  armed = 1'b0;
  real last_edge [PINS];
  real min_high [PINS];
  real min_low [PINS];
  int  under_bar = 0;
  int  under_requirement = 0;
  int  unknown_edges = 0;

  for (genvar p = 0; p < PINS; p++) begin : g_monitor
    always @(probe[p]) begin
      if (armed) begin
        if (probe[p] !== 1'b0 && probe[p] !== 1'b1) begin
          unknown_edges++;
          $display("ERROR %0.4f ns: %s is %b", $realtime, probe_name[p], probe[p]);
        end else if (last_edge[p] >= 0.0) begin
          real phase;
          phase = $realtime - last_edge[p];
          if (probe[p] === 1'b0 && phase < min_high[p]) min_high[p] = phase;
          if (probe[p] === 1'b1 && phase < min_low[p]) min_low[p] = phase;
          if (phase < requirement_ns) under_requirement++;
          if (phase < bar_ns) begin
            under_bar++;
            if (under_bar <= 10) begin
              $display("ERROR %0.4f ns: %s %s phase of %0.4f ns", $realtime, probe_name[p],
                       probe[p] ? "low" : "high", phase);
            end
          end
        end
        last_edge[p] = $realtime;
      end
    end
  end

  initial begin
    for (int p = 0; p < PINS; p++) begin
      last_edge[p] = -1.0;
      min_high[p] = 1.0e9;
      min_low[p] = 1.0e9;
    end
  end

  int core_edges = 0;
  always @(posedge core) core_edges++;

  // PACKETS
  function automatic logic [31:0] control_write(bit rate);
    return {2'b01, 6'd32, 21'd0, rate, 2'd1};
  endfunction

  // Drives one packet and returns the time of the edge that takes it. The
  // inputs change after the clock at the packet port's registers, as the port
  // budgets count from there: timed from the scan mux output instead, a routed
  // tree with a later arrival at the packet register saw a setup miss.
  wire port_clock = dut.\u_pkt_rx.pkt_ready_q$_DFF_PN0_ .CLK;

  task automatic send(input logic [31:0] word, output real taken_at);
    @(posedge port_clock);
    #(DRIVE_DELAY);
    pkt_data = word;
    pkt_valid = 1'b1;
    forever begin
      @(posedge port_clock);
      if (pkt_ready === 1'b1) break;
    end
    taken_at = $realtime;
    #(DRIVE_DELAY);
    pkt_valid = 1'b0;
    pkt_data = '0;
  endtask

  // SWITCHES
  int  passed = 0;
  int  failed = 0;
  real worst_switch = 0.0;

  task automatic switch_rate(bit to_lr, int index);
    real taken_at;
    real gate_edge;
    real new_edge;
    real period;
    real cycles;
    real last_core;
    int  edges_at_write;
    int  old_edges;
    bit  done;

    send(control_write(to_lr), taken_at);
    edges_at_write = core_edges;
    done = 1'b0;
    gate_edge = -1.0;
    fork
      begin
        if (to_lr) @(posedge gate_lr);
        else @(posedge gate_hr);
        gate_edge = $realtime;
        @(posedge core);
        new_edge = $realtime;
        #0.01;
        old_edges = core_edges - edges_at_write - 1;
        done = 1'b1;
      end
      begin
        #(4.0 * MAX_SWITCH_LR_CYCLES * LR_PERIOD);
      end
    join_any
    disable fork;

    if (!done) begin
      failed++;
      $display("CHECK switch %0d to %s FAIL no edge of the new clock within %0.1f ns",
               index, to_lr ? "lr" : "hr", 4.0 * MAX_SWITCH_LR_CYCLES * LR_PERIOD);
      return;
    end

    // The core must then run at the new clock's period.
    repeat (3) @(posedge core);
    last_core = $realtime;
    @(posedge core);
    period = $realtime - last_core;
    cycles = (new_edge - taken_at) / LR_PERIOD;
    if (cycles > worst_switch) worst_switch = cycles;
    if (cycles <= MAX_SWITCH_LR_CYCLES && period > (to_lr ? 14.4 : 7.2) && period < (to_lr ? 14.7 : 7.4)) begin
      passed++;
      $display("CHECK switch %0d to %s PASS taken at %0.3f ns, new clock at %0.3f ns, %0.3f ns (%0.2f clk_lr cycles), %0d old-clock edges, period %0.3f ns",
               index, to_lr ? "lr" : "hr", taken_at, new_edge, new_edge - taken_at, cycles, old_edges, period);
    end else begin
      failed++;
      $display("CHECK switch %0d to %s FAIL taken at %0.3f ns, new clock at %0.3f ns, %0.3f ns (%0.2f clk_lr cycles), %0d old-clock edges, period %0.3f ns",
               index, to_lr ? "lr" : "hr", taken_at, new_edge, new_edge - taken_at, cycles, old_edges, period);
    end
  endtask

  // SEQUENCE
  initial begin
    real shortest;
    real ready_at;
    int  silent;

    // Minimum reset lengths, released off the clock edges
    #(4 * 24.95 + 1.3) rst_bx_n = 1'b1;
    #(10 * LR_PERIOD - 4 * 24.95) rst_core_n = 1'b1;
    @(posedge core);
    armed = 1'b1;

    fork
      begin
        forever begin
          @(posedge core);
          if (pkt_ready === 1'b1) break;
        end
        ready_at = $realtime;
      end
      #(40 * 2 * HR_HALF);
    join_any
    disable fork;
    if (pkt_ready !== 1'b1) begin
      $display("CHECK ready FAIL pkt_ready not up 40 clk_hr cycles after the reset release");
      failed++;
    end else begin
      // Idle gaps of odd and even clk_hr counts put the write on either half of clk_lr.
      for (int s = 0; s < SWITCHES; s++) begin
        repeat (7 + s) @(posedge core);
        switch_rate(1'b1, 2 * s);
        repeat (20 + s) @(posedge core);
        switch_rate(1'b0, 2 * s + 1);
      end
      repeat (20) @(posedge core);
    end

    // PHASES
    // A probe that never saw both phases fails the check, as a short phase does.
    shortest = 1.0e9;
    silent = 0;
    for (int p = 0; p < PINS; p++) begin
      $display("PHASES %s: shortest high %0.4f ns, shortest low %0.4f ns", probe_name[p], min_high[p], min_low[p]);
      if (min_high[p] >= 1.0e9 || min_low[p] >= 1.0e9) begin
        silent++;
        $display("ERROR %s has no full phase", probe_name[p]);
      end
      if (min_high[p] < shortest) shortest = min_high[p];
      if (min_low[p] < shortest) shortest = min_low[p];
    end
    if (under_bar == 0 && unknown_edges == 0 && silent == 0 && shortest < 1.0e9) begin
      passed++;
      $display("CHECK phases PASS shortest %0.4f ns, none under the bar of %0.3f ns", shortest, bar_ns);
    end else begin
      failed++;
      $display("CHECK phases FAIL shortest %0.4f ns, %0d under the bar of %0.3f ns, %0d under %0.3f ns, %0d unknown levels, %0d probes without phases",
               shortest, under_bar, bar_ns, under_requirement, requirement_ns, unknown_edges, silent);
    end
    $display("SUMMARY offset %0.3f shortest_phase_ns %0.4f switch_lr_cycles %0.3f under_bar %0d under_requirement %0d bar_ns %0.4f requirement_ns %0.4f",
             lr_offset, shortest, worst_switch, under_bar, under_requirement, bar_ns, requirement_ns);
    $display("rate switch at offset %0.3f: %0d passed, %0d failed", lr_offset, passed, failed);
    $finish;
  end

  // TIME-OUT
  initial begin
    #(100000.0);
    $display("CHECK timeout FAIL simulation did not finish");
    $finish;
  end

endmodule
