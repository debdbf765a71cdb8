diff --git a/model/crs_model.sv b/model/crs_model.sv
index a351dfa..5f60314 100644
--- a/model/crs_model.sv
+++ b/model/crs_model.sv
@@ -9,6 +9,13 @@ package crs_model_pkg;
   localparam int TICK_ORDER_CYCLES = 24;    // lateness bound per order of that tick
   localparam int UNMATCHED_RELEASE_CYCLES = 4000;
 
+  // Cancel against release, for one order alone in the block with every ready high. In
+  // the base revision the last cancel that wins is one edge earlier (1 and 10).
+  localparam int PRICE_RELEASE_EDGES = 9;   // trade to release
+  localparam int TIME_RELEASE_EDGES = 20;   // first edge in the tick to release, or one more
+  localparam int PRICE_CANCEL_LAST = 2;     // last winning cancel after the trade
+  localparam int TIME_CANCEL_LEAD = 9;      // last winning cancel before the release
+
   typedef enum int {
     TIME_WAIT,
     TIME_DUE,
@@ -773,6 +780,52 @@ package crs_model_pkg;
       end
     endfunction
 
+    // CANCEL AGAINST RELEASE
+    // A cancel in the cycle in which the bank selects the order for release wins.
+    function bit price_cancel_wins(longint cancel_edge, longint trade_edge);
+      return cancel_edge <= trade_edge + PRICE_CANCEL_LAST;
+    endfunction
+
+    function bit time_cancel_wins(longint cancel_edge, longint release_edge);
+      return cancel_edge <= release_edge - TIME_CANCEL_LEAD;
+    endfunction
+
+    // The outcome of one race, once everything has settled: exactly one of the accepted
+    // cancel and the release, at the edge given.
+    function void check_race(crs_order o, bit cancel_expected, longint release_edge, string what);
+      if (cancel_expected) begin
+        if (!o.cancelled || o.released) begin
+          fail($sformatf("%s: cancel not accepted (released %0d at cycle %0d), expected the cancel to win", what,
+                         o.released, o.released_cycle));
+        end
+      end else if (o.cancelled || !o.released) begin
+        fail($sformatf("%s: %s, expected the release", what,
+                       o.cancelled ? "cancel accepted" : "order neither released nor cancelled"));
+      end else if (o.released_cycle != release_edge) begin
+        fail($sformatf("%s: released at edge %0d, expected %0d", what, o.released_cycle, release_edge));
+      end
+    endfunction
+
+    // A time release leaves at one of two edges. A release must have lost to no cancel at
+    // its own edge, and an accepted cancel must win against the later edge.
+    function void check_time_race(crs_order o, longint cancel_edge, longint tick_edge, string what);
+      if (o.released && !o.cancelled) begin
+        if (o.released_cycle != tick_edge + TIME_RELEASE_EDGES && o.released_cycle != tick_edge + TIME_RELEASE_EDGES + 1) begin
+          fail($sformatf("%s: released at edge %0d, expected %0d or %0d", what, o.released_cycle,
+                         tick_edge + TIME_RELEASE_EDGES, tick_edge + TIME_RELEASE_EDGES + 1));
+        end else if (time_cancel_wins(cancel_edge, o.released_cycle)) begin
+          fail($sformatf("%s: released at edge %0d, expected the cancel to win", what, o.released_cycle));
+        end
+      end else if (o.cancelled && !o.released) begin
+        if (!time_cancel_wins(cancel_edge, tick_edge + TIME_RELEASE_EDGES + 1)) begin
+          fail($sformatf("%s: cancel accepted, expected the release at edge %0d or %0d", what,
+                         tick_edge + TIME_RELEASE_EDGES, tick_edge + TIME_RELEASE_EDGES + 1));
+        end
+      end else begin
+        fail($sformatf("%s: released %0d and cancelled %0d", what, o.released, o.cancelled));
+      end
+    endfunction
+
     // RELEASES
     function void release_seen(int lane, bit [127:0] data, longint cycle);
       observed_release_t r;
diff --git a/tb/crs_tb.sv b/tb/crs_tb.sv
index 56b4556..c755b6b 100644
--- a/tb/crs_tb.sv
+++ b/tb/crs_tb.sv
@@ -139,6 +139,13 @@ module crs_tb;
   longint probe_md_cycle;
   longint probe_release_cycle;
 
+  // edges of one cancel race
+  bit [31:0] race_tag;
+  longint race_cancel_edge;
+  longint race_trade_edge;
+  longint sampled_tick;
+  longint tick_edge;
+
   // previous cycle for the hold checks
   bit ack_waiting;
   bit [47:0] ack_previous;
@@ -199,6 +206,9 @@ module crs_tb;
         fail("request taken while rst_n is low");
       end
       model.request_sent(req_data, cycle);
+      if (race_tag != 0 && req_data[31:0] == race_tag) begin
+        race_cancel_edge = cycle;
+      end
       if (ack_stall_offset >= 0) begin
         ack_stall_from = cycle + ack_stall_offset;
         ack_stall_to = ack_stall_from + ack_stall_length;
@@ -271,6 +281,7 @@ module crs_tb;
       if (probe_armed && probe_md_cycle == 0) begin
         probe_md_cycle = cycle;
       end
+      race_trade_edge = cycle;
       for (int lane = 0; lane < 2; lane++) begin
         if (lane_stall_offset[lane] >= 0) begin
           lane_stall_from[lane] = cycle + lane_stall_offset[lane];
@@ -289,6 +300,10 @@ module crs_tb;
     end
 
     // time
+    if (longint'(exchange_time / TICK_NS) != sampled_tick) begin
+      sampled_tick = longint'(exchange_time / TICK_NS);
+      tick_edge = cycle;
+    end
     if (core_phase == PHASE_RUN) begin
       model.tick_driven_to(longint'(exchange_time / TICK_NS), cycle);
       // A release may leave before the ack of its add, and then waits in the model, with
@@ -1496,6 +1511,8 @@ module crs_tb;
     checkpoint();
     marked_neighbour();
     checkpoint();
+    cancel_races();
+    checkpoint();
   endtask
 
   task automatic register_basics();
@@ -1771,6 +1788,165 @@ module crs_tb;
     end
   endtask
 
+  // CANCEL AGAINST RELEASE
+  // A cancel swept over the edges around the cycle in which the bank selects its order,
+  // with the order alone in the block, against a price release and a time release, in a
+  // bank of each lane. The cancel wins up to the selection's own cycle.
+  int race_cancels;
+  int race_price_releases;
+  int race_time_releases;
+  int race_late;
+
+  task automatic cancel_races();
+    int banks [2];
+    int unsigned cancels_before;
+    int unsigned price_before;
+    int unsigned time_before;
+    banks = '{0, num_banks - 1};
+    for (int b = 0; b < num_banks; b++) begin
+      if (model.live_count(b) != 0) begin
+        clear_bank(b);
+      end
+    end
+    cancels_before = model.cancels;
+    price_before = model.price_releases;
+    time_before = model.time_releases;
+    race_cancels = 0;
+    race_price_releases = 0;
+    race_time_releases = 0;
+    race_late = 0;
+    foreach (banks[i]) begin
+      int instrument;
+      instrument = banks[i] * 32 + 17;
+      set_band(instrument, 90000, 3, 1);
+      for (int offset = -1; offset <= 4; offset++) begin
+        price_race(instrument, offset);
+      end
+    end
+    // The cancel-wins edges are 11 and 12 after the tick, and one of them is the
+    // selection's cycle. Two rounds with the ticks one edge apart meet both phases.
+    foreach (banks[i]) begin
+      for (int round = 0; round < 2; round++) begin
+        for (int offset = 9; offset <= 14; offset++) begin
+          time_race(banks[i] * 32 + 18, offset, (offset + round) % 2);
+        end
+      end
+    end
+    $display("cancel races: %0d cancels accepted, %0d price and %0d time releases (%0d of them one edge later)",
+             race_cancels, race_price_releases, race_time_releases, race_late);
+    if (model.cancels - cancels_before != race_cancels || model.price_releases - price_before != race_price_releases ||
+        model.time_releases - time_before != race_time_releases) begin
+      fail($sformatf("cancel races: %0d cancels, %0d price and %0d time releases counted, expected %0d, %0d and %0d",
+                     model.cancels - cancels_before, model.price_releases - price_before,
+                     model.time_releases - time_before, race_cancels, race_price_releases, race_time_releases));
+    end
+    check_counters();
+  endtask
+
+  function automatic bit one_order_live();
+    int live;
+    live = 0;
+    for (int b = 0; b < num_banks; b++) begin
+      live += model.live_count(b);
+    end
+    return live == 1;
+  endfunction
+
+  // A buy stop, and a cancel that transfers offset edges after the trade that crosses it.
+  task automatic price_race(int instrument, int offset);
+    bit [31:0] tag;
+    crs_order o;
+    bit wins;
+    string what;
+    send_price(instrument, level_price(instrument, 0) - 1);
+    cycles(8);
+    tag = send_stop(instrument, 0, 4);
+    wait_quiet(40);
+    o = order_of(tag);
+    if (o == null || !one_order_live()) begin
+      fail("price race: the stop is not alone in the block");
+      return;
+    end
+    race_tag = new_tag();
+    if (offset < 0) begin
+      req_queue.push_back(cancel_request(o.handle(), o.generation[11:0], race_tag));
+      cycles(-offset);
+      send_price(instrument, level_price(instrument, 10));
+    end else begin
+      send_price(instrument, level_price(instrument, 10));
+      cycles(offset);
+      req_queue.push_back(cancel_request(o.handle(), o.generation[11:0], race_tag));
+    end
+    wait_quiet(40);
+    race_tag = 0;
+    what = $sformatf("price race in bank %0d, cancel at edge %0d, trade at %0d", instrument / 32, race_cancel_edge,
+                     race_trade_edge);
+    if (race_cancel_edge - race_trade_edge != offset) begin
+      fail($sformatf("%s: the cancel was meant for %0d edges after the trade", what, offset));
+    end
+    wins = model.price_cancel_wins(race_cancel_edge, race_trade_edge);
+    model.check_race(o, wins, race_trade_edge + PRICE_RELEASE_EDGES, what);
+    if (wins) begin
+      race_cancels++;
+    end else begin
+      race_price_releases++;
+    end
+  endtask
+
+  // A timed order whose release tick comes after at least 300 cycles in the tick before,
+  // and a cancel offset edges after the first edge in that tick. The release would leave
+  // 20 or 21 edges after that edge, by the phase of the time base's compare, which the
+  // pins do not show. A release shows its own edge. An accepted cancel is held to the
+  // later of the two.
+  task automatic time_race(int instrument, int offset, bit extra);
+    bit [31:0] tag;
+    crs_order o;
+    longint release_tick;
+    longint entered;
+    longint previous;
+    string what;
+    time_step = 0;
+    previous = tick_edge;
+    if ((current_tick() + 1) % 256 == 0) begin
+      time_ns = (current_tick() + 1) * TICK_NS;
+    end
+    entered = cycle;
+    release_tick = current_tick() + 1;
+    tag = send_gat(instrument, release_tick);
+    wait_quiet(40);
+    o = order_of(tag);
+    if (o == null || !one_order_live()) begin
+      fail("time race: the order is not alone in the block");
+      return;
+    end
+    // a fixed distance from the last tick, so that only extra moves the phase
+    while (cycle < previous + 398 + extra || cycle < entered + 300) begin
+      cycles(1);
+    end
+    // the first edge in the release tick is two edges on, and so is the cancel's
+    time_ns = release_tick * TICK_NS;
+    race_tag = new_tag();
+    cycles(offset);
+    req_queue.push_back(cancel_request(o.handle(), o.generation[11:0], race_tag));
+    cycles(40);
+    wait_quiet(60);
+    race_tag = 0;
+    what = $sformatf("time race in bank %0d, cancel at edge %0d, first edge in the tick %0d", instrument / 32,
+                     race_cancel_edge, tick_edge);
+    if (race_cancel_edge - tick_edge != offset) begin
+      fail($sformatf("%s: the cancel was meant for %0d edges after the tick", what, offset));
+    end
+    model.check_time_race(o, race_cancel_edge, tick_edge, what);
+    if (o.cancelled) begin
+      race_cancels++;
+    end else if (o.released) begin
+      race_time_releases++;
+      race_late += o.released_cycle - tick_edge - TIME_RELEASE_EDGES;
+    end
+    $display("time race in bank %0d: cancel %0d edges after the tick, %s", instrument / 32, offset,
+             o.cancelled ? "accepted" : $sformatf("release %0d edges after the tick", o.released_cycle - tick_edge));
+  endtask
+
   // WHEEL
   task automatic test_wheel();
     start_core(5 * TICK_NS);
@@ -3342,6 +3518,11 @@ module crs_tb;
     burst_bank = 0;
     link_multi_cycles = 0;
     link_most_banks = 0;
+    race_tag = 0;
+    race_cancel_edge = 0;
+    race_trade_edge = 0;
+    sampled_tick = 0;
+    tick_edge = 0;
     ledger_duplicates = 0;
     workload_adds = 0;
     time_ns = 0;
