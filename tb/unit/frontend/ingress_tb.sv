`timescale 1ns/1ps

module ingress_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #0.5 clk = ~clk;

    wire port_reset;
    wire core_reset;

    reset_sync u_reset (.clk(clk), .reset_n(rst_n), .port_reset(port_reset), .logic_reset(core_reset));

    reg llr_valid = 1'b0;
    wire llr_ready;
    reg [63:0] llr_data = 64'd0;
    reg llr_last = 1'b0;
    reg [1:0] llr_stream = 2'd0;
    reg [23:0] llr_desc = 24'd0;
    reg config_valid = 1'b0;
    reg [1:0] cfg_llr_shift = 2'd0;
    reg cw_pop = 1'b0;
    reg cw_done_pop = 1'b0;
    reg ldpc_admit_last = 1'b0;
    reg stage_pop = 1'b0;

    wire stage_write;
    wire [63:0] stage_write_data;
    wire stage_write_pad;
    wire stage_room;
    wire cw_valid;
    wire cw_mode;
    wire [1:0] cw_rate;
    wire [1:0] cw_z;
    wire [15:0] cw_bits;
    wire [1:0] cw_stream;
    wire cw_reserved;
    wire cw_done_valid;
    wire cw_done_error;
    wire cw_last_accepted;
    wire drop_pulse;
    wire busy;
    wire [7:0] stage_pairs;
    wire [127:0] stage_data;

    llr_ingress dut (
        .clk(clk), .core_reset(core_reset), .port_reset(port_reset),
        .llr_valid(llr_valid), .llr_ready(llr_ready), .llr_data(llr_data), .llr_last(llr_last),
        .llr_stream(llr_stream), .llr_desc(llr_desc),
        .config_valid(config_valid), .cfg_llr_shift(cfg_llr_shift),
        .stage_write(stage_write), .stage_write_data(stage_write_data), .stage_write_pad(stage_write_pad),
        .stage_room(stage_room),
        .cw_valid(cw_valid), .cw_mode(cw_mode), .cw_rate(cw_rate), .cw_z(cw_z), .cw_bits(cw_bits),
        .cw_stream(cw_stream), .cw_reserved(cw_reserved), .cw_pop(cw_pop),
        .cw_done_valid(cw_done_valid), .cw_done_error(cw_done_error), .cw_done_pop(cw_done_pop),
        .cw_last_accepted(cw_last_accepted), .ldpc_admit_last(ldpc_admit_last),
        .drop_pulse(drop_pulse), .busy(busy)
    );

    llr_staging staging (
        .clk(clk), .core_reset(core_reset),
        .write_valid(stage_write), .write_data(stage_write_data), .write_pad(stage_write_pad),
        .write_room(stage_room), .stage_pairs(stage_pairs), .stage_pop(stage_pop), .stage_data(stage_data)
    );

    // codeword list
    localparam MAX_CW = 400;
    localparam MAX_BEATS = 120000;
    integer n_cw;
    reg [23:0] cw_desc_list [0:MAX_CW-1];
    reg [1:0] cw_stream_list [0:MAX_CW-1];
    integer cw_expected [0:MAX_CW-1];
    integer cw_length [0:MAX_CW-1];
    integer cw_first_beat [0:MAX_CW-1];
    reg cw_res [0:MAX_CW-1];
    reg [1:0] cw_shift_list [0:MAX_CW-1];
    reg [63:0] beat_list [0:MAX_BEATS-1];
    integer n_beats;
    integer errors = 0;
    integer seed;
    integer mode_sel;
    integer drops_expected = 0;
    integer drops_seen = 0;
    integer admit_pct;
    integer valid_pct;
    integer pop_pct;

    function automatic integer bcc_beats(input integer rate, input integer bits);
        integer stages;
        integer coded;
        begin
            stages = bits + 6;
            case (rate)
                0: coded = 2 * stages;
                1: coded = 3 * stages / 2;
                2: coded = 4 * stages / 3;
                default: coded = 6 * stages / 5;
            endcase
            bcc_beats = (coded + 7) / 8;
        end
    endfunction

    function automatic reg bcc_reserved(input integer rate, input integer bits, input integer high);
        integer stages;
        integer period;
        begin
            stages = bits + 6;
            case (rate)
                0: period = 2;
                1: period = 2;
                2: period = 6;
                default: period = 10;
            endcase
            bcc_reserved = (high != 0) || (bits == 0) || (stages % period != 0);
        end
    endfunction

    function automatic [7:0] scale(input [7:0] x, input [1:0] s);
        integer v;
        begin
            v = $signed(x) >>> s;
            if (v > 31) v = 31;
            if (v < -31) v = -31;
            scale = v[7:0];
        end
    endfunction

    task automatic make_codewords;
        integer i;
        integer j;
        integer kind;
        integer rate;
        integer bits;
        integer z;
        integer expected;
        integer length;
        integer high;
        integer framing;
        reg reserved;
        reg [23:0] desc;
        begin
            n_beats = 0;
            for (i = 0; i < n_cw; i = i + 1) begin
                kind = $urandom % 100;
                rate = $urandom % 4;
                high = 0;
                if (kind < mode_sel) begin
                    z = $urandom % 8 == 0 ? 3 : $urandom % 3;
                    desc = {1'b0, rate[1:0], z[1:0], 19'd0};
                    if ($urandom % 16 == 0)
                        desc[$urandom % 19] = 1'b1;
                    reserved = (z == 3) || (desc[18:0] != 0);
                    expected = (z == 0) ? 81 : (z == 1) ? 162 : 243;
                end else begin
                    case ($urandom % 4)
                        0: bits = $urandom % 40;
                        1: bits = $urandom % 600;
                        2: bits = 2 + 2 * ($urandom % 20);
                        default: bits = $urandom % 65536;
                    endcase
                    if (bits > 3000 && $urandom % 4 != 0)
                        bits = bits % 3000;
                    if ($urandom % 8 == 0) begin
                        // legal length for the rate
                        case (rate)
                            0, 1: bits = 2 * (1 + $urandom % 200);
                            2: bits = 6 * (1 + $urandom % 100);
                            default: bits = 10 * (1 + $urandom % 60) - 6;
                        endcase
                    end
                    if ($urandom % 40 == 0)
                        high = 1 + $urandom % 31;
                    desc = {1'b1, rate[1:0], high[4:0], bits[15:0]};
                    reserved = bcc_reserved(rate, bits, high);
                    expected = bcc_beats(rate, bits);
                end
                framing = $urandom % 10;
                if (reserved) begin
                    length = 1 + $urandom % 6;
                end else if (framing == 0) begin
                    length = 1 + $urandom % expected;
                end else if (framing == 1) begin
                    length = expected + 1 + $urandom % 5;
                end else begin
                    length = expected;
                end
                if (length == expected - 0 && framing == 0)
                    length = expected;
                cw_desc_list[i] = desc;
                cw_stream_list[i] = $urandom % 4;
                cw_expected[i] = expected;
                cw_length[i] = length;
                cw_res[i] = reserved;
                cw_first_beat[i] = n_beats;
                if (reserved || length != expected)
                    drops_expected = drops_expected + 1;
                for (j = 0; j < length; j = j + 1) begin
                    beat_list[n_beats] = {$urandom, $urandom};
                    if ($urandom % 8 == 0)
                        beat_list[n_beats][8 * ($urandom % 8) +: 8] = ($urandom % 2) ? 8'h80 : 8'h7F;
                    n_beats = n_beats + 1;
                end
            end
        end
    endtask

    // driver
    integer send_cw;
    integer send_beat;
    integer send_index;
    reg sending_done = 1'b0;

    always @(posedge clk) begin
        if (llr_valid && llr_ready) begin
            if (send_beat == 0)
                shift_cw = send_cw;
            send_beat = send_beat + 1;
            if (send_beat == cw_length[send_cw]) begin
                accept_cycle[send_cw] = cycle;
                send_cw = send_cw + 1;
                send_beat = 0;
            end
        end
        if (core_reset || send_cw >= n_cw) begin
            llr_valid <= 1'b0;
            if (send_cw >= n_cw)
                sending_done <= 1'b1;
        end else if (!llr_valid || llr_ready || ($urandom % 100 >= 90)) begin
            if (($urandom % 100) < valid_pct) begin
                send_index = cw_first_beat[send_cw] + send_beat;
                llr_valid <= 1'b1;
                llr_data <= beat_list[send_index];
                llr_last <= (send_beat == cw_length[send_cw] - 1);
                llr_stream <= (send_beat == 0) ? cw_stream_list[send_cw] : 2'($urandom);
                llr_desc <= (send_beat == 0) ? cw_desc_list[send_cw] : 24'($urandom);
            end else begin
                llr_valid <= 1'b0;
            end
        end
    end

    // shift in force in the cycle after each first beat
    integer shift_cw = -1;

    always @(posedge clk) begin
        if (shift_cw >= 0)
            cw_shift_list[shift_cw] = cfg_llr_shift;
        shift_cw = -1;
        if (!busy && $urandom % 50 == 0)
            cfg_llr_shift <= $urandom;
    end

    // admit and its check
    reg admit_previous = 1'b0;
    reg admit_two_ago = 1'b0;
    integer port_index = 0;
    integer port_cw = 0;

    always @(posedge clk) begin
        admit_two_ago <= admit_previous;
        admit_previous <= ldpc_admit_last;
        ldpc_admit_last <= ($urandom % 100) < admit_pct;
        if (llr_valid && llr_ready) begin
            if (!cw_desc_list[port_cw][23] && !cw_res[port_cw] && port_index == cw_expected[port_cw] - 1 && !admit_previous) begin
                $display("ERROR: counted last LDPC beat of codeword %0d accepted without admit", port_cw);
                errors = errors + 1;
            end
            port_index = port_index + 1;
            if (port_index == cw_length[port_cw]) begin
                port_cw = port_cw + 1;
                port_index = 0;
            end
        end
        if (drop_pulse)
            drops_seen = drops_seen + 1;
    end

    // latency of good LDPC codewords, last accepted to end entry
    integer cycle = 0;
    integer accept_cycle [0:MAX_CW-1];
    integer end_index = 0;
    integer latency_min = 1000000;
    integer latency_max = -1;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (dut.end_delay_valid && !staging.odd_write) begin
            $display("ERROR: end entry ahead of its last pair");
            errors = errors + 1;
        end
        if (dut.end_delay_valid) begin
            while (end_index < n_cw && cw_res[end_index])
                end_index = end_index + 1;
            if (!cw_desc_list[end_index][23] && cw_length[end_index] == cw_expected[end_index]) begin
                if (cycle - accept_cycle[end_index] < latency_min) latency_min = cycle - accept_cycle[end_index];
                if (cycle - accept_cycle[end_index] > latency_max) latency_max = cycle - accept_cycle[end_index];
            end
            end_index = end_index + 1;
        end
    end

    // consumer
    integer take_cw = 0;
    integer take_pair;
    integer pairs_expected;
    integer base;
    integer b;
    reg [63:0] expect_even;
    reg [63:0] expect_odd;
    reg [63:0] raw;
    integer lane;
    reg consumer_done = 1'b0;

    task automatic tick;
        begin
            @(posedge clk);
            #0.1;
        end
    endtask

    function automatic [63:0] expected_beat(input integer cw, input integer index);
        reg [63:0] value;
        integer k;
        begin
            if (index >= cw_length[cw] || index >= cw_expected[cw]) begin
                value = 64'd0;
            end else begin
                for (k = 0; k < 8; k = k + 1)
                    value[8 * k +: 8] = scale(beat_list[cw_first_beat[cw] + index][8 * k +: 8], cw_shift_list[cw]);
            end
            expected_beat = value;
        end
    endfunction

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("cw=%d", n_cw)) n_cw = 200;
        if (!$value$plusargs("ldpc=%d", mode_sel)) mode_sel = 40;
        if (!$value$plusargs("admit=%d", admit_pct)) admit_pct = 70;
        if (!$value$plusargs("valid=%d", valid_pct)) valid_pct = 80;
        if (!$value$plusargs("pop=%d", pop_pct)) pop_pct = 60;
        void'($urandom(seed));
        make_codewords();
        send_cw = 0;
        send_beat = 0;
        repeat (6) @(posedge clk);
        rst_n <= 1'b1;
        repeat (8) @(posedge clk);
        config_valid <= 1'b1;
        tick();
        while (take_cw < n_cw) begin
            if (!cw_valid) begin
                tick();
            end else begin
                if (cw_mode != cw_desc_list[take_cw][23] || cw_reserved != cw_res[take_cw]
                    || cw_stream != cw_stream_list[take_cw] || cw_bits != cw_desc_list[take_cw][15:0]
                    || cw_rate != cw_desc_list[take_cw][22:21] || cw_z != cw_desc_list[take_cw][20:19]) begin
                    $display("ERROR: header of codeword %0d", take_cw);
                    errors = errors + 1;
                end
                cw_pop = 1'b1;
                tick();
                cw_pop = 1'b0;
                if (!cw_res[take_cw]) begin
                    pairs_expected = (cw_expected[take_cw] + 1) / 2;
                    take_pair = 0;
                    while (take_pair < pairs_expected) begin
                        if (stage_pairs != 0 && ($urandom % 100) < pop_pct) begin
                            stage_pop = 1'b1;
                            tick();
                            stage_pop = 1'b0;
                            expect_even = expected_beat(take_cw, 2 * take_pair);
                            expect_odd = expected_beat(take_cw, 2 * take_pair + 1);
                            if (stage_data !== {expect_odd, expect_even}) begin
                                $display("ERROR: codeword %0d pair %0d got %h expected %h", take_cw, take_pair, stage_data, {expect_odd, expect_even});
                                errors = errors + 1;
                            end
                            take_pair = take_pair + 1;
                        end else begin
                            tick();
                        end
                    end
                    while (!cw_done_valid)
                        tick();
                    if (cw_done_error != (cw_length[take_cw] != cw_expected[take_cw])) begin
                        $display("ERROR: end flag of codeword %0d", take_cw);
                        errors = errors + 1;
                    end
                    cw_done_pop = 1'b1;
                    tick();
                    cw_done_pop = 1'b0;
                end
                take_cw = take_cw + 1;
            end
        end
        repeat (20) @(posedge clk);
        if (cw_valid || cw_done_valid || stage_pairs != 0 || busy) begin
            $display("ERROR: leftovers valid %b done %b pairs %0d busy %b", cw_valid, cw_done_valid, stage_pairs, busy);
            errors = errors + 1;
        end
        if (drops_seen != drops_expected) begin
            $display("ERROR: drops %0d expected %0d", drops_seen, drops_expected);
            errors = errors + 1;
        end
        $display("ldpc latency last accepted to end entry: %0d..%0d", latency_min, latency_max);
        if (errors == 0)
            $display("BENCH PASS cycles %0d codewords %0d beats %0d", cycle, n_cw, n_beats);
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #5000000;
        $display("BENCH FAIL watchdog, codeword %0d", take_cw);
        $finish;
    end

endmodule
