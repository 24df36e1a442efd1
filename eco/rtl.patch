Release 1.1.1, register block: ID 0x0FEC0101, DROPPED and DECODED stop at 0xFFFF, STATUS bit 3 drop_seen.

diff --git a/rtl/register_block.v b/rtl/register_block.v
--- a/rtl/register_block.v
+++ b/rtl/register_block.v
@@ -18,7 +18,8 @@ module register_block (
     input core_busy
 );
 
-    localparam [31:0] ID_VALUE = 32'h0FEC0100;
+    // bits [7:0] count the metal revisions of the block: 0x01 is release 1.1.1
+    localparam [31:0] ID_VALUE = 32'h0FEC0101;
 
     localparam [9:0] ADDRESS_ID = 10'h000;
     localparam [9:0] ADDRESS_CONTROL = 10'h001;
@@ -130,17 +131,26 @@ module register_block (
     assign cfg_llr_shift = core_llr_shift;
     assign config_valid = core_config_valid;
 
-    // counters
+    // counters: each stops at 0xFFFF and holds there until a core reset
+    // the drop pulse leaves a register beside its counter, so that counter's stop is a register
+    // set on the step to 0xFFFF, which keeps the 16-bit decode off its carry chain
     reg [15:0] dropped;
     reg [15:0] decoded;
+    reg dropped_full;
+
+    wire decoded_full;
+
+    assign decoded_full = &decoded;
 
     always @(posedge clk) begin
         if (core_reset) begin
             dropped <= 16'd0;
+            dropped_full <= 1'b0;
             decoded <= 16'd0;
         end else begin
-            dropped <= dropped + {15'd0, drop_pulse};
-            decoded <= decoded + {15'd0, decoded_pulse};
+            dropped <= dropped + {15'd0, drop_pulse & ~dropped_full};
+            dropped_full <= dropped_full | (drop_pulse & (dropped == 16'hFFFE));
+            decoded <= decoded + {15'd0, decoded_pulse & ~decoded_full};
         end
     end
 
@@ -148,12 +158,23 @@ module register_block (
     // after a core reset a request is served only once it has been seen low, so a request
     // raised before the reset cannot overwrite the snapshot while the cfg side is reading it
     reg status_armed;
-    reg [32:0] status_hold;
+    reg [33:0] status_hold;
 
     wire status_capture;
 
     assign status_capture = ~core_reset & status_request_seen & status_armed;
 
+    // a drop since the previous snapshot: each snapshot takes the flag and clears it, and a
+    // drop in the snapshot's own cycle belongs to the next snapshot, as its count does
+    reg drop_seen;
+
+    always @(posedge clk) begin
+        if (core_reset)
+            drop_seen <= 1'b0;
+        else
+            drop_seen <= drop_pulse | (drop_seen & ~status_capture);
+    end
+
     always @(posedge clk) begin
         if (core_reset) begin
             status_ack <= 1'b0;
@@ -169,7 +190,7 @@ module register_block (
 
     always @(posedge clk) begin
         if (status_capture)
-            status_hold <= {core_busy, dropped, decoded};
+            status_hold <= {drop_seen, core_busy, dropped, decoded};
     end
 
     // bus sequencer
@@ -193,7 +214,7 @@ module register_block (
     assign local_value = (address == ADDRESS_ID) ? ID_VALUE :
                          (address == ADDRESS_CONTROL) ? {30'd0, control} : 32'd0;
 
-    assign snapshot_value = (address == ADDRESS_STATUS) ? {29'd0, status_hold[32], config_busy, 1'b0} :
+    assign snapshot_value = (address == ADDRESS_STATUS) ? {28'd0, status_hold[33:32], config_busy, 1'b0} :
                             (address == ADDRESS_DROPPED) ? {16'd0, status_hold[31:16]} : {16'd0, status_hold[15:0]};
 
     assign in_reset_value = (address == ADDRESS_STATUS) ? 32'd1 : 32'd0;
