`timescale 1ns/1ps

module packer_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #0.5 clk = ~clk;

    wire port_reset;
    wire core_reset;

    reset_sync u_reset (.clk(clk), .reset_n(rst_n), .port_reset(port_reset), .logic_reset(core_reset));

    reg ldpc_valid = 1'b0;
    wire ldpc_ready;
    reg [80:0] ldpc_bits = 81'd0;
    reg [6:0] ldpc_count = 7'd0;
    reg ldpc_last = 1'b0;
    reg ldpc_error = 1'b0;
    reg [1:0] ldpc_stream = 2'd0;
    reg bcc_valid = 1'b0;
    wire bcc_ready;
    reg [80:0] bcc_bits = 81'd0;
    reg [6:0] bcc_count = 7'd0;
    reg bcc_last = 1'b0;
    reg bcc_error = 1'b0;
    reg [1:0] bcc_stream = 2'd0;
    wire out_valid;
    reg out_ready = 1'b0;
    wire [63:0] out_data;
    wire [1:0] out_stream;
    wire out_last;
    wire out_error;
    wire decoded_pulse;
    wire busy;

    output_packer dut (
        .clk(clk), .core_reset(core_reset), .port_reset(port_reset),
        .ldpc_chunk_valid(ldpc_valid), .ldpc_chunk_ready(ldpc_ready), .ldpc_chunk_bits(ldpc_bits),
        .ldpc_chunk_count(ldpc_count), .ldpc_chunk_last(ldpc_last), .ldpc_chunk_error(ldpc_error),
        .ldpc_chunk_stream(ldpc_stream),
        .bcc_chunk_valid(bcc_valid), .bcc_chunk_ready(bcc_ready), .bcc_chunk_bits(bcc_bits),
        .bcc_chunk_count(bcc_count), .bcc_chunk_last(bcc_last), .bcc_chunk_error(bcc_error),
        .bcc_chunk_stream(bcc_stream),
        .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data), .out_stream(out_stream),
        .out_last(out_last), .out_error(out_error), .decoded_pulse(decoded_pulse), .busy(busy)
    );

    localparam MAX_BEATS = 200000;
    reg [67:0] expected [0:MAX_BEATS-1];
    integer n_expected = 0;
    integer n_seen = 0;
    integer errors = 0;
    integer good_expected = 0;
    integer good_seen = 0;
    integer seed;
    integer ready_pct;
    integer chunk_pct;
    integer n_cw;
    integer cycle = 0;

    // reference: whole beats of a codeword, or the error beat
    reg [8191:0] pending_bits;
    integer pending_count;

    task automatic expect_beats(input reg [1:0] stream, input reg error_end);
        integer beat;
        integer full;
        begin
            full = error_end ? pending_count / 64 : (pending_count + 63) / 64;
            for (beat = 0; beat < full; beat = beat + 1) begin
                expected[n_expected] = {1'b0, (!error_end && beat == full - 1), stream, pending_bits[64 * beat +: 64]};
                n_expected = n_expected + 1;
            end
            if (error_end) begin
                expected[n_expected] = {1'b1, 1'b1, stream, 64'd0};
                n_expected = n_expected + 1;
            end else begin
                good_expected = good_expected + 1;
            end
        end
    endtask

    task automatic tick;
        begin
            @(posedge clk);
            #0.1;
        end
    endtask

    task automatic send(input reg use_ldpc, input reg [80:0] bits, input integer count, input reg last, input reg error, input reg [1:0] stream);
        begin
            while (($urandom % 100) >= chunk_pct)
                tick();
            if (use_ldpc) begin
                ldpc_valid = 1'b1;
                ldpc_bits = bits;
                ldpc_count = count;
                ldpc_last = last;
                ldpc_error = error;
                ldpc_stream = stream;
                #0.1;
                while (!ldpc_ready)
                    tick();
                tick();
                ldpc_valid = 1'b0;
            end else begin
                bcc_valid = 1'b1;
                bcc_bits = bits;
                bcc_count = count;
                bcc_last = last;
                bcc_error = error;
                bcc_stream = stream;
                #0.1;
                while (!bcc_ready)
                    tick();
                tick();
                bcc_valid = 1'b0;
            end
        end
    endtask

    // output checker
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!core_reset && ($urandom % 100) < ready_pct)
            out_ready <= 1'b1;
        else
            out_ready <= 1'b0;
        if (out_valid && out_ready) begin
            if (n_seen >= n_expected || {out_error, out_last, out_stream, out_data} !== expected[n_seen]) begin
                $display("ERROR: beat %0d got %h expected %h", n_seen, {out_error, out_last, out_stream, out_data}, expected[n_seen]);
                errors = errors + 1;
            end
            n_seen = n_seen + 1;
        end
        if (decoded_pulse)
            good_seen = good_seen + 1;
    end

    integer cw;
    integer chunk;
    integer chunks;
    integer count;
    integer k;
    reg use_ldpc;
    reg error_end;
    reg [1:0] stream;
    reg [80:0] chunk_bits [0:31];
    integer chunk_counts [0:31];

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("ready=%d", ready_pct)) ready_pct = 70;
        if (!$value$plusargs("chunk=%d", chunk_pct)) chunk_pct = 70;
        if (!$value$plusargs("cw=%d", n_cw)) n_cw = 300;
        void'($urandom(seed));
        repeat (6) @(posedge clk);
        rst_n <= 1'b1;
        repeat (6) tick();
        for (cw = 0; cw < n_cw; cw = cw + 1) begin
            use_ldpc = $urandom % 2;
            stream = $urandom % 4;
            chunks = 1 + $urandom % 24;
            error_end = ($urandom % 6) == 0;
            pending_count = 0;
            pending_bits = 0;
            for (chunk = 0; chunk < chunks; chunk = chunk + 1) begin
                case ($urandom % 4)
                    0: count = 81;
                    1: count = 64;
                    2: count = 1 + $urandom % 81;
                    default: count = ($urandom % 2) ? 27 : 54;
                endcase
                chunk_bits[chunk] = {$urandom, $urandom, $urandom};
                chunk_counts[chunk] = count;
                if (!(error_end && chunk == chunks - 1)) begin
                    for (k = 0; k < count; k = k + 1)
                        pending_bits[pending_count + k] = chunk_bits[chunk][k];
                    pending_count = pending_count + count;
                end
            end
            expect_beats(stream, error_end);
            for (chunk = 0; chunk < chunks; chunk = chunk + 1) begin
                if (error_end && chunk == chunks - 1)
                    send(use_ldpc, chunk_bits[chunk], 0, 1'b1, 1'b1, stream);
                else
                    send(use_ldpc, chunk_bits[chunk], chunk_counts[chunk], chunk == chunks - 1, 1'b0, stream);
            end
        end
        k = 0;
        while (n_seen < n_expected && k < 100000) begin
            tick();
            k = k + 1;
        end
        repeat (4) tick();
        if (n_seen != n_expected) begin
            $display("ERROR: %0d beats seen, %0d expected", n_seen, n_expected);
            errors = errors + 1;
        end
        if (good_seen != good_expected) begin
            $display("ERROR: %0d decoded pulses, %0d expected", good_seen, good_expected);
            errors = errors + 1;
        end
        if (busy) begin
            $display("ERROR: still busy");
            errors = errors + 1;
        end
        if (errors == 0)
            $display("BENCH PASS cycles %0d beats %0d", cycle, n_seen);
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
