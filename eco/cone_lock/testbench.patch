diff -ru a/tb/ssu_tb.sv b/tb/ssu_tb.sv
--- a/tb/ssu_tb.sv
+++ b/tb/ssu_tb.sv
@@ -307,6 +307,7 @@
   longint     last_bx_reset_edge = -1;
   longint     bx_assert_delay_ps = 0;
   longint     bx_length_ps = 0;
+  longint     bx_release_ps = 0;
   int         hit_checks = 0;
 
   initial begin : crossing_side
@@ -358,11 +359,13 @@
           begin
             #(ps(bx_assert_delay_ps));
             rst_bx_n = 1'b0;
+            if (lock_at_bx_reset) crossing_reset_locked();
             model.crossing_reset();
             last_bx_reset_edge = bx_edges;
             bx_resets_done++;
             #(ps(bx_length_ps));
             rst_bx_n = 1'b1;
+            bx_release_ps = now_ps();
           end
         join_none
       end
@@ -381,6 +384,9 @@
     bit        probe;         // age probe, offered only into a free place
     int        probe_age;
     bit        keep_rate;     // control write that takes the rate in force at its offer
+    bit        keep_lock;     // control write that takes the lock in force at its offer
+    int        mark;          // acceptance edge kept under this number, or 0
+    bit        after_bx_release; // offered once rst_bx_n is high
   } item_t;
 
   typedef struct {
@@ -463,6 +469,27 @@
   int     free_streak = 0;
   longint probe_offer_sample = 0;
 
+  // lock
+  int     lock_percent = 0;          // random control writes that set or clear the lock
+  int     lock_percent_run = 0;
+  bit     lock_run = 1'b0;
+  int     lock_writes = 0;
+  int     cone_writes_taken = 0;
+  int     cone_writes_dropped = 0;
+  int     lock_visible = 0;          // regions that an unlocked table would change
+  bit     lock_at_core_reset = 1'b0; // the next core reset must find the lock set
+  bit     lock_at_bx_reset = 1'b0;
+  int     locked_core_resets = 0;
+  int     locked_bx_resets = 0;
+  bit [23:0] unlocked_cone [CONE_ENTRIES];
+  bit [23:0] other_cone [CONE_ENTRIES];
+  bit     other_locked = 1'b0;
+  string  other_case = "";
+  int     other_visible = 0;         // regions that the other table would change
+  longint marked_edges [int];
+  int     marked_in_flight [int];    // regions outstanding when the marked packet was taken
+  localparam int MARK_CORE_RELEASE = 100;
+
   // measurements
   int     stream_active = 0;
   int     stream_offer_gaps = 0;
@@ -501,7 +528,9 @@
     longint count;
     longint serial;
     bit     orbit_last;
+    if (item.after_bx_release && rst_bx_n !== 1'b1) return 0;
     if (item.keep_rate) item.packet[2] = model.rate_lr;
+    if (item.keep_lock) item.packet[3] = model.locked;
     if (!item.pick && !item.probe && item.serial < 0) return 1;
     edge_ps = next_edge_ps();
     count = bx_count_at(edge_ps);
@@ -552,6 +581,61 @@
     return 0;
   endfunction
 
+  // LOCK ACCOUNTING
+  // Two more tables take the cone writes. One takes them all, as a block
+  // without the lock would. The other starts at a reset with the lock set, as
+  // the table of a block whose reset did the wrong thing to the lock, and a
+  // run fails when no request after that reset could tell the two apart.
+  function automatic void count_write(bit [31:0] packet);
+    int address;
+    address = int'(packet[29:24]);
+    if (address < CONE_ENTRIES) begin
+      unlocked_cone[address] = packet[23:0];
+      if (!other_locked) other_cone[address] = packet[23:0];
+      if (model.locked) cone_writes_dropped++;
+      else cone_writes_taken++;
+    end else if (address == CONTROL_ADDRESS) begin
+      other_locked = packet[3];
+      if (packet[3]) lock_writes++;
+    end
+  endfunction
+
+  function automatic bit changes_result(region_entry_t entry, bit [23:0] cone);
+    region_t result;
+    if (cone == model.cone[entry.request[23:19]]) return 0;
+    result = region_result(entry.request, cone, entry.result.k,
+                           model.map_rows[entry.row_this], model.map_rows[entry.row_next]);
+    return result.words != entry.result.words;
+  endfunction
+
+  function automatic void lock_effect(region_entry_t entry);
+    if (changes_result(entry, unlocked_cone[entry.request[23:19]])) lock_visible++;
+    if (other_case != "" && changes_result(entry, other_cone[entry.request[23:19]])) other_visible++;
+  endfunction
+
+  function automatic void judge_other();
+    if (other_case == "") return;
+    $display("INFO %0d regions after the %s would show a wrong lock", other_visible, other_case);
+    if (other_visible == 0) fail($sformatf("bench: no region after the %s would show a wrong lock", other_case));
+    other_case = "";
+  endfunction
+
+  function automatic void start_other(string what, bit locked);
+    judge_other();
+    other_cone = model.cone;
+    other_locked = locked;
+    other_visible = 0;
+    other_case = what;
+  endfunction
+
+  // A crossing reset must leave the lock set, so the other table clears it.
+  function automatic void crossing_reset_locked();
+    lock_at_bx_reset = 1'b0;
+    if (!model.locked) fail("bench: the lock was not set at the crossing reset");
+    locked_bx_resets++;
+    start_other("crossing reset", 1'b0);
+  endfunction
+
   // ACCEPTANCE
   function automatic void accept_packet(longint edge_ps, longint edge_number);
     item_t item;
@@ -559,6 +643,16 @@
     pkt_pending = 1'b0;
     packets_taken++;
     offer_idle_cycles = 0;
+    if (item.mark != 0) begin
+      marked_edges[item.mark] = edge_number;
+      marked_in_flight[item.mark] = expected.size();
+    end
+    if (item.mark == MARK_CORE_RELEASE)
+      $display("INFO cone write behind the core reset taken at clk_hr edge %0d after the release",
+               edge_number - core_edges_at(1'b0, release_ps));
+    if (item.after_bx_release)
+      $display("INFO cone write behind the crossing reset taken at core edge %0d after the release",
+               edge_number - core_edges_at(on_lr, bx_release_ps));
     case (packet_kind(item.packet))
       PACKET_REQUEST: begin
         region_entry_t entry;
@@ -603,12 +697,14 @@
           if (last_bx_reset_edge >= 0 && item.serial < last_bx_reset_edge && bx_count_at(edge_ps) > last_bx_reset_edge)
             requests_over_bx_reset++;
         end
+        if (entry.checked) lock_effect(entry);
         expected.push_back(entry);
         if (latency_armed) latency_accept_edge = edge_number;
         if (item.stream != 0 && item.stream == stream_active && stream_first_accept < 0) stream_first_accept = edge_number;
       end
       PACKET_WRITE: begin
         bit changed;
+        count_write(item.packet);
         changed = model.write_register(item.packet);
         last_rate_write_sample = changed ? samples : last_rate_write_sample;
         if (changed) begin
@@ -769,9 +865,18 @@
     join_none
   endtask
 
+  // A core reset must clear the lock, so the other table keeps it.
   function automatic void core_reset_seen();
     core_reset_flag = 1'b0;
+    judge_other();
+    if (lock_at_core_reset) begin
+      if (!model.locked) fail("bench: the lock was not set at the core reset");
+      locked_core_resets++;
+    end
     model.core_reset();
+    foreach (unlocked_cone[entry]) unlocked_cone[entry] = '0;
+    if (lock_at_core_reset) start_other("core reset", 1'b1);
+    lock_at_core_reset = 1'b0;
     expected.delete();
     hold_active = 1'b0;
     hold_fresh = 1'b0;
@@ -952,6 +1057,9 @@
     item.probe = 1'b0;
     item.probe_age = AGE_MAX;
     item.keep_rate = 1'b0;
+    item.keep_lock = 1'b0;
+    item.mark = 0;
+    item.after_bx_release = 1'b0;
     return item;
   endfunction
 
@@ -990,13 +1098,37 @@
     push_packet(make_write(address, data), gap);
   endfunction
 
-  function automatic void push_control(int k, bit lr, int gap = 0, bit keep_rate = 1'b0);
+  function automatic void push_control(int k, bit lr, int gap = 0, bit keep_rate = 1'b0, bit lock = 1'b0,
+                                       bit keep_lock = 1'b0);
     bit [23:0] data;
-    data = 24'(random32()) & 24'hFFFFF8;
+    data = 24'(random32()) & 24'hFFFFF0;
     data[1:0] = 2'(k - 1);
     data[2] = lr;
+    data[3] = lock;
     push_write(CONTROL_ADDRESS, data, gap);
     send_queue[send_queue.size() - 1].keep_rate = keep_rate;
+    send_queue[send_queue.size() - 1].keep_lock = keep_lock;
+  endfunction
+
+  // Random control writes keep the lock unless lock traffic is on. The lock
+  // draw is made only then, so that the other runs see the same random
+  // sequence as before the lock.
+  function automatic void push_random_control(int k, bit lr, int gap = 0, bit keep_rate = 1'b0);
+    bit lock;
+    bit keep_lock;
+    lock = 1'b0;
+    keep_lock = 1'b1;
+    if (lock_percent > 0) begin
+      if (chance(lock_percent)) begin
+        lock = chance(50);
+        keep_lock = 1'b0;
+      end
+    end
+    push_control(k, lr, gap, keep_rate, lock, keep_lock);
+  endfunction
+
+  function automatic void mark_last(int mark);
+    send_queue[send_queue.size() - 1].mark = mark;
   endfunction
 
   function automatic bit [23:0] random_cone();
@@ -1015,6 +1147,56 @@
     until_idle();
   endtask
 
+  // LOCK AROUND RESETS
+  // A lock write goes out a few crossings ahead of a reset, ahead of queued
+  // requests that may wait for a crossing old enough, and the control writes
+  // behind it keep the lock until the reset asserts. At a crossing reset a
+  // cone write then goes in while rst_bx_n is low, and a second one with
+  // requests for its entry as soon as it is high again. Both go ahead of the
+  // queued packets, behind the one on the port.
+  bit watch_bx = 1'b0;
+  bit bx_low_seen = 1'b0;
+
+  function automatic void lock_before_reset();
+    lock_percent = 0;
+    foreach (send_queue[index])
+      if (send_queue[index].packet[31:24] == {2'b01, 6'(CONTROL_ADDRESS)}) send_queue[index].keep_lock = 1'b1;
+    push_control(random_range(1, 4), model.rate_lr, .keep_rate(1'b1), .lock(1'b1));
+    send_queue.push_front(send_queue.pop_back());
+  endfunction
+
+  function automatic void watch_bx_reset();
+    int entry;
+    if (rst_bx_n === 1'b1) bx_low_seen = 1'b0;
+    if (rst_bx_n !== 1'b0 || bx_low_seen) return;
+    bx_low_seen = 1'b1;
+    entry = random_range(0, 31);
+    push_write(random_range(0, 31), random_cone());
+    push_write(entry, make_cone(random_range(-256, 255), 255, random_range(-8, 7), 7));
+    send_queue[send_queue.size() - 1].after_bx_release = 1'b1;
+    for (int index = 0; index < 3; index++) push_request(random_range(0, 2047), entry);
+    repeat (5) send_queue.push_front(send_queue.pop_back());
+    lock_percent = lock_percent_run;
+  endfunction
+
+  // The packets in hand go back behind a cone write and requests for its
+  // entry, so that the write is the first packet after the release.
+  task automatic core_reset_with_write();
+    item_t waiting [$];
+    int    entry;
+    waiting = send_queue;
+    if (pkt_pending) waiting.push_front(current_item);
+    send_queue.delete();
+    pkt_pending = 1'b0;
+    entry = random_range(0, 31);
+    push_write(entry, make_cone(random_range(-256, 255), 255, random_range(-8, 7), 7));
+    mark_last(MARK_CORE_RELEASE);
+    for (int index = 0; index < 3; index++) push_request(random_range(0, 2047), entry, 0, 0, AGE_MIN + 2, 120);
+    foreach (waiting[index]) send_queue.push_back(waiting[index]);
+    lock_at_core_reset = 1'b1;
+    pulse_core_reset(8 * period_lr_ps, random_range(0, 2000));
+  endtask
+
   function automatic void push_random_item(int rate_percent);
     int pick;
     int gap;
@@ -1029,13 +1211,13 @@
     end else if (pick < 850) begin
       push_write(random_range(0, 31), random_cone(), gap);
     end else if (pick < 900) begin
-      push_control(random_range(1, 4), model.rate_lr, gap, 1'b1);
+      push_random_control(random_range(1, 4), model.rate_lr, gap, 1'b1);
     end else if (pick < 940) begin
       push_packet({2'(random_range(2, 3)), 30'(random32())}, gap);
     end else if (pick < 970) begin
       push_write(random_range(33, 63), 24'(random32()), gap);
     end else if (pick < 970 + rate_percent) begin
-      push_control(random_range(1, 4), !model.rate_lr, gap);
+      push_random_control(random_range(1, 4), !model.rate_lr, gap);
     end else begin
       push_request(random_range(0, 2047), random_range(0, 31), gap);
     end
@@ -1045,6 +1227,7 @@
     int pushed;
     pushed = 0;
     while (pushed < count) begin
+      if (watch_bx) watch_bx_reset();
       if (send_queue.size() < 3) begin
         push_random_item(rate_percent);
         pushed++;
@@ -1163,6 +1346,31 @@
       fail($sformatf("model: signed case gives %h %h", result.words[0], result.words[1]));
   endfunction
 
+  function automatic void model_lock_check();
+    ssu_model probe;
+    probe = new();
+    void'(probe.write_register(make_write(4, 24'h123456)));
+    void'(probe.write_register(make_write(CONTROL_ADDRESS, 24'h00000B)));
+    void'(probe.write_register(make_write(4, 24'h654321)));
+    if (probe.cone[4] != 24'h123456 || !probe.locked || probe.k() != 4)
+      fail($sformatf("model: cone write under the lock gives %h, lock %b, K %0d", probe.cone[4], probe.locked, probe.k()));
+    void'(probe.write_register(make_write(CONTROL_ADDRESS, 24'h00000E)));
+    void'(probe.write_register(make_write(40, 24'h000000)));
+    probe.crossing_reset();
+    void'(probe.write_register(make_write(4, 24'h654321)));
+    if (probe.cone[4] != 24'h123456 || !probe.locked || probe.k() != 3 || !probe.rate_lr)
+      fail($sformatf("model: lock after K, rate, address 40 and a crossing reset gives %h, lock %b", probe.cone[4], probe.locked));
+    void'(probe.write_register(make_write(CONTROL_ADDRESS, 24'hFFFFF6)));
+    void'(probe.write_register(make_write(4, 24'h654321)));
+    if (probe.cone[4] != 24'h654321 || probe.locked)
+      fail($sformatf("model: cone write after the unlock gives %h, lock %b", probe.cone[4], probe.locked));
+    void'(probe.write_register(make_write(CONTROL_ADDRESS, 24'h000008)));
+    probe.core_reset();
+    void'(probe.write_register(make_write(5, 24'h000777)));
+    if (probe.locked || probe.cone[5] != 24'h000777 || probe.cone[4] != '0)
+      fail($sformatf("model: cone write after a core reset gives %h, lock %b", probe.cone[5], probe.locked));
+  endfunction
+
   localparam int E_ONE = 0;        // offset 0, half-width 50
   localparam int E_TWO = 1;        // offset 0, half-width 100
   localparam int E_SIGNED = 2;     // offset +255, half-width 255, predicted bend -8
@@ -1172,9 +1380,156 @@
   localparam int E_SWAP = 7;       // rewritten between two requests
   localparam int E_RANK = 8;       // half-width 255, predicted bend 1
   localparam int E_LAST = 9;       // offset 0, half-width 60, bend width 7
+  localparam int E_LOCK = 10;      // rewritten around lock writes
 
   longint directed_base;
 
+  // CONE-TABLE LOCK
+  // The lock section's crossings all hold the same four stubs, one inside the
+  // window of each lock cone and none at the seed, so that every request of
+  // the section tells which entry it used, the reset value included.
+  localparam int LOCK_SEED = 1024;
+  localparam int LOCK_CROSSINGS = 1000;
+  longint    lock_base;
+  bit [23:0] lock_cones [4];
+
+  function automatic bit [127:0] lock_lanes();
+    return lanes8(make_stub(1030, 0), make_stub(774, 1), make_stub(1274, 2), make_stub(1180, -1));
+  endfunction
+
+  function automatic void lock_request();
+    push_request(LOCK_SEED, E_LOCK, 0, 0, AGE_MIN + 2, 100);
+  endfunction
+
+  task automatic expect_back_to_back(int first, int second, string what);
+    until_sent();
+    if (!marked_edges.exists(first) || !marked_edges.exists(second) || marked_edges[second] != marked_edges[first] + 1)
+      fail($sformatf("bench: %s not taken at consecutive edges", what));
+  endtask
+
+  task automatic run_directed_lock();
+    row_t      row;
+    bit [23:0] entries [5];
+    bit [31:0] request;
+    region_t   first_result;
+    region_t   second_result;
+    longint    written_sample;
+    int        ks [4];
+    bit        rates [4];
+
+    lock_cones[0] = make_cone(0, 40, 0, 7);
+    lock_cones[1] = make_cone(-250, 40, 1, 7);
+    lock_cones[2] = make_cone(250, 40, 2, 7);
+    lock_cones[3] = make_cone(150, 20, -1, 7);
+    row = bin_lanes(lock_lanes());
+    request = make_request(0, LOCK_SEED, E_LOCK, 1'b0);
+    foreach (entries[index]) entries[index] = (index < 4) ? lock_cones[index] : 24'h0;
+    for (int first = 0; first < 5; first++) begin
+      for (int second = first + 1; second < 5; second++) begin
+        first_result = region_result(request, entries[first], 1, row, row);
+        second_result = region_result(request, entries[second], 1, row, row);
+        if (first_result.words == second_result.words) fail($sformatf("bench: lock cones %0d and %0d give one result", first, second));
+      end
+    end
+    lock_run = 1'b1;
+    until_idle();
+    until_crossing(lock_base + 102);
+
+    // lock, then a cone write
+    push_control(4, 1'b0);
+    push_write(E_LOCK, lock_cones[0]);
+    lock_request();
+    push_control(4, 1'b0, .lock(1'b1));
+    mark_last(1);
+    push_write(E_LOCK, lock_cones[1]);
+    mark_last(2);
+    lock_request();
+    expect_back_to_back(1, 2, "lock write and cone write");
+
+    // cone write, then lock write
+    push_control(4, 1'b0);
+    push_write(E_LOCK, lock_cones[1]);
+    mark_last(3);
+    push_control(4, 1'b0, .lock(1'b1));
+    mark_last(4);
+    lock_request();
+    push_write(E_LOCK, lock_cones[2]);
+    lock_request();
+    expect_back_to_back(3, 4, "cone write and lock write");
+
+    // unlock, then a cone write
+    push_control(4, 1'b0);
+    mark_last(5);
+    push_write(E_LOCK, lock_cones[2]);
+    mark_last(6);
+    lock_request();
+    expect_back_to_back(5, 6, "unlock write and cone write");
+    until_idle();
+
+    // K and rate writes with the lock kept
+    ks = '{2, 3, 1, 4};
+    rates = '{1'b0, 1'b1, 1'b1, 1'b0};
+    push_control(4, 1'b0, .lock(1'b1));
+    for (int step = 0; step < 4; step++) begin
+      push_control(ks[step], rates[step], .lock(1'b1));
+      push_write(E_LOCK, lock_cones[(step % 2 == 0) ? 0 : 3]);
+      lock_request();
+      lock_request();
+    end
+    until_idle();
+
+    // addresses 33 to 63 and dropped types would unlock if taken as control
+    push_write(33, 24'h000000);
+    push_write(63, 24'h000003);
+    push_packet({2'b10, 6'd32, 24'h000003});
+    push_packet({2'b11, 6'd32, 24'h000000});
+    push_write(E_LOCK, lock_cones[0]);
+    lock_request();
+    until_idle();
+
+    // lock and rate in one write, both ways
+    push_control(4, 1'b1);
+    push_write(E_LOCK, lock_cones[0]);
+    lock_request();
+    push_control(4, 1'b0, .lock(1'b1));
+    push_write(E_LOCK, lock_cones[1]);
+    lock_request();
+    until_idle();
+
+    // a lock write that keeps the rate has no hold
+    push_control(4, 1'b0);
+    until_idle();
+    push_control(4, 1'b0, .lock(1'b1));
+    until_sent();
+    written_sample = samples;
+    push_write(E_LOCK, lock_cones[1]);
+    until_sent();
+    if (samples - written_sample > 6) fail($sformatf("packet after a same-rate lock write waited %0d cycles", samples - written_sample));
+    lock_request();
+    until_idle();
+
+    // lock write among queued requests
+    framer_mode = FRAMER_LOW;
+    push_control(4, 1'b0);
+    for (int index = 0; index < 4; index++) lock_request();
+    push_write(E_LOCK, lock_cones[1]);
+    for (int index = 0; index < 6; index++) lock_request();
+    push_control(4, 1'b0, .lock(1'b1));
+    mark_last(7);
+    for (int index = 0; index < 6; index++) lock_request();
+    push_write(E_LOCK, lock_cones[2]);
+    for (int index = 0; index < 6; index++) lock_request();
+    push_control(2, 1'b0);
+    push_write(E_LOCK, lock_cones[3]);
+    for (int index = 0; index < 6; index++) lock_request();
+    until_sent();
+    framer_mode = FRAMER_HIGH;
+    until_idle();
+    $display("INFO lock write taken with %0d regions outstanding", marked_in_flight[7]);
+    if (marked_in_flight[7] < 4) fail($sformatf("bench: lock write taken with only %0d regions outstanding", marked_in_flight[7]));
+    if (bx_edges > lock_base + LOCK_CROSSINGS) fail("bench: lock section ran past its crossings");
+  endtask
+
   function automatic void plant_directed();
     longint p;
     p = first_bc0 + 4;
@@ -1233,12 +1588,16 @@
     planted[p + 24] = lanes8(make_stub(1010, 0), make_stub(1500, 0));
     planted[p + 25] = lanes8(make_stub(1400, 0), make_stub(1401, -7), make_stub(1402, 7), make_stub(1100, 7),
                              make_stub(900, 7));
+    // one stub in the window of each lock cone
+    lock_base = p + 36;
+    for (longint s = lock_base; s < lock_base + LOCK_CROSSINGS; s++) planted[s] = lock_lanes();
   endfunction
 
   task automatic run_directed();
     longint p;
     longint written_sample;
     model_self_check();
+    model_lock_check();
     startup();
 
     // configuration while the map fills
@@ -1356,6 +1715,8 @@
     end
     until_idle();
     framer_mode = FRAMER_HIGH;
+
+    run_directed_lock();
   endtask
 
   // RANDOM TEST
@@ -1369,6 +1730,9 @@
     framer_mode = FRAMER_RANDOM;
     framer_low_percent = 12;
     hold_random_old = 1'b1;
+    lock_run = 1'b1;
+    lock_percent_run = 40;
+    lock_percent = lock_percent_run;
     for (int phase = 0; phase < 4; phase++) begin
       framer_low_percent = (phase % 2 == 0) ? 6 : 20;
       random_traffic(300, 4);
@@ -1416,17 +1780,30 @@
     wait_for_map();
     framer_mode = FRAMER_RANDOM;
     framer_low_percent = 8;
+    lock_run = 1'b1;
+    lock_percent_run = 40;
+    lock_percent = lock_percent_run;
 
-    // core reset alone
+    // core reset alone, with the lock set
     random_traffic(120, 0);
-    core_reset_now();
+    lock_before_reset();
+    random_traffic(20, 0);
+    core_reset_with_write();
     random_traffic(60, 0);
+    lock_percent = lock_percent_run;
     reconfigure();
     random_traffic(80, 0);
+    judge_other();
 
-    // crossing reset alone
+    // crossing reset alone, with the lock set
+    until_crossing(reset_bx_alone - 8);
+    lock_before_reset();
+    lock_at_bx_reset = 1'b1;
     until_crossing(reset_bx_alone - 2);
+    watch_bx = 1'b1;
     random_traffic(200, 0);
+    watch_bx = 1'b0;
+    judge_other();
 
     // both together
     while (bx_edges < reset_bx_both) begin
@@ -1457,7 +1834,7 @@
           until_idle();
         end
         for (int index = 0; index < 4; index++) push_request(random_range(0, 2047), random_range(0, 31));
-        push_control(random_range(1, 4), direction == 0);
+        push_control(random_range(1, 4), direction == 0, .lock(step % 2 == 1));
         for (int index = 0; index < 4; index++) push_request(random_range(0, 2047), random_range(0, 31));
         write_sample = last_rate_write_sample;
         for (int wait_cycles = 0; last_rate_write_sample == write_sample; wait_cycles++) begin
@@ -1472,6 +1849,8 @@
       end
     end
     if (resets_in_hold < HOLD_EDGES) fail($sformatf("bench: only %0d core resets inside a rate switch hold", resets_in_hold));
+    if (locked_core_resets != 1 || locked_bx_resets != 1)
+      fail($sformatf("bench: %0d core resets and %0d crossing resets with the lock set", locked_core_resets, locked_bx_resets));
     $display("INFO %0d core resets inside a rate switch hold", resets_in_hold);
 
     run_test_mode();
@@ -1636,11 +2015,22 @@
     wait_for_map();
     framer_mode = FRAMER_RANDOM;
     framer_low_percent = 8;
+    lock_run = 1'b1;
+    lock_percent_run = 40;
+    lock_percent = lock_percent_run;
     while (bx_resets_done < bx_resets.size() || bx_edges < last_bx_reset_edge + 120) begin
+      if (!lock_at_bx_reset && bx_reset_next < bx_resets.size() && bx_edges + 10 >= bx_resets[bx_reset_next].after_edge) begin
+        lock_before_reset();
+        lock_at_bx_reset = 1'b1;
+      end
+      watch_bx_reset();
       if (send_queue.size() < 3) push_random_item(0);
       next_cycle();
     end
     framer_mode = FRAMER_HIGH;
+    judge_other();
+    if (locked_bx_resets != bx_resets.size())
+      fail($sformatf("bench: the lock was set at %0d of %0d crossing resets", locked_bx_resets, bx_resets.size()));
   endtask
 
   // RATE SWITCH TEST
@@ -1653,9 +2043,12 @@
     hold_random_old = 1'b1;
     framer_mode = FRAMER_RANDOM;
     framer_low_percent = 8;
+    lock_run = 1'b1;
+    lock_percent_run = 40;
+    lock_percent = lock_percent_run;
     for (int round = 0; round < 24; round++) begin
       random_traffic(random_range(10, 70), 0);
-      push_control(random_range(1, 4), !model.rate_lr, random_range(0, 2));
+      push_random_control(random_range(1, 4), !model.rate_lr, random_range(0, 2));
     end
     random_traffic(40, 0);
     framer_mode = FRAMER_HIGH;
@@ -1987,11 +2380,16 @@
     framer_mode = FRAMER_HIGH;
     cycles(40);
     if (expected.size() != 0) fail($sformatf("%0d regions never finished", expected.size()));
+    judge_other();
     $display("INFO %0d packets, %0d requests, %0d regions checked, %0d with tag only, %0d words checked, %0d hit_out checks",
              packets_taken, requests_taken, regions_checked, regions_unchecked, words_checked, hit_checks);
     $display("INFO %0d rate switches, %0d core resets, %0d crossing resets, %0d requests across a crossing reset",
              rate_switches, core_resets, bx_resets_done, requests_over_bx_reset);
+    $display("INFO %0d lock writes, %0d cone writes taken, %0d dropped under the lock, %0d regions changed by the lock",
+             lock_writes, cone_writes_taken, cone_writes_dropped, lock_visible);
     if (regions_checked == 0) fail("no region was checked");
+    if (lock_run && (cone_writes_dropped == 0 || lock_visible == 0))
+      fail($sformatf("bench: %0d cone writes dropped and %0d regions changed by the lock", cone_writes_dropped, lock_visible));
     if (failures == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d failures", failures);
     $finish;
