diff --git a/model/crs_model.sv b/model/crs_model.sv
index a351dfa..07e4847 100644
--- a/model/crs_model.sv
+++ b/model/crs_model.sv
@@ -9,6 +9,14 @@ package crs_model_pkg;
   localparam int TICK_ORDER_CYCLES = 24;    // lateness bound per order of that tick
   localparam int UNMATCHED_RELEASE_CYCLES = 4000;
 
+  // Cancel against release, for one order alone in the block with every ready high. In
+  // the base revision the last cancel that wins is one edge earlier (1 and 10).
+  localparam int PRICE_RELEASE_EDGES = 9;   // trade to release
+  localparam int TIME_RELEASE_EDGES = 22, TIME_RELEASE_NORTH = 5;   // tick to release, south row; north row later
+  localparam int TIME_BASE_LEAD = 302;      // time base takes its first tick, edges before req_ready
+  localparam int PRICE_CANCEL_LAST = 2;     // last winning cancel after the trade
+  localparam int TIME_CANCEL_LEAD = 9;      // last winning cancel before the release
+
   typedef enum int {
     TIME_WAIT,
     TIME_DUE,
@@ -773,6 +781,41 @@ package crs_model_pkg;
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
+                       o.cancelled ? string'("cancel accepted") : string'("order neither released nor cancelled")));
+      end else if (o.released_cycle != release_edge) begin
+        fail($sformatf("%s: released at edge %0d, expected %0d", what, o.released_cycle, release_edge));
+      end
+    endfunction
+
+    // The time base compares at every second edge, one edge later after each tick that it
+    // advances, so the release leaves at the one of the two edges at which
+    // release - ready + ticks is odd. Ticks are counted from the tick that the time base
+    // took at edge ready - TIME_BASE_LEAD.
+    function longint time_release_edge(longint tick_edge, longint release_tick, longint ready_edge,
+                                       longint first_tick);
+      return tick_edge + TIME_RELEASE_EDGES + ((tick_edge - ready_edge + release_tick - first_tick + 1) & 1);
+    endfunction
+
     // RELEASES
     function void release_seen(int lane, bit [127:0] data, longint cycle);
       observed_release_t r;
diff --git a/tb/crs_tb.sv b/tb/crs_tb.sv
index 2210b96..b947b78 100644
--- a/tb/crs_tb.sv
+++ b/tb/crs_tb.sv
@@ -139,6 +139,17 @@ module crs_tb;
   longint probe_md_cycle;
   longint probe_release_cycle;
 
+  // edges of one cancel race
+  bit [31:0] race_tag;
+  longint race_cancel_edge;
+  longint race_trade_edge;
+  bit race_acked;
+  bit [47:0] race_ack;
+  longint sampled_tick;
+  longint tick_edge;
+  longint edge_ticks [512];     // tick sampled at each recent edge
+  longint first_tick;           // tick that the time base took after the last core reset
+
   // previous cycle for the hold checks
   bit ack_waiting;
   bit [47:0] ack_previous;
@@ -199,6 +210,9 @@ module crs_tb;
         fail("request taken while rst_n is low");
       end
       model.request_sent(req_data, cycle);
+      if (race_tag != 0 && req_data[31:0] == race_tag) begin
+        race_cancel_edge = cycle;
+      end
       if (ack_stall_offset >= 0) begin
         ack_stall_from = cycle + ack_stall_offset;
         ack_stall_to = ack_stall_from + ack_stall_length;
@@ -224,6 +238,10 @@ module crs_tb;
       if (trace) begin
         $display("%0d ack %s", cycle, model.ack_text(ack_data));
       end
+      if (race_tag != 0 && ack_data[18:0] == race_tag[18:0]) begin
+        race_acked = 1;
+        race_ack = ack_data;
+      end
       model.ack(ack_data, cycle);
     end
     ack_waiting = ack_valid && !ack_ready && judged;
@@ -271,6 +289,7 @@ module crs_tb;
       if (probe_armed && probe_md_cycle == 0) begin
         probe_md_cycle = cycle;
       end
+      race_trade_edge = cycle;
       for (int lane = 0; lane < 2; lane++) begin
         if (lane_stall_offset[lane] >= 0) begin
           lane_stall_from[lane] = cycle + lane_stall_offset[lane];
@@ -289,6 +308,17 @@ module crs_tb;
     end
 
     // time
+    if (longint'(exchange_time / TICK_NS) != sampled_tick) begin
+      sampled_tick = longint'(exchange_time / TICK_NS);
+      tick_edge = cycle;
+    end
+    edge_ticks[cycle % 512] = sampled_tick;
+    if (cycle == run_cycle) begin
+      if (cycle < TIME_BASE_LEAD) begin
+        fail("req_ready rose before the time base could have taken its first tick");
+      end
+      first_tick = edge_ticks[(cycle - TIME_BASE_LEAD) % 512];
+    end
     if (core_phase == PHASE_RUN) begin
       model.tick_driven_to(longint'(exchange_time / TICK_NS), cycle);
       // A release may leave before the ack of its add, and then waits in the model, with
@@ -1496,6 +1526,8 @@ module crs_tb;
     checkpoint();
     marked_neighbour();
     checkpoint();
+    cancel_races();
+    checkpoint();
   endtask
 
   task automatic register_basics();
@@ -1771,6 +1803,189 @@ module crs_tb;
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
+    // The last winning cancel is 13 edges after the tick when the release leaves at 22,
+    // 14 at 23, and five more in the north row. Each phase is swept over both.
+    foreach (banks[i]) begin
+      for (int late = 0; late < 2; late++) begin
+        for (int offset = 11; offset <= 21; offset++) begin
+          time_race(banks[i] * 32 + 18, offset, late);
+        end
+      end
+    end
+    $display("cancel races: %0d cancels accepted, %0d price and %0d time releases (%0d of them at 23 edges)",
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
+    race_acked = 0;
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
+    check_race_ack(wins, what);
+    if (wins) begin
+      race_cancels++;
+    end else begin
+      race_price_releases++;
+    end
+  endtask
+
+  // The cancel's ack: an accepted cancel, or NOT_LIVE when the release wins.
+  function automatic void check_race_ack(bit cancel_expected, string what);
+    ack_t a;
+    a = ack_t'(race_ack);
+    if (!race_acked) begin
+      fail($sformatf("%s: no ack of the cancel", what));
+    end else if (cancel_expected && a.ack_type != ACK_CANCEL) begin
+      fail($sformatf("%s: cancel acked %s, expected it accepted", what, model.ack_text(a)));
+    end else if (!cancel_expected && (a.ack_type != ACK_REJECT || a.code != REJ_NOT_LIVE)) begin
+      fail($sformatf("%s: cancel acked %s, expected NOT_LIVE", what, model.ack_text(a)));
+    end
+  endfunction
+
+  // A timed order whose release tick comes after at least 300 cycles in the tick before,
+  // and a cancel offset edges after the first edge in that tick. That edge is chosen so
+  // that the release leaves 22 edges after it, or 23 with late set, by the rule of the
+  // time base's phase.
+  task automatic time_race(int instrument, int offset, bit late);
+    bit [31:0] tag;
+    crs_order o;
+    longint release_tick;
+    longint entered;
+    longint planned;
+    longint release_edge;
+    bit wins;
+    string what;
+    time_step = 0;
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
+    // the first edge in the release tick is two edges on, and so is the cancel's
+    while (cycle < entered + 300 ||
+           model.time_release_edge(cycle + 2, release_tick, run_cycle, first_tick) != cycle + 24 + late) begin
+      cycles(1);
+    end
+    planned = cycle + 2;
+    time_ns = release_tick * TICK_NS;
+    race_tag = new_tag();
+    race_acked = 0;
+    cycles(offset);
+    req_queue.push_back(cancel_request(o.handle(), o.generation[11:0], race_tag));
+    cycles(40);
+    wait_quiet(60);
+    race_tag = 0;
+    release_edge = model.time_release_edge(tick_edge, release_tick, run_cycle, first_tick) + (instrument >= 128 ? TIME_RELEASE_NORTH : 0);
+    what = $sformatf("time race in bank %0d, cancel at edge %0d, first edge in the tick %0d, release due at %0d",
+                     instrument / 32, race_cancel_edge, tick_edge, release_edge);
+    if (tick_edge != planned) begin
+      fail($sformatf("%s: the tick was meant to start at edge %0d", what, planned));
+    end
+    if (race_cancel_edge - tick_edge != offset) begin
+      fail($sformatf("%s: the cancel was meant for %0d edges after the tick", what, offset));
+    end
+    wins = model.time_cancel_wins(race_cancel_edge, release_edge);
+    model.check_race(o, wins, release_edge, what);
+    check_race_ack(wins, what);
+    if (wins) begin
+      race_cancels++;
+    end else begin
+      race_time_releases++;
+      race_late += release_edge - tick_edge - TIME_RELEASE_EDGES - (instrument >= 128 ? TIME_RELEASE_NORTH : 0);
+    end
+    $display("time race in bank %0d: release due at %0d, cancel %0d edges after the tick, %s", instrument / 32,
+             release_edge - tick_edge, offset,
+             o.cancelled ? "accepted" : $sformatf("release %0d edges after the tick", o.released_cycle - tick_edge));
+  endtask
+
   // WHEEL
   task automatic test_wheel();
     start_core(5 * TICK_NS);
@@ -3605,6 +3820,14 @@ module crs_tb;
     burst_bank = 0;
     link_multi_cycles = 0;
     link_most_banks = 0;
+    race_tag = 0;
+    race_cancel_edge = 0;
+    race_trade_edge = 0;
+    race_acked = 0;
+    race_ack = 0;
+    sampled_tick = 0;
+    tick_edge = 0;
+    first_tick = 0;
     ledger_duplicates = 0;
     workload_adds = 0;
     time_ns = 0;
