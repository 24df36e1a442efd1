Release 1.1.2, register block: ID 0x0FEC0102, drop_seen kept on the register side until a read that carries it is taken, and the core takes no configuration request that was raised before it saw cfg_rst_n high.

diff --git a/rtl/fec_decoder.v b/rtl/fec_decoder.v
--- a/rtl/fec_decoder.v
+++ b/rtl/fec_decoder.v
@@ -69,6 +69,7 @@
         .reg_rdata(reg_rdata),
         .clk(clk),
         .core_reset(core_reset),
+        .cfg_rst_n(cfg_rst_n),
         .cfg_llr_shift(cfg_llr_shift),
         .config_valid(config_valid),
         .drop_pulse(drop_pulse),
diff --git a/rtl/register_block.v b/rtl/register_block.v
--- a/rtl/register_block.v
+++ b/rtl/register_block.v
@@ -11,6 +11,7 @@
 
     input clk,
     input core_reset,
+    input cfg_rst_n,
     output [1:0] cfg_llr_shift,
     output config_valid,
     input drop_pulse,
@@ -18,8 +19,8 @@
     input core_busy
 );
 
-    // bits [7:0] count the metal revisions of the block: 0x01 is release 1.1.1
-    localparam [31:0] ID_VALUE = 32'h0FEC0101;
+    // bits [7:0] count the metal revisions of the block: 0x02 is release 1.1.2
+    localparam [31:0] ID_VALUE = 32'h0FEC0102;
 
     localparam [9:0] ADDRESS_ID = 10'h000;
     localparam [9:0] ADDRESS_CONTROL = 10'h001;
@@ -51,6 +52,7 @@
     // crossings into clk
     wire config_request_seen;
     wire status_request_seen;
+    wire cfg_pin_seen;
 
     sync_cell #(
         .WIDTH(2)
@@ -60,6 +62,17 @@
         .data_out({status_request_seen, config_request_seen})
     );
 
+    // the register reset's pin, seen by the core through a synchronizer of its own, which is
+    // faster than cfg_reset: cfg_pin_seen falls two or three clk edges after cfg_rst_n, long
+    // before the register block's logic enters reset at the fourth cfg_clk edge
+    sync_cell #(
+        .WIDTH(1)
+    ) u_pin_sync (
+        .clk(clk),
+        .data_in(cfg_rst_n),
+        .data_out(cfg_pin_seen)
+    );
+
     // register port
     reg request;
     reg write;
@@ -111,15 +124,30 @@
     end
 
     // configuration, core side
+    // the core takes only a request that was raised after it saw cfg_rst_n high: config_blocked
+    // is set while the pin is seen low and cleared once the request is seen low with the pin
+    // high, and a request is taken one cycle after it is seen, so that a request raised just
+    // after the pin fell is refused even when the pin's synchronizer resolves a cycle late
     reg [1:0] core_llr_shift;
     reg core_config_valid;
+    reg config_request_late;
+    reg config_blocked;
+
+    wire config_take;
+
+    assign config_take = config_request_seen & config_request_late & ~config_ack & ~config_blocked & cfg_pin_seen;
+
+    always @(posedge clk) begin
+        config_request_late <= config_request_seen;
+        config_blocked <= ~cfg_pin_seen | (config_blocked & config_request_seen);
+    end
 
     always @(posedge clk) begin
         if (core_reset) begin
             config_ack <= 1'b0;
             core_config_valid <= 1'b0;
             core_llr_shift <= 2'd0;
-        end else if (config_request_seen & ~config_ack) begin
+        end else if (config_take) begin
             config_ack <= 1'b1;
             core_config_valid <= 1'b1;
             core_llr_shift <= config_hold;
@@ -164,8 +192,9 @@
 
     assign status_capture = ~core_reset & status_request_seen & status_armed;
 
-    // a drop since the previous snapshot: each snapshot takes the flag and clears it, and a
-    // drop in the snapshot's own cycle belongs to the next snapshot, as its count does
+    // a drop since the previous snapshot: each snapshot takes the flag to the register side and
+    // clears it here, and a drop in the snapshot's own cycle belongs to the next snapshot, as
+    // its count does
     reg drop_seen;
 
     always @(posedge clk) begin
@@ -197,6 +226,8 @@
     reg [1:0] bus_state;
     reg ack;
     reg [31:0] read_data;
+    reg drop_pending;
+    reg snapshot_sent;
 
     wire status_address;
     wire config_busy;
@@ -205,6 +236,8 @@
     wire [31:0] in_reset_value;
     wire start_status;
     wire finish_status;
+    wire snapshot_seen;
+    wire snapshot_answered;
     wire [1:0] bus_next;
 
     assign status_address = (address == ADDRESS_STATUS) | (address == ADDRESS_DROPPED) | (address == ADDRESS_DECODED);
@@ -214,7 +247,7 @@
     assign local_value = (address == ADDRESS_ID) ? ID_VALUE :
                          (address == ADDRESS_CONTROL) ? {30'd0, control} : 32'd0;
 
-    assign snapshot_value = (address == ADDRESS_STATUS) ? {28'd0, status_hold[33:32], config_busy, 1'b0} :
+    assign snapshot_value = (address == ADDRESS_STATUS) ? {28'd0, status_hold[33] | drop_pending, status_hold[32], config_busy, 1'b0} :
                             (address == ADDRESS_DROPPED) ? {16'd0, status_hold[31:16]} : {16'd0, status_hold[15:0]};
 
     assign in_reset_value = (address == ADDRESS_STATUS) ? 32'd1 : 32'd0;
@@ -223,22 +256,45 @@
                         & ~status_request & ~status_ack_seen;
     assign finish_status = (bus_state == BUS_WAIT) & (status_ack_seen | core_reset_seen);
 
+    // the core's acknowledge of the status request, and the read that it answers, which goes
+    // out only where the port registers are out of reset (a status request is always up in
+    // BUS_WAIT)
+    assign snapshot_seen = status_request & status_ack_seen;
+    assign snapshot_answered = (bus_state == BUS_WAIT) & status_ack_seen & ~cfg_port_reset & ~cfg_reset;
+
     assign bus_next = (bus_state == BUS_IDLE) ? ((request & (write | ~status_address | core_reset_seen)) ? BUS_DONE :
                                                  (start_status ? BUS_WAIT : BUS_IDLE)) :
                       (bus_state == BUS_WAIT) ? (finish_status ? BUS_DONE : BUS_WAIT) :
                       (request ? BUS_DONE : BUS_IDLE);
 
     always @(posedge cfg_clk) begin
-        if (cfg_reset) begin
+        if (cfg_reset)
             bus_state <= BUS_IDLE;
-            status_request <= 1'b0;
-        end else begin
+        else
             bus_state <= bus_next;
-            if (start_status)
-                status_request <= 1'b1;
-            else if (finish_status)
-                status_request <= 1'b0;
-        end
+    end
+
+    // a status request stays up through a register reset until the core's acknowledge or the
+    // core's reset is seen, so that the flag of every snapshot that the core takes reaches
+    // drop_pending; a held read starts again once the request has fallen
+    always @(posedge cfg_clk) begin
+        if (snapshot_seen | core_reset_seen)
+            status_request <= 1'b0;
+        else if (start_status & ~cfg_reset)
+            status_request <= 1'b1;
+    end
+
+    // drop_seen on the register side: the flag of each snapshot is kept here until a read that
+    // carries it is taken, which is when reg_req is still high at the first edge at which
+    // reg_ack is high (snapshot_sent marks that edge); a read that a register reset ends, or
+    // whose request has fallen by that edge, leaves the flag for the next snapshot. Only a core
+    // reset clears it, as it clears the counts
+    always @(posedge cfg_clk) begin
+        snapshot_sent <= snapshot_answered;
+        if (core_reset_seen)
+            drop_pending <= 1'b0;
+        else
+            drop_pending <= (snapshot_seen & status_hold[33]) | (drop_pending & ~(snapshot_sent & reg_req));
     end
 
     // port registers leave reset one cycle ahead of the sequencer, so they also wait for cfg_reset
