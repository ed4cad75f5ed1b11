`timescale 1ns/1ps
module ssu_tb;
  import ssu_model_pkg::*;

  // PINS
  logic         clk_bx = 1'b0;
  logic         clk_hr = 1'b0;
  logic         clk_lr = 1'b0;
  logic         clk_scan = 1'b0;
  logic         rst_bx_n = 1'b1;
  logic         rst_core_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  wire  [7:0]   scan_out;
  logic [127:0] stub_in = '0;
  logic         stub_bc0 = 1'b0;
  logic [127:0] hit_in = '0;
  wire  [127:0] hit_out;
  logic [31:0]  pkt_data = '0;
  logic         pkt_valid = 1'b0;
  wire          pkt_ready;
  wire  [39:0]  frm_data;
  wire          frm_valid;
  logic         frm_ready = 1'b0;

  ssu dut (
    .clk_bx     (clk_bx),
    .clk_hr     (clk_hr),
    .clk_lr     (clk_lr),
    .clk_scan   (clk_scan),
    .rst_bx_n   (rst_bx_n),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .stub_in    (stub_in),
    .stub_bc0   (stub_bc0),
    .hit_in     (hit_in),
    .hit_out    (hit_out),
    .pkt_data   (pkt_data),
    .pkt_valid  (pkt_valid),
    .pkt_ready  (pkt_ready),
    .frm_data   (frm_data),
    .frm_valid  (frm_valid),
    .frm_ready  (frm_ready)
  );

  // RULES OF THE INTERFACE
  // A longer map moves the oldest age by the rows it adds, and the wait
  // allowed inside the block stays the same.
  localparam int AGE_MIN = 64;
  localparam int AGE_MAX = 180 + ROWS - 256;
  localparam int READ_AGE_MAX = 233 + ROWS - 256;
  localparam int PICK_AGE_MAX = AGE_MAX - 40;  // room for a wait at pkt_ready
  localparam int HOLD_EDGES = 16;
  localparam int HOLD_OLD_EDGES_MAX = 4;
  localparam int FRAMER_LOW_MAX = 16;
  localparam int RELEASE_READY_EDGES = 12;
  localparam int ORBIT = 3564;
  localparam int LAP_END = ORBIT % ROWS - 1;    // last row of an orbit
  localparam int LATENCY_LIMIT = 16;

  // BENCH TIMING
  localparam longint SAMPLE_MARGIN_PS = 200;
  localparam longint CORE_DRIVE_PS = 500;
  localparam longint BX_DRIVE_PS = 1000;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  string  test_name = "directed";
  int     seed = 1;
  real    period_ns = 7.272;
  longint period_hr_ps = 7272;
  longint period_lr_ps = 14545;
  longint period_bx_ps = 24950;
  longint first_hr_ps = 0;
  longint first_lr_ps = 0;
  longint first_bx_ps = 0;
  longint hr_edges = 0;
  longint lr_edges = 0;
  longint bx_edges = 0;
  bit     setup_done = 1'b0;
  event   hr_sample;
  event   lr_sample;
  event   bx_sample;

  function automatic realtime ps(longint value);
    return real'(value) / 1000.0;
  endfunction

  // $realtime comes back in whole nanoseconds in some simulators, so the time
  // is read from a module whose unit is the picosecond.
  ssu_tb_timer timer ();

  function automatic longint now_ps();
    return timer.now_ps();
  endfunction

  function automatic longint edges_at(longint time_ps, longint first_ps, longint period_ps);
    if (time_ps < first_ps) return 0;
    return (time_ps - first_ps) / period_ps + 1;
  endfunction

  function automatic longint bx_count_at(longint time_ps);
    return edges_at(time_ps, first_bx_ps, period_bx_ps);
  endfunction

  function automatic longint bx_edge_ps(longint edge_number);
    return first_bx_ps + (edge_number - 1) * period_bx_ps;
  endfunction

  function automatic longint core_edge_ps(bit on_lr, longint edge_number);
    return on_lr ? first_lr_ps + (edge_number - 1) * period_lr_ps
                 : first_hr_ps + (edge_number - 1) * period_hr_ps;
  endfunction

  function automatic longint core_edges_at(bit on_lr, longint time_ps);
    return on_lr ? edges_at(time_ps, first_lr_ps, period_lr_ps)
                 : edges_at(time_ps, first_hr_ps, period_hr_ps);
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that every simulator replays the same stimulus.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // FAILURES
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) $display("BENCH FAIL t=%0.3f ns %s", $realtime, message);
  endfunction

  // CLOCKS
  // The schedule runs on while functional_clocks is low, so that edge numbers
  // stay a function of time, and only the pins are held low.
  bit     functional_clocks = 1'b1;
  bit     bench_paused = 1'b0;       // core and crossing processes stand still
  bit     crossing_hits_only = 1'b0; // crossing side checks hit_out only

  initial begin : hr_clock
    wait (setup_done);
    #(ps(first_hr_ps - SAMPLE_MARGIN_PS));
    forever begin
      -> hr_sample;
      #(ps(SAMPLE_MARGIN_PS));
      clk_hr = functional_clocks;
      hr_edges++;
      #(ps(period_hr_ps / 2));
      clk_hr = 1'b0;
      #(ps(period_hr_ps - period_hr_ps / 2 - SAMPLE_MARGIN_PS));
    end
  end

  initial begin : lr_clock
    wait (setup_done);
    #(ps(first_lr_ps - SAMPLE_MARGIN_PS));
    forever begin
      -> lr_sample;
      #(ps(SAMPLE_MARGIN_PS));
      clk_lr = functional_clocks;
      lr_edges++;
      #(ps(period_lr_ps / 2));
      clk_lr = 1'b0;
      #(ps(period_lr_ps - period_lr_ps / 2 - SAMPLE_MARGIN_PS));
    end
  end

  initial begin : bx_clock
    wait (setup_done);
    #(ps(first_bx_ps - SAMPLE_MARGIN_PS));
    forever begin
      -> bx_sample;
      #(ps(SAMPLE_MARGIN_PS));
      clk_bx = functional_clocks;
      bx_edges++;
      #(ps(period_bx_ps / 2));
      clk_bx = 1'b0;
      #(ps(period_bx_ps - period_bx_ps / 2 - SAMPLE_MARGIN_PS));
    end
  end

  // REFERENCE MODEL
  ssu_model model = new();

  // CROSSING PLAN
  // The whole clk_bx stimulus schedule is fixed before time 0, so that a
  // request can be checked against the next write of its rows.
  typedef struct {
    longint after_edge;     // asserted between this edge and the next
    longint delay_ps;       // from that edge
    longint length_ps;
  } bx_reset_t;

  int        plan_length = 3000;
  bit        plan_bc0 [];
  int        plan_row [];
  bit        plan_maybe [];
  longint    plan_next_write [];
  bx_reset_t bx_resets [$];
  bit [127:0] planted [longint];
  longint    first_bc0 = 0;
  longint    first_bx_release_ps = 0;
  int        stub_valid_percent = 50;
  int        cluster_percent = 20;

  function automatic void plan_bx_reset(longint after_edge, longint delay_ps, longint length_ps);
    bx_reset_t entry;
    entry.after_edge = after_edge;
    entry.delay_ps = delay_ps;
    entry.length_ps = length_ps;
    bx_resets.push_back(entry);
  endfunction

  // the first stub_bc0 comes at least five edges after release, past the synchronizer
  function automatic void plan_reset_with_bc0(longint after_edge, longint length_ps);
    longint delay;
    delay = random_range(1500, int'(period_bx_ps) - 1000);
    plan_bx_reset(after_edge, delay, length_ps);
    plan_bc0[release_edge(after_edge, delay, length_ps) + 5 + random_range(0, 20)] = 1'b1;
  endfunction

  function automatic longint release_edge(longint after_edge, longint delay_ps, longint length_ps);
    return bx_count_at(bx_edge_ps(after_edge) + delay_ps + length_ps);
  endfunction

  function automatic void build_plan();
    ssu_model planner;
    int       last_seen [ROWS];
    int       index;
    planner = new();
    plan_row = new[plan_length + 2];
    plan_maybe = new[plan_length + 2];
    plan_next_write = new[plan_length + 2];
    foreach (plan_row[s]) begin
      plan_row[s] = -1;
      plan_maybe[s] = 1'b0;
      plan_next_write[s] = NEVER;
    end
    index = 0;
    for (longint s = 1; s <= plan_length; s++) begin
      while (index < bx_resets.size() && bx_resets[index].after_edge == s - 1) begin
        for (longint back = s - 4; back <= s - 1; back++)
          if (back >= 1 && plan_row[back] >= 0) plan_maybe[back] = 1'b1;
        planner.crossing_reset();
        index++;
      end
      plan_row[s] = planner.sample_crossing(plan_bc0[s], '0, s, 1'b0);
    end
    foreach (last_seen[row]) last_seen[row] = -1;
    for (longint s = plan_length; s >= 1; s--) begin
      if (plan_row[s] >= 0) begin
        plan_next_write[s] = (last_seen[plan_row[s]] < 0) ? NEVER : longint'(last_seen[plan_row[s]]);
        last_seen[plan_row[s]] = int'(s);
      end
    end
  endfunction

  // STUB STIMULUS
  function automatic bit [127:0] random_lanes();
    bit [127:0] lanes;
    int         density;
    int         bank;
    bit         cluster;
    lanes = '0;
    density = stub_valid_percent;
    if (chance(10)) density = 100;
    if (chance(10)) density = 0;
    cluster = chance(cluster_percent);
    bank = random_range(0, 3);
    for (int lane = 0; lane < LANES; lane++) begin
      if (chance(density)) begin
        int position;
        position = cluster ? 512 * bank + random_range(0, 511) : random_range(0, 2047);
        lanes[16*lane +: 16] = make_stub(position, random_range(-8, 7));
      end else if (chance(30)) begin
        lanes[16*lane +: 16] = {1'b0, 15'(random32())};
      end
    end
    return lanes;
  endfunction

  function automatic bit [127:0] lanes_for(longint serial);
    if (planted.exists(serial)) return planted[serial];
    return random_lanes();
  endfunction

  // CROSSING SIDE
  bit [127:0] hit_log [longint];
  bit [127:0] stub_drive = '0;
  bit         bc0_drive = 1'b0;
  int         bx_reset_next = 0;
  int         bx_resets_done = 0;
  longint     last_bx_reset_edge = -1;
  longint     bx_assert_delay_ps = 0;
  longint     bx_length_ps = 0;
  longint     bx_release_ps = 0;
  int         hit_checks = 0;

  initial begin : crossing_side
    wait (setup_done);
    forever begin
      longint s;
      int     row;
      @(bx_sample);
      s = bx_edges + 1;
      if (bench_paused) continue;

      if (s >= 3 && hit_log.exists(s - 2)) begin
        if (hit_out !== hit_log[s - 2]) fail($sformatf("hit_out %h, expected hit_in of two cycles before %h", hit_out, hit_log[s - 2]));
        hit_checks++;
        hit_log.delete(s - 3);
      end

      if (crossing_hits_only) begin
        #(ps(SAMPLE_MARGIN_PS + BX_DRIVE_PS));
        stub_in = '0;
        stub_bc0 = 1'b0;
        hit_log[s + 1] = {random32(), random32(), random32(), random32()};
        hit_in = hit_log[s + 1];
        continue;
      end

      if (s > plan_length) begin
        fail("crossing plan too short for the run");
        $display("BENCH FAIL plan");
        $finish;
      end
      row = model.sample_crossing(bc0_drive, stub_drive, s);
      if (row != plan_row[s]) fail($sformatf("bench: crossing %0d row %0d against plan %0d", s, row, plan_row[s]));

      #(ps(SAMPLE_MARGIN_PS + BX_DRIVE_PS));
      stub_drive = lanes_for(s + 1);
      bc0_drive = plan_bc0[s + 1];
      stub_in = stub_drive;
      stub_bc0 = bc0_drive;
      hit_log[s + 1] = {random32(), random32(), random32(), random32()};
      hit_in = hit_log[s + 1];
      planted.delete(s + 1);

      if (bx_reset_next < bx_resets.size() && bx_resets[bx_reset_next].after_edge == s) begin
        bx_assert_delay_ps = bx_resets[bx_reset_next].delay_ps - BX_DRIVE_PS;
        bx_length_ps = bx_resets[bx_reset_next].length_ps;
        bx_reset_next++;
        fork
          begin
            #(ps(bx_assert_delay_ps));
            rst_bx_n = 1'b0;
            if (lock_at_bx_reset) crossing_reset_locked();
            model.crossing_reset();
            last_bx_reset_edge = bx_edges;
            bx_resets_done++;
            #(ps(bx_length_ps));
            rst_bx_n = 1'b1;
            bx_release_ps = now_ps();
          end
        join_none
      end
    end
  end

  // CORE SIDE STATE
  typedef struct {
    bit [31:0] packet;
    bit        pick;          // crossing chosen at offer time by age
    longint    serial;        // fixed crossing, or -1
    int        age_low;
    int        age_high;
    int        gap;
    int        stream;
    bit        probe;         // age probe, offered only into a free place
    int        probe_age;
    bit        keep_rate;     // control write that takes the rate in force at its offer
    bit        keep_lock;     // control write that takes the lock in force at its offer
    int        mark;          // acceptance edge kept under this number, or 0
    bit        after_bx_release; // offered once rst_bx_n is high
  } item_t;

  typedef struct {
    bit [31:0] request;
    region_t   result;
    int        words_taken;
    bit        checked;
    longint    serial;
    int        row_this;
    int        row_next;
    int        low_cycles;
    int        switches;
    int        stream;
    longint    accept_edge;
    int        age;
  } region_entry_t;

  item_t         send_queue [$];
  item_t         current_item;
  bit            pkt_pending = 1'b0;
  int            send_gap = 0;
  region_entry_t expected [$];

  bit     on_lr = 1'b0;              // clock that the bench drives the core ports on
  bit     checks_on = 1'b0;
  longint samples = 0;
  longint cycle_edge = 0;            // number of the edge just sampled, on its own clock
  longint cycle_edge_ps = 0;

  // rate switch hold
  bit     hold_active = 1'b0;
  bit     hold_fresh = 1'b0;
  int     hold_old_left = 0;
  bit     hold_new_lr = 1'b0;
  longint hold_end_ps = 0;          // earliest time the window can end
  longint hold_deadline_ps = 0;
  int     hold_old_edges = 3;        // old-clock edges the bench waits before it moves
  bit     hold_random_old = 1'b0;
  int     rate_switches = 0;
  longint last_rate_write_sample = -1;

  // core reset
  bit     core_reset_flag = 1'b0;
  bit     release_watch = 1'b0;
  bit     release_ready_seen = 1'b0;
  bit     release_in_hold = 1'b0;
  int     resets_in_hold = 0;
  longint release_ps = 0;
  int     release_edges = 0;
  int     core_resets = 0;
  longint core_reset_delay_ps = 0;
  longint core_reset_length_ps = 0;

  // framer
  typedef enum int {FRAMER_HIGH, FRAMER_RANDOM, FRAMER_LOW} framer_mode_t;
  framer_mode_t framer_mode = FRAMER_HIGH;
  int     framer_low_percent = 10;
  int     framer_burst_max = 6;
  int     framer_low_left = 0;
  int     framer_forced_low = 0;

  // held word
  bit     word_waiting = 1'b0;
  logic [39:0] word_waiting_data = '0;

  // liveness
  int     word_idle_cycles = 0;
  int     offer_idle_cycles = 0;

  // statistics
  int     regions_checked = 0;
  int     regions_unchecked = 0;
  int     words_checked = 0;
  int     packets_taken = 0;
  int     requests_taken = 0;
  int     probes_exact = 0;
  int     probes_missed = 0;
  int     requests_over_bx_reset = 0;
  int     requests_lower_rows = 0;
  longint watched_serial = -1;       // age at acceptance kept for this crossing
  int     watched_age = -1;
  int     requests_upper_rows = 0;   // rows 256 and up, bit 25 set
  int     last_ready_sample_idle = 0;
  int     free_streak = 0;
  longint probe_offer_sample = 0;

  // lock
  int     lock_percent = 0;          // random control writes that set or clear the lock
  int     lock_percent_run = 0;
  bit     lock_run = 1'b0;
  int     lock_writes = 0;
  int     cone_writes_taken = 0;
  int     cone_writes_dropped = 0;
  int     lock_visible = 0;          // regions that an unlocked table would change
  bit     lock_at_core_reset = 1'b0; // the next core reset must find the lock set
  bit     lock_at_bx_reset = 1'b0;
  int     locked_core_resets = 0;
  int     locked_bx_resets = 0;
  bit [23:0] unlocked_cone [CONE_ENTRIES];
  bit [23:0] other_cone [CONE_ENTRIES];
  bit     other_locked = 1'b0;
  string  other_case = "";
  int     other_visible = 0;         // regions that the other table would change
  longint marked_edges [int];
  int     marked_in_flight [int];    // regions outstanding when the marked packet was taken
  localparam int MARK_CORE_RELEASE = 100;

  // measurements
  int     stream_active = 0;
  int     stream_offer_gaps = 0;
  longint stream_first_accept = -1;
  longint stream_edges [$];
  bit     latency_armed = 1'b0;
  longint latency_accept_edge = 0;
  int     latency_last = -1;

  // ITEM RESOLUTION
  function automatic longint next_edge_ps();
    return core_edge_ps(on_lr, core_edges_at(on_lr, now_ps()) + 1);
  endfunction

  localparam int ROW_SAFETY = READ_AGE_MAX - AGE_MAX + 1;

  function automatic bit crossing_legal(longint serial, longint count, output bit orbit_last);
    int row;
    int row_next;
    orbit_last = 1'b0;
    if (serial < 1 || serial + 1 > plan_length) return 0;
    row = plan_row[serial];
    row_next = plan_row[serial + 1];
    if (row < 0 || row_next < 0 || plan_maybe[serial] || plan_maybe[serial + 1]) return 0;
    if (model.map_crossing[row] != serial || model.map_crossing[row_next] != serial + 1) return 0;
    if (row_next == (row + 1) % ROWS) orbit_last = 1'b0;
    else if (row_next == 0) orbit_last = 1'b1;
    else return 0;
    if (plan_next_write[serial] - count < ROW_SAFETY) return 0;
    if (plan_next_write[serial + 1] - count < ROW_SAFETY) return 0;
    return 1;
  endfunction

  function automatic bit resolve_item(ref item_t item);
    longint edge_ps;
    longint count;
    longint serial;
    bit     orbit_last;
    if (item.after_bx_release && rst_bx_n !== 1'b1) return 0;
    if (item.keep_rate) item.packet[2] = model.rate_lr;
    if (item.keep_lock) item.packet[3] = model.locked;
    if (!item.pick && !item.probe && item.serial < 0) return 1;
    edge_ps = next_edge_ps();
    count = bx_count_at(edge_ps);

    if (item.probe) begin
      // keep clear of a clk_bx edge so that the age at acceptance is exact
      // pkt_ready may still fall as earlier packets settle, so wait for three free cycles
      if (free_streak < 3) return 0;
      if (bx_edge_ps(count + 1) - edge_ps < 1000 || edge_ps - bx_edge_ps(count) < 1000) return 0;
      serial = count - item.probe_age;
      if (!crossing_legal(serial, count, orbit_last)) return 0;
      item.serial = serial;
      item.packet = with_crossing(item.packet, plan_row[serial]);
      item.packet[24] = orbit_last;
      probe_offer_sample = samples;
      return 1;
    end

    if (item.serial >= 0) begin
      if (count - item.serial < item.age_low) return 0;
      if (count - item.serial > AGE_MAX) begin
        fail($sformatf("bench: planned request for crossing %0d came too late", item.serial));
        item.serial = -1;
        item.pick = 1'b1;
        return 0;
      end
      if (!crossing_legal(item.serial, count, orbit_last)) begin
        fail($sformatf("bench: planned request for crossing %0d is not legal", item.serial));
        item.serial = -1;
        item.pick = 1'b1;
        return 0;
      end
      item.packet = with_crossing(item.packet, plan_row[item.serial]);
      item.packet[24] = orbit_last;
      return 1;
    end

    for (int attempt = 0; attempt < 40 + item.age_high - item.age_low; attempt++) begin
      if (attempt < 40) serial = count - random_range(item.age_low, item.age_high);
      else serial = count - (item.age_low + attempt - 40);
      if (crossing_legal(serial, count, orbit_last)) begin
        item.serial = serial;
        item.packet = with_crossing(item.packet, plan_row[serial]);
        item.packet[24] = orbit_last;
        return 1;
      end
    end
    return 0;
  endfunction

  // LOCK ACCOUNTING
  // Two more tables take the cone writes. One takes them all, as a block
  // without the lock would. The other starts at a reset with the lock set, as
  // the table of a block whose reset did the wrong thing to the lock, and a
  // run fails when no request after that reset could tell the two apart.
  function automatic void count_write(bit [31:0] packet);
    int address;
    address = int'(packet[29:24]);
    if (address < CONE_ENTRIES) begin
      unlocked_cone[address] = packet[23:0];
      if (!other_locked) other_cone[address] = packet[23:0];
      if (model.locked) cone_writes_dropped++;
      else cone_writes_taken++;
    end else if (address == CONTROL_ADDRESS) begin
      other_locked = packet[3];
      if (packet[3]) lock_writes++;
    end
  endfunction

  function automatic bit changes_result(region_entry_t entry, bit [23:0] cone);
    region_t result;
    if (cone == model.cone[entry.request[23:19]]) return 0;
    result = region_result(entry.request, cone, entry.result.k,
                           model.map_rows[entry.row_this], model.map_rows[entry.row_next]);
    return result.words != entry.result.words;
  endfunction

  function automatic void lock_effect(region_entry_t entry);
    if (changes_result(entry, unlocked_cone[entry.request[23:19]])) lock_visible++;
    if (other_case != "" && changes_result(entry, other_cone[entry.request[23:19]])) other_visible++;
  endfunction

  function automatic void judge_other();
    if (other_case == "") return;
    $display("INFO %0d regions after the %s would show a wrong lock", other_visible, other_case);
    if (other_visible == 0) fail($sformatf("bench: no region after the %s would show a wrong lock", other_case));
    other_case = "";
  endfunction

  function automatic void start_other(string what, bit locked);
    judge_other();
    other_cone = model.cone;
    other_locked = locked;
    other_visible = 0;
    other_case = what;
  endfunction

  // A crossing reset must leave the lock set, so the other table clears it.
  function automatic void crossing_reset_locked();
    lock_at_bx_reset = 1'b0;
    if (!model.locked) fail("bench: the lock was not set at the crossing reset");
    locked_bx_resets++;
    start_other("crossing reset", 1'b0);
  endfunction

  // ACCEPTANCE
  function automatic void accept_packet(longint edge_ps, longint edge_number);
    item_t item;
    item = current_item;
    pkt_pending = 1'b0;
    packets_taken++;
    offer_idle_cycles = 0;
    if (item.mark != 0) begin
      marked_edges[item.mark] = edge_number;
      marked_in_flight[item.mark] = expected.size();
    end
    if (item.mark == MARK_CORE_RELEASE)
      $display("INFO cone write behind the core reset taken at clk_hr edge %0d after the release",
               edge_number - core_edges_at(1'b0, release_ps));
    if (item.after_bx_release)
      $display("INFO cone write behind the crossing reset taken at core edge %0d after the release",
               edge_number - core_edges_at(on_lr, bx_release_ps));
    case (packet_kind(item.packet))
      PACKET_REQUEST: begin
        region_entry_t entry;
        longint        age;
        requests_taken++;
        entry.request = item.packet;
        entry.result = model.request_result(item.packet);
        entry.words_taken = 0;
        entry.checked = 1'b1;
        entry.serial = item.serial;
        entry.row_this = request_row(item.packet);
        if (entry.row_this < 256) requests_lower_rows++;
        else requests_upper_rows++;
        entry.row_next = model.next_row(item.packet);
        entry.low_cycles = 0;
        entry.switches = 0;
        entry.stream = item.stream;
        entry.accept_edge = edge_number;
        age = bx_count_at(edge_ps) - item.serial;
        entry.age = int'(age);
        if (item.serial == watched_serial && item.serial >= 0) watched_age = entry.age;
        if (item.serial < 0) begin
          fail("bench: request without a crossing");
          entry.checked = 1'b0;
        end else begin
          if (model.map_crossing[entry.row_this] != item.serial || model.map_crossing[entry.row_next] != item.serial + 1) begin
            fail($sformatf("bench: rows of crossing %0d changed before acceptance", item.serial));
            entry.checked = 1'b0;
          end
          if (age < AGE_MIN || age > AGE_MAX) begin
            if (item.probe) begin
              probes_missed++;
              $display("INFO age probe taken at age %0d, %0d cycles after its offer", age, samples - probe_offer_sample);
            end else begin
              fail($sformatf("request for crossing %0d (row %0d) taken at age %0d, outside %0d to %0d: pkt_ready held it too long",
                             item.serial, entry.row_this, age, AGE_MIN, AGE_MAX));
            end
            entry.checked = 1'b0;
          end else if (item.probe && age == item.probe_age) begin
            probes_exact++;
          end else if (item.probe) begin
            probes_missed++;
            $display("INFO age probe taken at age %0d, %0d cycles after its offer", age, samples - probe_offer_sample);
          end
          if (last_bx_reset_edge >= 0 && item.serial < last_bx_reset_edge && bx_count_at(edge_ps) > last_bx_reset_edge)
            requests_over_bx_reset++;
        end
        if (entry.checked) lock_effect(entry);
        expected.push_back(entry);
        if (latency_armed) latency_accept_edge = edge_number;
        if (item.stream != 0 && item.stream == stream_active && stream_first_accept < 0) stream_first_accept = edge_number;
      end
      PACKET_WRITE: begin
        bit changed;
        count_write(item.packet);
        changed = model.write_register(item.packet);
        last_rate_write_sample = changed ? samples : last_rate_write_sample;
        if (changed) begin
          rate_switches++;
          foreach (expected[index]) expected[index].switches++;
          hold_active = 1'b1;
          hold_fresh = 1'b1;
          hold_old_left = hold_random_old ? random_range(1, HOLD_OLD_EDGES_MAX) : hold_old_edges;
          hold_new_lr = model.rate_lr;
          hold_end_ps = hold_earliest_end(hold_new_lr, edge_ps, edge_number);
          hold_deadline_ps = edge_ps + 13 * period_bx_ps;
        end
      end
      default: ;
    endcase
  endfunction

  // The core edges of the window are up to four old-clock edges after the
  // write and then new-clock edges only, so the window cannot end before the
  // earliest of these cases. The bench cannot see when the core restarts,
  // so a shorter window is caught only where it ends before this time.
  function automatic longint hold_earliest_end(bit new_lr, longint write_ps, longint write_edge);
    longint earliest;
    longint old_ps;
    longint end_ps;
    earliest = core_edge_ps(new_lr, core_edges_at(new_lr, write_ps) + HOLD_EDGES);
    for (int old_edges = 1; old_edges <= HOLD_OLD_EDGES_MAX; old_edges++) begin
      old_ps = core_edge_ps(!new_lr, write_edge + old_edges);
      end_ps = core_edge_ps(new_lr, core_edges_at(new_lr, old_ps) + HOLD_EDGES - old_edges);
      if (end_ps < earliest) earliest = end_ps;
    end
    return earliest;
  endfunction

  function automatic string describe(region_entry_t entry);
    return $sformatf("request %h (crossing %0d row %0d, next row %0d, seed %0d, energy %0d, entry %h, K %0d, age %0d)",
                     entry.request, entry.serial, entry.row_this, entry.row_next, entry.request[18:8],
                     entry.request[23:19], model.cone[entry.request[23:19]], entry.result.k, entry.age);
  endfunction

  function automatic void take_word(logic [39:0] data, longint edge_number);
    region_entry_t entry;
    word_t         wanted;
    if (expected.size() == 0) begin
      fail($sformatf("word %h with no region outstanding", data));
      return;
    end
    entry = expected[0];
    wanted = entry.result.words[entry.words_taken];
    if (entry.checked) begin
      if (data !== wanted)
        fail($sformatf("word %0d of %s: expected %h, seen %h", entry.words_taken, describe(entry), wanted, data));
      else
        words_checked++;
    end else if (data[39:32] !== wanted[39:32]) begin
      fail($sformatf("word %0d of %s: expected tag %h, seen %h", entry.words_taken, describe(entry), wanted[39:32], data));
    end
    expected[0].words_taken++;
    word_idle_cycles = 0;
    if (expected[0].words_taken == entry.result.count) begin
      if (entry.checked) begin
        if (model.map_crossing[entry.row_this] != entry.serial || model.map_crossing[entry.row_next] != entry.serial + 1)
          fail($sformatf("bench: rows of %s rewritten before its last word", describe(entry)));
        regions_checked++;
      end else begin
        regions_unchecked++;
      end
      if (entry.stream != 0 && entry.stream == stream_active) stream_edges.push_back(edge_number);
      void'(expected.pop_front());
    end
  endfunction

  // FRAMER AND SENDER
  function automatic bit framer_budget_left();
    foreach (expected[index])
      if (expected[index].low_cycles >= FRAMER_LOW_MAX) return 0;
    return 1;
  endfunction

  function automatic bit framer_decide();
    bit want;
    want = 1'b1;
    if (framer_forced_low > 0) begin
      framer_forced_low--;
      want = 1'b0;
    end else begin
      case (framer_mode)
        FRAMER_HIGH: want = 1'b1;
        FRAMER_LOW: want = 1'b0;
        FRAMER_RANDOM: begin
          if (framer_low_left > 0) begin
            framer_low_left--;
            want = 1'b0;
          end else if (chance(framer_low_percent)) begin
            framer_low_left = random_range(0, framer_burst_max);
            want = 1'b0;
          end
        end
        default: want = 1'b1;
      endcase
    end
    if (!want && !framer_budget_left()) want = 1'b1;
    return want;
  endfunction

  function automatic bit rate_write(item_t item);
    return packet_kind(item.packet) == PACKET_WRITE && item.packet[29:24] == 6'd32 && item.packet[2] != model.rate_lr;
  endfunction

  function automatic bit rate_write_allowed();
    foreach (expected[index])
      if (expected[index].switches > 0) return 0;
    return !hold_active;
  endfunction

  task automatic drive_inputs();
    frm_ready = framer_decide();
    if (!pkt_pending && send_queue.size() > 0) begin
      if (send_gap < send_queue[0].gap) begin
        send_gap++;
      end else if (!(rate_write(send_queue[0]) && !rate_write_allowed())) begin
        item_t item;
        item = send_queue[0];
        if (resolve_item(item)) begin
          current_item = item;
          void'(send_queue.pop_front());
          pkt_pending = 1'b1;
          send_gap = 0;
        end else begin
          send_queue[0] = item;
          if (stream_active != 0) stream_offer_gaps++;
        end
      end
    end
    pkt_valid = pkt_pending;
    pkt_data = pkt_pending ? current_item.packet : random32();
  endtask

  // CORE RESET
  task automatic pulse_core_reset(longint length_ps, longint delay_ps);
    core_reset_delay_ps = delay_ps;
    core_reset_length_ps = length_ps;
    fork
      begin
        #(ps(core_reset_delay_ps));
        rst_core_n = 1'b0;
        core_reset_flag = 1'b1;
        core_resets++;
        release_in_hold = hold_active;
        if (hold_active) resets_in_hold++;
        #(ps(core_reset_length_ps));
        rst_core_n = 1'b1;
        release_ps = now_ps();
        release_watch = 1'b1;
        release_ready_seen = 1'b0;
        release_edges = 0;
      end
    join_none
  endtask

  // A core reset must clear the lock, so the other table keeps it.
  function automatic void core_reset_seen();
    core_reset_flag = 1'b0;
    judge_other();
    if (lock_at_core_reset) begin
      if (!model.locked) fail("bench: the lock was not set at the core reset");
      locked_core_resets++;
    end
    model.core_reset();
    foreach (unlocked_cone[entry]) unlocked_cone[entry] = '0;
    if (lock_at_core_reset) start_other("core reset", 1'b1);
    lock_at_core_reset = 1'b0;
    expected.delete();
    hold_active = 1'b0;
    hold_fresh = 1'b0;
    hold_old_left = 0;
    on_lr = 1'b0;
    word_waiting = 1'b0;
    framer_low_left = 0;
    framer_forced_low = 0;
    latency_armed = 1'b0;
  endfunction

  // ONE CORE CYCLE
  task automatic core_cycle();
    logic        ready;
    logic        valid;
    logic [39:0] data;
    bit          took_packet;
    bit          took_word;
    bit          free;

    if (on_lr) @(lr_sample);
    else @(hr_sample);
    if (bench_paused) return;
    cycle_edge = core_edges_at(on_lr, now_ps()) + 1;
    cycle_edge_ps = core_edge_ps(on_lr, cycle_edge);
    samples++;
    if (samples == 3) checks_on = 1'b1;
    ready = pkt_ready;
    valid = frm_valid;
    data = frm_data;
    took_packet = 1'b0;
    took_word = 1'b0;
    free = 1'b0;

    if (core_reset_flag) core_reset_seen();

    if (rst_core_n !== 1'b1) begin
      if (checks_on && (ready !== 1'b0 || valid !== 1'b0))
        fail($sformatf("pkt_ready %b frm_valid %b while rst_core_n is low", ready, valid));
      word_waiting = 1'b0;
    end else begin
      // release of a core reset
      if (release_watch && cycle_edge_ps > release_ps && !on_lr) begin
        release_edges++;
        if (ready === 1'b1) release_ready_seen = 1'b1;
        if (release_ready_seen) begin
          release_watch = 1'b0;
        end else if (release_edges > RELEASE_READY_EDGES) begin
          fail($sformatf("pkt_ready still low %0d clk_hr edges after rst_core_n release%s", release_edges,
                         release_in_hold ? ", reset inside a rate switch hold" : ""));
          release_watch = 1'b0;
        end
      end

      // rate switch hold
      if (hold_active && !hold_fresh) begin
        bit in_window;
        if (hold_old_left > 0) in_window = 1'b1;
        else in_window = cycle_edge_ps <= hold_end_ps;
        if (in_window) begin
          if (ready !== 1'b0 || valid !== 1'b0)
            fail($sformatf("pkt_ready %b frm_valid %b inside the rate switch hold (%s edge %0d)", ready, valid,
                           on_lr ? "clk_lr" : "clk_hr", cycle_edge));
        end else if (ready === 1'b1 || valid === 1'b1) begin
          hold_active = 1'b0;
        end else if (cycle_edge_ps > hold_deadline_ps) begin
          if (pkt_valid === 1'b1 || expected.size() > 0)
            fail("rate switch hold lasts beyond 13 crossings");
          hold_active = 1'b0;
        end
      end

      // four-state outputs
      if (checks_on && (ready !== 1'b0 && ready !== 1'b1)) fail($sformatf("pkt_ready is %b", ready));
      if (checks_on && (valid !== 1'b0 && valid !== 1'b1)) fail($sformatf("frm_valid is %b", valid));

      // held word
      if (word_waiting && !hold_active) begin
        if (valid !== 1'b1 || data !== word_waiting_data)
          fail($sformatf("frm_data %h frm_valid %b changed while waiting for frm_ready (was %h)", data, valid, word_waiting_data));
      end

      took_packet = pkt_valid === 1'b1 && ready === 1'b1;
      took_word = valid === 1'b1 && frm_ready === 1'b1;
      free = ready === 1'b1 && !took_packet;

      if (frm_ready !== 1'b1)
        foreach (expected[index]) expected[index].low_cycles++;
      if (latency_armed && valid === 1'b1 && expected.size() > 0) begin
        latency_last = int'(cycle_edge - 1 - latency_accept_edge);
        latency_armed = 1'b0;
      end
      if (took_word) take_word(data, cycle_edge);
      if (took_packet) accept_packet(cycle_edge_ps, cycle_edge);
      word_waiting = valid === 1'b1 && frm_ready !== 1'b1 && !hold_active;
      word_waiting_data = data;
    end
    free_streak = free ? free_streak + 1 : 0;

    // liveness
    if (expected.size() > 0 && !took_word) word_idle_cycles++;
    if (pkt_pending && !took_packet) offer_idle_cycles++;
    if (word_idle_cycles > 600 || offer_idle_cycles > 600) begin
      fail($sformatf("no progress: %0d cycles without a word, %0d cycles with a packet offered and not taken (%0d regions outstanding)",
                     word_idle_cycles, offer_idle_cycles, expected.size()));
      $display("BENCH FAIL stalled");
      $finish;
    end

    #(ps(SAMPLE_MARGIN_PS + CORE_DRIVE_PS));
    if (hold_fresh) begin
      hold_fresh = 1'b0;
      drive_inputs();
      frm_ready = 1'b1;
    end else if (hold_active && hold_old_left > 0) begin
      hold_old_left--;
      if (hold_old_left == 0) on_lr = hold_new_lr;
    end else begin
      drive_inputs();
    end
  endtask

  // PROGRAM HELPERS
  // The cycle runs in a process of its own and the test program follows it
  // one cycle at a time.
  event cycle_done;

  initial begin : core_side
    wait (setup_done);
    forever begin
      core_cycle();
      -> cycle_done;
    end
  end

  task automatic next_cycle();
    @(cycle_done);
  endtask

  task automatic cycles(int count);
    repeat (count) next_cycle();
  endtask

  task automatic until_sent(int limit = 20000);
    int spent;
    spent = 0;
    while ((send_queue.size() > 0 || pkt_pending) && spent < limit) begin
      next_cycle();
      spent++;
    end
    if (spent >= limit) fail("bench: packets not sent in time");
  endtask

  task automatic until_idle(int limit = 20000);
    int spent;
    until_sent(limit);
    spent = 0;
    while ((expected.size() > 0 || hold_active) && spent < limit) begin
      next_cycle();
      spent++;
    end
    if (spent >= limit) fail("bench: regions not finished in time");
  endtask

  task automatic until_crossing(longint serial);
    while (bx_edges < serial) next_cycle();
  endtask

  function automatic item_t blank_item();
    item_t item;
    item.packet = '0;
    item.pick = 1'b0;
    item.serial = -1;
    item.age_low = AGE_MIN + 2;
    item.age_high = PICK_AGE_MAX;
    item.gap = 0;
    item.stream = 0;
    item.probe = 1'b0;
    item.probe_age = AGE_MAX;
    item.keep_rate = 1'b0;
    item.keep_lock = 1'b0;
    item.mark = 0;
    item.after_bx_release = 1'b0;
    return item;
  endfunction

  function automatic void push_request(int seed_position, int energy, int gap = 0, int stream = 0,
                                       int age_low = AGE_MIN + 2, int age_high = PICK_AGE_MAX);
    item_t item;
    item = blank_item();
    item.packet = make_request(0, seed_position, energy, 1'b0);
    item.packet[29:25] = 5'(random32());
    item.pick = 1'b1;
    item.age_low = age_low;
    item.age_high = age_high;
    item.gap = gap;
    item.stream = stream;
    send_queue.push_back(item);
  endfunction

  function automatic void push_request_at(longint serial, int seed_position, int energy, int gap = 0);
    item_t item;
    item = blank_item();
    item.packet = make_request(0, seed_position, energy, 1'b0);
    item.serial = serial;
    item.gap = gap;
    send_queue.push_back(item);
  endfunction

  function automatic void push_packet(bit [31:0] packet, int gap = 0);
    item_t item;
    item = blank_item();
    item.packet = packet;
    item.gap = gap;
    send_queue.push_back(item);
  endfunction

  function automatic void push_write(int address, bit [23:0] data, int gap = 0);
    push_packet(make_write(address, data), gap);
  endfunction

  function automatic void push_control(int k, bit lr, int gap = 0, bit keep_rate = 1'b0, bit lock = 1'b0,
                                       bit keep_lock = 1'b0);
    bit [23:0] data;
    data = 24'(random32()) & 24'hFFFFF0;
    data[1:0] = 2'(k - 1);
    data[2] = lr;
    data[3] = lock;
    push_write(CONTROL_ADDRESS, data, gap);
    send_queue[send_queue.size() - 1].keep_rate = keep_rate;
    send_queue[send_queue.size() - 1].keep_lock = keep_lock;
  endfunction

  // Random control writes keep the lock unless lock traffic is on. The lock
  // draw is made only then, so that the other runs see the same random
  // sequence as before the lock.
  function automatic void push_random_control(int k, bit lr, int gap = 0, bit keep_rate = 1'b0);
    bit lock;
    bit keep_lock;
    lock = 1'b0;
    keep_lock = 1'b1;
    if (lock_percent > 0) begin
      if (chance(lock_percent)) begin
        lock = chance(50);
        keep_lock = 1'b0;
      end
    end
    push_control(k, lr, gap, keep_rate, lock, keep_lock);
  endfunction

  function automatic void mark_last(int mark);
    send_queue[send_queue.size() - 1].mark = mark;
  endfunction

  function automatic bit [23:0] random_cone();
    int half_width;
    case (random_range(0, 9))
      0: half_width = 0;
      1: half_width = 255;
      2, 3: half_width = random_range(0, 40);
      default: half_width = random_range(0, 255);
    endcase
    return make_cone(random_range(-256, 255), half_width, random_range(-8, 7), random_range(0, 7));
  endfunction

  task automatic switch_rate(bit lr);
    push_control(model.k(), lr);
    until_idle();
  endtask

  // LOCK AROUND RESETS
  // A lock write goes out a few crossings ahead of a reset, ahead of queued
  // requests that may wait for a crossing old enough, and the control writes
  // behind it keep the lock until the reset asserts. At a crossing reset a
  // cone write then goes in while rst_bx_n is low, and a second one with
  // requests for its entry as soon as it is high again. Both go ahead of the
  // queued packets, behind the one on the port.
  bit watch_bx = 1'b0;
  bit bx_low_seen = 1'b0;

  function automatic void lock_before_reset();
    lock_percent = 0;
    foreach (send_queue[index])
      if (send_queue[index].packet[31:24] == {2'b01, 6'(CONTROL_ADDRESS)}) send_queue[index].keep_lock = 1'b1;
    push_control(random_range(1, 4), model.rate_lr, .keep_rate(1'b1), .lock(1'b1));
    send_queue.push_front(send_queue.pop_back());
  endfunction

  function automatic void watch_bx_reset();
    int entry;
    if (rst_bx_n === 1'b1) bx_low_seen = 1'b0;
    if (rst_bx_n !== 1'b0 || bx_low_seen) return;
    bx_low_seen = 1'b1;
    entry = random_range(0, 31);
    push_write(random_range(0, 31), random_cone());
    push_write(entry, make_cone(random_range(-256, 255), 255, random_range(-8, 7), 7));
    send_queue[send_queue.size() - 1].after_bx_release = 1'b1;
    for (int index = 0; index < 3; index++) push_request(random_range(0, 2047), entry);
    repeat (5) send_queue.push_front(send_queue.pop_back());
    lock_percent = lock_percent_run;
  endfunction

  // The packets in hand go back behind a cone write and requests for its
  // entry, so that the write is the first packet after the release.
  task automatic core_reset_with_write();
    item_t waiting [$];
    int    entry;
    waiting = send_queue;
    if (pkt_pending) waiting.push_front(current_item);
    send_queue.delete();
    pkt_pending = 1'b0;
    entry = random_range(0, 31);
    push_write(entry, make_cone(random_range(-256, 255), 255, random_range(-8, 7), 7));
    mark_last(MARK_CORE_RELEASE);
    for (int index = 0; index < 3; index++) push_request(random_range(0, 2047), entry, 0, 0, AGE_MIN + 2, 120);
    foreach (waiting[index]) send_queue.push_back(waiting[index]);
    lock_at_core_reset = 1'b1;
    pulse_core_reset(8 * period_lr_ps, random_range(0, 2000));
  endtask

  function automatic void push_random_item(int rate_percent);
    int pick;
    int gap;
    pick = random_range(0, 999);
    case (random_range(0, 9))
      0, 1, 2, 3, 4: gap = 0;
      5, 6, 7: gap = random_range(1, 3);
      default: gap = random_range(4, 12);
    endcase
    if (pick < 780) begin
      push_request(random_range(0, 2047), random_range(0, 31), gap);
    end else if (pick < 850) begin
      push_write(random_range(0, 31), random_cone(), gap);
    end else if (pick < 900) begin
      push_random_control(random_range(1, 4), model.rate_lr, gap, 1'b1);
    end else if (pick < 940) begin
      push_packet({2'(random_range(2, 3)), 30'(random32())}, gap);
    end else if (pick < 970) begin
      push_write(random_range(33, 63), 24'(random32()), gap);
    end else if (pick < 970 + rate_percent) begin
      push_random_control(random_range(1, 4), !model.rate_lr, gap);
    end else begin
      push_request(random_range(0, 2047), random_range(0, 31), gap);
    end
  endfunction

  task automatic random_traffic(int count, int rate_percent);
    int pushed;
    pushed = 0;
    while (pushed < count) begin
      if (watch_bx) watch_bx_reset();
      if (send_queue.size() < 3) begin
        push_random_item(rate_percent);
        pushed++;
      end
      next_cycle();
    end
  endtask

  task automatic configure_random_cones();
    for (int entry = 0; entry < CONE_ENTRIES; entry++) push_write(entry, random_cone());
  endtask

  // STARTUP
  // Both resets are asserted in test_mode, where the synchronizers pass the
  // pins straight through, so that every asynchronous reset sees an edge. In
  // simulation a reset acts only at its edge, and from a random start state a
  // synchronizer output that starts low would leave the registers behind it
  // as they were. The core reset is released here and the crossing reset by
  // the plan.
  localparam longint RESET_EDGE_PS = 100;
  localparam longint TEST_MODE_END_PS = 200;
  longint first_release_ps;

  task automatic startup();
    first_release_ps = first_lr_ps + 9 * period_lr_ps + random_range(100, 5000);
    pulse_core_reset(first_release_ps - RESET_EDGE_PS, RESET_EDGE_PS);
    while (now_ps() < first_release_ps) next_cycle();
    cycles(12);
    core_resets = 0;
  endtask

  task automatic wait_for_map(int extra = 2);
    until_crossing(first_bc0 + AGE_MIN + extra);
  endtask

  function automatic void plan_first_bc0();
    longint release_ps_value;
    longint release_count;
    release_ps_value = first_bx_ps + 4 * period_bx_ps + random_range(2000, period_bx_ps - 2000);
    release_count = bx_count_at(release_ps_value);
    first_bc0 = release_count + 5 + random_range(0, 4);
    plan_bc0[first_bc0] = 1'b1;
    first_bx_release_ps = release_ps_value;
  endfunction

  initial begin : power_up
    wait (setup_done);
    #(ps(RESET_EDGE_PS));
    rst_bx_n = 1'b0;
    #(ps(TEST_MODE_END_PS - RESET_EDGE_PS));
    test_mode = 1'b0;
    #(ps(first_bx_release_ps - TEST_MODE_END_PS));
    rst_bx_n = 1'b1;
  end

  // FIGURES
  function automatic int stream_rate();
    longint span;
    if (stream_edges.size() < 2) return 0;
    span = stream_edges[stream_edges.size() - 1] - stream_edges[0];
    if (span <= 0) return 0;
    return int'((1000 * longint'(stream_edges.size() - 1)) / span);
  endfunction

  task automatic measure_stream(int stream, int regions, output int rate);
    stream_active = stream;
    stream_offer_gaps = 0;
    stream_first_accept = -1;
    stream_edges.delete();
    until_sent();
    until_idle();
    if (stream_edges.size() != regions) fail($sformatf("stream %0d: %0d regions timed of %0d", stream, stream_edges.size(), regions));
    rate = stream_rate();
    if (stream_offer_gaps != 0) fail($sformatf("bench: stream %0d had %0d cycles with no request offered", stream, stream_offer_gaps));
    stream_active = 0;
  endtask

  // DIRECTED TEST
  function automatic bit [127:0] lanes8(stub_t l0, stub_t l1 = 0, stub_t l2 = 0, stub_t l3 = 0,
                                         stub_t l4 = 0, stub_t l5 = 0, stub_t l6 = 0, stub_t l7 = 0);
    return {l7, l6, l5, l4, l3, l2, l1, l0};
  endfunction

  function automatic void model_self_check();
    row_t      row_this;
    row_t      row_next;
    region_t   result;
    bit [31:0] request;
    // one-bank window, hand-ranked: 650 and 700 (weight 15), 750 (14), 660 (12)
    row_this = bin_lanes(lanes8(make_stub(100, 0), make_stub(649, 0), make_stub(650, 0), make_stub(1030, 0),
                                make_stub(750, 1), make_stub(700, 7), make_stub(751, 0), 16'h7abc));
    row_next = bin_lanes(lanes8(make_stub(700, 0), make_stub(660, -2)));
    request = make_request(8'h5a, 700, 0, 1'b0);
    result = region_result(request, make_cone(0, 50, 0, 7), 4, row_this, row_next);
    if (result.count != 2 || result.words[0] != 40'h5a_82bc_828a || result.words[1] != 40'h5a_f294_8aee)
      fail($sformatf("model: one-bank case gives %h %h", result.words[0], result.words[1]));
    result = region_result(request, make_cone(0, 50, 0, 7), 1, row_this, row_next);
    if (result.count != 1 || result.words[0] != 40'h5a_0000_828a)
      fail($sformatf("model: K = 1 case gives %h", result.words[0]));
    result = region_result(request, make_cone(0, 50, 0, 7), 3, row_this, row_next);
    if (result.count != 2 || result.words[1] != 40'h5a_0000_8aee)
      fail($sformatf("model: K = 3 case gives %h", result.words[1]));
    // wrap from bank 3 to bank 0: 2047 and 1948 rank ahead of 0 and 100
    row_this = bin_lanes(lanes8(make_stub(0, 0), make_stub(100, 0), make_stub(101, 0), make_stub(2047, 0),
                                make_stub(1948, 0), make_stub(1947, 0), make_stub(50, 3), make_stub(2000, 2)));
    request = make_request(8'h03, 0, 1, 1'b0);
    result = region_result(request, make_cone(0, 100, 0, 7), 4, row_this, '0);
    if (result.words[0] != 40'h03_879c_87ff || result.words[1] != 40'h03_8064_8000)
      fail($sformatf("model: wrap case gives %h %h", result.words[0], result.words[1]));
    // signed offset and bend: centre 207, low 2000
    row_this = bin_lanes(lanes8(make_stub(2010, -8), make_stub(2020, -1), make_stub(2030, 0), make_stub(462, -7),
                                make_stub(463, -8), make_stub(1999, -8), make_stub(5, -4), make_stub(100, -6)));
    request = make_request(8'hff, 2000, 2, 1'b0);
    result = region_result(request, make_cone(255, 255, -8, 7), 4, row_this, '0);
    if (result.words[0] != 40'hff_c9ce_c7da || result.words[1] != 40'hff_e005_d064)
      fail($sformatf("model: signed case gives %h %h", result.words[0], result.words[1]));
  endfunction

  function automatic void model_lock_check();
    ssu_model probe;
    probe = new();
    void'(probe.write_register(make_write(4, 24'h123456)));
    void'(probe.write_register(make_write(CONTROL_ADDRESS, 24'h00000B)));
    void'(probe.write_register(make_write(4, 24'h654321)));
    if (probe.cone[4] != 24'h123456 || !probe.locked || probe.k() != 4)
      fail($sformatf("model: cone write under the lock gives %h, lock %b, K %0d", probe.cone[4], probe.locked, probe.k()));
    void'(probe.write_register(make_write(CONTROL_ADDRESS, 24'h00000E)));
    void'(probe.write_register(make_write(40, 24'h000000)));
    probe.crossing_reset();
    void'(probe.write_register(make_write(4, 24'h654321)));
    if (probe.cone[4] != 24'h123456 || !probe.locked || probe.k() != 3 || !probe.rate_lr)
      fail($sformatf("model: lock after K, rate, address 40 and a crossing reset gives %h, lock %b", probe.cone[4], probe.locked));
    void'(probe.write_register(make_write(CONTROL_ADDRESS, 24'hFFFFF6)));
    void'(probe.write_register(make_write(4, 24'h654321)));
    if (probe.cone[4] != 24'h654321 || probe.locked)
      fail($sformatf("model: cone write after the unlock gives %h, lock %b", probe.cone[4], probe.locked));
    void'(probe.write_register(make_write(CONTROL_ADDRESS, 24'h000008)));
    probe.core_reset();
    void'(probe.write_register(make_write(5, 24'h000777)));
    if (probe.locked || probe.cone[5] != 24'h000777 || probe.cone[4] != '0)
      fail($sformatf("model: cone write after a core reset gives %h, lock %b", probe.cone[5], probe.locked));
  endfunction

  localparam int E_ONE = 0;        // offset 0, half-width 50
  localparam int E_TWO = 1;        // offset 0, half-width 100
  localparam int E_SIGNED = 2;     // offset +255, half-width 255, predicted bend -8
  localparam int E_POINT = 3;      // offset -256, half-width 0, predicted bend 7, bend width 0
  localparam int E_BEND = 4;       // half-width 200, predicted bend 3, bend width 2
  localparam int E_BANK = 5;       // offset 0, half-width 255
  localparam int E_SWAP = 7;       // rewritten between two requests
  localparam int E_RANK = 8;       // half-width 255, predicted bend 1
  localparam int E_LAST = 9;       // offset 0, half-width 60, bend width 7
  localparam int E_LOCK = 10;      // rewritten around lock writes

  longint directed_base;

  // CONE-TABLE LOCK
  // The lock section's crossings all hold the same four stubs, one inside the
  // window of each lock cone and none at the seed, so that every request of
  // the section tells which entry it used, the reset value included.
  localparam int LOCK_SEED = 1024;
  localparam int LOCK_CROSSINGS = 1000;
  longint    lock_base;
  bit [23:0] lock_cones [4];

  function automatic bit [127:0] lock_lanes();
    return lanes8(make_stub(1030, 0), make_stub(774, 1), make_stub(1274, 2), make_stub(1180, -1));
  endfunction

  function automatic void lock_request();
    push_request(LOCK_SEED, E_LOCK, 0, 0, AGE_MIN + 2, 100);
  endfunction

  task automatic expect_back_to_back(int first, int second, string what);
    until_sent();
    if (!marked_edges.exists(first) || !marked_edges.exists(second) || marked_edges[second] != marked_edges[first] + 1)
      fail($sformatf("bench: %s not taken at consecutive edges", what));
  endtask

  task automatic run_directed_lock();
    row_t      row;
    bit [23:0] entries [5];
    bit [31:0] request;
    region_t   first_result;
    region_t   second_result;
    longint    written_sample;
    int        ks [4];
    bit        rates [4];

    lock_cones[0] = make_cone(0, 40, 0, 7);
    lock_cones[1] = make_cone(-250, 40, 1, 7);
    lock_cones[2] = make_cone(250, 40, 2, 7);
    lock_cones[3] = make_cone(150, 20, -1, 7);
    row = bin_lanes(lock_lanes());
    request = make_request(0, LOCK_SEED, E_LOCK, 1'b0);
    foreach (entries[index]) entries[index] = (index < 4) ? lock_cones[index] : 24'h0;
    for (int first = 0; first < 5; first++) begin
      for (int second = first + 1; second < 5; second++) begin
        first_result = region_result(request, entries[first], 1, row, row);
        second_result = region_result(request, entries[second], 1, row, row);
        if (first_result.words == second_result.words) fail($sformatf("bench: lock cones %0d and %0d give one result", first, second));
      end
    end
    lock_run = 1'b1;
    until_idle();
    until_crossing(lock_base + 102);

    // lock, then a cone write
    push_control(4, 1'b0);
    push_write(E_LOCK, lock_cones[0]);
    lock_request();
    push_control(4, 1'b0, .lock(1'b1));
    mark_last(1);
    push_write(E_LOCK, lock_cones[1]);
    mark_last(2);
    lock_request();
    expect_back_to_back(1, 2, "lock write and cone write");

    // cone write, then lock write
    push_control(4, 1'b0);
    push_write(E_LOCK, lock_cones[1]);
    mark_last(3);
    push_control(4, 1'b0, .lock(1'b1));
    mark_last(4);
    lock_request();
    push_write(E_LOCK, lock_cones[2]);
    lock_request();
    expect_back_to_back(3, 4, "cone write and lock write");

    // unlock, then a cone write
    push_control(4, 1'b0);
    mark_last(5);
    push_write(E_LOCK, lock_cones[2]);
    mark_last(6);
    lock_request();
    expect_back_to_back(5, 6, "unlock write and cone write");
    until_idle();

    // K and rate writes with the lock kept
    ks = '{2, 3, 1, 4};
    rates = '{1'b0, 1'b1, 1'b1, 1'b0};
    push_control(4, 1'b0, .lock(1'b1));
    for (int step = 0; step < 4; step++) begin
      push_control(ks[step], rates[step], .lock(1'b1));
      push_write(E_LOCK, lock_cones[(step % 2 == 0) ? 0 : 3]);
      lock_request();
      lock_request();
    end
    until_idle();

    // addresses 33 to 63 and dropped types would unlock if taken as control
    push_write(33, 24'h000000);
    push_write(63, 24'h000003);
    push_packet({2'b10, 6'd32, 24'h000003});
    push_packet({2'b11, 6'd32, 24'h000000});
    push_write(E_LOCK, lock_cones[0]);
    lock_request();
    until_idle();

    // lock and rate in one write, both ways
    push_control(4, 1'b1);
    push_write(E_LOCK, lock_cones[0]);
    lock_request();
    push_control(4, 1'b0, .lock(1'b1));
    push_write(E_LOCK, lock_cones[1]);
    lock_request();
    until_idle();

    // a lock write that keeps the rate has no hold
    push_control(4, 1'b0);
    until_idle();
    push_control(4, 1'b0, .lock(1'b1));
    until_sent();
    written_sample = samples;
    push_write(E_LOCK, lock_cones[1]);
    until_sent();
    if (samples - written_sample > 6) fail($sformatf("packet after a same-rate lock write waited %0d cycles", samples - written_sample));
    lock_request();
    until_idle();

    // lock write among queued requests
    framer_mode = FRAMER_LOW;
    push_control(4, 1'b0);
    for (int index = 0; index < 4; index++) lock_request();
    push_write(E_LOCK, lock_cones[1]);
    for (int index = 0; index < 6; index++) lock_request();
    push_control(4, 1'b0, .lock(1'b1));
    mark_last(7);
    for (int index = 0; index < 6; index++) lock_request();
    push_write(E_LOCK, lock_cones[2]);
    for (int index = 0; index < 6; index++) lock_request();
    push_control(2, 1'b0);
    push_write(E_LOCK, lock_cones[3]);
    for (int index = 0; index < 6; index++) lock_request();
    until_sent();
    framer_mode = FRAMER_HIGH;
    until_idle();
    $display("INFO lock write taken with %0d regions outstanding", marked_in_flight[7]);
    if (marked_in_flight[7] < 4) fail($sformatf("bench: lock write taken with only %0d regions outstanding", marked_in_flight[7]));
    if (bx_edges > lock_base + LOCK_CROSSINGS) fail("bench: lock section ran past its crossings");
  endtask

  function automatic void plant_directed();
    longint p;
    p = first_bc0 + 4;
    directed_base = p;
    // one-bank window
    planted[p + 0] = lanes8(make_stub(100, 0), make_stub(649, 0), make_stub(650, 0), make_stub(1030, 0),
                            make_stub(750, 1), make_stub(700, 7), make_stub(751, 0), 16'h7abc);
    planted[p + 1] = lanes8(make_stub(700, 0), make_stub(660, -2));
    // two-bank window, bank b ahead of bank b+1 whatever the lanes
    planted[p + 2] = lanes8(make_stub(1124, 0), make_stub(1024, 0), make_stub(924, 0), make_stub(1000, 1),
                            make_stub(1125, 0), make_stub(923, 0), make_stub(1100, 0), make_stub(960, 0));
    planted[p + 3] = lanes8(make_stub(1050, 0));
    // bank 3 to bank 0
    planted[p + 4] = lanes8(make_stub(0, 0), make_stub(100, 0), make_stub(101, 0), make_stub(2047, 0),
                            make_stub(1948, 0), make_stub(1947, 0), make_stub(50, 3), make_stub(2000, 2));
    planted[p + 5] = lanes8(make_stub(1990, 1), 16'h0000, make_stub(30, 1));
    // ties by source
    planted[p + 6] = lanes8(make_stub(400, 2), make_stub(410, 2), make_stub(600, 1));
    planted[p + 7] = lanes8(make_stub(420, 1), make_stub(430, 1), make_stub(700, 0));
    // bend rejection
    planted[p + 8] = lanes8(make_stub(900, 0), make_stub(1100, 6), make_stub(901, 1), make_stub(1101, -8),
                            make_stub(902, 3), make_stub(1102, 7), make_stub(903, 5), make_stub(1103, 4));
    planted[p + 9] = lanes8(make_stub(950, 2), make_stub(1150, 1));
    // signed offset and bend
    planted[p + 10] = lanes8(make_stub(2010, -8), make_stub(2020, -1), make_stub(2030, 0), make_stub(462, -7),
                             make_stub(463, -8), make_stub(1999, -8), make_stub(5, -4), make_stub(100, -6));
    planted[p + 11] = '0;
    // single-position window
    planted[p + 12] = lanes8(make_stub(1892, 7), make_stub(1891, 7), make_stub(1893, 7), make_stub(1892, 6),
                             make_stub(1892, 7));
    planted[p + 13] = lanes8(make_stub(1892, 7));
    // five or more stubs in one bank
    planted[p + 14] = lanes8(make_stub(1100, 1), make_stub(1101, 1), make_stub(1102, 1), make_stub(1103, 1),
                             make_stub(1200, 0), make_stub(1201, 0), make_stub(1202, 0), make_stub(1203, 0));
    planted[p + 15] = lanes8(make_stub(100, 0), make_stub(1600, 0), make_stub(110, 0), make_stub(1601, 0),
                             make_stub(120, 0), make_stub(1602, 0), make_stub(130, 0), make_stub(140, 0));
    // lane order, invalid lanes with other bits set
    planted[p + 16] = lanes8(make_stub(600, 0), make_stub(100, 0), 16'h7258, make_stub(610, 0),
                             make_stub(110, 0), make_stub(1600, 0), make_stub(620, 0), make_stub(120, 0));
    planted[p + 17] = lanes8(16'h0258 | 16'h7000, make_stub(630, 0), 16'h0000, make_stub(90, 0));
    // every lane holds a stub of the same bank, lane 7 first by weight
    planted[p + 18] = lanes8(make_stub(1540, 3), make_stub(1541, 2), make_stub(1542, 1), make_stub(1543, 0),
                             make_stub(1544, 0), make_stub(1545, 0), make_stub(1546, 0), make_stub(1547, 0));
    planted[p + 19] = lanes8(make_stub(1548, 0), make_stub(1549, -1), make_stub(1550, 0), make_stub(1551, 0),
                             make_stub(1552, 0));
    // weights 15 and 14 only, in both crossings and both banks
    planted[p + 20] = lanes8(make_stub(1030, 1), make_stub(800, 0), make_stub(1031, 0), make_stub(801, 1),
                             make_stub(802, -1), make_stub(1032, 0), make_stub(803, 0), make_stub(1033, -1));
    planted[p + 21] = lanes8(make_stub(810, 0), make_stub(1040, 0), make_stub(811, 1), make_stub(1041, 0),
                             make_stub(812, 0), make_stub(813, -1), make_stub(1042, 1), make_stub(1043, 0));
    planted[p + 22] = lanes8(make_stub(2040, 1), make_stub(5, 0), make_stub(2041, 2), make_stub(6, 1),
                             make_stub(2042, 0), make_stub(7, 2));
    planted[p + 23] = lanes8(make_stub(8, 1), make_stub(2043, 1), make_stub(9, 0), make_stub(2044, 0),
                             make_stub(10, 1), make_stub(2045, 2), make_stub(11, 1));
    // weight 1 at the last source key (N+1, bank b+1, slot 3) against a list of one
    planted[p + 24] = lanes8(make_stub(1010, 0), make_stub(1500, 0));
    planted[p + 25] = lanes8(make_stub(1400, 0), make_stub(1401, -7), make_stub(1402, 7), make_stub(1100, 7),
                             make_stub(900, 7));
    // one stub in the window of each lock cone
    lock_base = p + 36;
    for (longint s = lock_base; s < lock_base + LOCK_CROSSINGS; s++) planted[s] = lock_lanes();
    if (ROWS > 256) plant_wide();
  endfunction

  // CROSSINGS 256 APART
  // With a map of 512 they share the tag and differ in bit 25. The second
  // pair starts at row 255, so that its crossing N+1 carries into bit 8 and
  // the crossing 256 later is followed by row 0.
  longint wide_pairs [2];

  function automatic void plant_wide();
    int index;
    wide_pairs[1] = first_bc0 + 2 * ROWS + 255;
    wide_pairs[0] = wide_pairs[1] - 40;
    if (wide_pairs[0] <= lock_base + LOCK_CROSSINGS) fail("bench: crossings 256 apart overlap the lock section");
    index = 0;
    foreach (wide_pairs[pair]) begin
      for (int later = 0; later < 2; later++) begin
        for (int next = 0; next < 2; next++) begin
          int shift;
          shift = 10 * index;
          planted[wide_pairs[pair] + 256 * later + next] =
            lanes8(make_stub(640 + shift, 0), make_stub(645 + shift, 1), make_stub(950 + shift, 0),
                   make_stub(1050 + shift, 2), make_stub(1060 + shift, 0));
          index++;
        end
      end
    end
  endfunction

  task automatic run_directed_wide();
    int lower_before;
    int upper_before;
    push_control(4, 1'b0);
    until_idle();
    until_crossing(wide_pairs[1] + 256 + AGE_MIN + 4);
    lower_before = requests_lower_rows;
    upper_before = requests_upper_rows;
    framer_mode = FRAMER_RANDOM;
    framer_low_percent = 20;
    foreach (wide_pairs[pair]) begin
      push_request_at(wide_pairs[pair], 700, E_TWO);
      push_request_at(wide_pairs[pair] + 256, 700, E_TWO);
      push_request_at(wide_pairs[pair] + 256, 1000, E_TWO);
      push_request_at(wide_pairs[pair], 1000, E_TWO);
    end
    until_idle();
    framer_mode = FRAMER_HIGH;
    if (requests_lower_rows - lower_before != 4 || requests_upper_rows - upper_before != 4)
      fail($sformatf("bench: crossings 256 apart sent %0d requests with bit 25 clear and %0d with it set",
                     requests_lower_rows - lower_before, requests_upper_rows - upper_before));
  endtask

  task automatic run_directed();
    longint p;
    longint written_sample;
    model_self_check();
    model_lock_check();
    startup();

    // configuration while the map fills
    push_write(E_ONE, make_cone(0, 50, 0, 7));
    push_write(E_TWO, make_cone(0, 100, 0, 7));
    push_write(E_SIGNED, make_cone(255, 255, -8, 7));
    push_write(E_POINT, make_cone(-256, 0, 7, 0));
    push_write(E_BEND, make_cone(0, 200, 3, 2));
    push_write(E_BANK, make_cone(0, 255, 0, 7));
    push_write(6, make_cone(-100, 20, -3, 4));
    push_write(E_SWAP, make_cone(0, 50, 0, 7));
    for (int entry = 8; entry < CONE_ENTRIES; entry++) push_write(entry, random_cone());
    push_write(E_RANK, make_cone(0, 255, 1, 7));
    push_write(E_LAST, make_cone(0, 60, 0, 7));
    // addresses 33 to 63 would turn on lr and K = 4 if taken as control
    for (int address = 33; address < 64; address++) push_write(address, (address % 2) ? 24'hFFFFFF : 24'h000004);
    push_packet({2'b10, 6'd32, 24'h000007});
    push_packet({2'b11, 6'd32, 24'h000004});
    push_packet({2'b10, 30'(make_request(5, 700, 0, 1'b0))});
    push_packet({2'b11, 30'h3FFF_FFFF});
    until_idle();

    // a control write that keeps the rate has no hold
    push_control(4, 1'b0);
    until_sent();
    written_sample = samples;
    push_packet({2'b11, 30'h0});
    until_sent();
    if (samples - written_sample > 6) fail($sformatf("packet after a same-rate control write waited %0d cycles", samples - written_sample));

    wait_for_map(28);
    p = directed_base;

    // K = 4 on every case
    push_request_at(p + 0, 700, E_ONE);
    push_request_at(p + 2, 1024, E_TWO);
    push_request_at(p + 4, 0, E_TWO);
    push_request_at(p + 6, 600, E_BANK);
    push_request_at(p + 8, 1024, E_BEND);
    push_request_at(p + 10, 2000, E_SIGNED);
    push_request_at(p + 12, 100, E_POINT);
    push_request_at(p + 14, 1280, E_BANK);
    push_request_at(p + 15, 256, E_BANK);
    push_request_at(p + 15, 1792, E_BANK);
    push_request_at(p + 16, 768, E_BANK);
    push_request_at(p + 16, 256, E_BANK);
    push_request_at(p + 16, 1792, E_BANK);
    push_request_at(p + 18, 1792, E_BANK);
    // weights 15 and 14 only, so the ties decide every rank
    push_request_at(p + 20, 1024, E_BANK);
    push_request_at(p + 20, 1024, E_RANK);
    push_request_at(p + 20, 1000, E_ONE);
    push_request_at(p + 20, 1000, E_RANK);
    push_request_at(p + 20, 810, E_ONE);
    push_request_at(p + 20, 1050, E_ONE);
    push_request_at(p + 22, 0, E_BANK);
    push_request_at(p + 22, 0, E_RANK);
    push_request_at(p + 22, 2047, E_ONE);
    push_request_at(p + 21, 1024, E_RANK);
    // lowest weight and last source key
    push_request_at(p + 24, 1050, E_LAST);
    push_request_at(p + 24, 1090, E_LAST);
    // a stub in several windows
    push_request_at(p + 2, 1100, E_ONE);
    push_request_at(p + 2, 1000, E_ONE);
    push_request_at(p + 4, 2047, E_ONE);
    push_request_at(p + 4, 40, E_ONE);
    // empty result
    push_request_at(p + 0, 1500, E_ONE);
    push_request_at(p + 11, 300, E_ONE);
    // dropped packets between requests
    push_packet({2'b10, 30'(make_request(0, 700, 0, 1'b0))});
    push_request_at(p + 0, 700, E_ONE);
    push_packet({2'b11, 6'd32, 24'h000000});
    push_request_at(p + 0, 700, E_ONE);
    until_idle();

    // word counts for K = 1 to 4, with the change in the stream
    for (int k = 1; k <= 4; k++) begin
      push_control(k, 1'b0);
      push_request_at(p + 0, 700, E_ONE);
      push_request_at(p + 2, 1024, E_TWO);
      push_request_at(p + 0, 1500, E_ONE);
      push_request_at(p + 18, 1792, E_BANK);
      push_request_at(p + 20, 1024, E_RANK);
      push_request_at(p + 22, 0, E_BANK);
      push_request_at(p + 24, 1050, E_LAST);
    end
    push_control(3, 1'b0);
    for (int k = 1; k <= 4; k++) begin
      push_request_at(p + 4, 0, E_TWO, 1);
      push_control(k, 1'b0);
    end
    until_idle();

    // cone entry rewritten between two requests that use it
    push_control(4, 1'b0);
    push_request_at(p + 0, 700, E_SWAP);
    push_write(E_SWAP, make_cone(-50, 60, 1, 1));
    push_request_at(p + 0, 700, E_SWAP);
    push_write(E_SWAP, make_cone(1, 20, 7, 7));
    push_request_at(p + 0, 700, E_SWAP);
    push_request_at(p + 1, 700, E_SWAP);
    until_idle();

    // the same with back-to-back requests and the framer stalling
    framer_mode = FRAMER_RANDOM;
    framer_low_percent = 30;
    for (int round = 0; round < 3; round++) begin
      push_request_at(p + 2 * round, 700, E_ONE);
      push_write(E_ONE, make_cone(random_range(-20, 20), random_range(30, 120), random_range(-2, 2), random_range(1, 7)));
      push_request_at(p + 2 * round, 700, E_ONE);
      push_control(random_range(1, 4), 1'b0);
      push_request_at(p + 2 * round + 1, 1024, E_ONE);
    end
    until_idle();
    framer_mode = FRAMER_HIGH;

    run_directed_lock();
    if (ROWS > 256) run_directed_wide();
  endtask

  // RANDOM TEST
  task automatic run_random();
    stub_valid_percent = random_range(30, 70);
    startup();
    configure_random_cones();
    push_control(random_range(1, 4), 1'b0);
    until_idle();
    wait_for_map();
    framer_mode = FRAMER_RANDOM;
    framer_low_percent = 12;
    hold_random_old = 1'b1;
    lock_run = 1'b1;
    lock_percent_run = 40;
    lock_percent = lock_percent_run;
    for (int phase = 0; phase < 4; phase++) begin
      framer_low_percent = (phase % 2 == 0) ? 6 : 20;
      random_traffic(300, 4);
    end
    framer_mode = FRAMER_HIGH;
  endtask

  // RESETS TEST
  longint reset_bx_alone;
  longint reset_bx_both;

  function automatic void plan_resets();
    reset_bx_alone = first_bc0 + 260;
    reset_bx_both = first_bc0 + 460;
    plan_reset_with_bc0(reset_bx_alone, 4 * period_bx_ps);
    plan_reset_with_bc0(reset_bx_both, 4 * period_bx_ps);
  endfunction

  task automatic core_reset_now();
    // a request is waiting when the reset ends, so it is offered from the first cycle
    item_t item;
    if (!pkt_pending) begin
      item = blank_item();
      item.packet = make_request(0, random_range(0, 2047), random_range(0, 31), 1'b0);
      item.pick = 1'b1;
      item.age_high = 120;
      send_queue.push_front(item);
    end
    pulse_core_reset(8 * period_lr_ps, random_range(0, 2000));
  endtask

  task automatic reconfigure();
    for (int entry = 0; entry < 8; entry++) push_write(entry, random_cone());
  endtask

  task automatic run_resets();
    stub_valid_percent = 60;
    // rate writes wait through the power-up reset, so the first is offered in
    // the first cycle after it and its hold follows at once
    push_control(random_range(1, 4), 1'b1);
    push_control(random_range(1, 4), 1'b0);
    startup();
    configure_random_cones();
    until_idle();
    wait_for_map();
    framer_mode = FRAMER_RANDOM;
    framer_low_percent = 8;
    lock_run = 1'b1;
    lock_percent_run = 40;
    lock_percent = lock_percent_run;

    // core reset alone, with the lock set
    random_traffic(120, 0);
    lock_before_reset();
    random_traffic(20, 0);
    core_reset_with_write();
    random_traffic(60, 0);
    lock_percent = lock_percent_run;
    reconfigure();
    random_traffic(80, 0);
    judge_other();

    // crossing reset alone, with the lock set
    until_crossing(reset_bx_alone - 8);
    lock_before_reset();
    lock_at_bx_reset = 1'b1;
    until_crossing(reset_bx_alone - 2);
    watch_bx = 1'b1;
    random_traffic(200, 0);
    watch_bx = 1'b0;
    judge_other();

    // both together
    while (bx_edges < reset_bx_both) begin
      if (send_queue.size() < 2) push_random_item(0);
      next_cycle();
    end
    core_reset_now();
    random_traffic(200, 0);

    // core reset while in lr
    reconfigure();
    push_control(2, 1'b1);
    until_idle();
    random_traffic(100, 0);
    until_idle();
    random_traffic(60, 0);
    core_reset_now();
    random_traffic(60, 0);

    // a core reset in each cycle of a rate switch, both ways
    framer_mode = FRAMER_HIGH;
    for (int step = 0; step <= HOLD_EDGES + 2; step++) begin
      for (int direction = 0; direction < 2; direction++) begin
        longint write_sample;
        until_idle();
        if (direction == 1) begin
          push_control(random_range(1, 4), 1'b1);
          until_idle();
        end
        for (int index = 0; index < 4; index++) push_request(random_range(0, 2047), random_range(0, 31));
        push_control(random_range(1, 4), direction == 0, .lock(step % 2 == 1));
        for (int index = 0; index < 4; index++) push_request(random_range(0, 2047), random_range(0, 31));
        write_sample = last_rate_write_sample;
        for (int wait_cycles = 0; last_rate_write_sample == write_sample; wait_cycles++) begin
          if (wait_cycles == 2000) fail($sformatf("bench: rate write of step %0d direction %0d not taken (rate %b)", step, direction, model.rate_lr));
          next_cycle();
        end
        cycles(step);
        core_reset_now();
        cycles(4);
        reconfigure();
        random_traffic(10, 0);
      end
    end
    if (resets_in_hold < HOLD_EDGES) fail($sformatf("bench: only %0d core resets inside a rate switch hold", resets_in_hold));
    if (locked_core_resets != 1 || locked_bx_resets != 1)
      fail($sformatf("bench: %0d core resets and %0d crossing resets with the lock set", locked_core_resets, locked_bx_resets));
    $display("INFO %0d core resets inside a rate switch hold", resets_in_hold);

    run_test_mode();
  endtask

  // TEST MODE
  // The functional clocks are held low and every register runs on clk_scan
  // with scan_en low. The map macros are disabled in test mode, so a request
  // is checked for its tag and word count only.
  localparam int SCAN_CYCLES = 60;
  localparam int SCAN_EDGES_MAX = 400;

  task automatic run_test_mode();
    longint     period_scan_ps;
    bit [127:0] hit_scan [int];
    bit [31:0]  packets [$];
    bit [7:0]   tags [$];
    int         words_left [$];
    int         k_now;
    bit [31:0]  packet;
    bit         offered;
    int         words_seen;
    int         ready_edges;
    logic       ready;
    logic       ready_before;
    logic       valid;
    logic [39:0] data;
    int         scan_edge;
    int         first_batch;
    int         sent;
    int         refused_edges;
    int         stalled_regions;
    bit         held;
    logic [39:0] held_data;

    period_scan_ps = longint'(period_ns * 1000.0 * 50.0 / 7.272);
    until_idle();
    cycles(4);
    bench_paused = 1'b1;
    functional_clocks = 1'b0;
    #(ps(2 * period_bx_ps));
    pkt_valid = 1'b0;
    frm_ready = 1'b1;
    clk_scan = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    #(ps(period_scan_ps));

    // requests, with K changed between them
    k_now = model.k();
    packets.push_back(make_request(8'h11, 300, 0, 1'b0));
    packets.push_back(make_write(CONTROL_ADDRESS, {21'h0, model.rate_lr, 2'd3}));
    packets.push_back(make_request(8'h5c, 1100, 3, 1'b0));
    packets.push_back({2'b10, 30'(make_request(8'h77, 700, 1, 1'b0))});
    packets.push_back(make_request(8'ha3, 2000, 7, 1'b1));
    packets.push_back(make_write(CONTROL_ADDRESS, {21'h0, model.rate_lr, 2'd0}));
    packets.push_back(make_request(8'h3e, 10, 31, 1'b0));
    first_batch = packets.size();

    // A stalled framer holds a result of K = 4 in every result-queue entry,
    // and K then alternates while the queues drain, so an entry that takes a
    // later or an idle K or tag shows in its words.
    for (int index = 0; index < 20; index++) begin
      packets.push_back(make_write(CONTROL_ADDRESS, {21'h0, model.rate_lr, (index < 12 || index % 2 == 1) ? 2'd3 : 2'd0}));
      packets.push_back(make_request(8'h40 + index, random_range(0, 2047), random_range(0, 31), 1'b0));
    end
    offered = 1'b0;
    ready_before = 1'b0;
    sent = 0;
    words_seen = 0;
    ready_edges = 0;
    refused_edges = 0;
    stalled_regions = 0;
    held = 1'b0;

    for (scan_edge = 1; scan_edge <= SCAN_CYCLES || (scan_edge <= SCAN_EDGES_MAX && (packets.size() > 0 || offered || words_left.size() > 0)); scan_edge++) begin
      ready = pkt_ready;
      valid = frm_valid;
      data = frm_data;

      if (scan_edge >= 3 && hit_out !== hit_scan[scan_edge - 2])
        fail($sformatf("test mode: hit_out %h, expected hit_in of two clk_scan edges before %h", hit_out, hit_scan[scan_edge - 2]));
      if (ready !== 1'b0 && ready !== 1'b1) fail($sformatf("test mode: pkt_ready is %b", ready));
      if (valid !== 1'b0 && valid !== 1'b1) fail($sformatf("test mode: frm_valid is %b", valid));
      if (ready === 1'b1) ready_edges++;

      // packet taken at the edge before, which saw the last sample of pkt_ready
      if (offered && ready_before === 1'b1) begin
        offered = 1'b0;
        case (packet_kind(packet))
          PACKET_REQUEST: begin
            tags.push_back(packet[7:0]);
            words_left.push_back((k_now + 1) / 2);
          end
          PACKET_WRITE: begin
            void'(model.write_register(packet));
            k_now = model.k();
          end
          default: ;
        endcase
      end
      ready_before = ready;

      // packet and frm_ready for this edge
      if (!offered && packets.size() > 0 && scan_edge >= 4) begin
        packet = packets.pop_front();
        offered = 1'b1;
        sent++;
        if (sent == first_batch + 1) frm_ready = 1'b0;
      end
      if (offered && ready !== 1'b1 && frm_ready !== 1'b1) refused_edges++;
      if (refused_edges == 12 && frm_ready !== 1'b1) begin
        stalled_regions = words_left.size();
        frm_ready = 1'b1;
      end

      // word taken at this edge
      if (held && (valid !== 1'b1 || data !== held_data))
        fail($sformatf("test mode: frm_data %h frm_valid %b changed while waiting for frm_ready (was %h)", data, valid, held_data));
      held = valid === 1'b1 && frm_ready !== 1'b1;
      held_data = data;
      if (valid === 1'b1 && frm_ready === 1'b1) begin
        if (words_left.size() == 0) begin
          fail($sformatf("test mode: word %h with no request outstanding", data));
        end else begin
          if (data[39:32] !== tags[0]) fail($sformatf("test mode: word %h, expected tag %h", data, tags[0]));
          words_seen++;
          words_left[0]--;
          if (words_left[0] == 0) begin
            void'(words_left.pop_front());
            void'(tags.pop_front());
          end
        end
      end

      pkt_valid = offered;
      pkt_data = offered ? packet : random32();
      hit_scan[scan_edge] = {random32(), random32(), random32(), random32()};
      hit_in = hit_scan[scan_edge];

      #(ps(period_scan_ps / 5));
      clk_scan = 1'b1;
      #(ps(period_scan_ps / 2));
      clk_scan = 1'b0;
      #(ps(period_scan_ps - period_scan_ps / 5 - period_scan_ps / 2));
    end
    pkt_valid = 1'b0;
    if (offered || packets.size() > 0) fail($sformatf("test mode: %0d packets not taken", packets.size() + int'(offered)));
    if (words_left.size() > 0) fail($sformatf("test mode: %0d requests not answered", words_left.size()));
    if (ready_edges == 0) fail("test mode: pkt_ready never high");
    if (stalled_regions < 13) fail($sformatf("test mode: the framer stall held only %0d regions", stalled_regions));
    $display("INFO test mode: %0d clk_scan edges, %0d words, pkt_ready high at %0d edges, %0d regions held by the framer",
             scan_edge - 1, words_seen, ready_edges, stalled_regions);

    // back to functional operation through both resets
    test_mode = 1'b0;
    #(ps(period_hr_ps));
    rst_bx_n = 1'b0;
    rst_core_n = 1'b0;
    hit_log.delete();
    crossing_hits_only = 1'b1;
    functional_clocks = 1'b1;
    bench_paused = 1'b0;
    pulse_core_reset(8 * period_lr_ps + 2000, 0);
    fork
      begin
        #(ps(6 * period_bx_ps));
        rst_bx_n = 1'b1;
      end
    join_none
    cycles(2);
    while (rst_core_n !== 1'b1) next_cycle();
    cycles(RELEASE_READY_EDGES + 4);
    push_control(2, 1'b0);
    push_packet({2'b11, 30'(random32())});
    push_write(33, 24'(random32()));
    until_idle();
  endtask

  // CROSSING RESET TEST
  function automatic void plan_bx_reset_test();
    longint at;
    at = first_bc0 + 150;
    for (int index = 0; index < 5; index++) begin
      longint delay;
      longint length;
      longint bc0_at;
      delay = random_range(1500, int'(period_bx_ps) - 1000);
      length = (index == 0) ? 4 * period_bx_ps : random_range(4 * int'(period_bx_ps), 12 * int'(period_bx_ps));
      plan_bx_reset(at, delay, length);
      bc0_at = release_edge(at, delay, length) + 5 + random_range(0, 30);
      plan_bc0[bc0_at] = 1'b1;
      at = bc0_at + random_range(60, 200);
    end
  endfunction

  task automatic run_bx_reset();
    stub_valid_percent = 60;
    startup();
    configure_random_cones();
    until_idle();
    wait_for_map();
    framer_mode = FRAMER_RANDOM;
    framer_low_percent = 8;
    lock_run = 1'b1;
    lock_percent_run = 40;
    lock_percent = lock_percent_run;
    while (bx_resets_done < bx_resets.size() || bx_edges < last_bx_reset_edge + 120) begin
      if (!lock_at_bx_reset && bx_reset_next < bx_resets.size() && bx_edges + 10 >= bx_resets[bx_reset_next].after_edge) begin
        lock_before_reset();
        lock_at_bx_reset = 1'b1;
      end
      watch_bx_reset();
      if (send_queue.size() < 3) push_random_item(0);
      next_cycle();
    end
    framer_mode = FRAMER_HIGH;
    judge_other();
    if (locked_bx_resets != bx_resets.size())
      fail($sformatf("bench: the lock was set at %0d of %0d crossing resets", locked_bx_resets, bx_resets.size()));
  endtask

  // RATE SWITCH TEST
  task automatic run_rate_switch();
    stub_valid_percent = 50;
    startup();
    configure_random_cones();
    until_idle();
    wait_for_map();
    hold_random_old = 1'b1;
    framer_mode = FRAMER_RANDOM;
    framer_low_percent = 8;
    lock_run = 1'b1;
    lock_percent_run = 40;
    lock_percent = lock_percent_run;
    for (int round = 0; round < 24; round++) begin
      random_traffic(random_range(10, 70), 0);
      push_random_control(random_range(1, 4), !model.rate_lr, random_range(0, 2));
    end
    random_traffic(40, 0);
    framer_mode = FRAMER_HIGH;
  endtask

  // BACK-PRESSURE TEST
  task automatic run_backpressure();
    stub_valid_percent = 60;
    startup();
    configure_random_cones();
    push_control(4, 1'b0);
    until_idle();
    wait_for_map();
    for (int round = 0; round < 8; round++) begin
      int entry;
      entry = random_range(0, 31);
      if (round == 4) begin
        push_control(random_range(1, 4), 1'b1);
        until_idle();
      end
      // fill at K = 4 with the framer as low as the rules allow
      framer_mode = FRAMER_LOW;
      for (int index = 0; index < 22; index++) push_request(random_range(0, 2047), (index % 3 == 0) ? entry : random_range(0, 31), 0, 0, 66, 110);
      push_write(entry, random_cone());
      push_control(random_range(1, 4), model.rate_lr, 0, 1'b1);
      for (int index = 0; index < 6; index++) push_request(random_range(0, 2047), entry, 0, 0, 66, 110);
      push_control(4, model.rate_lr, 0, 1'b1);
      for (int index = 0; index < 6; index++) push_request(random_range(0, 2047), entry, 0, 0, 66, 110);
      until_sent();
      framer_mode = FRAMER_HIGH;
      until_idle();
    end
  endtask

  // AGE TEST
  task automatic age_probe(bit switch_after);
    item_t item;
    int    start_exact;
    // keep the queues full at two words a region
    for (int index = 0; index < 30; index++) push_request(random_range(0, 2047), random_range(0, 31), 0, 0, 66, 100);
    until_sent();
    item = blank_item();
    item.packet = make_request(0, random_range(0, 2047), random_range(0, 31), 1'b0);
    item.probe = 1'b1;
    item.probe_age = AGE_MAX;
    item.gap = 3;
    send_queue.push_back(item);
    start_exact = probes_exact + probes_missed;
    if (switch_after) push_control(4, !model.rate_lr);
    for (int index = 0; index < 8; index++) push_request(random_range(0, 2047), random_range(0, 31), 0, 0, 66, 90);
    while (probes_exact + probes_missed == start_exact) next_cycle();
    framer_forced_low = FRAMER_LOW_MAX;
    until_sent();
    until_idle();
  endtask

  // youngest crossing, into an idle block
  task automatic young_probe();
    item_t item;
    int    start_exact;
    until_idle();
    cycles(random_range(2, 9));
    item = blank_item();
    item.packet = make_request(0, random_range(0, 2047), random_range(0, 31), 1'b0);
    item.probe = 1'b1;
    item.probe_age = AGE_MIN;
    send_queue.push_back(item);
    start_exact = probes_exact + probes_missed;
    while (probes_exact + probes_missed == start_exact) next_cycle();
    until_idle();
  endtask

  task automatic run_age();
    int young_start;
    int young_exact;
    stub_valid_percent = 70;
    startup();
    configure_random_cones();
    push_control(4, 1'b1);
    until_idle();
    until_crossing(first_bc0 + AGE_MAX + 20);
    for (int probe = 0; probe < 16 && probes_exact < 6; probe++) age_probe(1'b0);
    push_control(4, 1'b0);
    until_idle();
    for (int probe = 0; probe < 10 && probes_exact < 9; probe++) begin
      age_probe(1'b1);
      push_control(4, 1'b0);
      until_idle();
    end
    if (probes_exact < 9) fail($sformatf("only %0d requests were taken at age %0d exactly", probes_exact, AGE_MAX));
    $display("INFO age probes at %0d: %0d exact, %0d off by the bench", AGE_MAX, probes_exact, probes_missed);

    young_start = probes_exact;
    for (int probe = 0; probe < 12; probe++) begin
      if (probe == 6) push_control(4, 1'b1);
      young_probe();
    end
    young_exact = probes_exact - young_start;
    if (young_exact < 8) fail($sformatf("only %0d requests were taken at age %0d exactly", young_exact, AGE_MIN));
    $display("INFO age probes at %0d: %0d exact", AGE_MIN, young_exact);
  endtask

  // ORBIT TEST
  longint orbit_start;

  function automatic void plan_orbit();
    orbit_start = first_bc0;
    for (longint s = orbit_start + ORBIT; s <= plan_length; s += ORBIT) plan_bc0[s] = 1'b1;
    // lap end inside the orbit: the orbit's last row followed by the next one
    planted[orbit_start + LAP_END] = lanes8(make_stub(740, 2));
    planted[orbit_start + LAP_END + 1] = lanes8(make_stub(730, 0), make_stub(731, 0), make_stub(732, 0), make_stub(733, 0));
    planted[orbit_start + ROWS] = lanes8(make_stub(710, 0), make_stub(711, 0), make_stub(712, 0), make_stub(713, 0));
    planted[orbit_start + ROWS + LAP_END] = lanes8(make_stub(741, 2));
    planted[orbit_start + ROWS + LAP_END + 1] = lanes8(make_stub(734, 0), make_stub(735, 0), make_stub(736, 0), make_stub(737, 0));
    // orbit end: 3,563 at the last row, then crossing 0 at row 0, while the
    // row after the last still holds the crossing one map older
    planted[orbit_start + ORBIT - ROWS] = lanes8(make_stub(700, 0), make_stub(701, 0), make_stub(702, 0), make_stub(703, 0));
    planted[orbit_start + 3562] = lanes8(make_stub(742, 2));
    planted[orbit_start + 3563] = lanes8(make_stub(740, 2), make_stub(741, 3));
    planted[orbit_start + ORBIT] = lanes8(make_stub(720, 1), make_stub(721, 1), make_stub(722, 1), make_stub(723, 1));
    planted[orbit_start + ORBIT + 1] = lanes8(make_stub(725, 1));
  endfunction

  task automatic orbit_request(longint serial, bit orbit_last_wanted);
    push_request_at(serial, 700, 0);
    until_sent();
    if (current_item.packet[24] != orbit_last_wanted)
      fail($sformatf("bench: crossing %0d sent with orbit_last %b", serial, current_item.packet[24]));
  endtask

  task automatic run_orbit();
    stub_valid_percent = 40;
    startup();
    push_write(0, make_cone(0, 50, 0, 7));
    push_control(4, 1'b0);
    until_idle();
    framer_mode = FRAMER_RANDOM;
    framer_low_percent = 5;

    until_crossing(orbit_start + LAP_END + 1 + AGE_MIN + 30);
    orbit_request(orbit_start + LAP_END, 1'b0);
    orbit_request(orbit_start + LAP_END - 1, 1'b0);
    orbit_request(orbit_start + LAP_END + 1, 1'b0);
    orbit_request(orbit_start + ROWS - 1, 1'b0);
    until_crossing(orbit_start + ROWS + LAP_END + 1 + AGE_MIN + 10);
    orbit_request(orbit_start + ROWS + LAP_END, 1'b0);
    until_idle();

    // sparse traffic through the rest of the orbit
    while (bx_edges < orbit_start + ORBIT + AGE_MIN + 4) begin
      if (send_queue.size() == 0 && chance(3)) push_random_item(0);
      next_cycle();
    end
    push_write(0, make_cone(0, 50, 0, 7));
    push_control(4, 1'b0);
    orbit_request(orbit_start + 3563, 1'b1);
    orbit_request(orbit_start + 3562, 1'b0);
    orbit_request(orbit_start + ORBIT, 1'b0);
    push_control(2, 1'b1);
    orbit_request(orbit_start + 3563, 1'b1);
    until_idle();
    random_traffic(12, 0);
    push_control(4, 1'b0);
    orbit_request(orbit_start + 3563, 1'b1);
    until_idle();

    // A row of the last lap is written again by the crossing 492 later with a
    // map of 512 (236 with 256), sooner than in a full lap, which leaves the
    // least room for a late read. Crossing 3,563 goes in old, among queued
    // regions and behind a stalling framer.
    push_write(0, make_cone(0, 50, 0, 7));
    until_crossing(orbit_start + 3563 + AGE_MAX - 15);
    framer_mode = FRAMER_RANDOM;
    framer_low_percent = 30;
    for (int index = 0; index < 12; index++) push_request(random_range(0, 2047), random_range(0, 31), 0, 0, 66, 100);
    watched_serial = orbit_start + 3563;
    push_request_at(orbit_start + 3563, 700, 0);
    for (int index = 0; index < 12; index++) push_request(random_range(0, 2047), random_range(0, 31), 0, 0, 66, 100);
    until_idle();
    framer_mode = FRAMER_HIGH;
    $display("INFO crossing 3563 taken at age %0d on the last lap", watched_age);
    if (watched_age < AGE_MAX - 15) fail($sformatf("bench: crossing 3563 taken at age %0d", watched_age));
  endtask

  // LATENCY TEST
  task automatic latency_probe(inout int worst);
    until_idle();
    cycles(random_range(3, 11));
    latency_armed = 1'b1;
    latency_last = -1;
    push_request(random_range(0, 2047), random_range(0, 31));
    until_idle();
    if (latency_last < 0) fail("latency probe saw no word");
    if (latency_last > worst) worst = latency_last;
  endtask

  task automatic run_latency();
    int worst_hr;
    int worst_lr;
    int worst;
    worst_hr = -1;
    worst_lr = -1;
    startup();
    configure_random_cones();
    until_idle();
    wait_for_map();
    for (int probe = 0; probe < 12; probe++) latency_probe(worst_hr);
    push_control(2, 1'b1);
    until_idle();
    cycles(10);
    for (int probe = 0; probe < 12; probe++) latency_probe(worst_lr);
    worst = (worst_hr > worst_lr) ? worst_hr : worst_lr;
    $display("INFO first word after %0d core edges in hr, %0d in lr", worst_hr, worst_lr);
    $display("FIGURE first_word_cycles %0d", worst);
    if (worst > LATENCY_LIMIT || worst < 0) fail($sformatf("first word after %0d core edges, limit %0d", worst, LATENCY_LIMIT));
  endtask

  // WORKLOAD AND PATTERNS
  localparam int STREAM_REGIONS = 400;

  task automatic push_rotating_two_bank(int regions, int stream);
    for (int index = 0; index < regions; index++) begin
      int        entry;
      int        bank;
      int        half_width;
      int        low;
      int        seed_position;
      bit [23:0] cone;
      entry = random_range(0, 7);
      bank = index % 4;
      cone = model.cone[entry];
      half_width = int'(cone[14:7]);
      low = 512 * bank + random_range(512 - 2 * half_width, 511);
      seed_position = wrap_position(low + half_width - int'($signed(cone[23:15])));
      if (window_low(11'(seed_position), cone) / 512 != bank || !window_two_banks(11'(seed_position), cone))
        fail("bench: rotating stream seed out of its bank");
      push_request(seed_position, entry, 0, stream, 66, 120);
    end
  endtask

  // SPREAD STREAMS AT EACH PHASE
  // Lower banks 0, 1, 3, 2 with the third region on one bank, and 0, 2, 3, 1
  // with the fourth on one bank. Both are spread, and both fall to two regions
  // in three cycles if the bank schedule's cycle classes repeat every two
  // cycles instead of four.
  localparam int ALIGNED_REGIONS = 120;

  function automatic void push_spread_region(int bank, bit two_banks, int stream);
    int        entry;
    int        half_width;
    int        low;
    int        seed_position;
    bit [23:0] cone;
    entry = random_range(0, 7);
    cone = model.cone[entry];
    half_width = int'(cone[14:7]);
    if (two_banks) low = 512 * bank + random_range(512 - 2 * half_width, 511);
    else low = 512 * bank + random_range(0, 511 - 2 * half_width);
    seed_position = wrap_position(low + half_width - int'($signed(cone[23:15])));
    if (window_low(11'(seed_position), cone) / 512 != bank || window_two_banks(11'(seed_position), cone) != two_banks)
      fail("bench: spread stream seed out of its bank");
    push_request(seed_position, entry, 0, stream, 66, 120);
  endfunction

  task automatic aligned_streams(output int worst);
    int banks [2][4];
    bit two_banks [2][4];
    banks = '{'{0, 1, 3, 2}, '{0, 2, 3, 1}};
    two_banks = '{'{1, 1, 0, 1}, '{1, 1, 1, 0}};
    worst = 1000;
    for (int pattern = 0; pattern < 2; pattern++) begin
      bit [3:0] phases_seen;
      phases_seen = '0;
      for (int alignment = 0; alignment < 4; alignment++) begin
        int stream;
        int rate;
        stream = 10 + 4 * pattern + alignment;
        until_idle();
        cycles(2);
        while ((cycle_edge + 1) % 4 != alignment) next_cycle();
        for (int index = 0; index < ALIGNED_REGIONS; index++)
          push_spread_region(banks[pattern][index % 4], two_banks[pattern][index % 4], stream);
        measure_stream(stream, ALIGNED_REGIONS, rate);
        if (stream_first_accept >= 0) phases_seen[stream_first_accept % 4] = 1'b1;
        $display("INFO spread pattern %0d, first request taken at clk_hr edge %0d: %0d regions per thousand cycles",
                 pattern, stream_first_accept, rate);
        if (rate < worst) worst = rate;
      end
      if (phases_seen != 4'hF) fail($sformatf("bench: spread pattern %0d started at phases %b only", pattern, phases_seen));
    end
  endtask

  task automatic run_workload();
    int rate_rotating;
    int rate_seeds;
    int rate_aligned;
    int slowest;
    stub_valid_percent = 60;
    startup();
    for (int entry = 0; entry < 8; entry++)
      push_write(entry, make_cone(random_range(-256, 255), random_range(128, 255), random_range(-8, 7), random_range(0, 7)));
    push_write(8, make_cone(0, 255, 0, 7));
    push_control(2, 1'b0);
    until_idle();
    wait_for_map();

    push_rotating_two_bank(STREAM_REGIONS, 1);
    measure_stream(1, STREAM_REGIONS, rate_rotating);

    for (int index = 0; index < STREAM_REGIONS; index++) begin
      int seeds [4];
      seeds = '{100, 768, 1280, 1792};
      push_request(seeds[index % 4], 8, 0, 2, 66, 120);
    end
    measure_stream(2, STREAM_REGIONS, rate_seeds);

    aligned_streams(rate_aligned);

    $display("INFO regions per thousand cycles: rotating two-bank %0d, seeds 100/768/1280/1792 %0d, phase-aligned spread %0d",
             rate_rotating, rate_seeds, rate_aligned);
    slowest = rate_rotating;
    if (rate_seeds < slowest) slowest = rate_seeds;
    if (rate_aligned < slowest) slowest = rate_aligned;
    $display("FIGURE regions_per_kcycle %0d", slowest);
    if (slowest < 1000)
      fail($sformatf("spread streams run at %0d regions per thousand cycles, limit 1000", slowest));
  endtask

  task automatic run_patterns();
    int rate_fixed;
    int rate_sectors;
    stub_valid_percent = 60;
    startup();
    configure_random_cones();
    push_write(9, make_cone(0, 200, 0, 7));
    push_control(2, 1'b0);
    until_idle();
    wait_for_map();

    for (int index = 0; index < 300; index++) begin
      int seeds [4];
      seeds = '{400, 612, 1124, 1636};
      push_request(seeds[index % 4], 9, 0, 3, 66, 120);
    end
    measure_stream(3, 300, rate_fixed);

    for (int index = 0; index < 300; index++)
      push_request(512 * (index % 4) + random_range(0, 511), random_range(0, 31), 0, 4, 66, 120);
    measure_stream(4, 300, rate_sectors);

    // the same fixed seeds at K = 1 and with the framer stalling
    push_control(1, 1'b0);
    framer_mode = FRAMER_RANDOM;
    framer_low_percent = 10;
    for (int index = 0; index < 200; index++) push_request(512 * (index % 4) + random_range(0, 511), random_range(0, 31));
    until_idle();
    framer_mode = FRAMER_HIGH;

    $display("FIGURE regions_per_kcycle_fixed_seeds %0d", rate_fixed);
    $display("FIGURE regions_per_kcycle_sector_seeds %0d", rate_sectors);
  endtask

  // RUN
  longint watchdog_ns = 200000;

  initial begin : watchdog
    wait (setup_done);
    #(watchdog_ns * 1.0);
    $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

  task automatic finish_run();
    until_idle();
    framer_mode = FRAMER_HIGH;
    cycles(40);
    if (expected.size() != 0) fail($sformatf("%0d regions never finished", expected.size()));
    judge_other();
    $display("INFO %0d packets, %0d requests, %0d regions checked, %0d with tag only, %0d words checked, %0d hit_out checks",
             packets_taken, requests_taken, regions_checked, regions_unchecked, words_checked, hit_checks);
    $display("INFO %0d rate switches, %0d core resets, %0d crossing resets, %0d requests across a crossing reset",
             rate_switches, core_resets, bx_resets_done, requests_over_bx_reset);
    $display("INFO %0d lock writes, %0d cone writes taken, %0d dropped under the lock, %0d regions changed by the lock",
             lock_writes, cone_writes_taken, cone_writes_dropped, lock_visible);
    if (ROWS > 256)
      $display("INFO %0d requests for rows 0 to 255, %0d for rows 256 to %0d", requests_lower_rows, requests_upper_rows, ROWS - 1);
    if (regions_checked == 0) fail("no region was checked");
    if (lock_run && (cone_writes_dropped == 0 || lock_visible == 0))
      fail($sformatf("bench: %0d cone writes dropped and %0d regions changed by the lock", cone_writes_dropped, lock_visible));
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "directed";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.272;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    for (int index = 0; index < test_name.len(); index++) random_state = random_state * 64'd31 + longint'(test_name.getc(index));
    void'(random32());

    // clocks scale with the period given for clk_hr
    period_hr_ps = longint'(period_ns * 1000.0);
    period_lr_ps = longint'(period_ns * 1000.0 * 14.545 / 7.272);
    period_bx_ps = longint'(period_ns * 1000.0 * 24.95 / 7.272);
    first_hr_ps = 1000 + random_range(0, int'(period_hr_ps) - 1) + 7;
    first_lr_ps = 1000 + random_range(0, int'(period_lr_ps) - 1) + 3;
    first_bx_ps = 1000 + random_range(0, int'(period_bx_ps) - 1) + 11;

    case (test_name)
      "orbit": plan_length = ORBIT + 600;
      "bx_reset": plan_length = 2600;
      default: plan_length = 6000;
    endcase
    plan_bc0 = new[plan_length + 2];
    foreach (plan_bc0[s]) plan_bc0[s] = 1'b0;
    plan_first_bc0();
    case (test_name)
      "resets": plan_resets();
      "bx_reset": plan_bx_reset_test();
      "orbit": plan_orbit();
      "directed": plant_directed();
      default: ;
    endcase
    build_plan();
    hit_log[1] = '0;
    hit_log[2] = '0;
    watchdog_ns = (test_name == "orbit") ? 200000 : 140000;
    watchdog_ns = longint'(real'(watchdog_ns) * period_ns / 7.272);
    $display("INFO test %s seed %0d, clk_hr %0d ps, clk_lr %0d ps, clk_bx %0d ps", test_name, seed, period_hr_ps, period_lr_ps, period_bx_ps);
    setup_done = 1'b1;

    case (test_name)
      "directed": run_directed();
      "random": run_random();
      "resets": run_resets();
      "bx_reset": run_bx_reset();
      "rate_switch": run_rate_switch();
      "backpressure": run_backpressure();
      "orbit": run_orbit();
      "latency": run_latency();
      "workload": run_workload();
      "patterns": run_patterns();
      "age": run_age();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

`timescale 1ps/1ps
module ssu_tb_timer;
  function automatic longint now_ps();
    return longint'($time);
  endfunction
endmodule
