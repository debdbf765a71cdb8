--- a/rtl/crs_bank.sv
+++ b/rtl/crs_bank.sv
@@ -632,6 +632,16 @@
     .rdata (link_rdata)
   );
 
+  // CANCEL AT THE QUEUE HEAD
+  // A cancel waiting at the head holds off the walker's record read and the engine's
+  // completion of its handle, so that it is taken first and wins over their release.
+  logic       cancel_waiting;
+  logic [7:0] cancel_handle;
+
+  assign cancel_waiting = request_valid && request_data[127:126] != OP_ADD;
+
+  assign cancel_handle = request_data[117:110];
+
   // WALKER
   logic         engine_idle;
   logic         engine_record_free;
@@ -678,6 +688,8 @@
     .level            (walker_level),
     .head_rdata       (head_rdata),
     .head_write       (walker_head_write),
+    .cancel_waiting   (cancel_waiting),
+    .cancel_handle    (cancel_handle),
     .record_allowed   (engine_record_free),
     .record_want      (walker_record_want),
     .record_ce        (walker_record_ce),
@@ -731,6 +743,8 @@
     .request_active     (request_active),
     .request_pop        (request_pop),
     .completion_valid   (completion_valid),
+    .cancel_waiting     (cancel_waiting),
+    .cancel_handle      (cancel_handle),
     .completion         (completion_data),
     .completion_pop     (completion_pop),
     .state_handle       (engine_state_handle),
--- a/rtl/crs_bank_engine.sv
+++ b/rtl/crs_bank_engine.sv
@@ -19,6 +19,8 @@
   // wheel completions
   input  logic         completion_valid,
   input  wheel_cpl_t   completion,
+  input  logic         cancel_waiting,
+  input  logic [7:0]   cancel_handle,
   output logic         completion_pop,
   // handle state
   output logic [7:0]   state_handle,
@@ -160,6 +162,7 @@
   logic       take_reject;
   logic       take_cancel;
   logic       completion_needs_record;
+  logic       completion_seen;
   logic [31:0] distance;
   logic       due;
   logic       query_fresh;
@@ -207,7 +210,13 @@
   assign completion_needs_record = (completion.kind == WHEEL_TIME_RELEASE
                                     || completion.kind == WHEEL_CASCADE) && live;
 
-  assign take_completion = state == IDLE && init_done && completion_valid && !walker_start
+  // A completion of the handle of a waiting cancel is left until that cancel is taken,
+  // but not while the cancel waits for wheel room, which can take later completions.
+  assign completion_seen = completion_valid
+                           && !(cancel_waiting && completion.local_handle == cancel_handle
+                                && wheel_count <= 3'd2);
+
+  assign take_completion = state == IDLE && init_done && completion_seen && !walker_start
                            && !walker_data && !(completion_needs_record && walker_record_want);
 
   // Every request reserves a wheel request slot and the ack register before it starts,
@@ -215,7 +224,7 @@
   // need no checks. The ack register drives the bank's ack data pins, so a reject, which
   // loads it at once, also waits for the cycle in which the last ack is sent.
   assign resources = init_done && (!ack_valid || ack_ready) && wheel_count <= 3'd2 && !walker_start
-                     && !walker_record_want && !walker_head_write && !completion_valid;
+                     && !walker_record_want && !walker_head_write && !completion_seen;
 
   always_comb begin
     take_request = 1'b0;
--- a/rtl/crs_bank_walker.sv
+++ b/rtl/crs_bank_walker.sv
@@ -35,7 +35,9 @@
   output logic [4:0]   level,
   input  logic [255:0] head_rdata,
   output logic         head_write,
-  // record RAM
+  // record RAM, held off by a cancel of the handle to read
+  input  logic         cancel_waiting,
+  input  logic [7:0]   cancel_handle,
   input  logic         record_allowed,
   output logic         record_want,
   output logic         record_ce,
@@ -249,7 +251,8 @@
 
   assign read_level = first ? found_level : level;
 
-  assign record_want = state == READ && !(first && !found) && band_valid && release_free;
+  assign record_want = state == READ && !(first && !found) && band_valid && release_free
+                       && !(cancel_waiting && read_handle == cancel_handle);
 
   assign record_issue = record_want && record_allowed;
 
