`timescale 1ns / 1ps

module bcc_engine_tb;

    reg clk = 1'b0;
    reg core_reset = 1'b1;
    always #0.5 clk = ~clk;

    // case files
    reg [8 * 64 - 1:0] case_name;
    reg [47:0] blocks [0:1023];
    reg [127:0] pairs [0:65535];
    reg [65:0] expect [0:65535];
    reg [1023:0] file_name;
    integer block_count;
    integer pair_count;
    integer expect_count;

    integer block_first_pair [0:1023];
    integer block_last_pair [0:1023];
    integer done_block [0:1023];
    integer done_count;

    // options
    integer feed_gap;
    integer ready_percent;
    integer stall_chunk;
    integer stall_length;
    integer ldpc_percent;
    integer seed;
    integer limit;
    integer reset_at;

    // engine ports
    wire bcc_cw_pop;
    wire bcc_cw_done_pop;
    wire bcc_stage_pop;
    wire bcc_idle;
    wire bcc_clock_enable;
    wire acs_init;
    wire acs_step;
    wire acs_window_first;
    wire [127:0] acs_branch_metrics;
    wire [127:0] acs_decisions;
    wire [5:0] acs_tag_state0;
    wire bcc_chunk_valid;
    reg bcc_chunk_ready;
    wire [80:0] bcc_chunk_bits;
    wire [6:0] bcc_chunk_count;
    wire bcc_chunk_last;
    wire bcc_chunk_error;
    wire [1:0] bcc_chunk_stream;
    reg ldpc_idle;

    reg [127:0] stage_data;
    reg [7:0] stage_pairs;
    integer written;
    integer popped;
    integer feed_timer;
    integer header_index;
    integer done_index;

    wire [47:0] head_word = blocks[header_index];
    wire head_visible = (header_index < block_count) &&
                        ((head_word[47:24] == 0) ? (written >= block_first_pair[header_index])
                                                 : (written > block_first_pair[header_index]));
    wire done_visible = (done_index < done_count) && (written > block_last_pair[done_block[done_index]]);
    wire [47:0] done_word = blocks[done_block[done_index]];

    bcc_engine dut (
        .clk(clk),
        .core_reset(core_reset),
        .cw_valid(head_visible),
        .cw_mode(1'b1),
        .cw_rate(head_word[17:16]),
        .cw_bits(head_word[15:0]),
        .cw_stream(head_word[21:20]),
        .cw_reserved(head_word[23]),
        .bcc_cw_pop(bcc_cw_pop),
        .cw_done_valid(done_visible),
        .cw_done_error(done_word[22]),
        .bcc_cw_done_pop(bcc_cw_done_pop),
        .stage_pairs(stage_pairs),
        .stage_data(stage_data),
        .bcc_stage_pop(bcc_stage_pop),
        .ldpc_idle(ldpc_idle),
        .bcc_idle(bcc_idle),
        .bcc_clock_enable(bcc_clock_enable),
        .acs_init(acs_init),
        .acs_step(acs_step),
        .acs_window_first(acs_window_first),
        .acs_branch_metrics(acs_branch_metrics),
        .acs_decisions(acs_decisions),
        .acs_tag_state0(acs_tag_state0),
        .bcc_chunk_valid(bcc_chunk_valid),
        .bcc_chunk_ready(bcc_chunk_ready),
        .bcc_chunk_bits(bcc_chunk_bits),
        .bcc_chunk_count(bcc_chunk_count),
        .bcc_chunk_last(bcc_chunk_last),
        .bcc_chunk_error(bcc_chunk_error),
        .bcc_chunk_stream(bcc_chunk_stream)
    );

    // lane pool with its LDPC side idle
    wire [647:0] posterior_update;
    wire [511:0] check_write_data;

    lane_pool u_lanes (
        .clk(clk),
        .core_reset(core_reset),
        .scan_en(1'b0),
        .lane_clock_enable(1'b0),
        .lane_z(2'd2),
        .load_signs(1'b0),
        .load_first_offset(1'b0),
        .load_second_offset(1'b0),
        .load_minimum_index(1'b0),
        .start_layer(1'b0),
        .read_edge(5'd0),
        .read_sign_select(5'd0),
        .first_iteration(1'b0),
        .queue_push(1'b0),
        .update_valid(1'b0),
        .update_first(1'b0),
        .update_last(1'b0),
        .update_edge(5'd0),
        .write_valid(1'b0),
        .write_edge(5'd0),
        .write_sign_select(5'd0),
        .check_write_select(4'd0),
        .posterior(648'd0),
        .check_read_data(512'd0),
        .posterior_update(posterior_update),
        .check_write_data(check_write_data),
        .acs_init(acs_init),
        .acs_step(acs_step),
        .acs_window_first(acs_window_first),
        .acs_branch_metrics(acs_branch_metrics),
        .bcc_clock_enable(bcc_clock_enable),
        .acs_decisions(acs_decisions),
        .acs_tag_state0(acs_tag_state0)
    );

    // staging, header and end queues
    integer cycle;
    integer failures;
    always @(posedge clk) begin
        if (core_reset) begin
            written <= 0;
            popped <= 0;
            feed_timer <= 0;
            header_index <= 0;
            done_index <= 0;
            stage_pairs <= 8'd0;
        end else begin
            if (bcc_stage_pop) begin
                if (stage_pairs == 0) begin
                    $display("FAIL cycle %0d: pop with no staged pair", cycle);
                    failures = failures + 1;
                end
                stage_data <= pairs[popped];
                popped <= popped + 1;
            end else begin
                stage_data <= {128{1'bx}};
            end
            if (feed_timer + 1 >= feed_gap && written < pair_count && written - popped < 128) begin
                written <= written + 1;
                feed_timer <= 0;
            end else begin
                feed_timer <= feed_timer + 1;
            end
            stage_pairs <= written + ((feed_timer + 1 >= feed_gap && written < pair_count && written - popped < 128) ? 1 : 0)
                           - popped - (bcc_stage_pop ? 1 : 0);
            if (bcc_cw_pop) begin
                if (!head_visible || !ldpc_idle) begin
                    $display("FAIL cycle %0d: header taken while not offered", cycle);
                    failures = failures + 1;
                end
                header_index <= header_index + 1;
            end
            if (bcc_cw_done_pop) begin
                if (!done_visible) begin
                    $display("FAIL cycle %0d: end entry taken while empty", cycle);
                    failures = failures + 1;
                end
                done_index <= done_index + 1;
            end
        end
    end

    // mutual exclusion stand-in
    always @(posedge clk) begin
        if (core_reset) begin
            ldpc_idle <= 1'b1;
        end else if (ldpc_percent > 0) begin
            ldpc_idle <= ($urandom % 100) >= ldpc_percent;
        end
    end

    // packer stand-in: chunks into 64-bit beats
    reg [127:0] gather;
    integer gathered;
    integer beat_index;
    integer chunk_total;
    integer stall_left;
    integer first_beat_cycle;
    integer last_beat_cycle;
    integer output_bits;
    reg [65:0] beat;

    task emit_beat;
        input error;
        input last;
        input [63:0] data;
        begin
            beat = {error, last, data};
            if (beat_index >= expect_count) begin
                $display("FAIL cycle %0d: beat %0d beyond the expected %0d", cycle, beat_index, expect_count);
                failures = failures + 1;
            end else if (beat !== expect[beat_index]) begin
                if (failures < 20) begin
                    $display("FAIL cycle %0d: beat %0d is %h, expected %h", cycle, beat_index, beat, expect[beat_index]);
                end
                failures = failures + 1;
            end
            if (beat_index == 0) begin
                first_beat_cycle = cycle;
            end
            last_beat_cycle = cycle;
            beat_index = beat_index + 1;
        end
    endtask

    integer bit_index;
    always @(posedge clk) begin
        if (!core_reset && bcc_chunk_valid && bcc_chunk_ready) begin
            chunk_total = chunk_total + 1;
            if (bcc_chunk_error) begin
                if (bcc_chunk_count != 0 || !bcc_chunk_last) begin
                    $display("FAIL cycle %0d: malformed error chunk", cycle);
                    failures = failures + 1;
                end
                gathered = 0;
                emit_beat(1'b1, 1'b1, 64'd0);
            end else begin
                if (bcc_chunk_count == 0 || bcc_chunk_count > 81) begin
                    $display("FAIL cycle %0d: chunk count %0d", cycle, bcc_chunk_count);
                    failures = failures + 1;
                end
                for (bit_index = 0; bit_index < 81; bit_index = bit_index + 1) begin
                    if (bit_index < bcc_chunk_count) begin
                        gather[gathered + bit_index] = bcc_chunk_bits[bit_index];
                    end
                end
                gathered = gathered + bcc_chunk_count;
                output_bits = output_bits + bcc_chunk_count;
                while (gathered >= 64 && !(gathered == 64 && bcc_chunk_last)) begin
                    emit_beat(1'b0, 1'b0, gather[63:0]);
                    gather = gather >> 64;
                    gathered = gathered - 64;
                end
                if (bcc_chunk_last) begin
                    for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
                        if (bit_index >= gathered) begin
                            gather[bit_index] = 1'b0;
                        end
                    end
                    emit_beat(1'b0, 1'b1, gather[63:0]);
                    gathered = 0;
                    gather = 128'd0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            bcc_chunk_ready <= 1'b1;
        end else if (stall_left > 0) begin
            bcc_chunk_ready <= 1'b0;
            stall_left = stall_left - 1;
        end else if (stall_length > 0 && chunk_total == stall_chunk) begin
            bcc_chunk_ready <= 1'b0;
            stall_left = stall_length - 1;
            stall_length = 0;
            $display("stall of the packer from cycle %0d", cycle);
        end else if (ready_percent > 0) begin
            bcc_chunk_ready <= ($urandom % 100) >= ready_percent;
        end else begin
            bcc_chunk_ready <= 1'b1;
        end
    end

    // survivor hazard and throughput monitors
    integer steps_seen;
    integer first_step_cycle;
    integer last_step_cycle;
    always @(posedge clk) begin
        if (!core_reset) begin
            if (dut.u_survivor_memory.pending_write && dut.read_enable &&
                dut.u_survivor_memory.pending_address == dut.read_address) begin
                $display("FAIL cycle %0d: survivor word %0d read and written together", cycle, dut.read_address);
                failures = failures + 1;
            end
            if (acs_step) begin
                if (steps_seen == 0) begin
                    first_step_cycle = cycle;
                end
                last_step_cycle = cycle;
                steps_seen = steps_seen + 1;
            end
            if ((^{bcc_cw_pop, bcc_cw_done_pop, bcc_stage_pop, bcc_idle, bcc_clock_enable, acs_init, acs_step,
                   acs_window_first, bcc_chunk_valid, bcc_chunk_last, bcc_chunk_error}) === 1'bx) begin
                $display("FAIL cycle %0d: unknown control output", cycle);
                failures = failures + 1;
            end
            if (bcc_chunk_valid && (^{bcc_chunk_count, bcc_chunk_stream}) === 1'bx) begin
                $display("FAIL cycle %0d: unknown chunk count or stream", cycle);
                failures = failures + 1;
            end
            if ((acs_step || acs_init) && !bcc_clock_enable) begin
                $display("FAIL cycle %0d: ACS work with its clock gated", cycle);
                failures = failures + 1;
            end
        end
    end

    // run
    integer index;
    integer next_pair;
    initial begin
        failures = 0;
        cycle = 0;
        beat_index = 0;
        chunk_total = 0;
        gathered = 0;
        gather = 128'd0;
        output_bits = 0;
        steps_seen = 0;
        stall_left = 0;
        first_beat_cycle = 0;
        last_beat_cycle = 0;
        if (!$value$plusargs("case=%s", case_name)) case_name = "rates";
        if (!$value$plusargs("feed_gap=%d", feed_gap)) feed_gap = 2;
        if (!$value$plusargs("ready_percent=%d", ready_percent)) ready_percent = 0;
        if (!$value$plusargs("stall_chunk=%d", stall_chunk)) stall_chunk = 0;
        if (!$value$plusargs("stall_length=%d", stall_length)) stall_length = 0;
        if (!$value$plusargs("ldpc_percent=%d", ldpc_percent)) ldpc_percent = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("limit=%d", limit)) limit = 2000000;
        if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
        index = $urandom(seed);

        $sformat(file_name, "%0s.blocks.hex", case_name);
        $readmemh(file_name, blocks);
        $sformat(file_name, "%0s.pairs.hex", case_name);
        $readmemh(file_name, pairs);
        $sformat(file_name, "%0s.expect.hex", case_name);
        $readmemh(file_name, expect);
        block_count = blocks[0];
        pair_count = pairs[0];
        expect_count = expect[0];
        for (index = 0; index < block_count; index = index + 1) begin
            blocks[index] = blocks[index + 1];
        end
        for (index = 0; index < pair_count; index = index + 1) begin
            pairs[index] = pairs[index + 1];
        end
        for (index = 0; index < expect_count; index = index + 1) begin
            expect[index] = expect[index + 1];
        end
        next_pair = 0;
        done_count = 0;
        for (index = 0; index < block_count; index = index + 1) begin
            block_first_pair[index] = next_pair;
            next_pair = next_pair + blocks[index][47:24];
            block_last_pair[index] = next_pair - 1;
            if (!blocks[index][23]) begin
                done_block[done_count] = index;
                done_count = done_count + 1;
            end
        end

        repeat (10) @(posedge clk);
        core_reset <= 1'b0;
        while ((beat_index < expect_count || !bcc_idle) && cycle < limit) begin
            @(posedge clk);
            cycle = cycle + 1;
            if (cycle == reset_at) begin
                $display("core reset at cycle %0d after %0d beats", cycle, beat_index);
                core_reset <= 1'b1;
                repeat (5) @(posedge clk);
                core_reset <= 1'b0;
                beat_index = 0;
                gathered = 0;
                gather = 128'd0;
                output_bits = 0;
                steps_seen = 0;
            end
        end
        repeat (20) @(posedge clk);

        if (beat_index != expect_count) begin
            $display("FAIL: %0d of %0d beats after %0d cycles", beat_index, expect_count, cycle);
            failures = failures + 1;
        end
        if (header_index != block_count || done_index != done_count || popped != pair_count) begin
            $display("FAIL: headers %0d/%0d, end entries %0d/%0d, pairs %0d/%0d", header_index, block_count,
                     done_index, done_count, popped, pair_count);
            failures = failures + 1;
        end
        $display("steps %0d from cycle %0d to %0d", steps_seen, first_step_cycle, last_step_cycle);
        if (output_bits > 0 && last_beat_cycle > first_beat_cycle) begin
            $display("FIGURE cycles_per_kbit %0d (%0d bits, beats from cycle %0d to %0d)",
                     (1000 * (last_beat_cycle - first_beat_cycle) + output_bits / 2) / output_bits,
                     output_bits, first_beat_cycle, last_beat_cycle);
        end
        if (failures == 0) begin
            $display("UNIT PASS %0s: %0d beats, %0d cycles", case_name, beat_index, cycle);
        end else begin
            $display("UNIT FAIL %0s: %0d failures", case_name, failures);
        end
        $finish;
    end

endmodule
