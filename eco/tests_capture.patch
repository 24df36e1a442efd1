Release 1.1.1, the register block's unit bench: each snapshot read is checked against every clk cycle between its request and its acknowledge, no longer against the block's own capture signal.

diff --git a/tb/unit/frontend/register_tb.sv b/tb/unit/frontend/register_tb.sv
--- a/tb/unit/frontend/register_tb.sv
+++ b/tb/unit/frontend/register_tb.sv
@@ -67,50 +67,177 @@
     endtask
 
     // reference model of the core side
-    // the capture cycle follows from the request crossing inside the register block, which no
-    // port shows, so the model reads the block's capture condition to learn that cycle
-    wire capture = dut.status_capture;
-
-    integer dropped_model = 0;
-    integer decoded_model = 0;
-    reg drop_seen_model = 1'b0;
-    integer snapshot_dropped = 0;
-    integer snapshot_decoded = 0;
-    reg snapshot_drop_seen = 1'b0;
-    reg snapshot_busy = 1'b0;
-    integer captures = 0;
-    integer capture_drops = 0;
+    // the capture cycle is seen at no port, only that it lies between the request and the
+    // acknowledge, so the model keeps the core's counts for every clk cycle and a read must fit
+    // some cycle of its window, later than one that fitted the snapshot before
+    localparam integer HISTORY = 4096;
+
+    // clk cycles after the core was last in reset in which the register block may still see it
+    localparam integer RESET_REACH_CYCLES = 40;
+
+    localparam [1:0] SNAPSHOT_NONE = 2'd0;
+    localparam [1:0] SNAPSHOT_POSSIBLE = 2'd1;
+    localparam [1:0] SNAPSHOT_TAKEN = 2'd2;
+
+    integer cycle = 0;
+    integer drops_total = 0;
+    integer drops_base = 0;
+    integer decodes_total = 0;
+    integer decodes_base = 0;
+    integer last_reset_cycle = 0;
+    integer last_cfg_reset_cycle = 0;
+    integer history_drops [0:HISTORY-1];
+    integer history_drop_base [0:HISTORY-1];
+    integer history_decodes [0:HISTORY-1];
+    integer history_decode_base [0:HISTORY-1];
+    reg history_busy [0:HISTORY-1];
+    reg history_reset [0:HISTORY-1];
     integer held_drops = 0;
     integer held_decodes = 0;
 
+    always @(posedge clk) cycle = cycle + 1;
+
     // sampled at the falling edge, where every input holds the value of the next rising edge
     always @(negedge clk) begin
+        history_drops[cycle % HISTORY] = drops_total;
+        history_drop_base[cycle % HISTORY] = drops_base;
+        history_decodes[cycle % HISTORY] = decodes_total;
+        history_decode_base[cycle % HISTORY] = decodes_base;
+        history_busy[cycle % HISTORY] = core_busy;
+        history_reset[cycle % HISTORY] = core_reset;
         if (core_reset) begin
-            dropped_model = 0;
-            decoded_model = 0;
-            drop_seen_model = 1'b0;
+            drops_base = drops_total;
+            decodes_base = decodes_total;
+            last_reset_cycle = cycle;
         end else begin
-            if (capture) begin
-                snapshot_dropped = dropped_model;
-                snapshot_decoded = decoded_model;
-                snapshot_drop_seen = drop_seen_model;
-                snapshot_busy = core_busy;
-                drop_seen_model = 1'b0;
-                captures = captures + 1;
-                if (drop_pulse) capture_drops = capture_drops + 1;
-            end
             if (drop_pulse) begin
-                drop_seen_model = 1'b1;
-                if (dropped_model < COUNT_LIMIT) dropped_model = dropped_model + 1;
-                else held_drops = held_drops + 1;
+                if (drops_total - drops_base >= COUNT_LIMIT) held_drops = held_drops + 1;
+                drops_total = drops_total + 1;
             end
             if (decoded_pulse) begin
-                if (decoded_model < COUNT_LIMIT) decoded_model = decoded_model + 1;
-                else held_decodes = held_decodes + 1;
+                if (decodes_total - decodes_base >= COUNT_LIMIT) held_decodes = held_decodes + 1;
+                decodes_total = decodes_total + 1;
             end
         end
+        if (cfg_reset) last_cfg_reset_cycle = cycle;
     end
 
+    function automatic integer held_count(input integer total, input integer base);
+        begin
+            held_count = total - base < COUNT_LIMIT ? total - base : COUNT_LIMIT;
+        end
+    endfunction
+
+    // drop totals at the first and the last cycle that fitted the previous snapshot
+    integer previous_low = 0;
+    integer previous_high = 0;
+
+    // drop_seen of a capture in this cycle; a register reset in the window may have let an
+    // unseen snapshot take the flag in the cycle before
+    function automatic flag_fits(input flag, input integer slot, input cut);
+        integer total;
+        integer base;
+        begin
+            total = history_drops[slot];
+            base = history_drop_base[slot];
+            if (flag)
+                flag_fits = total > previous_low && total > base;
+            else
+                flag_fits = total <= previous_high || total <= base ||
+                            (cut && total == history_drops[(slot + HISTORY - 1) % HISTORY]);
+        end
+    endfunction
+
+    // every read of STATUS, DROPPED or DECODED
+    integer request_cycle = 0;
+    integer ack_cycle = 0;
+    reg [1:0] snapshot_kind = SNAPSHOT_NONE;
+    integer captures = 0;
+    integer window_drops = 0;
+
+    task automatic snapshot_track(input [9:0] address, input [31:0] got);
+        integer c;
+        integer slot;
+        integer last;
+        integer fitted;
+        integer low;
+        integer high;
+        reg near_reset;
+        reg cut;
+        reg fits;
+        reg [31:0] wanted;
+        begin
+            near_reset = last_reset_cycle >= request_cycle - RESET_REACH_CYCLES;
+            cut = last_cfg_reset_cycle >= request_cycle;
+            last = ack_cycle - 1;
+            fitted = 0;
+            low = 0;
+            high = 0;
+            if (last - request_cycle >= HISTORY - 1) begin
+                fail("capture window too long", last - request_cycle, HISTORY - 1);
+                last = request_cycle;
+            end
+            for (c = request_cycle; c <= last; c = c + 1) begin
+                slot = c % HISTORY;
+                if (address == ADDRESS_STATUS)
+                    fits = got[31:4] == 28'd0 && !got[0] && got[2] === history_busy[slot] &&
+                           flag_fits(got[3], slot, cut && c > request_cycle);
+                else if (address == ADDRESS_DROPPED)
+                    fits = got === held_count(history_drops[slot], history_drop_base[slot]);
+                else
+                    fits = got === held_count(history_decodes[slot], history_decode_base[slot]);
+                if (fits && !history_reset[slot]) begin
+                    if (fitted == 0) low = history_drops[slot];
+                    high = history_drops[slot];
+                    fitted = fitted + 1;
+                end
+            end
+
+            slot = last % HISTORY;
+            if (address == ADDRESS_STATUS)
+                wanted = {28'd0, history_drops[slot] > previous_high && history_drops[slot] > history_drop_base[slot],
+                          history_busy[slot], got[1], 1'b0};
+            else if (address == ADDRESS_DROPPED)
+                wanted = held_count(history_drops[slot], history_drop_base[slot]);
+            else
+                wanted = held_count(history_decodes[slot], history_decode_base[slot]);
+
+            // a read answered in core reset takes no snapshot and leaves the flag as it is
+            snapshot_kind = SNAPSHOT_TAKEN;
+            if (address == ADDRESS_STATUS && got[0]) begin
+                snapshot_kind = SNAPSHOT_NONE;
+                if (!near_reset || got !== 32'd1)
+                    fail("STATUS answered as in core reset", got, wanted);
+            end else if (address != ADDRESS_STATUS && got === 32'd0 && near_reset) begin
+                if (fitted == 0) begin
+                    snapshot_kind = SNAPSHOT_NONE;
+                end else begin
+                    snapshot_kind = SNAPSHOT_POSSIBLE;
+                    previous_high = high;
+                end
+            end else if (fitted == 0) begin
+                if (address == ADDRESS_STATUS)
+                    fail("STATUS fits no capture cycle in the window", got, wanted);
+                else if (address == ADDRESS_DROPPED)
+                    fail("DROPPED fits no capture cycle in the window", got, wanted);
+                else
+                    fail("DECODED fits no capture cycle in the window", got, wanted);
+                $display("    window: clk cycles %0d to %0d, drops %0d to %0d since the core reset", request_cycle, last,
+                         history_drops[request_cycle % HISTORY] - history_drop_base[request_cycle % HISTORY],
+                         history_drops[slot] - history_drop_base[slot]);
+                previous_low = history_drops[request_cycle % HISTORY];
+                previous_high = history_drops[slot];
+            end else begin
+                previous_low = low;
+                previous_high = high;
+            end
+            if (snapshot_kind == SNAPSHOT_TAKEN) begin
+                captures = captures + 1;
+                window_drops = window_drops + history_drops[slot] - history_drops[request_cycle % HISTORY];
+            end
+        end
+    endtask
+
     // four-phase master on cfg_clk; at_once raises the request at the current time
     task automatic transfer(input reg at_once, input reg is_write, input [9:0] address, input [31:0] data, output [31:0] result);
         integer guard;
@@ -123,6 +250,7 @@
             reg_addr = address;
             reg_wdata = data;
             reg_req = 1'b1;
+            request_cycle = cycle;
             guard = 0;
             while (!reg_ack && guard < 2000) begin
                 @(posedge cfg_clk);
@@ -132,8 +260,11 @@
             if (guard >= 2000)
                 fail("acknowledge timeout", {22'd0, address}, 32'd0);
             result = reg_rdata;
+            ack_cycle = cycle;
             if (is_write && reg_rdata != 32'd0)
                 fail("read data on a write", reg_rdata, 32'd0);
+            if (!is_write && (address == ADDRESS_STATUS || address == ADDRESS_DROPPED || address == ADDRESS_DECODED))
+                snapshot_track(address, result);
             reg_req = 1'b0;
             reg_write = $urandom;
             reg_addr = $urandom;
@@ -164,27 +295,14 @@
         end
     endtask
 
-    // a read of STATUS, DROPPED or DECODED outside a core reset takes exactly one snapshot
-    function automatic [31:0] snapshot_value(input [9:0] address);
-        begin
-            if (address == ADDRESS_STATUS)
-                snapshot_value = {28'd0, snapshot_drop_seen, snapshot_busy, 2'b00};
-            else if (address == ADDRESS_DROPPED)
-                snapshot_value = snapshot_dropped;
-            else
-                snapshot_value = snapshot_decoded;
-        end
-    endfunction
-
+    // a read of STATUS, DROPPED or DECODED outside a core reset takes a snapshot
     task automatic snapshot_read(input [9:0] address, input [8*64-1:0] what, output [31:0] got);
-        integer earlier;
         begin
-            earlier = captures;
             access(1'b0, address, 32'd0, got);
-            if (captures != earlier + 1)
-                fail({what, ": snapshots taken"}, captures - earlier, 32'd1);
-            if (got !== snapshot_value(address))
-                fail(what, got, snapshot_value(address));
+            if (snapshot_kind == SNAPSHOT_NONE)
+                fail({what, ": no snapshot taken"}, got, 32'd0);
+            if (address == ADDRESS_STATUS && got[1] !== 1'b0)
+                fail({what, ": config_pending"}, got, got & ~32'd2);
         end
     endtask
 
@@ -208,12 +326,10 @@
     // while the register block sees the core in reset: no snapshot, STATUS 0x1, counts 0
     task automatic reset_check(input [9:0] address, input [8*64-1:0] what);
         reg [31:0] got;
-        integer earlier;
         begin
-            earlier = captures;
             access(1'b0, address, 32'd0, got);
-            if (captures != earlier)
-                fail({what, ": snapshot taken in core reset"}, captures - earlier, 32'd0);
+            if (snapshot_kind != SNAPSHOT_NONE)
+                fail({what, ": snapshot taken in core reset"}, got, 32'd0);
             if (got !== (address == ADDRESS_STATUS ? 32'd1 : 32'd0))
                 fail(what, got, address == ADDRESS_STATUS ? 32'd1 : 32'd0);
         end
@@ -260,59 +376,64 @@
         end
     endtask
 
-    // drop_pulse against the capture cycle of one snapshot read: 0 in the capture cycle,
-    // 1 in the cycle after it, 2 in every cycle from the request up to the one before it
-    integer pulsed_before;
+    // drops in a run of clk cycles that starts a number of cycles after a snapshot read is
+    // raised: that read counts some of them and leaves the rest to the next snapshot, and
+    // drop_seen goes with the counts
+    localparam integer CAPTURE_SWEEP = 28;
 
-    task automatic capture_drop(input integer where, input [9:0] address, input [8*64-1:0] what, output [31:0] got);
-        integer guard;
+    integer counted_early = 0;
+    integer counted_late = 0;
+
+    task automatic capture_case(input integer delay, input integer length, input [9:0] address);
+        reg [31:0] got;
+        reg [31:0] status;
+        reg early;
+        reg late;
+        integer count_at_start;
+        integer counted;
+        integer k;
         begin
-            pulsed_before = 0;
+            snapshot_check(ADDRESS_STATUS, "STATUS ahead of a capture case");
+            count_at_start = held_count(drops_total, drops_base);
+            counted = held_count(drops_total + length, drops_base);
             fork
-                snapshot_read(address, what, got);
+                snapshot_read(address, "snapshot with drops in its window", got);
                 begin
-                    @(posedge clk);
+                    wait (reg_req === 1'b1);
+                    repeat (delay + 1) @(posedge clk);
                     #0.1;
-                    guard = 0;
-                    while (!capture && guard < 400) begin
-                        drop_pulse = where == 2;
-                        pulsed_before = pulsed_before + (where == 2);
+                    for (k = 0; k < length; k = k + 1) begin
+                        drop_pulse = 1'b1;
                         @(posedge clk);
                         #0.1;
-                        guard = guard + 1;
                     end
-                    if (guard >= 400)
-                        fail("no capture seen", 32'd0, 32'd1);
-                    drop_pulse = where == 0;
-                    @(posedge clk);
-                    #0.1;
-                    drop_pulse = where == 1;
-                    @(posedge clk);
-                    #0.1;
                     drop_pulse = 1'b0;
                 end
             join
-        end
-    endtask
+            snapshot_read(ADDRESS_STATUS, "STATUS after a capture case", status);
 
-    // one directed case against the capture cycle, with the flag clear before it
-    task automatic capture_case(input integer where, input [9:0] address);
-        reg [31:0] got;
-        integer count_at_start;
-        integer counted;
-        begin
-            snapshot_check(ADDRESS_STATUS, "STATUS ahead of a capture case");
-            count_at_start = dropped_model;
-            capture_drop(where, address, "snapshot with a drop against its capture", got);
-            counted = count_at_start + pulsed_before > COUNT_LIMIT ? COUNT_LIMIT : count_at_start + pulsed_before;
-            if (address == ADDRESS_STATUS && got[3] !== (where == 2))
-                fail("drop_seen of the capturing snapshot (directed)", got, {28'd0, where == 2, 3'd0});
-            if (address == ADDRESS_DROPPED && got !== counted)
+            // which of the two snapshots counted a drop
+            if (address == ADDRESS_DROPPED && (got < count_at_start || got > counted))
                 fail("DROPPED of the capturing snapshot (directed)", got, counted);
-            counted = count_at_start + pulsed_before + (where != 2) > COUNT_LIMIT ? COUNT_LIMIT : count_at_start + pulsed_before + (where != 2);
-            snapshot_expect(ADDRESS_STATUS, {28'd0, where != 2, core_busy, 2'b00}, "STATUS after the capture case");
-            snapshot_expect(ADDRESS_DROPPED, counted, "DROPPED after the capture case");
-            snapshot_expect(ADDRESS_STATUS, {29'd0, core_busy, 2'b00}, "STATUS read again after the capture case");
+            if (address == ADDRESS_STATUS) begin
+                early = got[3];
+                late = length > 1 && early ? status[3] : !early;
+            end else if (count_at_start < COUNT_LIMIT) begin
+                early = got > count_at_start;
+                late = got < counted;
+            end else begin
+                late = status[3];
+                early = length > 1 || !late;
+            end
+            if (status[3] !== late || !(early || late) || (length == 1 && early && late))
+                fail("drop_seen against the counts (directed)", status, {28'd0, late, core_busy, 2'b00});
+
+            snapshot_expect(ADDRESS_DROPPED, counted, "DROPPED after a capture case");
+            snapshot_expect(ADDRESS_STATUS, {29'd0, core_busy, 2'b00}, "STATUS read again after a capture case");
+            if (length == 1 && early)
+                counted_early = counted_early + 1;
+            if (length == 1 && late)
+                counted_late = counted_late + 1;
         end
     endtask
 
@@ -355,7 +476,6 @@
 
     task automatic reset_exit_read;
         reg [31:0] got;
-        integer earlier;
         begin
             rst_n = 1'b0;
             #(CORE_RESET_CFG * 2.0 * cfg_half + ($urandom % 50) * 0.1);
@@ -363,7 +483,6 @@
             @(negedge core_reset);
             #0.1;
             drop_pulse = 1'b1;
-            earlier = captures;
             fork
                 transfer(1'b1, 1'b0, ADDRESS_STATUS, 32'd0, got);
                 begin
@@ -374,13 +493,8 @@
             join
             if (got === 32'd1) begin
                 reset_exit_hits = reset_exit_hits + 1;
-                if (captures != earlier)
-                    fail("snapshot taken by a read answered in core reset", captures - earlier, 32'd0);
-                if (!drop_seen_model)
+                if (drops_total == drops_base)
                     fail("drop after the core reset not in the model", 32'd0, 32'd1);
-            end else if ((got & ~32'd2) !== snapshot_value(ADDRESS_STATUS) || captures != earlier + 1) begin
-                // config_pending is set by the reset and may still be set here
-                fail("STATUS read as the core left reset", got, snapshot_value(ADDRESS_STATUS));
             end
             wait_config(control_model);
             snapshot_expect(ADDRESS_STATUS, {28'd0, got === 32'd1, 3'b000}, "STATUS after a read in core reset");
@@ -392,7 +506,6 @@
     reg [31:0] result;
     integer mode;
     integer cfg_offset;
-    integer earlier;
     reg [9:0] address;
     reg reading;
     reg verbose = 1'b0;
@@ -445,17 +558,12 @@
                 4: begin
                     // core reset alone with the flag set, in mid transfer, then an access in its first cycle
                     pulses(1 + $urandom % 4, $urandom % 4);
-                    earlier = captures;
                     fork
                         begin
                             #(($urandom % 4000) * 0.01);
                             core_reset_pulse();
                         end
-                        begin
-                            access(1'b0, ADDRESS_DROPPED, 32'd0, result);
-                            if (result !== 32'd0 && !(captures == earlier + 1 && result === snapshot_dropped))
-                                fail("DROPPED around core reset", result, snapshot_dropped);
-                        end
+                        access(1'b0, ADDRESS_DROPPED, 32'd0, result);
                     join
                     access(1'b0, ADDRESS_DROPPED, 32'd0, result);
                     if (result !== 32'd0)
@@ -528,7 +636,7 @@
                     check_all();
                 end
                 8: begin
-                    capture_case($urandom % 3, ($urandom % 2) ? ADDRESS_STATUS : ADDRESS_DROPPED);
+                    capture_case($urandom % CAPTURE_SWEEP, 1 + $urandom % 2, ($urandom % 2) ? ADDRESS_STATUS : ADDRESS_DROPPED);
                     check_all();
                 end
                 default: begin
@@ -549,10 +657,11 @@
 
         core_busy = 1'b0;
 
-        // every placement of a drop against the capture cycle, for STATUS and DROPPED
-        for (i = 0; i < 3; i = i + 1) begin
-            capture_case(i, ADDRESS_STATUS);
-            capture_case(i, ADDRESS_DROPPED);
+        // a run of one drop, then of two, from every cycle of the window, for STATUS and DROPPED;
+        // the pair meets the capture cycle even where it moves by a cycle from one read to the next
+        for (i = 0; i < CAPTURE_SWEEP * 2; i = i + 1) begin
+            capture_case(i % CAPTURE_SWEEP, 1 + i / CAPTURE_SWEEP, ADDRESS_STATUS);
+            capture_case(i % CAPTURE_SWEEP, 1 + i / CAPTURE_SWEEP, ADDRESS_DROPPED);
         end
 
         // a drop in the first cycle out of core reset, met by a read still answered in reset
@@ -579,7 +688,7 @@
         pulses(1, 0);
         snapshot_expect(ADDRESS_STATUS, 32'h8, "STATUS after one drop while DROPPED holds");
         snapshot_expect(ADDRESS_DROPPED, COUNT_LIMIT, "DROPPED still held");
-        for (i = 0; i < 3; i = i + 1) capture_case(i, ADDRESS_STATUS);
+        for (i = 0; i < CAPTURE_SWEEP * 2; i = i + 1) capture_case(i % CAPTURE_SWEEP, 1 + i / CAPTURE_SWEEP, ADDRESS_STATUS);
         pulses(2, 2);
         core_reset_pulse();
         wait_config(control_model);
@@ -589,14 +698,14 @@
         check_all();
 
         // each edge must have been reached
-        if (capture_drops == 0)
-            fail("no drop fell in a capture cycle", capture_drops, 32'd1);
+        if (counted_early == 0 || counted_late == 0)
+            fail("capture cases fell to one snapshot only", counted_early, counted_late);
         if (held_drops == 0 || held_decodes == 0)
             fail("no pulse met a held count", held_drops, 32'd1);
         if (reset_exit_hits == 0)
             fail("no read was answered in reset after a drop", reset_exit_hits, 32'd1);
-        $display("%0d snapshots, %0d drops in a capture cycle, %0d drops and %0d decodes at the limit, %0d reads in reset after a drop",
-                 captures, capture_drops, held_drops, held_decodes, reset_exit_hits);
+        $display("%0d snapshots, %0d drops in a capture window, %0d counted by their own read and %0d by the next, %0d drops and %0d decodes at the limit, %0d reads in reset after a drop",
+                 captures, window_drops, counted_early, counted_late, held_drops, held_decodes, reset_exit_hits);
 
         if (errors == 0) begin
             $display("BENCH PASS");
