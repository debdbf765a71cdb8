--- a/rtl/crs_bank.sv
+++ b/rtl/crs_bank.sv
@@ -621,6 +621,16 @@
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
   logic         engine_record_free;
   logic         engine_head_busy;
@@ -666,6 +676,8 @@
     .level            (walker_level),
     .head_rdata       (head_rdata),
     .head_write       (walker_head_write),
+    .cancel_waiting   (cancel_waiting),
+    .cancel_handle    (cancel_handle),
     .record_allowed   (engine_record_free),
     .record_want      (walker_record_want),
     .record_ce        (walker_record_ce),
@@ -722,6 +734,8 @@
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
@@ -163,6 +165,7 @@
   logic       take_reject;
   logic       take_cancel;
   logic       completion_needs_record;
+  logic       completion_seen;
   logic [31:0] distance;
   logic       due;
   logic       query_fresh;
@@ -210,7 +213,11 @@
   assign completion_needs_record = (completion.kind == WHEEL_TIME_RELEASE
                                     || completion.kind == WHEEL_CASCADE) && live;
 
-  assign take_completion = state == IDLE && init_done && completion_valid && !walker_start
+  // A completion of the handle of a waiting cancel is left until that cancel is taken.
+  assign completion_seen = completion_valid
+                           && !(cancel_waiting && completion.local_handle == cancel_handle);
+
+  assign take_completion = state == IDLE && init_done && completion_seen && !walker_start
                            && !walker_data && !(completion_needs_record && walker_record_want);
 
   // Every request reserves the ack register before it starts, and an add a wheel
@@ -220,7 +227,7 @@
   // reject, which loads it at once, also waits for the cycle in which the last ack is
   // sent.
   assign resources = init_done && (!ack_valid || ack_ready) && !walker_start
-                     && !walker_record_want && !walker_head_write && !completion_valid;
+                     && !walker_record_want && !walker_head_write && !completion_seen;
 
   assign wheel_room = wheel_count <= 4'd2;
 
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
@@ -254,7 +256,7 @@
   assign read_level = first ? found_level : level;
 
   assign record_want = state == READ && !(first && !found) && band_valid && release_free
-                       && wheel_count <= 4'd2;
+                       && wheel_count <= 4'd2 && !(cancel_waiting && read_handle == cancel_handle);
 
   assign record_issue = record_want && record_allowed;
 
