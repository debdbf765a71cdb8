diff --git a/rtl/crs.sv b/rtl/crs.sv
index 6f20447..ab01366 100644
--- a/rtl/crs.sv
+++ b/rtl/crs.sv
@@ -87,6 +87,7 @@ module crs
   logic [NUM_BANKS-1:0]        bank_init_done;
   logic                        wheel_init_done;
   logic                        init_done;
+  logic                        close_cutoff;
 
   crs_ingress #(
     .NUM_BANKS (NUM_BANKS)
@@ -112,7 +113,8 @@ module crs
     .md_dropped      (md_dropped),
     .bank_init_done  (bank_init_done),
     .wheel_init_done (wheel_init_done),
-    .init_done       (init_done)
+    .init_done       (init_done),
+    .close_cutoff    (close_cutoff)
   );
 
   // The pin cuts req_ready at once, so no request is taken on the edge at
@@ -316,7 +318,8 @@ module crs
     .rejected        (rejected),
     .price_release   (price_release),
     .time_release    (time_release),
-    .md_dropped      (md_dropped)
+    .md_dropped      (md_dropped),
+    .close_cutoff    (close_cutoff)
   );
 
 endmodule
diff --git a/rtl/crs_ingress.sv b/rtl/crs_ingress.sv
index e6edb9b..84cf852 100644
--- a/rtl/crs_ingress.sv
+++ b/rtl/crs_ingress.sv
@@ -37,7 +37,10 @@ module crs_ingress
   // Initialization
   input  logic [NUM_BANKS-1:0] bank_init_done,
   input  logic                 wheel_init_done,
-  output logic                 init_done
+  output logic                 init_done,
+
+  // Close cutoff from CONTROL
+  input  logic                 close_cutoff
 );
 
   localparam logic [3:0] SOURCE_INGRESS = 4'd8;
@@ -139,6 +142,7 @@ module crs_ingress
   logic bad_opcode;
   logic bad_kind;
   logic bad_bank;
+  logic cutoff;
   logic [3:0] reject_code;
   logic [NUM_BANKS-1:0] target_select;
 
@@ -151,6 +155,7 @@ module crs_ingress
   assign bad_opcode = !is_add & !is_cancel;
   assign bad_kind = is_add & ((add_fields.kind == 2'd3) | !(add_fields.has_price | add_fields.has_time));
   assign bad_bank = (32'(target_bank) >= NUM_BANKS) | (is_cancel & (cancel_fields.handle[7:0] == NULL_LOCAL));
+  assign cutoff = close_cutoff & is_add & (add_fields.kind == KIND_MOC);
 
   always_comb begin
     if (bad_opcode) begin
@@ -159,6 +164,8 @@ module crs_ingress
       reject_code = REJ_BAD_KIND;
     end else if (bad_bank) begin
       reject_code = REJ_BAD_BANK;
+    end else if (cutoff) begin
+      reject_code = REJ_CLOSE_CUTOFF;
     end else begin
       reject_code = REJ_NONE;
     end
diff --git a/rtl/crs_regfile.sv b/rtl/crs_regfile.sv
index 728456b..11a094d 100644
--- a/rtl/crs_regfile.sv
+++ b/rtl/crs_regfile.sv
@@ -31,11 +31,15 @@ module crs_regfile
   input  logic                 rejected,
   input  logic [1:0]           price_release,
   input  logic [1:0]           time_release,
-  input  logic                 md_dropped
+  input  logic                 md_dropped,
+
+  // Close cutoff to the ingress
+  output logic                 close_cutoff
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4352_5300 + 32'(NUM_BANKS);
   localparam logic [31:0] COMMIT_MASK = 32'h0000_FF1F;
+  localparam logic [15:0] CONTROL_ADDRESS = 16'h0004;
 
   // Register addresses, as indexes of the decode vector
   typedef enum int {
@@ -175,14 +179,20 @@ module crs_regfile
   logic [31:0] band_base;
   logic [31:0] band_commit_value;
   logic write_enable;
+  logic control_hit;
 
   assign write_enable = (state == EXECUTE) & command_write;
 
+  // CONTROL is decoded from the held address in EXECUTE, so that it needs no
+  // decode flop of its own.
+  assign control_hit = command_addr == CONTROL_ADDRESS;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       refused_status <= 1'b0;
       band_base <= '0;
       band_commit_value <= '0;
+      close_cutoff <= 1'b0;
     end else begin
       if (state == BAND_WAIT && |band_refused) begin
         refused_status <= 1'b1;
@@ -195,6 +205,9 @@ module crs_regfile
       if (write_enable && hit[REG_BAND_COMMIT]) begin
         band_commit_value <= command_wdata & COMMIT_MASK;
       end
+      if (write_enable && control_hit) begin
+        close_cutoff <= command_wdata[0];
+      end
     end
   end
 
@@ -248,7 +261,7 @@ module crs_regfile
   end
 
   // READ DATA
-  // CONTROL and unlisted addresses read 0.
+  // Unlisted addresses read 0.
   logic [REG_COUNT-1:0][31:0] register_value;
   logic [31:0] read_value;
 
@@ -270,6 +283,9 @@ module crs_regfile
         read_value = read_value | register_value[r];
       end
     end
+    if (control_hit) begin
+      read_value[0] = read_value[0] | close_cutoff;
+    end
   end
 
   always_ff @(posedge clk) begin
