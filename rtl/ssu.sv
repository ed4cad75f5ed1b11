// Calorimeter-seeded stub selector of the tracker readout chip.
module ssu #(
  parameter int NUM_ENGINES = 4,
`ifdef SSU_MAP_DEPTH
  parameter int MAP_DEPTH = `SSU_MAP_DEPTH
`else
  parameter int MAP_DEPTH = 256
`endif
) (
  input  logic         clk_bx,
  input  logic         clk_hr,
  input  logic         clk_lr,
  input  logic         clk_scan,
  input  logic         rst_bx_n,
  input  logic         rst_core_n,
  input  logic         test_mode,
  // Scan inputs are joined to the flops when the chains are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic [127:0] stub_in,
  input  logic         stub_bc0,
  input  logic [127:0] hit_in,
  output logic [127:0] hit_out,
  input  logic [31:0]  pkt_data,
  input  logic         pkt_valid,
  output logic         pkt_ready,
  output logic [39:0]  frm_data,
  output logic         frm_valid,
  input  logic         frm_ready
);

  logic clk_core_func;
  logic clk_core;
  logic clk_bx_int;
  logic rst_bx_sync_n;
  // The banks clear their read enables synchronously with the core reset,
  // which every other core register takes asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  logic rst_core_sync_n;
  /* verilator lint_on SYNCASYNCNET */

  localparam int ADDRESS_BITS = $clog2(MAP_DEPTH);

  logic                         bank_wr_en;
  logic [ADDRESS_BITS-1:0]      bank_wr_addr;
  logic [255:0]                 bank_wr_data;
  logic [3:0]                   rd_en;
  logic [3:0][ADDRESS_BITS-1:0] rd_addr;
  logic [3:0][63:0]             rd_data;

  logic                    req_valid;
  logic [ADDRESS_BITS-1:0] req_crossing;
  logic [10:0]             req_seed;
  logic [4:0]              req_energy;
  logic                    req_orbit_last;
  logic [1:0]              k_minus1;
  logic                    cone_write;
  logic [4:0]              cone_index;
  logic [23:0]             cone_data;
  logic [23:0]             cone_entry;
  logic                    rate_lr;
  logic                    hold;

  logic [2:0]              queue_count;
  logic                    queue_pop;
  logic [3:0][2:0]         bank_busy;
  logic [3:0][3:0]         slot_first;
  logic [3:0][3:0]         slot_second;
  logic [2:0]              dispatch_engine;
  logic [ADDRESS_BITS-1:0] address_first;
  logic [ADDRESS_BITS-1:0] address_second;
  logic                    result_space;
  logic                    dispatch_valid;
  logic [10:0]             context_low;
  logic [7:0]              context_half_width;
  logic [3:0]              context_pred_bend;
  logic [2:0]              context_bend_width;
  logic [1:0]              context_k_minus1;
  logic [7:0]              context_tag;

  logic [3:0]        read_valid;
  logic [3:0][2:0]   read_engine;
  logic [3:0]        read_crossing;

  logic [NUM_ENGINES-1:0]       engine_start;
  logic [NUM_ENGINES-1:0]       engine_next;
  logic [NUM_ENGINES-1:0]       engine_active;
  logic [NUM_ENGINES-1:0]       engine_clk;
  logic [NUM_ENGINES-1:0]       word_valid;
  logic [NUM_ENGINES-1:0][63:0] word_data;
  logic [NUM_ENGINES-1:0]       word_crossing;
  logic [NUM_ENGINES-1:0][1:0]  word_bank;
  logic [NUM_ENGINES-1:0]       result_valid;
  logic [NUM_ENGINES-1:0][63:0] result_stubs;
  logic [NUM_ENGINES-1:0][1:0]  result_k_minus1;
  logic [NUM_ENGINES-1:0][7:0]  result_tag;

  // SCAN
  // Outputs stay low until the chains are stitched after placement.
  assign scan_out = 8'h00;

  // CLOCKS AND RESETS
  ssu_clk_mux u_clk_mux (
    .clk_hr     (clk_hr),
    .clk_lr     (clk_lr),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .sel_lr     (rate_lr),
    .clk_out    (clk_core_func)
  );

  ssu_clk_scan_mux u_scan_mux_core (
    .clk_func  (clk_core_func),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (clk_core)
  );

  ssu_clk_scan_mux u_scan_mux_bx (
    .clk_func  (clk_bx),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (clk_bx_int)
  );

  ssu_reset_sync u_reset_sync_bx (
    .clk        (clk_bx_int),
    .rst_n      (rst_bx_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_bx_sync_n)
  );

  ssu_reset_sync u_reset_sync_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_sync_n)
  );

  // HIT BUS
  ssu_hit_pipe u_hit_pipe (
    .clk_bx  (clk_bx_int),
    .hit_in  (hit_in),
    .hit_out (hit_out)
  );

  // INTAKE AND MAP
  ssu_intake #(
    .MAP_DEPTH (MAP_DEPTH)
  ) u_intake (
    .clk_bx        (clk_bx_int),
    .rst_bx_sync_n (rst_bx_sync_n),
    .stub_in       (stub_in),
    .stub_bc0      (stub_bc0),
    .wr_en         (bank_wr_en),
    .wr_addr       (bank_wr_addr),
    .wr_data       (bank_wr_data)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    ssu_bank #(
      .MAP_DEPTH (MAP_DEPTH)
    ) u_bank (
      .clk_bx          (clk_bx_int),
      .clk_core        (clk_core),
      .test_mode       (test_mode),
      .rst_core_sync_n (rst_core_sync_n),
      .wr_en           (bank_wr_en),
      .wr_addr         (bank_wr_addr),
      .wr_data         (bank_wr_data[64*b +: 64]),
      .rd_en           (rd_en[b]),
      .rd_addr         (rd_addr[b]),
      .rd_data         (rd_data[b])
    );
  end

  // PACKETS AND CONE TABLE
  ssu_pkt_rx #(
    .MAP_DEPTH (MAP_DEPTH)
  ) u_pkt_rx (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .pkt_data       (pkt_data),
    .pkt_valid      (pkt_valid),
    .pkt_ready      (pkt_ready),
    .queue_count    (queue_count),
    .queue_pop      (queue_pop),
    .req_valid      (req_valid),
    .req_crossing   (req_crossing),
    .req_seed       (req_seed),
    .req_energy     (req_energy),
    .req_orbit_last (req_orbit_last),
    .k_minus1       (k_minus1),
    .cone_write     (cone_write),
    .cone_index     (cone_index),
    .cone_data      (cone_data),
    .rate_lr        (rate_lr),
    .hold           (hold)
  );

  ssu_cone_table u_cone_table (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .test_mode    (test_mode),
    .write_enable (cone_write),
    .write_index  (cone_index),
    .write_data   (cone_data),
    .read_index   (req_energy),
    .read_data    (cone_entry)
  );

  // DISPATCH AND SCHEDULE
  ssu_dispatch #(
    .NUM_ENGINES (NUM_ENGINES),
    .MAP_DEPTH   (MAP_DEPTH)
  ) u_dispatch (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .test_mode          (test_mode),
    .req_valid          (req_valid),
    .req_crossing       (req_crossing),
    .req_seed           (req_seed),
    .req_orbit_last     (req_orbit_last),
    .req_k_minus1       (k_minus1),
    .cone_entry         (cone_entry),
    .queue_count        (queue_count),
    .queue_pop          (queue_pop),
    .bank_busy          (bank_busy),
    .slot_first         (slot_first),
    .slot_second        (slot_second),
    .dispatch_engine    (dispatch_engine),
    .address_first      (address_first),
    .address_second     (address_second),
    .result_space       (result_space),
    .dispatch_valid     (dispatch_valid),
    .engine_start       (engine_start),
    .engine_next        (engine_next),
    .context_low        (context_low),
    .context_half_width (context_half_width),
    .context_pred_bend  (context_pred_bend),
    .context_bend_width (context_bend_width),
    .context_k_minus1   (context_k_minus1),
    .context_tag        (context_tag)
  );

  ssu_sched #(
    .MAP_DEPTH (MAP_DEPTH)
  ) u_sched (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .slot_first      (slot_first),
    .slot_second     (slot_second),
    .dispatch_engine (dispatch_engine),
    .address_first   (address_first),
    .address_second  (address_second),
    .bank_busy       (bank_busy),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .read_valid      (read_valid),
    .read_engine     (read_engine),
    .read_crossing   (read_crossing)
  );

  ssu_xbar #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_xbar (
    .bank_data     (rd_data),
    .read_valid    (read_valid),
    .read_engine   (read_engine),
    .read_crossing (read_crossing),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_crossing (word_crossing),
    .word_bank     (word_bank)
  );

  // ENGINES
  // Each gate opens in the cycle before a possible dispatch to its engine
  // and closes after the engine's last merge.
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    ssu_clk_gate u_clk_gate (
      .clk         (clk_core),
      .enable      (engine_next[e] | engine_active[e]),
      .test_enable (test_mode),
      .clk_gated   (engine_clk[e])
    );

    ssu_engine u_engine (
      .clk              (engine_clk[e]),
      .rst_n            (rst_core_sync_n),
      .start            (engine_start[e]),
      .start_low        (context_low),
      .start_half_width (context_half_width),
      .start_pred_bend  (context_pred_bend),
      .start_bend_width (context_bend_width),
      .start_k_minus1   (context_k_minus1),
      .start_tag        (context_tag),
      .word_valid       (word_valid[e]),
      .word_data        (word_data[e]),
      .word_crossing    (word_crossing[e]),
      .word_bank        (word_bank[e]),
      .active           (engine_active[e]),
      .result_valid     (result_valid[e]),
      .result_stubs     (result_stubs[e]),
      .result_k_minus1  (result_k_minus1[e]),
      .result_tag       (result_tag[e])
    );
  end

  // OUTPUT
  ssu_packer #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_packer (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .test_mode       (test_mode),
    .reserve         (dispatch_valid),
    .result_space    (result_space),
    .result_valid    (result_valid),
    .result_stubs    (result_stubs),
    .result_k_minus1 (result_k_minus1),
    .result_tag      (result_tag),
    .hold            (hold),
    .frm_ready       (frm_ready),
    .frm_data        (frm_data),
    .frm_valid       (frm_valid)
  );

endmodule
