Release 1.1.1, benches: the top-level bench checks the ID and drop_seen, the register block's unit bench drives both counters past 0xFFFF.

diff --git a/tb/fec_decoder_tb.v b/tb/fec_decoder_tb.v
--- a/tb/fec_decoder_tb.v
+++ b/tb/fec_decoder_tb.v
@@ -24,8 +24,9 @@ localparam [9:0] ADDRESS_CONTROL = 10'h001;
 localparam [9:0] ADDRESS_STATUS = 10'h002;
 localparam [9:0] ADDRESS_DROPPED = 10'h003;
 localparam [9:0] ADDRESS_DECODED = 10'h004;
-localparam [31:0] ID_VALUE = 32'h0FEC0100;
+localparam [31:0] ID_VALUE = 32'h0FEC0101;
 localparam [31:0] STATUS_IN_RESET = 32'h00000001;
+localparam [31:0] STATUS_DROP_SEEN = 32'h00000008;
 
 // storage
 localparam integer FILE_BEATS = 65536;
@@ -41,6 +42,12 @@ localparam integer PROGRESS_TIMEOUT = 8000;
 localparam integer WATCHDOG_CYCLES = 100000;
 localparam integer REGISTER_TIMEOUT = 400;
 
+// clk cycles after an error beat by which its drop has been counted
+localparam integer COUNT_SETTLE_CYCLES = 20;
+
+// clk cycles after rst_n was last low in which a status read may still meet the reset
+localparam integer RESET_REACH_CYCLES = 40;
+
 // ports
 reg clk = 1'b0;
 reg cfg_clk = 1'b0;
@@ -128,6 +135,7 @@ reg engine_on = 1'b0;
 reg core_reset_acted = 1'b0;
 reg cfg_reset_acted = 1'b0;
 reg failed = 1'b0;
+integer core_reset_cycle = -1;
 
 // reset edge counts
 integer core_reset_edges = 0;
@@ -150,6 +158,7 @@ always @(posedge clk) begin
     if (core_reset_edges == 1) core_reset_age = 1;
     else if (core_reset_age < 1000000000) core_reset_age = core_reset_age + 1;
     if (core_reset_edges > 0) core_reset_length = core_reset_edges;
+    if (!rst_n) core_reset_cycle = cycle;
     core_port_closed = core_reset_age >= CORE_RESET_ENTRY_EDGES && (core_reset_age <= CORE_RESET_ENTRY_EDGES || core_reset_age <= core_reset_length + RESET_EXIT_EDGES);
     if (cfg_rst_n) cfg_reset_clk_edges = 0;
     else cfg_reset_clk_edges = cfg_reset_clk_edges + 1;
@@ -687,6 +696,57 @@ task register_idle_noise;
     end
 endtask
 
+// drop_seen model
+// a dropped codeword sets the flag in some cycle between its first input beat and
+// COUNT_SETTLE_CYCLES after its error beat; where that span meets the previous snapshot or
+// this one, the read may show either value and bit 3 is left unchecked
+integer snapshot_start = 0;
+integer snapshot_end = 0;
+integer drop_seen_checked = 0;
+integer drop_seen_open = 0;
+
+task drop_seen_snapshot(input [9:0] address, input integer start, input integer finish, input reg aborted, input [31:0] value);
+    integer position;
+    integer settled;
+    reg certain;
+    reg possible;
+    reg captured;
+    begin
+        certain = 1'b0;
+        possible = 1'b0;
+        for (position = 0; position < play_count; position = position + 1) begin
+            if (codeword_error[play[position]] && play_first_in[position] > core_reset_cycle) begin
+                settled = play_last_out[position] >= 0 ? play_last_out[position] + COUNT_SETTLE_CYCLES : 1000000000;
+                if (play_first_in[position] > snapshot_end && settled < start) certain = 1'b1;
+                if (settled >= snapshot_start && play_first_in[position] <= finish) possible = 1'b1;
+            end
+        end
+
+        // a STATUS read with bit 0 clear is a snapshot; one with bit 0 set met the core reset
+        if (address == ADDRESS_STATUS && !aborted) begin
+            if (value[0]) begin
+                if (value !== STATUS_IN_RESET) fail($sformatf("STATUS %h with core_in_reset set", value));
+            end else if (certain || !possible) begin
+                drop_seen_checked = drop_seen_checked + 1;
+                if (value[3] !== certain) fail($sformatf("STATUS %h: drop_seen should be %0d (cycles %0d to %0d, previous snapshot %0d to %0d)", value, certain, start, finish, snapshot_start, snapshot_end));
+            end else begin
+                drop_seen_open = drop_seen_open + 1;
+            end
+        end
+
+        // a read cut by a register reset or near a core reset may or may not have taken a snapshot
+        if (aborted) captured = 1'b0;
+        else if (address == ADDRESS_STATUS) captured = !value[0];
+        else captured = core_reset_cycle < start - RESET_REACH_CYCLES;
+        if (captured) begin
+            snapshot_start = start;
+            snapshot_end = finish;
+        end else if (!(address == ADDRESS_STATUS && value[0] && !aborted)) begin
+            snapshot_end = finish + RESET_REACH_CYCLES;
+        end
+    end
+endtask
+
 task register_access(input reg write, input [9:0] address, input [31:0] data, input reg at_once, output [31:0] result, output reg aborted);
     begin
         register_transfer(write, address, data, at_once, 1'b0, result, aborted);
@@ -696,6 +756,8 @@ endtask
 // with keep set, a register reset does not end the request, which the block must serve after the reset
 task register_transfer(input reg write, input [9:0] address, input [31:0] data, input reg at_once, input reg keep, output [31:0] result, output reg aborted);
     integer waited;
+    integer request_cycle;
+    integer ack_cycle;
     begin
         if (register_busy) fail("bench error: overlapping register accesses");
         register_busy = 1'b1;
@@ -706,6 +768,7 @@ task register_transfer(input reg write, input [9:0] address, input [31:0] data,
         reg_addr = address;
         reg_wdata = data;
         reg_req = 1'b1;
+        request_cycle = cycle;
         waited = 0;
         access_cycles = 0;
         while (!aborted && (reg_ack !== 1'b1 || !cfg_rst_n)) begin
@@ -716,6 +779,7 @@ task register_transfer(input reg write, input [9:0] address, input [31:0] data,
         end
         access_cycles = waited;
         progress_cycle = cycle;
+        ack_cycle = cycle;
         if (!aborted) begin
             result = reg_rdata;
             if (write && reg_rdata !== 32'd0) fail($sformatf("reg_rdata %h during the acknowledge of a write", reg_rdata));
@@ -731,6 +795,8 @@ task register_transfer(input reg write, input [9:0] address, input [31:0] data,
         end
         access_cycles = access_cycles + waited;
         register_busy = 1'b0;
+        if (!write && (address == ADDRESS_STATUS || address == ADDRESS_DROPPED || address == ADDRESS_DECODED))
+            drop_seen_snapshot(address, request_cycle, ack_cycle, aborted, result);
     end
 endtask
 
@@ -788,7 +854,7 @@ task wait_idle_status;
         reads = 0;
         register_read(ADDRESS_STATUS, status);
         while (status !== 32'd0) begin
-            if (status[31:3] !== 29'd0) fail($sformatf("STATUS reserved bits set: %h", status));
+            if (status[31:4] !== 28'd0) fail($sformatf("STATUS reserved bits set: %h", status));
             reads = reads + 1;
             if (reads > 50) fail($sformatf("STATUS did not return to 0 after the traffic (%h)", status));
             register_read(ADDRESS_STATUS, status);
@@ -798,7 +864,7 @@ endtask
 
 task final_checks;
     begin
-        ticks(20);
+        ticks(COUNT_SETTLE_CYCLES);
         wait_idle_status;
         if (counters_known) begin
             expect_register(ADDRESS_DROPPED, drop_count & 32'hFFFF, "DROPPED after the traffic");
@@ -1027,14 +1093,64 @@ task test_stalls;
     end
 endtask
 
+task queue_dropped(input integer id, input integer count);
+    integer index;
+    integer queued;
+    begin
+        queued = 0;
+        for (index = 0; index < case_codewords[id]; index = index + 1) queued = queued + codeword_error[case_first[id] + index];
+        if (queued == 0) fail($sformatf("%s has no dropped codeword", case_name[id]));
+        queued = 0;
+        for (index = 0; queued < count; index = (index + 1) % case_codewords[id]) begin
+            if (codeword_error[case_first[id] + index]) begin
+                queue_codeword(id, index);
+                queued = queued + 1;
+            end
+        end
+    end
+endtask
+
 task test_framing;
+    integer id;
+    reg [31:0] status;
     begin
         gap_percent = 10;
         ready_low_percent = 10;
         codeword_stall = 150;
         run_case("framing", 1'b0);
+        id = case_count - 1;
         if (drop_count == 0) fail("framing: no codeword was dropped");
         $display("framing: %0d codewords dropped, %0d data beats of dropped blocks discarded", drop_count, discarded_total);
+
+        // drop_seen: the first snapshot after the drops takes it
+        ticks(COUNT_SETTLE_CYCLES + 1);
+        expect_register(ADDRESS_STATUS, STATUS_DROP_SEEN, "STATUS after the drops");
+        expect_register(ADDRESS_STATUS, 32'd0, "STATUS read again after the drops");
+        final_checks;
+
+        // a DROPPED read is a snapshot too, so it takes the flag
+        queue_dropped(id, 3);
+        run_through(play_count - 1);
+        ticks(COUNT_SETTLE_CYCLES + 1);
+        expect_register(ADDRESS_DROPPED, drop_count & 32'hFFFF, "DROPPED after three more drops");
+        expect_register(ADDRESS_STATUS, 32'd0, "STATUS after a DROPPED read");
+
+        // a core reset with the flag set clears it
+        queue_dropped(id, 2);
+        run_through(play_count - 1);
+        ticks(COUNT_SETTLE_CYCLES + 1);
+        $display("core reset with drop_seen set at cycle %0d", cycle);
+        rst_n = 1'b0;
+        while (core_reset_cfg_edges < 6) tick;
+        expect_register(ADDRESS_STATUS, STATUS_IN_RESET, "STATUS during a core reset with drop_seen set");
+        expect_register(ADDRESS_DROPPED, 32'd0, "DROPPED during a core reset");
+        hold_core_reset;
+        rst_n = 1'b1;
+        restart_traffic(play_count);
+        status = STATUS_IN_RESET;
+        while (status[0]) register_read(ADDRESS_STATUS, status);
+        if (status[3] !== 1'b0) fail($sformatf("STATUS %h after a core reset: drop_seen survived it", status));
+        wait_config;
         final_checks;
     end
 endtask
@@ -1075,7 +1191,7 @@ task status_poll(input integer until_position, inout reg seen_busy);
         previous = 0;
         while (check_position < until_position) begin
             register_read(ADDRESS_STATUS, status);
-            if (status[31:3] !== 29'd0 || status[0] !== 1'b0) fail($sformatf("STATUS %h during traffic", status));
+            if (status[31:4] !== 28'd0 || status[0] !== 1'b0) fail($sformatf("STATUS %h during traffic", status));
             if (status[2]) seen_busy = 1'b1;
             earlier = good_count;
             register_read(ADDRESS_DECODED, decoded);
@@ -1323,7 +1439,7 @@ task test_resets;
             fork
                 begin
                     register_read(ADDRESS_STATUS, status);
-                    if (status !== STATUS_IN_RESET && (status[31:3] !== 29'd0 || status[0] !== 1'b0)) fail($sformatf("STATUS %h around a core reset", status));
+                    if (status !== STATUS_IN_RESET && (status[31:4] !== 28'd0 || status[0] !== 1'b0)) fail($sformatf("STATUS %h around a core reset", status));
                 end
                 begin
                     ticks(offset);
@@ -1388,7 +1504,7 @@ task test_resets;
                         register_access(1'b1, ADDRESS_CONTROL, 32'd2, 1'b0, value, aborted);
                     end else begin
                         register_transfer(1'b0, ADDRESS_STATUS, 32'd0, 1'b0, 1'b1, value, aborted);
-                        if (value[31:3] !== 29'd0) fail($sformatf("STATUS %h around a register reset", value));
+                        if (value[31:4] !== 28'd0) fail($sformatf("STATUS %h around a register reset", value));
                     end
                 end
                 begin
@@ -1484,6 +1600,7 @@ initial begin
         default: fail("unknown +test");
     endcase
 
+    $display("drop_seen: %0d STATUS snapshots checked, %0d left open next to a drop", drop_seen_checked, drop_seen_open);
     print_figure("cycles", cycle);
     $display("BENCH PASS");
     $finish;
diff --git a/tb/unit/frontend/register_tb.sv b/tb/unit/frontend/register_tb.sv
--- a/tb/unit/frontend/register_tb.sv
+++ b/tb/unit/frontend/register_tb.sv
@@ -42,10 +42,16 @@ module register_tb;
         .drop_pulse(drop_pulse), .decoded_pulse(decoded_pulse), .core_busy(core_busy)
     );
 
+    localparam [9:0] ADDRESS_ID = 10'h000;
+    localparam [9:0] ADDRESS_CONTROL = 10'h001;
+    localparam [9:0] ADDRESS_STATUS = 10'h002;
+    localparam [9:0] ADDRESS_DROPPED = 10'h003;
+    localparam [9:0] ADDRESS_DECODED = 10'h004;
+    localparam [31:0] ID_VALUE = 32'h0FEC0101;
+    localparam integer COUNT_LIMIT = 65535;
+
     integer errors = 0;
     integer seed;
-    integer dropped_model = 0;
-    integer decoded_model = 0;
     reg [1:0] control_model = 2'd0;
     reg [31:0] value;
     integer i;
@@ -60,12 +66,59 @@ module register_tb;
         end
     endtask
 
-    // four-phase master on cfg_clk
-    task automatic access(input reg is_write, input [9:0] address, input [31:0] data, output [31:0] result);
+    // reference model of the core side
+    // the capture cycle follows from the request crossing inside the register block, which no
+    // port shows, so the model reads the block's capture condition to learn that cycle
+    wire capture = dut.status_capture;
+
+    integer dropped_model = 0;
+    integer decoded_model = 0;
+    reg drop_seen_model = 1'b0;
+    integer snapshot_dropped = 0;
+    integer snapshot_decoded = 0;
+    reg snapshot_drop_seen = 1'b0;
+    reg snapshot_busy = 1'b0;
+    integer captures = 0;
+    integer capture_drops = 0;
+    integer held_drops = 0;
+    integer held_decodes = 0;
+
+    // sampled at the falling edge, where every input holds the value of the next rising edge
+    always @(negedge clk) begin
+        if (core_reset) begin
+            dropped_model = 0;
+            decoded_model = 0;
+            drop_seen_model = 1'b0;
+        end else begin
+            if (capture) begin
+                snapshot_dropped = dropped_model;
+                snapshot_decoded = decoded_model;
+                snapshot_drop_seen = drop_seen_model;
+                snapshot_busy = core_busy;
+                drop_seen_model = 1'b0;
+                captures = captures + 1;
+                if (drop_pulse) capture_drops = capture_drops + 1;
+            end
+            if (drop_pulse) begin
+                drop_seen_model = 1'b1;
+                if (dropped_model < COUNT_LIMIT) dropped_model = dropped_model + 1;
+                else held_drops = held_drops + 1;
+            end
+            if (decoded_pulse) begin
+                if (decoded_model < COUNT_LIMIT) decoded_model = decoded_model + 1;
+                else held_decodes = held_decodes + 1;
+            end
+        end
+    end
+
+    // four-phase master on cfg_clk; at_once raises the request at the current time
+    task automatic transfer(input reg at_once, input reg is_write, input [9:0] address, input [31:0] data, output [31:0] result);
         integer guard;
         begin
-            @(posedge cfg_clk);
-            #0.2;
+            if (!at_once) begin
+                @(posedge cfg_clk);
+                #0.2;
+            end
             reg_write = is_write;
             reg_addr = address;
             reg_wdata = data;
@@ -96,6 +149,12 @@ module register_tb;
         end
     endtask
 
+    task automatic access(input reg is_write, input [9:0] address, input [31:0] data, output [31:0] result);
+        begin
+            transfer(1'b0, is_write, address, data, result);
+        end
+    endtask
+
     task automatic read_check(input [9:0] address, input [31:0] wanted, input [8*64-1:0] what);
         reg [31:0] got;
         begin
@@ -105,6 +164,61 @@ module register_tb;
         end
     endtask
 
+    // a read of STATUS, DROPPED or DECODED outside a core reset takes exactly one snapshot
+    function automatic [31:0] snapshot_value(input [9:0] address);
+        begin
+            if (address == ADDRESS_STATUS)
+                snapshot_value = {28'd0, snapshot_drop_seen, snapshot_busy, 2'b00};
+            else if (address == ADDRESS_DROPPED)
+                snapshot_value = snapshot_dropped;
+            else
+                snapshot_value = snapshot_decoded;
+        end
+    endfunction
+
+    task automatic snapshot_read(input [9:0] address, input [8*64-1:0] what, output [31:0] got);
+        integer earlier;
+        begin
+            earlier = captures;
+            access(1'b0, address, 32'd0, got);
+            if (captures != earlier + 1)
+                fail({what, ": snapshots taken"}, captures - earlier, 32'd1);
+            if (got !== snapshot_value(address))
+                fail(what, got, snapshot_value(address));
+        end
+    endtask
+
+    task automatic snapshot_check(input [9:0] address, input [8*64-1:0] what);
+        reg [31:0] got;
+        begin
+            snapshot_read(address, what, got);
+        end
+    endtask
+
+    // the model and a value worked out by hand must both hold
+    task automatic snapshot_expect(input [9:0] address, input [31:0] wanted, input [8*64-1:0] what);
+        reg [31:0] got;
+        begin
+            snapshot_read(address, what, got);
+            if (got !== wanted)
+                fail({what, " (directed)"}, got, wanted);
+        end
+    endtask
+
+    // while the register block sees the core in reset: no snapshot, STATUS 0x1, counts 0
+    task automatic reset_check(input [9:0] address, input [8*64-1:0] what);
+        reg [31:0] got;
+        integer earlier;
+        begin
+            earlier = captures;
+            access(1'b0, address, 32'd0, got);
+            if (captures != earlier)
+                fail({what, ": snapshot taken in core reset"}, captures - earlier, 32'd0);
+            if (got !== (address == ADDRESS_STATUS ? 32'd1 : 32'd0))
+                fail(what, got, address == ADDRESS_STATUS ? 32'd1 : 32'd0);
+        end
+    endtask
+
     task automatic pulses(input integer drops, input integer decodes);
         integer k;
         begin
@@ -118,8 +232,7 @@ module register_tb;
             #0.1;
             drop_pulse = 1'b0;
             decoded_pulse = 1'b0;
-            dropped_model = (dropped_model + drops) % 65536;
-            decoded_model = (decoded_model + decodes) % 65536;
+            @(posedge clk);
         end
     endtask
 
@@ -138,15 +251,71 @@ module register_tb;
 
     task automatic check_all;
         begin
-            read_check(10'h000, 32'h0FEC0100, "ID");
-            read_check(10'h001, {30'd0, control_model}, "CONTROL");
-            read_check(10'h002, {29'd0, core_busy, 2'b00}, "STATUS");
-            read_check(10'h003, dropped_model, "DROPPED");
-            read_check(10'h004, decoded_model, "DECODED");
+            read_check(ADDRESS_ID, ID_VALUE, "ID");
+            read_check(ADDRESS_CONTROL, {30'd0, control_model}, "CONTROL");
+            snapshot_check(ADDRESS_STATUS, "STATUS");
+            snapshot_check(ADDRESS_DROPPED, "DROPPED");
+            snapshot_check(ADDRESS_DECODED, "DECODED");
             read_check(10'h005 + ($urandom % 1000), 32'd0, "unused address");
         end
     endtask
 
+    // drop_pulse against the capture cycle of one snapshot read: 0 in the capture cycle,
+    // 1 in the cycle after it, 2 in every cycle from the request up to the one before it
+    integer pulsed_before;
+
+    task automatic capture_drop(input integer where, input [9:0] address, input [8*64-1:0] what, output [31:0] got);
+        integer guard;
+        begin
+            pulsed_before = 0;
+            fork
+                snapshot_read(address, what, got);
+                begin
+                    @(posedge clk);
+                    #0.1;
+                    guard = 0;
+                    while (!capture && guard < 400) begin
+                        drop_pulse = where == 2;
+                        pulsed_before = pulsed_before + (where == 2);
+                        @(posedge clk);
+                        #0.1;
+                        guard = guard + 1;
+                    end
+                    if (guard >= 400)
+                        fail("no capture seen", 32'd0, 32'd1);
+                    drop_pulse = where == 0;
+                    @(posedge clk);
+                    #0.1;
+                    drop_pulse = where == 1;
+                    @(posedge clk);
+                    #0.1;
+                    drop_pulse = 1'b0;
+                end
+            join
+        end
+    endtask
+
+    // one directed case against the capture cycle, with the flag clear before it
+    task automatic capture_case(input integer where, input [9:0] address);
+        reg [31:0] got;
+        integer count_at_start;
+        integer counted;
+        begin
+            snapshot_check(ADDRESS_STATUS, "STATUS ahead of a capture case");
+            count_at_start = dropped_model;
+            capture_drop(where, address, "snapshot with a drop against its capture", got);
+            counted = count_at_start + pulsed_before > COUNT_LIMIT ? COUNT_LIMIT : count_at_start + pulsed_before;
+            if (address == ADDRESS_STATUS && got[3] !== (where == 2))
+                fail("drop_seen of the capturing snapshot (directed)", got, {28'd0, where == 2, 3'd0});
+            if (address == ADDRESS_DROPPED && got !== counted)
+                fail("DROPPED of the capturing snapshot (directed)", got, counted);
+            counted = count_at_start + pulsed_before + (where != 2) > COUNT_LIMIT ? COUNT_LIMIT : count_at_start + pulsed_before + (where != 2);
+            snapshot_expect(ADDRESS_STATUS, {28'd0, where != 2, core_busy, 2'b00}, "STATUS after the capture case");
+            snapshot_expect(ADDRESS_DROPPED, counted, "DROPPED after the capture case");
+            snapshot_expect(ADDRESS_STATUS, {29'd0, core_busy, 2'b00}, "STATUS read again after the capture case");
+        end
+    endtask
+
     // the core sees only whole words that were written
     reg [1:0] legal_previous = 2'd0;
     reg [1:0] shift_seen = 2'd0;
@@ -179,9 +348,53 @@ module register_tb;
         end
     endtask
 
+    // a drop in the first cycle after the core leaves reset, with a STATUS read raised at once:
+    // the register block still sees the reset for two cfg_clk edges, so the read usually returns
+    // 0x1 without a snapshot, and the flag must then reach the next snapshot
+    integer reset_exit_hits = 0;
+
+    task automatic reset_exit_read;
+        reg [31:0] got;
+        integer earlier;
+        begin
+            rst_n = 1'b0;
+            #(CORE_RESET_CFG * 2.0 * cfg_half + ($urandom % 50) * 0.1);
+            rst_n = 1'b1;
+            @(negedge core_reset);
+            #0.1;
+            drop_pulse = 1'b1;
+            earlier = captures;
+            fork
+                transfer(1'b1, 1'b0, ADDRESS_STATUS, 32'd0, got);
+                begin
+                    @(posedge clk);
+                    #0.1;
+                    drop_pulse = 1'b0;
+                end
+            join
+            if (got === 32'd1) begin
+                reset_exit_hits = reset_exit_hits + 1;
+                if (captures != earlier)
+                    fail("snapshot taken by a read answered in core reset", captures - earlier, 32'd0);
+                if (!drop_seen_model)
+                    fail("drop after the core reset not in the model", 32'd0, 32'd1);
+            end else if ((got & ~32'd2) !== snapshot_value(ADDRESS_STATUS) || captures != earlier + 1) begin
+                // config_pending is set by the reset and may still be set here
+                fail("STATUS read as the core left reset", got, snapshot_value(ADDRESS_STATUS));
+            end
+            wait_config(control_model);
+            snapshot_expect(ADDRESS_STATUS, {28'd0, got === 32'd1, 3'b000}, "STATUS after a read in core reset");
+            snapshot_expect(ADDRESS_DROPPED, 32'd1, "DROPPED after a drop as the core left reset");
+            check_all();
+        end
+    endtask
+
     reg [31:0] result;
     integer mode;
     integer cfg_offset;
+    integer earlier;
+    reg [9:0] address;
+    reg reading;
     reg verbose = 1'b0;
 
     initial begin
@@ -199,28 +412,28 @@ module register_tb;
         cfg_rst_n = 1'b1;
         rst_n = 1'b1;
         // an access in the first cycle after both resets end
-        access(1'b0, 10'h002, 32'd0, result);
+        access(1'b0, ADDRESS_STATUS, 32'd0, result);
         if (result !== 32'd1 && result !== 32'd0 && result !== 32'd2)
             fail("STATUS just after reset", result, 32'd1);
         wait_config(2'd0);
         checking = 1'b1;
         check_all();
 
-        for (round = 0; round < 60; round = round + 1) begin
-            mode = $urandom % 8;
+        for (round = 0; round < 80; round = round + 1) begin
+            mode = $urandom % 10;
             if (verbose) $display("round %0d case %0d at %0t", round, mode, $time);
             case (mode)
                 0, 1: begin
                     value = $urandom;
                     legal_previous = control_model;
                     control_model = value[1:0];
-                    access(1'b1, 10'h001, value, result);
+                    access(1'b1, ADDRESS_CONTROL, value, result);
                     wait_config(control_model);
-                    read_check(10'h001, {30'd0, control_model}, "CONTROL after write");
+                    read_check(ADDRESS_CONTROL, {30'd0, control_model}, "CONTROL after write");
                 end
                 2: begin
                     // writes that must be ignored
-                    access(1'b1, ($urandom % 2) ? 10'h000 : 10'h002 + ($urandom % 1000), $urandom, result);
+                    access(1'b1, ($urandom % 2) ? ADDRESS_ID : ADDRESS_STATUS + ($urandom % 1000), $urandom, result);
                     check_all();
                 end
                 3: begin
@@ -230,22 +443,21 @@ module register_tb;
                     check_all();
                 end
                 4: begin
-                    // core reset alone, in mid transfer, then an access in its first cycle
+                    // core reset alone with the flag set, in mid transfer, then an access in its first cycle
+                    pulses(1 + $urandom % 4, $urandom % 4);
+                    earlier = captures;
                     fork
                         begin
                             #(($urandom % 4000) * 0.01);
                             core_reset_pulse();
                         end
                         begin
-                            access(1'b0, 10'h003, 32'd0, result);
-                            if (result !== dropped_model && result !== 32'd0)
-                                fail("DROPPED around core reset", result, dropped_model);
+                            access(1'b0, ADDRESS_DROPPED, 32'd0, result);
+                            if (result !== 32'd0 && !(captures == earlier + 1 && result === snapshot_dropped))
+                                fail("DROPPED around core reset", result, snapshot_dropped);
                         end
-                    join_any
-                    wait fork;
-                    dropped_model = 0;
-                    decoded_model = 0;
-                    access(1'b0, 10'h003, 32'd0, result);
+                    join
+                    access(1'b0, ADDRESS_DROPPED, 32'd0, result);
                     if (result !== 32'd0)
                         fail("DROPPED at core reset end", result, 32'd0);
                     wait_config(control_model);
@@ -264,14 +476,14 @@ module register_tb;
                         begin
                             #(($urandom % 4000) * 0.01);
                             if (value[31]) begin
-                                access(1'b0, 10'h004, 32'd0, result);
+                                access(1'b0, ADDRESS_DECODED, 32'd0, result);
                             end else begin
-                                access(1'b1, 10'h001, value, result);
+                                access(1'b1, ADDRESS_CONTROL, value, result);
                             end
                         end
                     join
                     // a write that meets the reset may land before or after it
-                    access(1'b0, 10'h001, 32'd0, result);
+                    access(1'b0, ADDRESS_CONTROL, 32'd0, result);
                     if (result !== 32'd0 && !(!value[31] && result === {30'd0, value[1:0]}))
                         fail("CONTROL after cfg reset", result, 32'd0);
                     control_model = result[1:0];
@@ -279,18 +491,44 @@ module register_tb;
                     check_all();
                 end
                 6: begin
-                    // status read during a core reset
+                    // status reads during a core reset that meets the flag set
+                    pulses(1 + $urandom % 8, $urandom % 8);
                     rst_n = 1'b0;
                     repeat (8) @(posedge cfg_clk);
-                    read_check(10'h002, 32'd1, "STATUS in core reset");
-                    read_check(10'h003, 32'd0, "DROPPED in core reset");
-                    read_check(10'h004, 32'd0, "DECODED in core reset");
+                    reset_check(ADDRESS_STATUS, "STATUS in core reset");
+                    reset_check(ADDRESS_DROPPED, "DROPPED in core reset");
+                    reset_check(ADDRESS_DECODED, "DECODED in core reset");
                     if (config_valid)
                         fail("config_valid in core reset", 32'd1, 32'd0);
                     rst_n = 1'b1;
-                    dropped_model = 0;
-                    decoded_model = 0;
                     wait_config(control_model);
+                    snapshot_expect(ADDRESS_STATUS, {29'd0, core_busy, 2'b00}, "STATUS after a core reset with the flag set");
+                    check_all();
+                end
+                7: begin
+                    // pulses and core_busy change in every cycle around a snapshot
+                    address = ADDRESS_STATUS + $urandom % 3;
+                    reading = 1'b1;
+                    fork
+                        begin
+                            snapshot_check(address, "snapshot among pulses");
+                            reading = 1'b0;
+                        end
+                        while (reading) begin
+                            @(posedge clk);
+                            #0.1;
+                            drop_pulse = ($urandom % 3) == 0;
+                            decoded_pulse = ($urandom % 3) == 0;
+                            core_busy = $urandom;
+                        end
+                    join
+                    drop_pulse = 1'b0;
+                    decoded_pulse = 1'b0;
+                    repeat (4) @(posedge clk);
+                    check_all();
+                end
+                8: begin
+                    capture_case($urandom % 3, ($urandom % 2) ? ADDRESS_STATUS : ADDRESS_DROPPED);
                     check_all();
                 end
                 default: begin
@@ -303,25 +541,76 @@ module register_tb;
                     #(CFG_RESET_CFG * 2.0 * cfg_half);
                     cfg_rst_n = 1'b1;
                     rst_n = 1'b1;
-                    dropped_model = 0;
-                    decoded_model = 0;
                     wait_config(2'd0);
                     check_all();
                 end
             endcase
         end
 
-        if (errors == 0)
+        core_busy = 1'b0;
+
+        // every placement of a drop against the capture cycle, for STATUS and DROPPED
+        for (i = 0; i < 3; i = i + 1) begin
+            capture_case(i, ADDRESS_STATUS);
+            capture_case(i, ADDRESS_DROPPED);
+        end
+
+        // a drop in the first cycle out of core reset, met by a read still answered in reset
+        for (i = 0; i < 4; i = i + 1) reset_exit_read();
+
+        // counters stop at 0xFFFF and hold there until a core reset; DECODED cannot get there in
+        // the top-level bench within its time, nor DROPPED (a drop takes two clk cycles at the
+        // least there), so both are driven to the limit here
+        core_reset_pulse();
+        wait_config(control_model);
+        snapshot_expect(ADDRESS_DROPPED, 32'd0, "DROPPED after a core reset");
+        pulses(COUNT_LIMIT - 1, COUNT_LIMIT - 1);
+        snapshot_expect(ADDRESS_STATUS, 32'h8, "STATUS one short of the limit");
+        snapshot_expect(ADDRESS_DROPPED, COUNT_LIMIT - 1, "DROPPED one short of the limit");
+        snapshot_expect(ADDRESS_DECODED, COUNT_LIMIT - 1, "DECODED one short of the limit");
+        pulses(1, 1);
+        snapshot_expect(ADDRESS_DROPPED, COUNT_LIMIT, "DROPPED at the limit");
+        snapshot_expect(ADDRESS_DECODED, COUNT_LIMIT, "DECODED at the limit");
+        pulses(3, 5);
+        snapshot_expect(ADDRESS_STATUS, 32'h8, "STATUS after drops past the limit");
+        snapshot_expect(ADDRESS_DROPPED, COUNT_LIMIT, "DROPPED held at the limit");
+        snapshot_expect(ADDRESS_DECODED, COUNT_LIMIT, "DECODED held at the limit");
+        snapshot_expect(ADDRESS_STATUS, 32'h0, "STATUS read again at the limit");
+        pulses(1, 0);
+        snapshot_expect(ADDRESS_STATUS, 32'h8, "STATUS after one drop while DROPPED holds");
+        snapshot_expect(ADDRESS_DROPPED, COUNT_LIMIT, "DROPPED still held");
+        for (i = 0; i < 3; i = i + 1) capture_case(i, ADDRESS_STATUS);
+        pulses(2, 2);
+        core_reset_pulse();
+        wait_config(control_model);
+        snapshot_expect(ADDRESS_STATUS, 32'h0, "STATUS after a core reset at the limit");
+        snapshot_expect(ADDRESS_DROPPED, 32'd0, "DROPPED after a core reset at the limit");
+        snapshot_expect(ADDRESS_DECODED, 32'd0, "DECODED after a core reset at the limit");
+        check_all();
+
+        // each edge must have been reached
+        if (capture_drops == 0)
+            fail("no drop fell in a capture cycle", capture_drops, 32'd1);
+        if (held_drops == 0 || held_decodes == 0)
+            fail("no pulse met a held count", held_drops, 32'd1);
+        if (reset_exit_hits == 0)
+            fail("no read was answered in reset after a drop", reset_exit_hits, 32'd1);
+        $display("%0d snapshots, %0d drops in a capture cycle, %0d drops and %0d decodes at the limit, %0d reads in reset after a drop",
+                 captures, capture_drops, held_drops, held_decodes, reset_exit_hits);
+
+        if (errors == 0) begin
             $display("BENCH PASS");
-        else
+        end else begin
             $display("BENCH FAIL %0d errors", errors);
+            $fatal(1, "register_tb: %0d errors", errors);
+        end
         $finish;
     end
 
     initial begin
         #2000000;
         $display("BENCH FAIL watchdog");
-        $finish;
+        $fatal(1, "register_tb: watchdog");
     end
 
 endmodule
