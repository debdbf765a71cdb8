diff --git a/model/crs_model.sv b/model/crs_model.sv
index 5f60314..81ad15f 100644
--- a/model/crs_model.sv
+++ b/model/crs_model.sv
@@ -37,6 +37,7 @@ package crs_model_pkg;
   typedef struct {
     longint cycle;
     bit [127:0] data;
+    bit alone;                  // every earlier request had its ack
   } request_t;
 
   typedef struct {
@@ -169,6 +170,16 @@ package crs_model_pkg;
     bit [31:0] staged_base;
     bit [31:0] commit_word;
 
+    // close cutoff: CONTROL bit 0, and the cycles between the write's request and its
+    // acknowledge, in which a market-on-close add may see either value. So may one taken
+    // before the request behind another that is still waiting.
+    bit cutoff;
+    bit cutoff_before;
+    longint cutoff_from;
+    longint cutoff_to;
+    bit cutoff_switched;
+    int unsigned cutoff_rejects;
+
     // the bench reads the bank count from the ID register
     int num_banks;
 
@@ -239,6 +250,11 @@ package crs_model_pkg;
       status_refused = 0;
       staged_base = 0;
       commit_word = 0;
+      cutoff = 0;
+      cutoff_before = 0;
+      cutoff_from = 0;
+      cutoff_to = 0;
+      cutoff_switched = 0;
       tick_deadline.delete();
       tick_history_cycle.delete();
       tick_history_tick.delete();
@@ -462,6 +478,7 @@ package crs_model_pkg;
       request_t r;
       r.cycle = cycle;
       r.data = data;
+      r.alone = pending.size() == 0;
       pending.push_back(r);
     endfunction
 
@@ -535,6 +552,16 @@ package crs_model_pkg;
         end
         return;
       end
+      if (r.data[127:126] == OP_ADD && close_cutoff(r, a)) begin
+        expect_ack(a, ACK_REJECT, REJ_CLOSE_CUTOFF, 0, 0,
+                   $sformatf("market-on-close add with the close cutoff set (CONTROL written at cycles %0d to %0d)",
+                             cutoff_from, cutoff_to));
+        count_reject(a);
+        if (a.ack_type == ACK_REJECT && a.code == REJ_CLOSE_CUTOFF) begin
+          cutoff_rejects++;
+        end
+        return;
+      end
       if (r.data[127:126] == OP_ADD) begin
         add_ack(r, a);
       end else begin
@@ -542,6 +569,48 @@ package crs_model_pkg;
       end
     endfunction
 
+    // CLOSE CUTOFF
+    function void control_offered(bit [31:0] data, longint cycle);
+      cutoff_before = cutoff;
+      cutoff = data[0];
+      cutoff_from = cycle;
+      cutoff_to = longint'(1) << 60;
+      cutoff_switched = 0;
+    endfunction
+
+    function void control_acknowledged(longint cycle);
+      if (cutoff_to > cycle) begin
+        cutoff_to = cycle;
+      end
+    endfunction
+
+    // Whether the ingress rejects this add for the close cutoff. Around a CONTROL write
+    // either value is allowed, but once one add has seen the new value every later one must.
+    function bit close_cutoff(request_t r, ack_t a);
+      add_req_t q;
+      bit rejected;
+      bit value;
+      q = add_req_t'(r.data);
+      if (q.kind != KIND_MOC) begin
+        return 0;
+      end
+      if (r.cycle > cutoff_to) begin
+        return cutoff;
+      end
+      if (r.cycle < cutoff_from && r.alone) begin
+        return cutoff_before;
+      end
+      rejected = a.ack_type == ACK_REJECT && a.code == REJ_CLOSE_CUTOFF;
+      value = cutoff_switched ? cutoff : (rejected ? 1'b1 : 1'b0);
+      if (cutoff_before != cutoff && value == cutoff) begin
+        cutoff_switched = 1;
+      end
+      if (value != cutoff && value != cutoff_before) begin
+        value = cutoff;
+      end
+      return value;
+    endfunction
+
     function void expect_ack(ack_t a, bit [1:0] ack_type, bit [3:0] code, bit [10:0] handle,
                              bit [11:0] generation, string what);
       if (a.ack_type != ack_type || a.code != code || a.handle != handle || a.generation != generation) begin
@@ -1087,7 +1156,7 @@ package crs_model_pkg;
     function bit [31:0] register_value(bit [15:0] address);
       case (address)
         16'h0000: return 32'h4352_5300 + num_banks;
-        16'h0004: return 32'd0;
+        16'h0004: return {31'd0, cutoff};
         16'h0008: return {31'd0, status_refused};
         16'h0010: return adds;
         16'h0014: return cancels;
diff --git a/tb/crs_tb.sv b/tb/crs_tb.sv
index 69b665f..ca53ee5 100644
--- a/tb/crs_tb.sv
+++ b/tb/crs_tb.sv
@@ -486,6 +486,9 @@ module crs_tb;
     reg_write = job.write;
     reg_addr = job.address;
     reg_wdata = job.data;
+    if (job.write && job.address == 16'h0004) begin
+      model.control_offered(job.data, cycle);
+    end
     waited = 0;
     do begin
       @(posedge reg_clk);
@@ -494,6 +497,9 @@ module crs_tb;
     if (reg_abort) begin
       return;
     end
+    if (job.write && job.address == 16'h0004) begin
+      model.control_acknowledged(cycle);
+    end
     if (waited >= 4000) begin
       fail($sformatf("register access to %04h got no reg_ack", job.address));
       @(negedge reg_clk);
@@ -1513,12 +1519,16 @@ module crs_tb;
     checkpoint();
     cancel_races();
     checkpoint();
+    close_cutoff();
+    checkpoint();
   endtask
 
   task automatic register_basics();
     reg_expect(16'h0000, 32'h4352_5300 + num_banks, "ID");
     reg_write32(16'h0004, 32'hFFFF_FFFF);
-    reg_expect(16'h0004, 32'd0, "CONTROL after writing ones");
+    reg_expect(16'h0004, 32'd1, "CONTROL after writing ones");
+    reg_write32(16'h0004, 32'hFFFF_FFFE);
+    reg_expect(16'h0004, 32'd0, "CONTROL after clearing bit 0");
     reg_expect(16'h000C, 32'd0, "unlisted address");
     reg_write32(16'h0200, 32'h1234_5678);
     reg_expect(16'h0200, 32'd0, "unlisted address after a write");
@@ -1947,6 +1957,170 @@ module crs_tb;
              o.cancelled ? "accepted" : $sformatf("release %0d edges after the tick", o.released_cycle - tick_edge));
   endtask
 
+  // CLOSE CUTOFF
+  bit [31:0] cutoff_tags [$];
+
+  // Market-on-close adds to both lanes before, while and after CONTROL bit 0 is set, and
+  // again around its clearing. Other kinds and cancels of resting market-on-close orders
+  // are taken as usual while it is set.
+  task automatic close_cutoff();
+    int instruments [2];
+    bit [31:0] resting [$];
+    bit [31:0] tag;
+    int unsigned rejects_before;
+    crs_order o;
+    instruments = '{1 * 32 + 9, (num_banks - 1) * 32 + 9};
+    foreach (instruments[i]) begin
+      set_band(instruments[i], 60000, 2, 1);
+      send_price(instruments[i], level_price(instruments[i], 0) - 1);
+    end
+    cycles(8);
+    reg_expect(16'h0004, 32'd0, "CONTROL before the cutoff");
+
+    // before: each shape of market-on-close add is taken
+    foreach (instruments[i]) begin
+      resting.push_back(send_add(KIND_MOC, 0, 1, 0, instruments[i], level_price(instruments[i], 20), 0));
+      resting.push_back(send_add(KIND_MOC, 1, 0, 1, instruments[i], 0, current_tick() + 5000));
+      resting.push_back(send_add(KIND_MOC, 0, 1, 1, instruments[i], level_price(instruments[i], 21),
+                                 current_tick() + 6000));
+    end
+    wait_acks();
+    foreach (resting[i]) begin
+      o = order_of(resting[i]);
+      if (o == null) begin
+        fail($sformatf("close cutoff: market-on-close add %08h before the cutoff was rejected", resting[i]));
+      end else if (o.done()) begin
+        fail($sformatf("close cutoff: market-on-close add %08h before the cutoff did not rest", resting[i]));
+      end
+    end
+
+    // while it is set, and after
+    rejects_before = model.cutoff_rejects;
+    cutoff_stream(1);
+    if (model.cutoff_rejects == rejects_before) begin
+      fail("close cutoff: no market-on-close add was rejected with code 10 after CONTROL bit 0 was set");
+    end
+    reg_expect(16'h0004, 32'd1, "CONTROL with the cutoff set");
+    reg_write32(16'h0004, 32'hFFFF_FFFF);
+    reg_expect(16'h0004, 32'd1, "CONTROL after writing ones");
+
+    // with the bit set: code 10 ahead of the bank's codes, codes 1 to 3 ahead of it
+    rejects_before = model.cutoff_rejects;
+    foreach (instruments[i]) begin
+      void'(send_add(KIND_MOC, 1, 1, 0, instruments[i], level_price(instruments[i], 3), 0));
+      void'(send_add(KIND_MOC, 0, 0, 1, instruments[i], 0, current_tick() + 40));
+      void'(send_add(KIND_MOC, 0, 0, 1, instruments[i], 0, current_tick()));
+      void'(send_add(KIND_MOC, 0, 1, 0, instruments[i], level_price(instruments[i], 0) + 1, 0));
+      void'(send_add(KIND_MOC, 0, 1, 0, instruments[i] + 1, 5000, 0));
+      void'(send_add(KIND_MOC, 0, 0, 1, instruments[i], 0, current_tick() + 64'h9000_0000));
+      void'(send_add(KIND_MOC, 0, 0, 0, instruments[i], 0, 0));
+      req_queue.push_back({2'b00, 2'd2, 92'($urandom), new_tag()});
+    end
+    wait_acks();
+    if (model.cutoff_rejects - rejects_before != 2 * 6) begin
+      fail($sformatf("close cutoff: %0d adds rejected with code 10 out of 12 with the bit set",
+                     model.cutoff_rejects - rejects_before));
+    end
+
+    // other kinds with the bit set, and cancels of resting market-on-close orders
+    foreach (instruments[i]) begin
+      resting.push_back(send_stop(instruments[i], 0, 22));
+      resting.push_back(send_gat(instruments[i], current_tick() + 7000));
+      resting.push_back(send_timed_stop(instruments[i], 1, 2, current_tick() + 8000));
+      void'(send_add(KIND_STOP, 1, 1, 0, instruments[i], level_price(instruments[i], 1), 0));
+      void'(send_add(KIND_GAT, 1, 0, 1, instruments[i], 0, current_tick()));
+    end
+    cancel_tag(resting[0]);
+    cancel_tag(resting[4]);
+    wait_acks();
+    wait_quiet(40);
+    foreach (resting[i]) begin
+      o = order_of(resting[i]);
+      if (o == null) begin
+        fail($sformatf("close cutoff: add %08h rejected with the bit set", resting[i]));
+      end else if ((i == 0 || i == 4) != o.cancelled) begin
+        fail($sformatf("close cutoff: order %08h %s", resting[i], o.cancelled ? "cancelled" : "not cancelled"));
+      end
+    end
+    check_counters();
+
+    // resting market-on-close buys at levels 20 and 21 still leave on their trade, and
+    // the stop at level 22 rests
+    send_price(instruments[1], level_price(instruments[1], 21));
+    wait_quiet(40);
+    foreach (resting[i]) begin
+      if (i == 3 || i == 5 || i == 9) begin
+        o = order_of(resting[i]);
+        if (o == null) begin
+          fail($sformatf("close cutoff: order %08h missing", resting[i]));
+        end else if ((i != 9) != o.released) begin
+          fail($sformatf("close cutoff: order %08h %s by a trade with the bit set", resting[i],
+                         o.released ? "released" : "not released"));
+        end
+      end
+    end
+
+    // cleared again: market-on-close adds are taken
+    cutoff_stream(0);
+    reg_expect(16'h0004, 32'd0, "CONTROL with the cutoff cleared");
+    tag = send_add(KIND_MOC, 1, 1, 0, instruments[0], level_price(instruments[0], 2), 0);
+    wait_acks();
+    o = order_of(tag);
+    if (o == null) begin
+      fail("close cutoff: market-on-close add rejected after the bit was cleared");
+    end
+    resting.push_back(tag);
+    foreach (cutoff_tags[i]) begin
+      resting.push_back(cutoff_tags[i]);
+    end
+    cutoff_tags.delete();
+    foreach (resting[i]) begin
+      o = order_of(resting[i]);
+      if (o != null) begin
+        if (!o.done()) begin
+          cancel_tag(resting[i]);
+        end
+      end
+    end
+    wait_acks();
+  endtask
+
+  // A write of CONTROL bit 0 while market-on-close adds stream in, one every other cycle
+  // over all banks, and a few more after the write is acknowledged. The adds in flight
+  // are far in time, so they rest.
+  task automatic cutoff_stream(bit value);
+    int count;
+    int after;
+    int first;
+    int taken;
+    count = 0;
+    after = 0;
+    first = cutoff_tags.size();
+    @(posedge reg_clk);
+    @(negedge clk);
+    background_register(1, 16'h0004, {31'd0, value});
+    while (after < 16) begin
+      if (count % 2 == 0) begin
+        int instrument;
+        instrument = ((count / 2) % num_banks) * 32 + 10;
+        cutoff_tags.push_back(send_add(KIND_MOC, 1'(count / 2), 0, 1, instrument, 0, current_tick() + 9000 + count));
+      end
+      count++;
+      if (background_done()) begin
+        after++;
+      end
+      cycles(1);
+    end
+    wait_background();
+    wait_acks();
+    taken = 0;
+    for (int i = first; i < cutoff_tags.size(); i++) begin
+      taken += order_of(cutoff_tags[i]) != null;
+    end
+    $display("close cutoff: CONTROL bit 0 written to %0d, %0d of %0d market-on-close adds around the write taken", value,
+             taken, cutoff_tags.size() - first);
+  endtask
+
   // WHEEL
   task automatic test_wheel();
     start_core(5 * TICK_NS);
@@ -2717,6 +2891,8 @@ module crs_tb;
         old_base = model.staged_base;
         status_before = model.status_refused;
         commit_before = model.commit_word;
+        // the close cutoff bit is cleared by the core reset alone
+        reg_write32(16'h0004, 32'd1);
         background_register(1, 16'h0100, written);
         @(posedge reg_clk);
         repeat (edge_index + 1) @(posedge reg_clk);
@@ -2740,6 +2916,7 @@ module crs_tb;
         end
         wait_background();
         wait_running();
+        reg_expect(16'h0004, {31'd0, which == 1}, "CONTROL after the reset");
         reg_read32(16'h0100, value);
         if (which == 1) begin
           if (value != old_base && value != written) begin
