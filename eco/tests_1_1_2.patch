Release 1.1.2, benches: drop_seen is reported exactly once when a register reset meets a STATUS read after a drop, with the request held or withdrawn, in each clk cycle from the request's sampling to past its acknowledge, and llr_ready (config_valid in the unit bench) stays low while cfg_rst_n is low after a core reset, with llr_shift 0 for the first codeword, for cfg_rst_n falling 0 to 12 clk cycles before rst_n rises and ahead of it. The masters hold reg_req over the edge that samples reg_ack high, ID reads 0x0FEC0102, and +cfg_period_ns sets the cfg_clk period of the top-level bench.

diff --git a/tb/fec_decoder_tb.v b/tb/fec_decoder_tb.v
--- a/tb/fec_decoder_tb.v
+++ b/tb/fec_decoder_tb.v
@@ -24,7 +24,7 @@
 localparam [9:0] ADDRESS_STATUS = 10'h002;
 localparam [9:0] ADDRESS_DROPPED = 10'h003;
 localparam [9:0] ADDRESS_DECODED = 10'h004;
-localparam [31:0] ID_VALUE = 32'h0FEC0101;
+localparam [31:0] ID_VALUE = 32'h0FEC0102;
 localparam [31:0] STATUS_IN_RESET = 32'h00000001;
 localparam [31:0] STATUS_DROP_SEEN = 32'h00000008;
 
@@ -118,10 +118,13 @@
     end
 end
 
+real cfg_period_ns = CFG_PERIOD_NS;
+
 initial begin
+    if (!$value$plusargs("cfg_period_ns=%f", cfg_period_ns)) cfg_period_ns = CFG_PERIOD_NS;
     #(CFG_PHASE_NS);
     forever begin
-        #(CFG_PERIOD_NS / 2.0);
+        #(cfg_period_ns / 2.0);
         cfg_clk = ~cfg_clk;
     end
 end
@@ -151,6 +154,9 @@
 reg core_port_closed = 1'b0;
 reg cfg_port_closed = 1'b0;
 
+// set while the core port is closed, until llr_ready is next seen high
+reg ready_barred = 1'b0;
+
 always @(posedge clk) begin
     cycle = cycle + 1;
     if (rst_n) core_reset_edges = 0;
@@ -405,6 +411,41 @@
     end
 endtask
 
+// a BCC block with B = 0 in a single beat; the descriptor is reserved, so the block leaves as one error beat
+task add_reserved_block(output integer id);
+    reg [23:0] desc;
+    integer codeword;
+    begin
+        desc = 24'h800000;
+        if (!descriptor_reserved(desc)) fail("bench error: the block's descriptor is not reserved");
+        if (case_count >= MAX_CASES) fail("too many cases in one run");
+        if (codeword_total >= MAX_CODEWORDS || beat_total >= MAX_BEATS || output_total >= MAX_OUTPUTS) fail("no room for the reserved block");
+        id = case_count;
+        case_name[id] = "reserved_block";
+        case_shift[id] = 0;
+        case_first[id] = codeword_total;
+        case_codewords[id] = 1;
+        case_count = case_count + 1;
+
+        codeword = codeword_total;
+        codeword_total = codeword_total + 1;
+        codeword_case[codeword] = id;
+        codeword_index[codeword] = 0;
+        codeword_desc[codeword] = desc;
+        codeword_stream[codeword] = 2'd2;
+        codeword_error[codeword] = 1'b1;
+        codeword_discard[codeword] = 1'b0;
+        codeword_beat_start[codeword] = beat_total;
+        codeword_beat_count[codeword] = 1;
+        beats[beat_total] = {5'd0, 1'b1, 2'd2, desc, 64'h0123456789ABCDEF};
+        beat_total = beat_total + 1;
+        codeword_output_start[codeword] = output_total;
+        codeword_output_count[codeword] = 1;
+        outputs[output_total] = {4'd0, 1'b1, 1'b1, 2'd2, 64'd0};
+        output_total = output_total + 1;
+    end
+endtask
+
 task queue_codeword(input integer id, input integer index);
     begin
         if (play_count >= MAX_PLAY) fail("playlist full");
@@ -606,6 +647,10 @@
     if (core_port_closed) begin
         if (llr_ready !== 1'b0) fail($sformatf("llr_ready high at cycle %0d, %0d clk edges after rst_n fell", cycle, core_reset_age));
         if (out_valid !== 1'b0) fail($sformatf("out_valid high at cycle %0d, %0d clk edges after rst_n fell", cycle, core_reset_age));
+        ready_barred = 1'b1;
+    end else if (llr_ready === 1'b1) begin
+        if (ready_barred && !cfg_rst_n) fail($sformatf("llr_ready high at cycle %0d while cfg_rst_n is low, before it first rose after a core reset", cycle));
+        ready_barred = 1'b0;
     end
     if (!rst_n || core_reset_edges > 0) begin
         offer_waiting = 1'b0;
@@ -704,6 +749,7 @@
 integer snapshot_end = 0;
 integer drop_seen_checked = 0;
 integer drop_seen_open = 0;
+string drop_seen_note = "";
 
 task drop_seen_snapshot(input [9:0] address, input integer start, input integer finish, input reg aborted, input [31:0] value);
     integer position;
@@ -728,21 +774,22 @@
                 if (value !== STATUS_IN_RESET) fail($sformatf("STATUS %h with core_in_reset set", value));
             end else if (certain || !possible) begin
                 drop_seen_checked = drop_seen_checked + 1;
-                if (value[3] !== certain) fail($sformatf("STATUS %h: drop_seen should be %0d (cycles %0d to %0d, previous snapshot %0d to %0d)", value, certain, start, finish, snapshot_start, snapshot_end));
+                if (value[3] !== certain) fail($sformatf("STATUS %h: drop_seen should be %0d (cycles %0d to %0d, previous snapshot %0d to %0d)%s", value, certain, start, finish, snapshot_start, snapshot_end, drop_seen_note));
             end else begin
                 drop_seen_open = drop_seen_open + 1;
             end
         end
 
-        // a read cut by a register reset or near a core reset may or may not have taken a snapshot
-        if (aborted) captured = 1'b0;
-        else if (address == ADDRESS_STATUS) captured = !value[0];
-        else captured = core_reset_cycle < start - RESET_REACH_CYCLES;
-        if (captured) begin
-            snapshot_start = start;
-            snapshot_end = finish;
-        end else if (!(address == ADDRESS_STATUS && value[0] && !aborted)) begin
-            snapshot_end = finish + RESET_REACH_CYCLES;
+        // a read withdrawn before its acknowledge leaves the flag; one near a core reset may or may not have taken a snapshot
+        if (!aborted) begin
+            if (address == ADDRESS_STATUS) captured = !value[0];
+            else captured = core_reset_cycle < start - RESET_REACH_CYCLES;
+            if (captured) begin
+                snapshot_start = start;
+                snapshot_end = finish;
+            end else if (!(address == ADDRESS_STATUS && value[0])) begin
+                snapshot_end = finish + RESET_REACH_CYCLES;
+            end
         end
     end
 endtask
@@ -753,7 +800,9 @@
     end
 endtask
 
-// with keep set, a register reset does not end the request, which the block must serve after the reset
+// with keep set, a register reset does not end the request, which the block must serve after the
+// reset; without it the request is withdrawn at the first falling edge of cfg_clk with cfg_rst_n low
+// and reg_ack still low
 task register_transfer(input reg write, input [9:0] address, input [31:0] data, input reg at_once, input reg keep, output [31:0] result, output reg aborted);
     integer waited;
     integer request_cycle;
@@ -771,10 +820,10 @@
         request_cycle = cycle;
         waited = 0;
         access_cycles = 0;
-        while (!aborted && (reg_ack !== 1'b1 || !cfg_rst_n)) begin
+        while (!aborted && reg_ack !== 1'b1) begin
             @(negedge cfg_clk);
             waited = waited + 1;
-            if (!cfg_rst_n && !keep) aborted = 1'b1;
+            if (reg_ack !== 1'b1 && !cfg_rst_n && !keep) aborted = 1'b1;
             else if (waited > REGISTER_TIMEOUT) fail($sformatf("no reg_ack for %0d cfg_clk cycles, access to address %h with reg_write %b", REGISTER_TIMEOUT, address, write));
         end
         access_cycles = waited;
@@ -783,15 +832,18 @@
         if (!aborted) begin
             result = reg_rdata;
             if (write && reg_rdata !== 32'd0) fail($sformatf("reg_rdata %h during the acknowledge of a write", reg_rdata));
+
+            // the block takes the access at the rising edge that samples reg_ack high, and only with reg_req still high there
+            @(negedge cfg_clk);
+            access_cycles = access_cycles + 1;
         end
         reg_req = 1'b0;
         register_idle_noise;
         waited = 0;
-        while (!aborted && reg_ack !== 1'b0) begin
+        while (reg_ack !== 1'b0) begin
             @(negedge cfg_clk);
             waited = waited + 1;
-            if (!cfg_rst_n && !keep) aborted = 1'b1;
-            else if (waited > REGISTER_TIMEOUT) fail($sformatf("reg_ack stuck high for %0d cfg_clk cycles, address %h", REGISTER_TIMEOUT, address));
+            if (waited > REGISTER_TIMEOUT) fail($sformatf("reg_ack stuck high for %0d cfg_clk cycles, address %h", REGISTER_TIMEOUT, address));
         end
         access_cycles = access_cycles + waited;
         register_busy = 1'b0;
@@ -1202,6 +1254,127 @@
     end
 endtask
 
+// a STATUS read that cfg_rst_n meets offset clk cycles after the block sampled its request; unless
+// held, the master withdraws the request as cfg_rst_n falls, where it has not yet seen reg_ack
+reg cut_read_seen = 1'b0;
+
+task cut_status_read(input reg held, input integer offset, output reg taken, output [31:0] value);
+    integer waited;
+    integer request_cycle;
+    integer ack_cycle;
+    begin
+        if (register_busy) fail("bench error: overlapping register accesses");
+        register_busy = 1'b1;
+        cut_read_seen = 1'b0;
+        value = 32'd0;
+        fork
+            begin
+                @(negedge cfg_clk);
+                reg_write = 1'b0;
+                reg_addr = ADDRESS_STATUS;
+                reg_req = 1'b1;
+                request_cycle = cycle;
+                ack_cycle = cycle;
+                waited = 0;
+                while (reg_req && !cut_read_seen) begin
+                    @(negedge cfg_clk);
+                    waited = waited + 1;
+                    if (reg_req && reg_ack === 1'b1) begin
+                        cut_read_seen = 1'b1;
+                        value = reg_rdata;
+                        ack_cycle = cycle;
+                    end else if (waited > REGISTER_TIMEOUT) begin
+                        fail($sformatf("no reg_ack for %0d cfg_clk cycles, STATUS read held through a register reset", REGISTER_TIMEOUT));
+                    end
+                end
+                if (cut_read_seen) @(negedge cfg_clk);
+                reg_req = 1'b0;
+                register_idle_noise;
+                waited = 0;
+                while (reg_ack !== 1'b0) begin
+                    @(negedge cfg_clk);
+                    waited = waited + 1;
+                    if (waited > REGISTER_TIMEOUT) fail($sformatf("reg_ack stuck high for %0d cfg_clk cycles after a STATUS read", REGISTER_TIMEOUT));
+                end
+                progress_cycle = cycle;
+            end
+            begin
+                wait (reg_req === 1'b1);
+                @(posedge cfg_clk);
+                ticks(offset + 1);
+                cfg_rst_n = 1'b0;
+                if (!held && !cut_read_seen) reg_req = 1'b0;
+                hold_register_reset;
+                cfg_rst_n = 1'b1;
+            end
+        join
+        register_busy = 1'b0;
+        taken = cut_read_seen;
+        drop_seen_snapshot(ADDRESS_STATUS, request_cycle, ack_cycle, !taken, value);
+    end
+endtask
+
+// after a core reset one block is dropped, then the STATUS read that reports it meets a register reset
+task drop_seen_reset_case(input integer id, input reg held, input integer offset, output reg taken);
+    integer position;
+    reg [31:0] value;
+    reg [31:0] next;
+    string mode;
+    string where;
+    begin
+        if (held) mode = "held";
+        else mode = "withdrawn";
+        rst_n = 1'b0;
+        hold_core_reset;
+        rst_n = 1'b1;
+        restart_traffic(play_count);
+        position = play_count;
+        queue_codeword(id, 0);
+        send_end = position + 1;
+        run_through(position);
+        ticks(COUNT_SETTLE_CYCLES + 60);
+
+        where = $sformatf("STATUS read %s, cfg_rst_n low %0d clk cycles after its request was sampled", mode, offset);
+        drop_seen_note = {", after a ", where};
+        cut_status_read(held, offset, taken, value);
+        register_read(ADDRESS_STATUS, next);
+        if (taken && (value[31:4] !== 28'd0 || value[2:0] !== 3'd0 && value[2:0] !== 3'b010)) fail($sformatf("%s: read %h", where, value));
+        if (next[31:4] !== 28'd0 || next[0] !== 1'b0) fail($sformatf("%s: the next STATUS read %h", where, next));
+        if (taken && !value[3]) fail($sformatf("%s: the read was taken, with drop_seen 0 (%h)", where, value));
+        if (taken && next[3]) fail($sformatf("%s: drop_seen reported twice, by the read (%h) and by the next one (%h)", where, value, next));
+        if (!taken && !next[3]) fail($sformatf("%s: the read was withdrawn, and the next STATUS read %h lost drop_seen", where, next));
+        expect_register(ADDRESS_DROPPED, 32'd1, $sformatf("%s: DROPPED", where));
+        drop_seen_note = "";
+    end
+endtask
+
+task test_drop_seen_register_resets;
+    integer id;
+    integer span;
+    integer offset;
+    integer taken_count;
+    integer withdrawn_count;
+    reg held;
+    reg taken;
+    begin
+        add_reserved_block(id);
+        span = cycle;
+        expect_register(ADDRESS_STATUS, 32'd0, "STATUS");
+        span = cycle - span + 10;
+        $display("register reset in each clk cycle of a %0d-cycle STATUS read after a drop, from cycle %0d", span, cycle);
+        taken_count = 0;
+        withdrawn_count = 0;
+        for (offset = 0; offset < 2 * span; offset = offset + 1) begin
+            held = offset >= span;
+            drop_seen_reset_case(id, held, offset % span, taken);
+            if (taken) taken_count = taken_count + 1;
+            else withdrawn_count = withdrawn_count + 1;
+        end
+        $display("drop_seen over a register reset: %0d reads taken, %0d withdrawn", taken_count, withdrawn_count);
+        if (withdrawn_count == 0 || taken_count <= span) fail("bench error: the register resets met no withdrawn read, or none after its acknowledge");
+    end
+endtask
+
 task test_registers;
     integer shifted;
     integer unshifted;
@@ -1277,6 +1450,8 @@
         status_poll(play_count, seen_busy);
         wait_outputs(play_count);
         if (!seen_busy) fail("STATUS.core_busy never seen during traffic");
+
+        test_drop_seen_register_resets;
         final_checks;
     end
 endtask
@@ -1369,6 +1544,53 @@
     end
 endtask
 
+// cfg_rst_n falls lead clk cycles before rst_n rises, or ahead of rst_n; the codeword offered from
+// the first cycle after rst_n rises must take the reset llr_shift of 0
+integer overlap_leads = 0;
+
+task reset_overlap_case(input integer zero, input integer lead, input integer ahead);
+    integer first;
+    integer length;
+    integer fall_cycle;
+    integer rise_cycle;
+    realtime edge_time;
+    begin
+        set_shift(1 + (lead + ahead) % 3);
+        first = play_count;
+        queue_codeword(zero, (lead + ahead) % case_codewords[zero]);
+
+        // rst_n falls just after a cfg_clk edge, so its minimum ends at the first tick after the fourth edge from there
+        @(posedge cfg_clk);
+        edge_time = $realtime;
+        tick;
+        length = $rtoi($floor((edge_time + CORE_RESET_CFG_CYCLES * cfg_period_ns - $realtime) / period_ns)) + 1;
+        if (length < CORE_RESET_CLK_CYCLES) length = CORE_RESET_CLK_CYCLES;
+        if (lead > length) fail("bench error: cfg_rst_n would fall after rst_n rose");
+        fork
+            begin
+                ticks(ahead);
+                rst_n = 1'b0;
+                hold_core_reset;
+                rst_n = 1'b1;
+                rise_cycle = cycle;
+                restart_traffic(first);
+                send_end = first + 1;
+            end
+            begin
+                if (ahead == 0) ticks(length - lead);
+                cfg_rst_n = 1'b0;
+                fall_cycle = cycle;
+                hold_register_reset;
+                cfg_rst_n = 1'b1;
+            end
+        join
+        if (ahead == 0 && rise_cycle - fall_cycle != lead) fail($sformatf("bench error: cfg_rst_n fell %0d clk cycles before rst_n rose, %0d intended", rise_cycle - fall_cycle, lead));
+        if (ahead == 0) overlap_leads = overlap_leads | (1 << lead);
+        run_through(first);
+        expect_register(ADDRESS_CONTROL, 32'd0, $sformatf("CONTROL after cfg_rst_n fell %0d clk cycles before rst_n rose", rise_cycle - fall_cycle));
+    end
+endtask
+
 task test_resets;
     integer unshifted;
     integer shifted;
@@ -1513,7 +1735,7 @@
 
                     // between the rising edge and the sampling edge, so an acknowledge can be caught high
                     @(posedge cfg_clk);
-                    #(CFG_PERIOD_NS / 4.0);
+                    #(cfg_period_ns / 4.0);
                     cfg_rst_n = 1'b0;
                     hold_register_reset;
                     cfg_rst_n = 1'b1;
@@ -1560,6 +1782,13 @@
         if (value !== 32'd0) fail($sformatf("CONTROL read %h in the first cycle after both resets", value));
         expect_register(ADDRESS_ID, ID_VALUE, "ID after both resets");
         run_through(first + 1);
+
+        // cfg_rst_n falling while rst_n is low, from 0 to 12 clk cycles before rst_n rises, then 1 and 3 cycles ahead of rst_n
+        $display("cfg_rst_n falling 0 to 12 clk cycles before rst_n rises, from cycle %0d", cycle);
+        for (offset = 0; offset <= 12; offset = offset + 1) reset_overlap_case(zero, offset, 0);
+        reset_overlap_case(zero, 0, 1);
+        reset_overlap_case(zero, 0, 3);
+        if (overlap_leads != 13'h1FFF) fail($sformatf("bench error: leads of cfg_rst_n covered %b", overlap_leads));
         final_checks;
     end
 endtask
diff --git a/tb/unit/frontend/register_tb.sv b/tb/unit/frontend/register_tb.sv
--- a/tb/unit/frontend/register_tb.sv
+++ b/tb/unit/frontend/register_tb.sv
@@ -38,7 +38,7 @@
         .cfg_clk(cfg_clk), .cfg_reset(cfg_reset), .cfg_port_reset(cfg_port_reset),
         .reg_req(reg_req), .reg_ack(reg_ack), .reg_write(reg_write), .reg_addr(reg_addr),
         .reg_wdata(reg_wdata), .reg_rdata(reg_rdata),
-        .clk(clk), .core_reset(core_reset), .cfg_llr_shift(cfg_llr_shift), .config_valid(config_valid),
+        .clk(clk), .core_reset(core_reset), .cfg_rst_n(cfg_rst_n), .cfg_llr_shift(cfg_llr_shift), .config_valid(config_valid),
         .drop_pulse(drop_pulse), .decoded_pulse(decoded_pulse), .core_busy(core_busy)
     );
 
@@ -47,7 +47,7 @@
     localparam [9:0] ADDRESS_STATUS = 10'h002;
     localparam [9:0] ADDRESS_DROPPED = 10'h003;
     localparam [9:0] ADDRESS_DECODED = 10'h004;
-    localparam [31:0] ID_VALUE = 32'h0FEC0101;
+    localparam [31:0] ID_VALUE = 32'h0FEC0102;
     localparam integer COUNT_LIMIT = 65535;
 
     integer errors = 0;
@@ -85,7 +85,6 @@
     integer decodes_total = 0;
     integer decodes_base = 0;
     integer last_reset_cycle = 0;
-    integer last_cfg_reset_cycle = 0;
     integer history_drops [0:HISTORY-1];
     integer history_drop_base [0:HISTORY-1];
     integer history_decodes [0:HISTORY-1];
@@ -119,7 +118,6 @@
                 decodes_total = decodes_total + 1;
             end
         end
-        if (cfg_reset) last_cfg_reset_cycle = cycle;
     end
 
     function automatic integer held_count(input integer total, input integer base);
@@ -132,9 +130,8 @@
     integer previous_low = 0;
     integer previous_high = 0;
 
-    // drop_seen of a capture in this cycle; a register reset in the window may have let an
-    // unseen snapshot take the flag in the cycle before
-    function automatic flag_fits(input flag, input integer slot, input cut);
+    // drop_seen of a capture in this cycle
+    function automatic flag_fits(input flag, input integer slot);
         integer total;
         integer base;
         begin
@@ -143,8 +140,7 @@
             if (flag)
                 flag_fits = total > previous_low && total > base;
             else
-                flag_fits = total <= previous_high || total <= base ||
-                            (cut && total == history_drops[(slot + HISTORY - 1) % HISTORY]);
+                flag_fits = total <= previous_high || total <= base;
         end
     endfunction
 
@@ -163,12 +159,10 @@
         integer low;
         integer high;
         reg near_reset;
-        reg cut;
         reg fits;
         reg [31:0] wanted;
         begin
             near_reset = last_reset_cycle >= request_cycle - RESET_REACH_CYCLES;
-            cut = last_cfg_reset_cycle >= request_cycle;
             last = ack_cycle - 1;
             fitted = 0;
             low = 0;
@@ -181,7 +175,7 @@
                 slot = c % HISTORY;
                 if (address == ADDRESS_STATUS)
                     fits = got[31:4] == 28'd0 && !got[0] && got[2] === history_busy[slot] &&
-                           flag_fits(got[3], slot, cut && c > request_cycle);
+                           flag_fits(got[3], slot);
                 else if (address == ADDRESS_DROPPED)
                     fits = got === held_count(history_drops[slot], history_drop_base[slot]);
                 else
@@ -265,6 +259,10 @@
                 fail("read data on a write", reg_rdata, 32'd0);
             if (!is_write && (address == ADDRESS_STATUS || address == ADDRESS_DROPPED || address == ADDRESS_DECODED))
                 snapshot_track(address, result);
+
+            // the block takes the access at the next edge, which samples reg_ack high, and only with reg_req still high there
+            @(posedge cfg_clk);
+            #0.2;
             reg_req = 1'b0;
             reg_write = $urandom;
             reg_addr = $urandom;
@@ -381,6 +379,9 @@
     // drop_seen goes with the counts
     localparam integer CAPTURE_SWEEP = 28;
 
+    // clk cycles from the edge that samples a STATUS request to well after its acknowledge
+    localparam integer REGISTER_RESET_SWEEP = 48;
+
     integer counted_early = 0;
     integer counted_late = 0;
 
@@ -448,15 +449,45 @@
             fail("torn or stale configuration", {30'd0, cfg_llr_shift}, {30'd0, control_model});
     end
 
+    // after a core reset config_valid stays low while cfg_rst_n is low, and where cfg_rst_n fell
+    // before it rose, it brings the reset value
+    reg config_barred = 1'b0;
+    reg config_reset_met = 1'b0;
+    integer overlap_rises = 0;
+
+    always @(negedge clk) begin
+        if (core_reset && !config_barred)
+            config_reset_met = 1'b0;
+        if (core_reset)
+            config_barred = 1'b1;
+        if (config_barred && !cfg_rst_n)
+            config_reset_met = 1'b1;
+        if (config_barred && config_valid && !core_reset) begin
+            if (!cfg_rst_n)
+                fail("config_valid high while cfg_rst_n is low after a core reset", {30'd0, cfg_llr_shift}, 32'd0);
+            else if (config_reset_met && cfg_llr_shift !== 2'd0)
+                fail("first configuration after a core reset that cfg_rst_n met", {30'd0, cfg_llr_shift}, 32'd0);
+            if (config_reset_met)
+                overlap_rises = overlap_rises + 1;
+            config_barred = 1'b0;
+        end
+    end
+
     // resets of minimum length, in random phase
     localparam CORE_RESET_CLK = 8;
     localparam CORE_RESET_CFG = 4;
     localparam CFG_RESET_CFG = 5;
 
+    function automatic real core_reset_ns;
+        begin
+            core_reset_ns = CORE_RESET_CFG * 2.0 * cfg_half > CORE_RESET_CLK * 1.0 ? CORE_RESET_CFG * 2.0 * cfg_half : CORE_RESET_CLK * 1.0;
+        end
+    endfunction
+
     task automatic core_reset_pulse;
         begin
             rst_n = 1'b0;
-            #(CORE_RESET_CFG * 2.0 * cfg_half > CORE_RESET_CLK * 1.0 ? CORE_RESET_CFG * 2.0 * cfg_half : CORE_RESET_CLK * 1.0);
+            #(core_reset_ns());
             rst_n = 1'b1;
         end
     endtask
@@ -503,6 +534,123 @@
         end
     endtask
 
+    // a STATUS read that cfg_rst_n meets offset clk cycles after the edge that samples its request;
+    // unless held, the master withdraws the request as cfg_rst_n falls, where it has not yet seen reg_ack
+    reg cut_seen = 1'b0;
+
+    task automatic cut_read(input reg held, input integer offset, output reg taken, output [31:0] got);
+        integer guard;
+        begin
+            cut_seen = 1'b0;
+            got = 32'd0;
+            @(posedge cfg_clk);
+            #0.2;
+            reg_write = 1'b0;
+            reg_addr = ADDRESS_STATUS;
+            reg_req = 1'b1;
+            request_cycle = cycle;
+            fork
+                begin
+                    guard = 0;
+                    while (reg_req && !cut_seen && guard < 2000) begin
+                        @(posedge cfg_clk);
+                        #0.2;
+                        guard = guard + 1;
+                        if (reg_req && reg_ack) begin
+                            cut_seen = 1'b1;
+                            got = reg_rdata;
+                            ack_cycle = cycle;
+                        end
+                    end
+                    if (guard >= 2000)
+                        fail("acknowledge timeout, STATUS read held through a register reset", 32'd0, 32'd0);
+                    if (cut_seen) begin
+                        @(posedge cfg_clk);
+                        #0.2;
+                    end
+                    reg_req = 1'b0;
+                    while (reg_ack) begin
+                        @(posedge cfg_clk);
+                        #0.2;
+                    end
+                end
+                begin
+                    @(posedge cfg_clk);
+                    repeat (offset + 1) @(posedge clk);
+                    #0.1;
+                    cfg_rst_n = 1'b0;
+                    if (!held && !cut_seen)
+                        reg_req = 1'b0;
+                    #(CFG_RESET_CFG * 2.0 * cfg_half);
+                    cfg_rst_n = 1'b1;
+                end
+            join
+            taken = cut_seen;
+            if (taken)
+                snapshot_track(ADDRESS_STATUS, got);
+        end
+    endtask
+
+    // one drop, then a STATUS read that a register reset meets: the drop is reported exactly once,
+    // by that read where it was taken, else by the next
+    integer cut_taken = 0;
+    integer cut_withdrawn = 0;
+
+    task automatic register_reset_read(input reg held, input integer offset);
+        reg taken;
+        reg [31:0] got;
+        reg [31:0] next;
+        integer count;
+        begin
+            pulses(1, 0);
+            repeat (20) @(posedge clk);
+            count = held_count(drops_total, drops_base);
+            legal_previous = control_model;
+            control_model = 2'd0;
+            cut_read(held, offset, taken, got);
+            if (taken) cut_taken = cut_taken + 1;
+            else cut_withdrawn = cut_withdrawn + 1;
+            wait_config(2'd0);
+            snapshot_read(ADDRESS_STATUS, "STATUS after a register reset met a read", next);
+            if (taken && got[3] !== 1'b1)
+                fail(held ? "held read across a register reset, drop_seen (directed)" : "read taken ahead of a register reset, drop_seen (directed)", got, got | 32'h8);
+            if (next[3] !== !taken)
+                fail(taken ? "drop_seen again after the read took it (directed)" : "drop_seen after a withdrawn read (directed)", next, {28'd0, !taken, next[2:0]});
+            snapshot_expect(ADDRESS_DROPPED, count, "DROPPED after a register reset met a read");
+        end
+    endtask
+
+    // both resets, cfg_rst_n falling lead clk cycles before rst_n rises, or ahead of rst_n where
+    // lead is longer than the core reset
+    task automatic reset_overlap(input integer lead);
+        reg [31:0] got;
+        begin
+            value = 1 + lead % 3;
+            legal_previous = control_model;
+            control_model = value[1:0];
+            access(1'b1, ADDRESS_CONTROL, value, got);
+            wait_config(control_model);
+            @(posedge clk);
+            #0.3;
+            legal_previous = control_model;
+            control_model = 2'd0;
+            fork
+                begin
+                    if (lead > core_reset_ns())
+                        #(lead - core_reset_ns());
+                    core_reset_pulse();
+                end
+                begin
+                    if (lead < core_reset_ns())
+                        #(core_reset_ns() - lead);
+                    cfg_reset_pulse();
+                end
+            join
+            wait_config(2'd0);
+            check_all();
+        end
+    endtask
+
     reg [31:0] result;
     integer mode;
     integer cfg_offset;
@@ -667,6 +815,16 @@
         // a drop in the first cycle out of core reset, met by a read still answered in reset
         for (i = 0; i < 4; i = i + 1) reset_exit_read();
 
+        // a register reset from the sampling of a STATUS read to well after its acknowledge, with the
+        // request withdrawn and held
+        snapshot_check(ADDRESS_STATUS, "STATUS ahead of the register reset reads");
+        for (i = 0; i < 2 * REGISTER_RESET_SWEEP; i = i + 1)
+            register_reset_read(i >= REGISTER_RESET_SWEEP, i % REGISTER_RESET_SWEEP);
+
+        // cfg_rst_n falling 0 to 12 clk cycles before rst_n rises, and 1 to 3 ahead of rst_n
+        for (i = 0; i <= 12; i = i + 1) reset_overlap(i);
+        for (i = 1; i <= 3; i = i + 1) reset_overlap(i + 20);
+
         // counters stop at 0xFFFF and hold there until a core reset; DECODED cannot get there in
         // the top-level bench within its time, nor DROPPED (a drop takes two clk cycles at the
         // least there), so both are driven to the limit here
@@ -704,8 +862,14 @@
             fail("no pulse met a held count", held_drops, 32'd1);
         if (reset_exit_hits == 0)
             fail("no read was answered in reset after a drop", reset_exit_hits, 32'd1);
+        if (cut_withdrawn == 0 || cut_taken <= REGISTER_RESET_SWEEP)
+            fail("register resets met no taken or no withdrawn read", cut_withdrawn, cut_taken);
+        if (overlap_rises < 16)
+            fail("first configurations after overlapping resets", overlap_rises, 32'd16);
         $display("%0d snapshots, %0d drops in a capture window, %0d counted by their own read and %0d by the next, %0d drops and %0d decodes at the limit, %0d reads in reset after a drop",
                  captures, window_drops, counted_early, counted_late, held_drops, held_decodes, reset_exit_hits);
+        $display("register resets in a STATUS read: %0d reads taken, %0d withdrawn; %0d first configurations after overlapping resets",
+                 cut_taken, cut_withdrawn, overlap_rises);
 
         if (errors == 0) begin
             $display("BENCH PASS");
