--- a/rtl/crs_bank.sv
+++ b/rtl/crs_bank.sv
@@ -702,6 +702,7 @@
     .walker_data        (walker_data),
     .walker_head_write  (walker_head_write),
     .walker_record_want (walker_record_want),
+    .walker_record_addr (walker_record_addr),
     .idle               (engine_idle),
     .record_free        (engine_record_free),
     .head_busy          (engine_head_busy),
--- a/rtl/crs_bank_engine.sv
+++ b/rtl/crs_bank_engine.sv
@@ -41,6 +41,7 @@
   input  logic         walker_data,
   input  logic         walker_head_write,
   input  logic         walker_record_want,
+  input  logic [7:0]   walker_record_addr,
   output logic         idle,
   output logic         record_free,
   output logic         head_busy,
@@ -160,6 +161,7 @@
   logic       take_reject;
   logic       take_cancel;
   logic       completion_needs_record;
+  logic       cancel_first;
   logic [31:0] distance;
   logic       due;
   logic       query_fresh;
@@ -208,14 +210,22 @@
                                     || completion.kind == WHEEL_CASCADE) && live;
 
   assign take_completion = state == IDLE && init_done && completion_valid && !walker_start
-                           && !walker_data && !(completion_needs_record && walker_record_want);
+                           && !walker_data && !(completion_needs_record && walker_record_want)
+                           && !take_cancel;
+
+  // A cancel goes ahead of the walker's record read and of a completion when they are
+  // for its own handle, so that the cancel wins over the release that either would start.
+  assign cancel_first = add.opcode != OP_ADD
+                        && (!walker_record_want || walker_record_addr == cancel.handle[7:0])
+                        && (!completion_valid || completion.local_handle == cancel.handle[7:0]);
 
   // Every request reserves a wheel request slot and the ack register before it starts,
   // so nothing waits on the wheel or the ack merge in the middle of an operation. Cancels
   // need no checks. The ack register drives the bank's ack data pins, so a reject, which
   // loads it at once, also waits for the cycle in which the last ack is sent.
   assign resources = init_done && (!ack_valid || ack_ready) && wheel_count <= 3'd2 && !walker_start
-                     && !walker_record_want && !walker_head_write && !completion_valid;
+                     && !walker_head_write
+                     && (cancel_first || (!walker_record_want && !completion_valid));
 
   always_comb begin
     take_request = 1'b0;
@@ -541,7 +551,7 @@
     endcase
   end
 
-  assign record_free = state == IDLE || state == TIME_DECIDE || state == ADD_RELEASE;
+  assign record_free = (state == IDLE && !take_cancel) || state == TIME_DECIDE || state == ADD_RELEASE;
 
   // HEAD RAM
   // A write replaces the head of one level in the row read in the cycle before.
