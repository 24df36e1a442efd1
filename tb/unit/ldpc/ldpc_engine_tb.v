`timescale 1ns / 1ps

module ldpc_engine_tb;

    localparam PACKER_CAPACITY = 64 + 2 * 81;
    localparam INGRESS_STAGES = 4;
    localparam TIMEOUT_CYCLES = 4000000;

    reg clk;
    reg core_reset;
    integer cycle;

    initial clk = 1'b0;
    always #0.5 clk = ~clk;

    // Input words: {tag, data}. Tag 1 starts a codeword with data {beats, error, reserved, stream,
    // z code, rate code} in bits [23:8], 7, 6, [5:4], [3:2], [1:0]; tag 0 is a staged beat; tag 255
    // ends the list. Expected words: tag 1 starts a codeword with {bits, error, stream}, tag 0 holds
    // 64 expected bits.
    reg [71:0] words [0:65535];
    reg [71:0] expected [0:65535];
    reg [1023:0] case_path;
    reg [1023:0] expect_path;
    reg [1023:0] timing_path;
    integer timing_file;
    integer gap_percent;
    integer ready_percent;

    wire cw_pop;
    wire cw_done_pop;
    wire ldpc_idle;
    wire ldpc_admit_last;
    wire stage_pop;
    wire chunk_valid;
    wire [80:0] chunk_bits;
    wire [6:0] chunk_count;
    wire chunk_last;
    wire chunk_error;
    wire [1:0] chunk_stream;
    wire [127:0] acs_decisions;
    wire [5:0] acs_tag_state0;
    reg chunk_ready;

    // header queue
    reg [7:0] header_queue [0:3];
    reg [2:0] header_fill;
    reg [1:0] header_read;
    reg [1:0] header_write;

    // end queue
    reg done_queue [0:3];
    reg [2:0] done_fill;
    reg [1:0] done_read;
    reg [1:0] done_write;

    reg last_accepted;

    // staging
    reg [63:0] staging [0:255];
    reg [7:0] stage_write;
    reg [6:0] stage_read;
    reg [7:0] stage_pairs;
    reg [127:0] stage_data;

    wire [7:0] head = header_queue[header_read];

    ldpc_engine dut (
        .clk(clk),
        .core_reset(core_reset),
        .scan_en(1'b0),
        .cw_valid(header_fill != 3'd0),
        .cw_mode(1'b0),
        .cw_rate(head[1:0]),
        .cw_z(head[3:2]),
        .cw_stream(head[5:4]),
        .cw_reserved(head[6]),
        .ldpc_cw_pop(cw_pop),
        .cw_done_valid(done_fill != 3'd0),
        .cw_done_error(done_queue[done_read]),
        .ldpc_cw_done_pop(cw_done_pop),
        .cw_last_accepted(last_accepted),
        .bcc_idle(1'b1),
        .ldpc_idle(ldpc_idle),
        .ldpc_admit_last(ldpc_admit_last),
        .stage_pairs(stage_pairs),
        .ldpc_stage_pop(stage_pop),
        .stage_data(stage_data),
        .ldpc_chunk_valid(chunk_valid),
        .ldpc_chunk_ready(chunk_ready),
        .ldpc_chunk_bits(chunk_bits),
        .ldpc_chunk_count(chunk_count),
        .ldpc_chunk_last(chunk_last),
        .ldpc_chunk_error(chunk_error),
        .ldpc_chunk_stream(chunk_stream),
        .acs_init(1'b0),
        .acs_step(1'b0),
        .acs_window_first(1'b0),
        .acs_branch_metrics(128'd0),
        .bcc_clock_enable(1'b0),
        .acs_decisions(acs_decisions),
        .acs_tag_state0(acs_tag_state0)
    );

    // ingress model with the delays of the ingress: pulse one cycle after the accepted beat, the
    // pair count and the end flag five cycles after it; the counted last beat only while the
    // engine admitted it in the cycle before, because the ingress registers its ready
    integer word_index;
    integer beats_left;
    integer beat_number;
    reg in_codeword;
    reg finished_input;
    reg current_reserved;
    reg current_error;
    reg [7:0] current_header;
    reg admit_before;
    reg offer;
    reg accept;
    reg header_push;
    reg [7:0] staged_beats;
    integer codewords_in;
    integer accepted_cycle [0:1023];
    integer accepted_code [0:1023];

    reg pipe_valid [0:INGRESS_STAGES-1];
    reg [63:0] pipe_beat [0:INGRESS_STAGES-1];
    reg pipe_last [0:INGRESS_STAGES-1];
    reg pipe_staged [0:INGRESS_STAGES-1];
    reg pipe_error [0:INGRESS_STAGES-1];
    wire pending_write = pipe_valid[INGRESS_STAGES-1];
    wire [63:0] pending_beat = pipe_beat[INGRESS_STAGES-1];
    wire pending_last = pipe_last[INGRESS_STAGES-1];
    wire pending_staged = pipe_staged[INGRESS_STAGES-1];
    wire pending_error = pipe_error[INGRESS_STAGES-1];
    integer stage_index;

    always @(posedge clk) begin
        if (core_reset)
            cycle <= 0;
        else
            cycle <= cycle + 1;
    end

    task next_codeword;
        begin
            if (words[word_index][71:64] == 8'hff) begin
                finished_input = 1'b1;
                in_codeword = 1'b0;
            end else begin
                current_header = words[word_index][7:0];
                current_reserved = words[word_index][6];
                current_error = words[word_index][7];
                beats_left = words[word_index][23:8];
                beat_number = 0;
                word_index = word_index + 1;
                in_codeword = 1'b1;
            end
        end
    endtask

    always @(posedge clk) begin
        if (core_reset) begin
            header_fill <= 3'd0;
            header_read <= 2'd0;
            header_write <= 2'd0;
            done_fill <= 3'd0;
            done_read <= 2'd0;
            done_write <= 2'd0;
            last_accepted <= 1'b0;
            stage_write <= 8'd0;
            stage_read <= 7'd0;
            stage_pairs <= 8'd0;
            admit_before <= 1'b0;
            offer <= 1'b0;
            codewords_in <= 0;
            for (stage_index = 0; stage_index < INGRESS_STAGES; stage_index = stage_index + 1)
                pipe_valid[stage_index] <= 1'b0;
        end else begin
            admit_before <= ldpc_admit_last;
            last_accepted <= 1'b0;

            staged_beats = stage_write - {stage_read, 1'b0};
            accept = in_codeword && offer && (staged_beats < 8'd250) &&
                     (beats_left > 1 || admit_before || current_reserved || current_error) &&
                     (beat_number != 0 || header_fill < 3'd4);
            header_push = accept && beat_number == 0;
            offer <= ($urandom % 100) >= gap_percent;

            // header and end queues
            if (header_push && !cw_pop)
                header_fill <= header_fill + 3'd1;
            if (!header_push && cw_pop)
                header_fill <= header_fill - 3'd1;
            if (header_push) begin
                header_queue[header_write] <= current_header;
                header_write <= header_write + 2'd1;
            end
            if (cw_pop)
                header_read <= header_read + 2'd1;
            if (cw_done_pop)
                done_read <= done_read + 2'd1;

            // staging writes at the end of the ingress pipeline, with the zero pad of an odd count
            for (stage_index = 1; stage_index < INGRESS_STAGES; stage_index = stage_index + 1) begin
                pipe_valid[stage_index] <= pipe_valid[stage_index - 1];
                pipe_beat[stage_index] <= pipe_beat[stage_index - 1];
                pipe_last[stage_index] <= pipe_last[stage_index - 1];
                pipe_staged[stage_index] <= pipe_staged[stage_index - 1];
                pipe_error[stage_index] <= pipe_error[stage_index - 1];
            end
            pipe_valid[0] <= 1'b0;
            if (pending_write && pending_staged) begin
                staging[stage_write] <= pending_beat;
                if (pending_last && !stage_write[0]) begin
                    staging[stage_write + 8'd1] <= 64'd0;
                    stage_write <= stage_write + 8'd2;
                end else begin
                    stage_write <= stage_write + 8'd1;
                end
                if (stage_write[0] || pending_last)
                    stage_pairs <= stage_pairs + 8'd1 - {7'd0, stage_pop};
                else if (stage_pop)
                    stage_pairs <= stage_pairs - 8'd1;
            end else if (stage_pop) begin
                stage_pairs <= stage_pairs - 8'd1;
            end

            if (pending_write && pending_last && pending_staged) begin
                done_queue[done_write] <= pending_error;
                done_write <= done_write + 2'd1;
                if (!cw_done_pop)
                    done_fill <= done_fill + 3'd1;
            end else if (cw_done_pop) begin
                done_fill <= done_fill - 3'd1;
            end

            if (stage_pop) begin
                stage_data <= {staging[{stage_read, 1'b1}], staging[{stage_read, 1'b0}]};
                stage_read <= stage_read + 7'd1;
            end

            // port
            if (accept) begin
                pipe_valid[0] <= 1'b1;
                pipe_beat[0] <= words[word_index][63:0];
                pipe_staged[0] <= !current_reserved;
                pipe_error[0] <= current_error;
                pipe_last[0] <= beats_left == 1;
                word_index = word_index + 1;
                beat_number = beat_number + 1;
                beats_left = beats_left - 1;
                if (beats_left == 0) begin
                    last_accepted <= 1'b1;
                    if (!current_reserved && !current_error) begin
                        accepted_cycle[codewords_in] = cycle;
                        accepted_code[codewords_in] = current_header[3:0];
                        codewords_in <= codewords_in + 1;
                    end
                    next_codeword;
                end
            end else if (!in_codeword && !finished_input) begin
                next_codeword;
            end
        end
    end

    // engine events of each decoded codeword
    integer starts;
    integer first_read [0:1023];
    integer last_write [0:1023];
    integer first_output_read [0:1023];
    integer last_output_read [0:1023];
    integer last_chunk_cycle [0:1023];
    integer last_beat_cycle [0:1023];
    integer output_reads;
    integer chunks_done;
    integer beats_done;
    reg start_seen;

    always @(posedge clk) begin
        if (core_reset) begin
            start_seen <= 1'b0;
        end else begin
            if (dut.u_scheduler.start_decode)
                start_seen <= 1'b1;
            if (dut.u_scheduler.issue_decode && start_seen) begin
                first_read[starts] = cycle;
                output_reads = 0;
                start_seen <= 1'b0;
                starts = starts + 1;
            end
            if (dut.u_scheduler.decoder_write)
                last_write[starts - 1] = cycle;
            if (dut.u_scheduler.issue_output) begin
                if (output_reads == 0)
                    first_output_read[starts - 1] = cycle;
                output_reads = output_reads + 1;
                last_output_read[starts - 1] = cycle;
            end
        end
    end

    // a read and a write of one address in one cycle give unknown data in the macros, and a
    // stall by the layer write-window guard would part from the schedule rules
    integer collisions;
    integer guard_stalls;

    always @(posedge clk) begin
        if (core_reset) begin
            collisions <= 0;
            guard_stalls <= 0;
        end else begin
            if (dut.u_scheduler.decoding && dut.u_scheduler.queue_count != 2'd0 &&
                dut.u_scheduler.head_free && !dut.u_scheduler.gap_free)
                guard_stalls <= guard_stalls + 1;
            if (dut.u_posterior.read_enable && dut.u_posterior.write_enable &&
                dut.u_posterior.read_address == dut.u_posterior.write_address) begin
                $display("collision in the posterior memory in cycle %0d", cycle);
                collisions <= collisions + 1;
            end
            if (dut.u_check.read_enable && dut.u_check.write_enable &&
                dut.u_check.read_address == dut.u_check.write_address) begin
                $display("collision in the check memory in cycle %0d", cycle);
                collisions <= collisions + 1;
            end
        end
    end

    // packer model of the latency model: takes a chunk while it can hold it, sends a 64-bit
    // beat a cycle, and the last beat of a codeword as soon as its last chunk is in
    reg ready_draw;
    integer held;
    reg have_last;
    integer arrived;
    integer after_beat;
    reg final_seen;

    always @(posedge clk)
        ready_draw <= ($urandom % 100) < ready_percent;

    always @(*)
        chunk_ready = (held + 81 <= PACKER_CAPACITY) && ready_draw;

    // chunk check against the expected words
    integer expect_index;
    integer expect_bit;
    integer expect_count;
    reg expect_error;
    reg [1:0] expect_stream;
    reg [63:0] expect_word;
    integer bit_index;
    integer codewords_out;
    integer bit_errors;
    integer framing_errors;

    task open_expected;
        begin
            expect_error = expected[expect_index][17];
            expect_stream = expected[expect_index][16:15];
            expect_count = expected[expect_index][14:0];
            expect_bit = 0;
            expect_index = expect_index + 1;
        end
    endtask

    always @(posedge clk) begin
        if (core_reset) begin
            held <= 0;
            have_last <= 1'b0;
            chunks_done <= 0;
            beats_done <= 0;
        end else begin
            arrived = held;
            final_seen = have_last;
            if (chunk_valid && chunk_ready) begin
                if (expect_bit == 0 && expected[expect_index][71:64] == 8'h01)
                    open_expected;
                if (chunk_stream != expect_stream || chunk_error != expect_error) begin
                    $display("codeword %0d: stream %0d error %0d, expected stream %0d error %0d",
                             codewords_out, chunk_stream, chunk_error, expect_stream, expect_error);
                    framing_errors = framing_errors + 1;
                end
                if (chunk_error) begin
                    if (!chunk_last || chunk_count != 0) begin
                        $display("codeword %0d: error chunk without last or with bits", codewords_out);
                        framing_errors = framing_errors + 1;
                    end
                    codewords_out = codewords_out + 1;
                    expect_bit = 0;
                end else begin
                    for (bit_index = 0; bit_index < chunk_count; bit_index = bit_index + 1) begin
                        if (expect_bit % 64 == 0) begin
                            expect_word = expected[expect_index][63:0];
                            expect_index = expect_index + 1;
                        end
                        if (chunk_bits[bit_index] !== expect_word[expect_bit % 64])
                            bit_errors = bit_errors + 1;
                        expect_bit = expect_bit + 1;
                    end
                    arrived = arrived + chunk_count;
                    if (chunk_last) begin
                        if (expect_bit != expect_count) begin
                            $display("codeword %0d: %0d bits, expected %0d", codewords_out, expect_bit, expect_count);
                            framing_errors = framing_errors + 1;
                        end
                        last_chunk_cycle[chunks_done] = cycle;
                        chunks_done <= chunks_done + 1;
                        codewords_out = codewords_out + 1;
                        expect_bit = 0;
                        final_seen = 1'b1;
                    end
                end
            end
            after_beat = arrived;
            if (arrived >= 64)
                after_beat = arrived - 64;
            else if (arrived > 0 && final_seen)
                after_beat = 0;
            if (final_seen && arrived > 0 && after_beat == 0) begin
                last_beat_cycle[beats_done] = cycle;
                beats_done <= beats_done + 1;
                final_seen = 1'b0;
            end
            held <= after_beat;
            have_last <= final_seen;
        end
    end

    integer index;
    integer timeout;
    integer expected_codewords;

    initial begin
        if (!$value$plusargs("cases=%s", case_path) || !$value$plusargs("expect=%s", expect_path)) begin
            $display("LDPC UNIT FAIL: +cases= and +expect= are needed");
            $finish;
        end
        if (!$value$plusargs("timing=%s", timing_path))
            timing_path = "ldpc_timing.txt";
        if (!$value$plusargs("gaps=%d", gap_percent))
            gap_percent = 0;
        if (!$value$plusargs("ready=%d", ready_percent))
            ready_percent = 100;
        $readmemh(case_path, words);
        $readmemh(expect_path, expected);
        expected_codewords = 0;
        for (index = 0; expected[index][71:64] != 8'hff; index = index + 1)
            if (expected[index][71:64] == 8'h01)
                expected_codewords = expected_codewords + 1;

        word_index = 0;
        expect_index = 0;
        expect_bit = 0;
        codewords_out = 0;
        bit_errors = 0;
        framing_errors = 0;
        finished_input = 1'b0;
        in_codeword = 1'b0;
        starts = 0;
        output_reads = 0;
        core_reset = 1'b1;
        repeat (10) @(posedge clk);
        core_reset <= 1'b0;

        timeout = 0;
        while (!(finished_input && ldpc_idle && header_fill == 0 && held == 0 && !have_last) &&
               timeout < TIMEOUT_CYCLES) begin
            @(posedge clk);
            timeout = timeout + 1;
        end
        repeat (20) @(posedge clk);

        timing_file = $fopen(timing_path, "w");
        for (index = 0; index < starts; index = index + 1)
            $fwrite(timing_file, "code %0d accepted %0d first_read %0d last_write %0d first_output_read %0d last_output_read %0d last_chunk %0d last_beat %0d\n",
                    accepted_code[index], accepted_cycle[index], first_read[index], last_write[index],
                    first_output_read[index], last_output_read[index], last_chunk_cycle[index],
                    last_beat_cycle[index]);
        $fclose(timing_file);

        $display("%0d codewords out of %0d, %0d bit errors, %0d framing errors, %0d collisions, %0d guard stalls",
                 codewords_out, expected_codewords, bit_errors, framing_errors, collisions, guard_stalls);
        if (timeout >= TIMEOUT_CYCLES)
            $display("LDPC UNIT FAIL: timeout");
        else if (codewords_out != expected_codewords || bit_errors != 0 || framing_errors != 0 || collisions != 0 ||
                 guard_stalls != 0)
            $display("LDPC UNIT FAIL");
        else
            $display("LDPC UNIT PASS");
        $finish;
    end

endmodule
