diff --git a/tb/shell_bench_pkg.sv b/tb/shell_bench_pkg.sv
index 0890de9..c54727c 100644
--- a/tb/shell_bench_pkg.sv
+++ b/tb/shell_bench_pkg.sv
@@ -8,6 +8,8 @@ package shell_bench_pkg;
     int          accept_edge;
     int          tile;
     logic [15:0] tag;
+    logic [5:0]  slot;
+    logic [7:0]  base;
     shell_result expect_old;
     shell_result expect_new;
     bit          two_settings;
@@ -16,9 +18,14 @@ package shell_bench_pkg;
     bit          optional;
     bit          cut;
     bit          seen [64];
+    byte unsigned got_lower [64];
+    byte unsigned got_upper [64];
     int          beats;
     int          generation;
     int          last_beat_edge;
+    shell_result options [$];
+    int          option_epoch [$];
+    bit          option_ok [$];
 
     function new(int accept_edge, int tile, logic [15:0] tag);
       this.accept_edge = accept_edge;
@@ -57,15 +64,35 @@ package shell_bench_pkg;
         if (lower_bits[8 * j +: 8] <= upper_bits[8 * j +: 8]) begin
           hits++;
         end
+        got_lower[index] = lower_bits[8 * j +: 8];
+        got_upper[index] = upper_bits[8 * j +: 8];
       end
       old_ok = old_ok && match_old;
       new_ok = new_ok && match_new;
+      foreach (options[k]) begin
+        for (int j = 0; j < lanes && option_ok[k]; j++) begin
+          index = group * lanes + j;
+          if (lower_bits[8 * j +: 8] != options[k].lower[index] || upper_bits[8 * j +: 8] != options[k].upper[index]) begin
+            option_ok[k] = 1'b0;
+          end
+        end
+      end
       seen[group] = 1'b1;
       beats++;
       last_beat_edge = now;
       return hits;
     endfunction
 
+    // Whether one of the settings that the pair could take still matches every beat
+    function bit option_matches();
+      foreach (option_ok[k]) begin
+        if (option_ok[k]) begin
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
     function string describe(int group, int lanes, logic [63:0] lower_bits, logic [63:0] upper_bits);
       string got;
       string want;
@@ -80,6 +107,15 @@ package shell_bench_pkg;
           other = {other, $sformatf(" [%0d,%0d]", expect_new.lower[group * lanes + j], expect_new.upper[group * lanes + j])};
         end
       end
+      if (options.size() > 1) begin
+        for (int k = 1; k < options.size(); k++) begin
+          other = {other, " or"};
+          for (int j = 0; j < lanes; j++) begin
+            other = {other, $sformatf(" [%0d,%0d]", options[k].lower[group * lanes + j], options[k].upper[group * lanes + j])};
+          end
+        end
+        return $sformatf("got%s, expected%s%s", got, want, other);
+      end
       return two_settings ? $sformatf("got%s, expected%s or%s", got, want, other) : $sformatf("got%s, expected%s", got, want);
     endfunction
   endclass
diff --git a/tb/shell_tester_tb.sv b/tb/shell_tester_tb.sv
index 003e762..c87ea4f 100644
--- a/tb/shell_tester_tb.sv
+++ b/tb/shell_tester_tb.sv
@@ -30,6 +30,8 @@ module shell_tester_tb;
   localparam int RESERVED_BANK = 10;
 
   localparam int NEVER = 1 << 30;
+  localparam real NEVER_NS = 1.0e12;
+  localparam real RING_PHASE_NS = 3.17;
 
   // Ports
   logic                          clk = 1'b0;
@@ -122,7 +124,7 @@ module shell_tester_tb;
 
   // Start the ring clock on an odd phase so that no ring edge meets a core edge
   initial begin
-    #3.17;
+    #RING_PHASE_NS;
     forever begin
       #(ring_period_ns / 2.0);
       ring_clk = ~ring_clk;
@@ -223,6 +225,27 @@ module shell_tester_tb;
   bit  ring_acted = 1'b0;
   int  ring_ready_core_edge = 0;
 
+  // Setting epochs, one for each content of the holding registers. A pair accepted after an epoch's earliest time
+  // may take its settings, and one accepted after its deadline must take them or later ones.
+  bit          epochs_on = 1'b0;
+  string       epoch_name [$];
+  logic [1:0]  epoch_level [$];
+  logic [63:0] epoch_lanes [$];
+  real         epoch_hold [$];
+  real         epoch_earliest [$];
+  real         epoch_deadline [$];
+  int          epoch_first_edge [$];
+  int          epoch_last_old_edge [$];
+  int          epoch_floor = 0;
+  int          epoch_taken = 0;
+  int          last_taken_edge = 0;
+  int          pairs_settled = 0;
+  bit          floor_due = 1'b0;
+  real         core_end_ns = 0.0;
+  real         transfer_ns = -NEVER_NS;
+  int          ring_reset_epoch = -1;
+  real         update_ns = 0.0;
+
   // Event counts since the end of the last core reset
   longint count_pairs = 0;
   longint count_rays = 0;
@@ -231,11 +254,12 @@ module shell_tester_tb;
   longint count_wait = 0;
   longint count_rejected = 0;
   longint count_hits = 0;
+  longint count_rejects_seen = 0;
   int     wait_allowance = 0;
 
   // Counter history for reads in mid-traffic
   localparam int HISTORY = 8192;
-  longint history [HISTORY][8];
+  longint history [HISTORY][9];
   longint count_rejects_accepted = 0;
 
   // Pairs in flight
@@ -282,7 +306,7 @@ module shell_tester_tb;
       end
     end
     for (int h = 0; h < HISTORY; h++) begin
-      for (int c = 0; c < 8; c++) begin
+      for (int c = 0; c < 9; c++) begin
         history[h][c] = 0;
       end
     end
@@ -364,6 +388,13 @@ module shell_tester_tb;
       level = shell_ref::resolve_level(header_memory[base][222:221], next_level);
       pair.present = (shell_ref::present_count(level) > pair.present) ? shell_ref::present_count(level) : pair.present;
     end
+    if (epochs_on) begin
+      pair.present = 0;
+      for (int i = (epoch_taken > epoch_floor) ? epoch_taken : epoch_floor; i < epoch_level.size(); i++) begin
+        level = shell_ref::resolve_level(header_memory[base][222:221], epoch_level[i]);
+        pair.present = (shell_ref::present_count(level) > pair.present) ? shell_ref::present_count(level) : pair.present;
+      end
+    end
     gate_pairs.push_back(pair);
     for (int t = 0; t < TILES; t++) begin
       if (tile < 0 || tile == t) begin
@@ -572,6 +603,115 @@ module shell_tester_tb;
     return shell_ref::compute(ray_memory[slot], header_memory[base], heights, level, lanes, LANES);
   endfunction
 
+  // Times of core and ring edges by their count
+  function automatic real edge_ns(int edge_index);
+    return (real'(edge_index) - 0.5) * period_ns;
+  endfunction
+
+  function automatic real ring_edge_ns(int ring_edge_index);
+    return RING_PHASE_NS + (real'(ring_edge_index) - 0.5) * ring_period_ns;
+  endfunction
+
+  task automatic add_epoch(string name, logic [1:0] level, logic [63:0] lanes, real hold, real earliest, real deadline);
+    epoch_name.push_back(name);
+    epoch_level.push_back(level);
+    epoch_lanes.push_back(lanes);
+    epoch_hold.push_back(hold);
+    epoch_earliest.push_back(earliest);
+    epoch_deadline.push_back(deadline);
+    epoch_first_edge.push_back(NEVER);
+    epoch_last_old_edge.push_back(NEVER);
+  endtask
+
+  // Give a pair every setting that it may take, oldest first
+  task automatic offer_epochs(shell_pending entry, int accept_edge, pair_item_t item, int tile);
+    real accept_ns;
+    int low;
+    int high;
+    accept_ns = edge_ns(accept_edge);
+
+    // After a core reset, take what the holding registers held where the internal reset ended. An update
+    // sampled within two core cycles of that point may or may not be part of it.
+    if (floor_due) begin
+      for (int i = epoch_floor; i < epoch_hold.size(); i++) begin
+        if (epoch_hold[i] < core_end_ns - 2.0 * period_ns) begin
+          epoch_floor = i;
+        end
+      end
+      floor_due = 1'b0;
+    end
+    low = epoch_floor;
+    high = epoch_floor;
+    for (int i = epoch_floor; i < epoch_level.size(); i++) begin
+      if (epoch_deadline[i] < accept_ns) begin
+        low = i;
+      end
+      if (epoch_earliest[i] < accept_ns) begin
+        high = i;
+      end
+    end
+    for (int i = low; i <= high; i++) begin
+      if (i == low || epoch_earliest[i] < accept_ns) begin
+        entry.options.push_back(expected_result(item.slot, item.base, epoch_level[i], lane_mask(epoch_lanes[i], tile)));
+        entry.option_epoch.push_back(i);
+        entry.option_ok.push_back(1'b1);
+      end
+    end
+    entry.expect_old = entry.options[0];
+  endtask
+
+  // Name the epochs whose settings give every beat of a pair so far, to show which settings a failing pair took
+  function automatic string epoch_matches(shell_pending entry);
+    shell_result result;
+    string names;
+    bit same;
+    names = "";
+    foreach (epoch_level[i]) begin
+      result = expected_result(entry.slot, entry.base, epoch_level[i], lane_mask(epoch_lanes[i], entry.tile));
+      same = 1'b1;
+      for (int index = 0; index < 64; index++) begin
+        if (entry.seen[index / LANES]) begin
+          same &= entry.got_lower[index] == result.lower[index] && entry.got_upper[index] == result.upper[index];
+        end
+      end
+      if (same) begin
+        names = {names, (names == "") ? "" : ", ", $sformatf("%s (epoch %0d)", epoch_name[i], i)};
+      end
+    end
+    return (names == "") ? "its beats match no settings that the ring held" : {"its beats so far match ", names};
+  endfunction
+
+  // Follow the settings that the pairs took in acceptance order, which never goes back to older ones
+  task automatic settle_epoch(shell_pending entry);
+    int chosen;
+    int older;
+    chosen = -1;
+    older = -1;
+    foreach (entry.option_epoch[k]) begin
+      if (entry.option_ok[k] && entry.option_epoch[k] >= epoch_taken && chosen < 0) begin
+        chosen = entry.option_epoch[k];
+      end else if (entry.option_ok[k] && entry.option_epoch[k] < epoch_taken) begin
+        older = entry.option_epoch[k];
+      end
+    end
+    if (chosen < 0) begin
+      if (older >= 0) begin
+        fail($sformatf("pair with tag %h accepted at edge %0d took %s after the pair accepted at edge %0d had taken %s", entry.tag,
+                       entry.accept_edge, epoch_name[older], last_taken_edge, epoch_name[epoch_taken]));
+      end else begin
+        fail($sformatf("pair with tag %h accepted at edge %0d matches none of its settings", entry.tag, entry.accept_edge));
+      end
+      return;
+    end
+    if (chosen > epoch_taken && epoch_first_edge[chosen] == NEVER) begin
+      epoch_first_edge[chosen] = entry.accept_edge;
+      epoch_last_old_edge[chosen] = last_taken_edge;
+    end
+    epoch_taken = chosen;
+    last_taken_edge = entry.accept_edge;
+    pairs_settled++;
+  endtask
+
   // Book a pair before the writes of its own edge
   task automatic accept_pair(int accept_edge, pair_item_t item);
     shell_pending entry;
@@ -599,8 +739,14 @@ module shell_tester_tb;
     book_gate_pair(accept_edge, tile, item.base);
 `endif
     entry = new(accept_edge, tile, item.tag);
-    entry.expect_old = expected_result(item.slot, item.base, core_level, lane_mask(core_lanes, tile));
-    if (switching && accept_edge > switch_earliest) begin
+    entry.slot = item.slot;
+    entry.base = item.base;
+    if (epochs_on) begin
+      offer_epochs(entry, accept_edge, item, tile);
+    end else begin
+      entry.expect_old = expected_result(item.slot, item.base, core_level, lane_mask(core_lanes, tile));
+    end
+    if (switching && accept_edge > switch_earliest && !epochs_on) begin
       entry.expect_new = expected_result(item.slot, item.base, next_level, lane_mask(next_lanes, tile));
       entry.two_settings = !entry.expect_new.same_intervals(entry.expect_old);
       entry.new_ok = entry.two_settings;
@@ -681,6 +827,9 @@ module shell_tester_tb;
         fail($sformatf("pair with tag %h used the old settings after a later pair had the new ones", entry.tag));
       end
     end
+    if (entry.options.size() > 0) begin
+      settle_epoch(entry);
+    end
     if (entry.expect_old.reject) begin
       count_rejected++;
     end
@@ -739,9 +888,15 @@ module shell_tester_tb;
       end
       lower_bits = 64'(res_lower[8 * LANES * t +: 8 * LANES]);
       upper_bits = 64'(res_upper[8 * LANES * t +: 8 * LANES]);
+      if (entry.beats == 0 && entry.expect_old.reject) begin
+        count_rejects_seen++;
+      end
       count_hits += entry.take_beat(now, group, LANES, lower_bits, upper_bits);
-      if (!entry.old_ok && !entry.new_ok) begin
+      if (!entry.old_ok && !entry.new_ok && !entry.option_matches()) begin
         $display("  %s", entry.describe(group, LANES, lower_bits, upper_bits));
+        if (epochs_on) begin
+          $display("  %s", epoch_matches(entry));
+        end
         fail($sformatf("channel %0d group %0d of tag %h (accepted at edge %0d) differs from the model", t, group, tag, entry.accept_edge));
       end
     end
@@ -856,6 +1011,7 @@ module shell_tester_tb;
     history[now % HISTORY][5] = count_rejected;
     history[now % HISTORY][6] = count_hits;
     history[now % HISTORY][7] = count_rejects_accepted;
+    history[now % HISTORY][8] = count_rejects_seen;
   endtask
 
   // Random data while a valid is low
@@ -976,6 +1132,7 @@ module shell_tester_tb;
         count_rejected = 0;
         count_hits = 0;
         count_rejects_accepted = 0;
+        count_rejects_seen = 0;
         wait_allowance = 0;
       end
       if (switching && now > switch_deadline) begin
@@ -1119,17 +1276,44 @@ module shell_tester_tb;
   task automatic release_core_reset();
     rst_n = 1'b1;
     rise_edge = edge_count;
+
+    // The core asks for the settings again where its internal reset ends
+    if (epochs_on) begin
+      core_end_ns = edge_ns(rise_edge + 8);
+      transfer_ns = core_end_ns;
+      floor_due = 1'b1;
+    end
   endtask
 
   // Ring reset, driven on falling ring edges
   task automatic assert_ring_reset();
     @(negedge ring_clk);
+    drop_ring_reset();
+  endtask
+
+  // Ring reset at once, from a falling ring edge
+  task automatic drop_ring_reset();
     ring_rst_n = 1'b0;
-    ring_fall_edge = ring_edge_count;
+    book_ring_reset(ring_edge_count, $realtime);
+  endtask
+
+  task automatic book_ring_reset(int fall_edge, real fall_ns);
+    ring_fall_edge = fall_edge;
     ring_rise_edge = NEVER;
     hold_level = RING_RESET_LEVEL;
     hold_lanes = '1;
     begin_switch(NEVER, NEVER);
+
+    // An update still on its way may be lost to the reset, and the reset values land only after it
+    if (epochs_on) begin
+      foreach (epoch_deadline[i]) begin
+        if (epoch_deadline[i] > fall_ns) begin
+          epoch_deadline[i] = NEVER_NS;
+        end
+      end
+      ring_reset_epoch = epoch_level.size();
+      add_epoch("the ring reset values", RING_RESET_LEVEL, '1, fall_ns + 3.0 * ring_period_ns, NEVER_NS, NEVER_NS);
+    end
   endtask
 
   task automatic release_ring_reset();
@@ -1141,10 +1325,19 @@ module shell_tester_tb;
     // The ring sends its reset settings after its internal reset ends, at the eighth ring edge (the ninth if a
     // stage resolves late), and they land within five ring and five core cycles
     begin_switch(ring_ready_core_edge + int'(5.0 * ring_period_ns / period_ns) + 7, edge_count + int'(7.5 * ring_period_ns / period_ns));
+    if (epochs_on && ring_reset_epoch >= 0) begin
+      epoch_earliest[ring_reset_epoch] = ring_edge_ns(ring_rise_edge + 8);
+      epoch_deadline[ring_reset_epoch] = ring_edge_ns(ring_rise_edge + 9) + 5.0 * ring_period_ns + 5.0 * period_ns;
+      transfer_ns = ring_edge_ns(ring_rise_edge + 8);
+      ring_reset_epoch = -1;
+    end
   endtask
 
   // Let pairs accepted after the earliest edge take either setting until the deadline
   task automatic begin_switch(int deadline, int earliest = 0);
+    if (epochs_on) begin
+      return;
+    end
     if (switching && (next_level != hold_level || next_lanes != hold_lanes)) begin
       fail("stimulus: a second setting change before the first had applied");
     end
@@ -1708,6 +1901,570 @@ module shell_tester_tb;
     finish_run();
   endtask
 
+  // Settings of the crossing tests, the ring reset values last
+  logic [1:0]  probe_level [4] = '{2'd2, 2'd1, 2'd3, RING_RESET_LEVEL};
+  logic [63:0] probe_lanes [4] = '{64'h6666_6666_6666_6666, 64'h9999_9999_9999_9999, 64'hA5A5_A5A5_A5A5_A5A5, 64'hFFFF_FFFF_FFFF_FFFF};
+  int          pool_slot [$];
+  int          pool_base [$];
+  int          update_epoch = 0;
+  bit          update_busy = 1'b0;
+
+  // Worst cases seen, in core cycles
+  real         worst_core_landing = -1.0;
+  real         worst_update_free = -1.0;
+  real         worst_update_busy = -1.0;
+  real         worst_ring_landing = -1.0;
+
+  function automatic real larger(real a, real b);
+    return (a > b) ? a : b;
+  endfunction
+
+  function automatic string probe_name(int index);
+    return (index == 3) ? "the ring reset values" : $sformatf("settings %0d", index);
+  endfunction
+
+  // Keep the pairs whose intervals tell every two probe settings apart on every tile
+  task automatic choose_pool(int slots, int bases);
+    shell_result results [4];
+    bit apart;
+    int slot;
+    int base;
+    for (int tries = 0; tries < 400 && pool_slot.size() < 24; tries++) begin
+      slot = rand_int(0, slots - 1);
+      base = rand_int(0, bases - 1);
+      apart = 1'b1;
+      for (int t = 0; t < TILES && apart; t++) begin
+        for (int i = 0; i < 4; i++) begin
+          results[i] = expected_result(6'(slot), 8'(base), probe_level[i], lane_mask(probe_lanes[i], t));
+        end
+        for (int i = 0; i < 4; i++) begin
+          for (int j = i + 1; j < 4; j++) begin
+            if (results[i].same_intervals(results[j])) begin
+              apart = 1'b0;
+            end
+          end
+        end
+      end
+      if (apart) begin
+        pool_slot.push_back(slot);
+        pool_base.push_back(base);
+      end
+    end
+    $display("%s: %0d pairs of slot and triangle tell the four settings apart on every tile", test_name, pool_slot.size());
+    if (pool_slot.size() < 8) begin
+      fail("stimulus: too few pairs tell the settings apart");
+    end
+  endtask
+
+  // Queue enough pairs to keep pair_valid high for the given cycles, with a share of rejected ones on slots 32 to 39
+  int reject_share = 0;
+
+  task automatic feed_pairs(int cycles);
+    int index;
+    while (pair_queue.size() < cycles / PERIOD + 1) begin
+      index = rand_int(0, pool_slot.size() - 1);
+      send_pair((rand_int(0, 99) < reject_share) ? rand_int(32, 39) : pool_slot[index], pool_base[index]);
+    end
+  endtask
+
+  task automatic start_crossing();
+    watchdog_us = 1500.0;
+    start_up();
+    for (int s = 0; s < 32; s++) begin
+      load_ray(s, random_ray(0));
+    end
+    for (int s = 32; s < 40; s++) begin
+      load_ray(s, random_ray(3));
+    end
+    for (int b = 0; b < 32; b++) begin
+      load_frame(b, near_header(0), 8);
+    end
+    wait_writes();
+    choose_pool(32, 32);
+    add_epoch(probe_name(3), hold_level, hold_lanes, -NEVER_NS, -NEVER_NS, -NEVER_NS);
+    epochs_on = 1'b1;
+  endtask
+
+  // Shift probe settings into the stages, with junk in the counter fields. Called at a falling ring edge with
+  // at_once set, the first shift is at the next rising edge.
+  int shift_edge = 0;
+
+  task automatic ring_load(int index, bit at_once = 1'b0);
+    logic [RING_LENGTH-1:0] bits;
+    bits = settings_bits(probe_level[index], probe_lanes[index]);
+    for (int c = 0; c < 7; c++) begin
+      bits[2 + 32 * c +: 32] = $urandom;
+    end
+    for (int i = 0; i < RING_LENGTH; i++) begin
+      if (i > 0 || !at_once) begin
+        @(negedge ring_clk);
+      end
+      ring_in = bits[i];
+      ring_shift = 1'b1;
+      if (i == 0) begin
+        shift_edge = ring_edge_count + 1;
+      end
+    end
+    @(negedge ring_clk);
+    ring_shift = 1'b0;
+    ring_in = 1'b0;
+  endtask
+
+  // Update from the stages as they stand. A reset lead of 0 or more drops ring_rst_n that many ring cycles before
+  // ring_update rises.
+  int  update_ring_edge = 0;
+  int  lead_fall_edge = 0;
+  real lead_fall_ns = 0.0;
+
+  task automatic commit_settings(int index, int reset_lead = -1);
+    real allowance;
+    @(negedge ring_clk);
+    if (reset_lead >= 0) begin
+      ring_rst_n = 1'b0;
+      lead_fall_edge = ring_edge_count;
+      lead_fall_ns = $realtime;
+      repeat (reset_lead) @(negedge ring_clk);
+    end
+    ring_update = 1'b1;
+    @(posedge ring_clk);
+    update_ring_edge = ring_edge_count + 1;
+    update_ns = $realtime;
+    hold_level = probe_level[index];
+    hold_lanes = probe_lanes[index];
+
+    // An update that meets a transfer still under way may wait for it
+    update_busy = update_ns - transfer_ns < 10.0 * ring_period_ns;
+    allowance = update_busy ? 3.0 : 1.0;
+    update_epoch = epoch_level.size();
+    add_epoch(probe_name(index), hold_level, hold_lanes, update_ns, update_ns, update_ns + allowance * ring_period_ns + 5.0 * period_ns);
+    transfer_ns = update_ns;
+
+    // Book the ring reset after the update, which the ring may still take
+    if (reset_lead >= 0) begin
+      book_ring_reset(lead_fall_edge, lead_fall_ns);
+    end
+    @(negedge ring_clk);
+    ring_update = 1'b0;
+  endtask
+
+  // Where the pairs went over to an epoch, in core cycles from a reference time
+  function automatic string landing_text(int index, real from_ns);
+    if (epoch_first_edge[index] == NEVER) begin
+      return $sformatf("%s taken by no pair", epoch_name[index]);
+    end
+    return $sformatf("%s taken from %0.1f core cycles on (last older pair at %0.1f)", epoch_name[index],
+                     (edge_ns(epoch_first_edge[index]) - from_ns) / period_ns, (edge_ns(epoch_last_old_edge[index]) - from_ns) / period_ns);
+  endfunction
+
+  function automatic real landing_cycles(int index, real from_ns);
+    return (epoch_first_edge[index] == NEVER) ? -1.0 : (edge_ns(epoch_first_edge[index]) - from_ns) / period_ns;
+  endfunction
+
+  // A check decides only if some pair came after the given time
+  task automatic need_pairs_after(string label, real after_ns);
+    if (edge_ns(last_taken_edge) <= after_ns) begin
+      fail($sformatf("%s: no pair was checked after the settings had to land", label));
+    end
+  endtask
+
+  // Write settings in traffic and see them land
+  task automatic write_in_traffic(int index);
+    real deadline;
+    ring_load(index);
+    feed_pairs(150);
+    wait_cycles(40);
+    commit_settings(index);
+    deadline = epoch_deadline[update_epoch];
+    wait_cycles(int'(3.0 * ring_period_ns / period_ns) + 40);
+    wait_quiet();
+    need_pairs_after($sformatf("%s: %s in traffic", test_name, epoch_name[update_epoch]), deadline);
+    if (update_busy) begin
+      worst_update_busy = larger(worst_update_busy, landing_cycles(update_epoch, update_ns));
+    end else begin
+      worst_update_free = larger(worst_update_free, landing_cycles(update_epoch, update_ns));
+    end
+    $display("%s: update in traffic, %s", test_name, landing_text(update_epoch, update_ns));
+  endtask
+
+  // Release the core, then check the pairs that follow and the rise of pair_ready
+  task automatic end_core_try(string label, int settled_before);
+    real limit_ns;
+    int limit_edge;
+    int landing;
+    feed_pairs(300);
+    wait_cycles(1);
+    release_core_reset();
+    wait_pair_ready();
+    landing = pair_up_edge - (rise_edge + 8);
+
+    // Allow the ready register one edge after the limit, then the next period start
+    limit_ns = edge_ns(rise_edge + 9) + 5.0 * ring_period_ns + 5.0 * period_ns;
+    limit_edge = rise_edge + 9;
+    while (edge_ns(limit_edge) < limit_ns) begin
+      limit_edge++;
+    end
+    limit_edge++;
+    while (!period_start(limit_edge)) begin
+      limit_edge++;
+    end
+    if (pair_up_edge > limit_edge) begin
+      fail($sformatf("%s: pair_ready rose %0d core cycles after the internal reset ended, later than edge %0d", label, landing,
+                     limit_edge - rise_edge - 8));
+    end
+    worst_core_landing = larger(worst_core_landing, real'(landing));
+    wait_cycles(300);
+    wait_quiet();
+    need_pairs_after(label, edge_ns(pair_up_edge));
+    $display("%s, rst_n up %0.1f ring cycles after the update of %s", label, (edge_ns(rise_edge) - update_ns) / ring_period_ns,
+             epoch_name[epoch_floor]);
+    $display("core_reset_config:   pair_ready %0d core cycles after the internal reset ended, pairs took %s, %0d pairs checked", landing,
+             epoch_name[epoch_taken], pairs_settled - settled_before);
+  endtask
+
+  // Core resets that meet crossings of the settings
+  task automatic core_reset_config();
+    string ways;
+    int settled;
+    int gap;
+    int release_gap;
+    int offset;
+    real offset_ns;
+    real internal_end_ns;
+    ways = "abcde";
+    void'($value$plusargs("ways=%s", ways));
+    for (int w = 0; w < ways.len(); w++) begin
+      case (ways.substr(w, w))
+
+        // Both updates while rst_n is low
+        "a": for (int try_index = 0; try_index < 8; try_index++) begin
+          gap = 1 + 3 * try_index;
+          release_gap = 2 + 4 * try_index;
+          if (hold_level != probe_level[0] || hold_lanes != probe_lanes[0]) begin
+            write_in_traffic(0);
+          end
+          settled = pairs_settled;
+          feed_pairs(60);
+          wait_cycles(60);
+          assert_core_reset();
+          wait_ring_cycles(20);
+          ring_load(1);
+          commit_settings(1);
+          wait_ring_cycles(gap - 1);
+          ring_load(2, 1'b1);
+          gap = shift_edge - update_ring_edge;
+          commit_settings(2);
+          wait_ring_cycles(release_gap);
+          end_core_try($sformatf("core_reset_config: (a) settings 2 shifted in from %0d ring cycles after the update of settings 1", gap), settled);
+        end
+
+        // A reset soon after the settings of the last one landed, the last four tries with an update in the first
+        "b": for (int try_index = 0; try_index < 17; try_index++) begin
+          offset = int'(real'((try_index < 13) ? try_index : 4 * (try_index - 13)) * 0.5 * ring_period_ns / period_ns);
+          release_gap = 2 + (7 * try_index) % 29;
+          if (try_index < 13 && (hold_level != probe_level[1] || hold_lanes != probe_lanes[1])) begin
+            write_in_traffic(1);
+          end
+          if (try_index >= 13) begin
+            ring_load(1);
+          end
+          settled = pairs_settled;
+          feed_pairs(60);
+          wait_cycles(40);
+          assert_core_reset();
+          if (try_index >= 13) begin
+            commit_settings(1);
+          end
+          wait_ring_cycles(4);
+          wait_cycles(1);
+          release_core_reset();
+          feed_pairs(offset + 60);
+          wait_pair_ready();
+          while (edge_count < pair_up_edge + offset) begin
+            wait_cycles(1);
+          end
+          assert_core_reset();
+          wait_ring_cycles(2);
+          ring_load(2);
+          commit_settings(2);
+          wait_ring_cycles(release_gap);
+          end_core_try($sformatf("core_reset_config: (b) rst_n down %0d core cycles after the settings of the last reset landed%s", offset,
+                                 (try_index < 13) ? "" : ", settings 1 updated in that reset"), settled);
+        end
+
+        // A reset while an update is crossing
+        "c": for (int try_index = 0; try_index < 8; try_index++) begin
+          offset_ns = ring_period_ns * (1.0 + 0.5 * real'(try_index) / 7.0);
+          release_gap = 2 + (11 * try_index) % 29;
+          write_in_traffic(0);
+          ring_load(1);
+          settled = pairs_settled;
+          feed_pairs(80);
+          wait_cycles(40);
+          commit_settings(1);
+          while ($realtime < update_ns + offset_ns) begin
+            wait_cycles(1);
+          end
+          offset_ns = $realtime - update_ns;
+          assert_core_reset();
+          wait_ring_cycles(20);
+          ring_load(2);
+          commit_settings(2);
+          wait_ring_cycles(release_gap);
+          end_core_try($sformatf("core_reset_config: (c) rst_n down %0.2f ring cycles after the update of settings 1", offset_ns / ring_period_ns),
+                       settled);
+        end
+
+        // A reset just after the ring's own reset ended
+        "d": for (int try_index = 0; try_index < 12; try_index++) begin
+          offset_ns = 1.5 * ring_period_ns * real'(try_index) / 11.0;
+          release_gap = 2 + (5 * try_index) % 29;
+          settled = pairs_settled;
+          feed_pairs(60);
+          wait_cycles(40);
+          assert_ring_reset();
+          wait_ring_cycles(10);
+          release_ring_reset();
+          internal_end_ns = ring_edge_ns(ring_rise_edge + 8);
+          feed_pairs(int'(10.0 * ring_period_ns / period_ns));
+          while ($realtime < internal_end_ns + offset_ns) begin
+            wait_cycles(1);
+          end
+          offset_ns = $realtime - internal_end_ns;
+          assert_core_reset();
+          wait_ring_cycles(20);
+          ring_load(2);
+          commit_settings(2);
+          wait_ring_cycles(release_gap);
+          end_core_try($sformatf("core_reset_config: (d) rst_n down %0.2f ring cycles after the ring's internal reset ended", offset_ns / ring_period_ns),
+                       settled);
+        end
+
+        // An update that meets the transfer of a core reset
+        "e": for (int try_index = 0; try_index < 6; try_index++) begin
+          settled = pairs_settled;
+          gap = (try_index % 2 == 0) ? 1 : 0;
+          ring_load(gap);
+          feed_pairs(60);
+          wait_cycles(60);
+          assert_core_reset();
+          wait_ring_cycles(3);
+          wait_cycles(1);
+          release_core_reset();
+          internal_end_ns = core_end_ns;
+          feed_pairs(400);
+          wait_ring_cycles(try_index);
+          commit_settings(gap);
+          wait_pair_ready();
+          wait_cycles(300);
+          wait_quiet();
+          need_pairs_after("core_reset_config: (e)", epoch_deadline[update_epoch]);
+          if (update_busy) begin
+            worst_update_busy = larger(worst_update_busy, landing_cycles(update_epoch, update_ns));
+          end
+          worst_core_landing = larger(worst_core_landing, real'(pair_up_edge - rise_edge - 8));
+          $display("core_reset_config: (e) update sampled %0.1f core cycles after the internal reset ended, pair_ready %0d after it",
+                   (update_ns - internal_end_ns) / period_ns, pair_up_edge - rise_edge - 8);
+          $display("core_reset_config:   %s, %0d pairs checked", landing_text(update_epoch, update_ns), pairs_settled - settled);
+        end
+        default: fail($sformatf("core_reset_config: unknown way %s", ways.substr(w, w)));
+      endcase
+    end
+    $display("core_reset_config: pair_ready at most %0.0f core cycles after the internal reset ended", worst_core_landing);
+    $display("core_reset_config: first pair on an update at most %0.1f core cycles after its edge, %0.1f with a transfer under way",
+             worst_update_free, worst_update_busy);
+    ring_check("core_reset_config", settings_bits(hold_level, hold_lanes), 1'b0);
+  endtask
+
+  // Ring resets at each spacing after an update, with the update's handshake still open at the shortest
+  task automatic ring_reset_update();
+    int former;
+    int latter;
+    int spacing;
+    int low_cycles;
+    int settled;
+    int reset_epoch;
+    int taken_update;
+    real internal_end_ns;
+    real fall_ns;
+    real update_deadline;
+    for (int try_index = 0; try_index < 28; try_index++) begin
+      spacing = try_index % 14 - 3;
+      low_cycles = (try_index < 14) ? try_index % 4 : 5 + try_index % 7;
+      former = try_index % 3;
+      latter = (try_index + 1) % 3;
+      write_in_traffic(former);
+      ring_load(latter);
+      settled = pairs_settled;
+      feed_pairs(int'(real'(spacing + low_cycles + 17) * ring_period_ns / period_ns) + 200);
+      wait_cycles(40);
+      update_deadline = NEVER_NS;
+      if (spacing < 0) begin
+        commit_settings(latter, -1 - spacing);
+        fall_ns = lead_fall_ns;
+      end else begin
+        commit_settings(latter);
+        update_deadline = epoch_deadline[update_epoch];
+        wait_ring_cycles(spacing);
+        fall_ns = $realtime;
+        drop_ring_reset();
+      end
+      taken_update = update_epoch;
+      reset_epoch = epoch_level.size() - 1;
+      wait_ring_cycles(low_cycles);
+      release_ring_reset();
+      internal_end_ns = ring_edge_ns(ring_rise_edge + 8);
+      while ($realtime < epoch_deadline[reset_epoch] + 150.0 * period_ns) begin
+        wait_cycles(1);
+      end
+      wait_quiet();
+      need_pairs_after($sformatf("ring_reset_update: spacing %0d", spacing), epoch_deadline[reset_epoch]);
+      if (epoch_deadline[taken_update] < NEVER_NS) begin
+        worst_update_free = larger(worst_update_free, landing_cycles(taken_update, update_ns));
+      end
+      worst_ring_landing = larger(worst_ring_landing, landing_cycles(reset_epoch, internal_end_ns));
+      $display("ring_reset_update: ring_rst_n down at %0.1f ring cycles from the update (%s), low %0d ring cycles", (fall_ns - update_ns) / ring_period_ns,
+               (update_deadline < fall_ns) ? "update due before the reset" : "update still crossing", ring_rise_edge - ring_fall_edge);
+      $display("ring_reset_update:   %s, %s after the ring's internal reset ended, %0d pairs checked", landing_text(taken_update, update_ns),
+               landing_text(reset_epoch, internal_end_ns), pairs_settled - settled);
+    end
+    $display("ring_reset_update: first pair on an update at most %0.1f core cycles after its edge", worst_update_free);
+    $display("ring_reset_update: first pair on the reset values at most %0.1f core cycles after the ring's internal reset ended", worst_ring_landing);
+    ring_check("ring_reset_update", settings_bits(hold_level, hold_lanes), 1'b0);
+  endtask
+
+  // Latest edge t whose snapshot the counter fields hold. Such a snapshot counts the events accepted before t and
+  // the beats that left the result port HIT_LAG or more cycles before t, because the hit and reject counters lag
+  // the port by four cycles.
+  localparam int HIT_LAG = 4;
+
+  function automatic int snapshot_instant(logic [RING_LENGTH-1:0] read_bits, int capture_edge);
+    bit match;
+    for (int t = capture_edge; t > capture_edge - HISTORY / 2 && t > HIT_LAG; t--) begin
+      match = 1'b1;
+      for (int c = 0; c < 5; c++) begin
+        match &= read_bits[2 + 32 * c +: 32] == history[(t - 1) % HISTORY][c][31:0];
+      end
+      match &= read_bits[2 + 32 * 5 +: 32] == history[(t - HIT_LAG) % HISTORY][8][31:0];
+      match &= read_bits[2 + 32 * 6 +: 32] == history[(t - HIT_LAG) % HISTORY][6][31:0];
+      if (match) begin
+        return t;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic string counts_text(logic [RING_LENGTH-1:0] read_bits);
+    string text;
+    text = "";
+    for (int c = 0; c < 7; c++) begin
+      text = {text, $sformatf("%s%s %0d", (c == 0) ? "" : ", ", counter_name(c), read_bits[2 + 32 * c +: 32])};
+    end
+    return text;
+  endfunction
+
+  // Capture at the next rising ring edge and judge the snapshot. Edges counts the ring edges from the end of the
+  // ring's internal reset, or 0 outside resets
+  real worst_age = -1.0;
+  int  first_count_edge = NEVER;
+
+  task automatic capture_check(int edges, int settled_before);
+    logic [RING_LENGTH-1:0] read_bits;
+    int capture_edge;
+    int unused_edge;
+    int instant;
+    real capture_ns;
+    real age;
+    bit zero;
+    string label;
+    label = (edges == 0) ? "ring_reset_snapshot: capture outside resets"
+                         : $sformatf("ring_reset_snapshot: capture at ring edge %0d after the ring's internal reset", edges);
+    ring_capture = 1'b1;
+    @(posedge ring_clk);
+    capture_ns = $realtime;
+    capture_edge = edge_count;
+    ring_access('0, 1'b0, 1'b0, 1'b0, read_bits, unused_edge);
+    if (read_bits[1:0] !== hold_level || read_bits[RING_LENGTH-1:226] !== settings_bits(hold_level, hold_lanes) >> 226) begin
+      fail($sformatf("%s: default level %0d and lane enables %h, expected %0d and %h", label, read_bits[1:0], read_bits[RING_LENGTH-1:226],
+                     hold_level, settings_bits(hold_level, hold_lanes) >> 226));
+    end
+    zero = read_bits[225:2] === '0;
+
+    // The age is exact only if a pair or a wait was counted in every cycle of the window
+    for (int e = capture_edge - int'(16.0 * ring_period_ns / period_ns) - 2; e <= capture_edge; e++) begin
+      if (history[e % HISTORY][0] + history[e % HISTORY][4] == history[(e - 1) % HISTORY][0] + history[(e - 1) % HISTORY][4]) begin
+        fail($sformatf("%s: stimulus: no pair and no wait counted at edge %0d, so the snapshot's age is not decided", label, e));
+      end
+    end
+    instant = snapshot_instant(read_bits, capture_edge);
+    age = (instant < 0) ? -1.0 : (capture_ns - edge_ns(instant)) / ring_period_ns;
+    if ($isunknown(read_bits[225:2])) begin
+      fail($sformatf("%s: unknown counter bits", label));
+    end
+    if (edges > 0 && edges <= 4 && !zero) begin
+      fail($sformatf("%s read %s, expected zero (%s)", label, counts_text(read_bits),
+                     (instant < 0) ? "no instant of the bench's counts" : $sformatf("the counts %0.1f ring cycles before the capture", age)));
+    end
+    if ((edges == 0 || edges >= 6 || (edges == 5 && !zero)) && (instant < 0 || age > 16.0)) begin
+      fail($sformatf("%s read %s, %s", label, counts_text(read_bits),
+                     (instant < 0) ? "which match no instant of the bench's counts" : $sformatf("the counts %0.1f ring cycles before the capture", age)));
+    end
+    if (!zero) begin
+      worst_age = larger(worst_age, age);
+      first_count_edge = (edges > 0 && edges < first_count_edge) ? edges : first_count_edge;
+    end
+    $display("%s: %s, %0d pairs checked", label, zero ? "zero" : $sformatf("counts as at edge %0d, %0.2f ring cycles before the capture", instant, age),
+             pairs_settled - settled_before);
+  endtask
+
+  // Captures at each ring edge after a ring reset of 40 cycles, in traffic
+  task automatic ring_reset_snapshot();
+    int settled;
+    reject_share = 10;
+    settled = pairs_settled;
+    feed_pairs(600);
+    wait_cycles(300);
+    @(negedge ring_clk);
+    capture_check(0, settled);
+    for (int edges = 2; edges <= 17; edges++) begin
+      settled = pairs_settled;
+      feed_pairs(int'(90.0 * ring_period_ns / period_ns));
+      wait_cycles(100);
+      assert_ring_reset();
+      wait_ring_cycles(39);
+      release_ring_reset();
+      while (ring_edge_count < ring_rise_edge + 8 + edges - 1) begin
+        @(negedge ring_clk);
+      end
+      capture_check(edges, settled);
+      if (ring_rise_edge - ring_fall_edge != 40) begin
+        fail($sformatf("stimulus: ring reset held %0d ring cycles", ring_rise_edge - ring_fall_edge));
+      end
+    end
+    $display("ring_reset_snapshot: first counts at ring edge %0d after the ring's internal reset, oldest snapshot %0.2f ring cycles", first_count_edge,
+             worst_age);
+  endtask
+
+  // Crossing tests, all in one run or one at a time. The snapshot sweep goes first, because its count history
+  // holds only while no core reset has cleared the counters.
+  task automatic run_crossings();
+    start_crossing();
+    ring_reset_snapshot();
+    reject_share = 0;
+    core_reset_config();
+    ring_reset_update();
+    finish_run();
+  endtask
+
+  task automatic run_crossing_part(string part);
+    start_crossing();
+    case (part)
+      "core_reset_config": core_reset_config();
+      "ring_reset_update": ring_reset_update();
+      default: ring_reset_snapshot();
+    endcase
+    finish_run();
+  endtask
+
   task automatic run_ring();
     logic [RING_LENGTH-1:0] pattern;
     logic [RING_LENGTH-1:0] read_bits;
@@ -2152,9 +2909,13 @@ module shell_tester_tb;
   endtask
 
   // Watchdog
+  real watchdog_us = 400.0;
   initial begin
     #400000;
-    fail("watchdog: the run did not finish in 400 us");
+    while ($realtime < watchdog_us * 1000.0) begin
+      #(watchdog_us * 1000.0 - $realtime);
+    end
+    fail($sformatf("watchdog: the run did not finish in %0d us", int'(watchdog_us)));
   end
 
   initial begin
@@ -2174,6 +2935,10 @@ module shell_tester_tb;
       "ordering": run_ordering();
       "core_reset": run_core_reset();
       "ring_reset": run_ring_reset();
+      "crossings": run_crossings();
+      "core_reset_config": run_crossing_part("core_reset_config");
+      "ring_reset_update": run_crossing_part("ring_reset_update");
+      "ring_reset_snapshot": run_crossing_part("ring_reset_snapshot");
       "ring": run_ring();
       "special": run_special();
       "golden": run_golden();
