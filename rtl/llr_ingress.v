module llr_ingress (
    input clk,
    input core_reset,
    input port_reset,

    input llr_valid,
    output llr_ready,
    input [63:0] llr_data,
    input llr_last,
    input [1:0] llr_stream,
    input [23:0] llr_desc,

    input config_valid,
    input [1:0] cfg_llr_shift,

    output stage_write,
    output [63:0] stage_write_data,
    output stage_write_pad,
    input stage_room,

    output cw_valid,
    output cw_mode,
    output [1:0] cw_rate,
    output [1:0] cw_z,
    output [15:0] cw_bits,
    output [1:0] cw_stream,
    output cw_reserved,
    input cw_pop,

    output cw_done_valid,
    output cw_done_error,
    input cw_done_pop,

    output cw_last_accepted,
    input ldpc_admit_last,
    output drop_pulse,
    output busy
);

    localparam QUEUE_DEPTH = 4;
    localparam HEADER_DEPTH = 4;

    integer lane;

    // port registers
    reg ready;
    reg beat_valid;
    reg [63:0] beat_data;
    reg beat_last;
    reg [1:0] beat_stream;
    reg [23:0] beat_desc;
    reg last_accepted;

    wire accept;

    assign accept = llr_valid & ready;

    always @(posedge clk) begin
        if (core_reset) begin
            beat_valid <= 1'b0;
            last_accepted <= 1'b0;
        end else begin
            beat_valid <= accept;
            last_accepted <= accept & llr_last;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            beat_data <= llr_data;
            beat_last <= llr_last;
            beat_stream <= llr_stream;
            beat_desc <= llr_desc;
        end
    end

    assign llr_ready = ready;
    assign cw_last_accepted = last_accepted;

    // descriptor fields
    wire desc_bcc;
    wire [1:0] desc_rate;
    wire [1:0] desc_z;
    wire [15:0] desc_bits;

    assign desc_bcc = beat_desc[23];
    assign desc_rate = beat_desc[22:21];
    assign desc_z = beat_desc[20:19];
    assign desc_bits = beat_desc[15:0];

    // bits modulo 3 and 5 by digit sums
    wire [4:0] base4_sum;
    wire [2:0] base4_fold;
    wire [5:0] base16_sum;
    wire [4:0] base16_fold;
    wire [4:0] base16_final;
    wire bits_divisible_by_3;
    wire bits_five_remainder_4;

    assign base4_sum = {3'd0, desc_bits[1:0]} + {3'd0, desc_bits[3:2]} + {3'd0, desc_bits[5:4]} + {3'd0, desc_bits[7:6]}
                     + {3'd0, desc_bits[9:8]} + {3'd0, desc_bits[11:10]} + {3'd0, desc_bits[13:12]} + {3'd0, desc_bits[15:14]};
    assign base4_fold = {1'b0, base4_sum[1:0]} + {1'b0, base4_sum[3:2]} + {2'd0, base4_sum[4]};
    assign bits_divisible_by_3 = (base4_fold == 3'd0) | (base4_fold == 3'd3) | (base4_fold == 3'd6);

    assign base16_sum = {2'd0, desc_bits[3:0]} + {2'd0, desc_bits[7:4]} + {2'd0, desc_bits[11:8]} + {2'd0, desc_bits[15:12]};
    assign base16_fold = {1'b0, base16_sum[3:0]} + {3'd0, base16_sum[5:4]};
    assign base16_final = {1'b0, base16_fold[3:0]} + {4'd0, base16_fold[4]};
    assign bits_five_remainder_4 = (base16_final == 5'd4) | (base16_final == 5'd9) | (base16_final == 5'd14);

    // descriptor check
    wire ldpc_reserved;
    wire bcc_reserved;
    wire desc_reserved;

    assign ldpc_reserved = (desc_z == 2'd3) | (beat_desc[18:0] != 19'd0);
    assign bcc_reserved = (beat_desc[20:16] != 5'd0) | (desc_bits == 16'd0) | desc_bits[0]
                        | ((desc_rate == 2'd2) & ~bits_divisible_by_3)
                        | ((desc_rate == 2'd3) & ~bits_five_remainder_4);
    assign desc_reserved = desc_bcc ? bcc_reserved : ldpc_reserved;

    // port framing and last-beat hold
    reg expect_first;
    reg [7:0] port_count;
    reg hold_enable;
    reg [7:0] ldpc_beats;

    wire beat_first;
    wire [7:0] desc_ldpc_beats;
    wire [7:0] count_now;
    wire codeword_ended;
    wire hold_live;
    wire near_last;
    wire hold;

    assign beat_first = expect_first;

    assign desc_ldpc_beats = (desc_z == 2'd0) ? 8'd81 : ((desc_z == 2'd1) ? 8'd162 : 8'd243);

    always @(posedge clk) begin
        if (core_reset) begin
            expect_first <= 1'b1;
            port_count <= 8'd0;
            hold_enable <= 1'b0;
        end else if (beat_valid) begin
            expect_first <= beat_last;
            if (beat_first) begin
                port_count <= 8'd1;
                hold_enable <= ~desc_bcc & ~ldpc_reserved;
            end else if (port_count != 8'd255) begin
                port_count <= port_count + 8'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (beat_valid & beat_first)
            ldpc_beats <= desc_ldpc_beats;
    end

    // the beat on the pins this cycle is not known yet, so the hold allows for one more beat
    assign count_now = beat_valid ? port_count + 8'd1 : port_count;
    assign codeword_ended = beat_valid ? beat_last : expect_first;
    assign hold_live = hold_enable & ~codeword_ended & ~(beat_valid & beat_first);
    assign near_last = (count_now + 8'd1 == ldpc_beats) | (ready & (count_now + 8'd2 == ldpc_beats));
    assign hold = hold_live & near_last & ~ldpc_admit_last;

    // framing stage: scaling, beat counting, early and late last
    reg [1:0] codeword_shift;
    reg codeword_reserved;
    reg codeword_past;
    reg [2:0] codeword_kind;
    reg [17:0] codeword_remaining;

    wire [1:0] shift;
    wire reserved;
    wire [2:0] kind;
    wire [4:0] step;
    wire counted;
    wire write_beat;
    wire early;
    wire late;
    wire [17:0] first_remaining;
    wire [17:0] remaining_next;
    wire [17:0] bits_times_3;

    assign shift = beat_first ? cfg_llr_shift : codeword_shift;
    assign reserved = beat_first ? desc_reserved : codeword_reserved;
    assign kind = beat_first ? {desc_bcc, desc_rate} : codeword_kind;

    // coded LLRs per beat, counted so that beat b is last once step * b reaches the target
    assign step = ~kind[2] ? 5'd1 :
                  (kind[1:0] == 2'd0) ? 5'd4 :
                  (kind[1:0] == 2'd1) ? 5'd16 :
                  (kind[1:0] == 2'd2) ? 5'd6 : 5'd20;

    assign bits_times_3 = {2'd0, desc_bits} + {1'b0, desc_bits, 1'b0};

    // target minus one step, taken at the first beat
    assign first_remaining = ~desc_bcc ? {10'd0, desc_ldpc_beats - 8'd1} :
                             (desc_rate == 2'd0) ? {2'd0, desc_bits} + 18'd2 :
                             (desc_rate == 2'd1) ? bits_times_3 + 18'd2 :
                             (desc_rate == 2'd2) ? {2'd0, desc_bits} : bits_times_3 - 18'd2;

    assign counted = ~beat_first & ~codeword_reserved & ~codeword_past
                   & (codeword_remaining[17:5] == 13'd0) & (codeword_remaining[4:0] <= step);
    assign remaining_next = beat_first ? first_remaining : codeword_remaining - {13'd0, step};
    assign write_beat = beat_first ? ~desc_reserved : ~codeword_reserved & ~codeword_past;
    assign early = write_beat & beat_last & ~counted;
    assign late = counted & ~beat_last;

    always @(posedge clk) begin
        if (core_reset) begin
            codeword_reserved <= 1'b0;
            codeword_past <= 1'b0;
        end else if (beat_valid) begin
            codeword_reserved <= reserved;
            codeword_past <= ~beat_first & (codeword_past | counted);
        end
    end

    always @(posedge clk) begin
        if (beat_valid) begin
            codeword_shift <= shift;
            codeword_kind <= kind;
            codeword_remaining <= remaining_next;
        end
    end

    // scale and saturate to +-31
    reg [63:0] scaled;
    reg [7:0] shifted;

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            shifted = $signed(beat_data[8*lane +: 8]) >>> shift;
            if (~shifted[7] & (shifted[6:5] != 2'b00))
                scaled[8*lane +: 8] = 8'd31;
            else if (shifted[7] & ((shifted[6:5] != 2'b11) | (shifted[4:0] == 5'd0)))
                scaled[8*lane +: 8] = 8'hE1;
            else
                scaled[8*lane +: 8] = shifted;
        end
    end

    reg framed_valid;
    reg [63:0] framed_data;
    reg framed_counted;
    reg framed_early;
    reg framed_late;
    reg [17:0] framed_remaining;
    reg [2:0] framed_kind;
    reg drop;

    always @(posedge clk) begin
        if (core_reset) begin
            framed_valid <= 1'b0;
            drop <= 1'b0;
        end else begin
            framed_valid <= beat_valid & write_beat;
            drop <= beat_valid & ((beat_first & desc_reserved) | early | late);
        end
    end

    always @(posedge clk) begin
        if (beat_valid) begin
            framed_data <= scaled;
            framed_counted <= counted;
            framed_early <= early;
            framed_late <= late;
            framed_remaining <= remaining_next;
            framed_kind <= kind;
        end
    end

    assign drop_pulse = drop;

    // header FIFO
    reg [23:0] header_entry [0:HEADER_DEPTH-1];
    reg [1:0] header_write;
    reg [1:0] header_read;
    reg [2:0] header_count;

    wire header_push;
    wire [23:0] header_head;

    assign header_push = beat_valid & beat_first;

    always @(posedge clk) begin
        if (header_push)
            header_entry[header_write] <= {desc_reserved, beat_stream, desc_bits, desc_z, desc_rate, desc_bcc};
    end

    always @(posedge clk) begin
        if (core_reset) begin
            header_write <= 2'd0;
            header_read <= 2'd0;
            header_count <= 3'd0;
        end else begin
            header_write <= header_write + {1'b0, header_push};
            header_read <= header_read + {1'b0, cw_pop};
            header_count <= header_count + {2'd0, header_push} - {2'd0, cw_pop};
        end
    end

    assign header_head = header_entry[header_read];
    assign cw_valid = header_count != 3'd0;
    assign cw_mode = header_head[0];
    assign cw_rate = header_head[2:1];
    assign cw_z = header_head[4:3];
    assign cw_bits = header_head[20:5];
    assign cw_stream = header_head[22:21];
    assign cw_reserved = header_head[23];

    // beat queue
    reg [63:0] queue_data [0:QUEUE_DEPTH-1];
    reg [23:0] queue_flags [0:QUEUE_DEPTH-1];
    reg [1:0] queue_write;
    reg [1:0] queue_read;
    reg [2:0] queue_count;

    wire queue_pop;
    wire queue_nonempty;
    wire [63:0] head_data;
    wire head_counted;
    wire head_early;
    wire head_late;
    wire [17:0] head_remaining;
    wire [2:0] head_kind;

    always @(posedge clk) begin
        if (framed_valid) begin
            queue_data[queue_write] <= framed_data;
            queue_flags[queue_write] <= {framed_counted, framed_early, framed_late, framed_remaining, framed_kind};
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            queue_write <= queue_write + {1'b0, framed_valid};
            queue_read <= queue_read + {1'b0, queue_pop};
            queue_count <= queue_count + {2'd0, framed_valid} - {2'd0, queue_pop};
        end
    end

    assign queue_nonempty = queue_count != 3'd0;
    assign head_data = queue_data[queue_read];
    assign head_counted = queue_flags[queue_read][23];
    assign head_early = queue_flags[queue_read][22];
    assign head_late = queue_flags[queue_read][21];
    assign head_remaining = queue_flags[queue_read][20:3];
    assign head_kind = queue_flags[queue_read][2:0];

    // staging writer and zero padding
    reg padding;
    reg odd_beat;
    reg [17:0] pad_remaining;
    reg [2:0] pad_kind;

    wire [4:0] pad_step;
    wire pad_counted;
    wire issue;
    wire issue_counted;
    wire issue_pad;
    wire end_push;
    wire end_error;

    assign pad_step = ~pad_kind[2] ? 5'd1 :
                      (pad_kind[1:0] == 2'd0) ? 5'd4 :
                      (pad_kind[1:0] == 2'd1) ? 5'd16 :
                      (pad_kind[1:0] == 2'd2) ? 5'd6 : 5'd20;

    assign pad_counted = (pad_remaining[17:5] == 13'd0) & (pad_remaining[4:0] <= pad_step);

    assign issue = stage_room & (padding | queue_nonempty);
    assign queue_pop = stage_room & ~padding & queue_nonempty;
    assign issue_counted = padding ? pad_counted : head_counted;
    assign issue_pad = issue & issue_counted & ~odd_beat;
    assign end_push = issue & issue_counted;
    assign end_error = padding | head_late;

    always @(posedge clk) begin
        if (core_reset) begin
            padding <= 1'b0;
            odd_beat <= 1'b0;
        end else if (issue) begin
            odd_beat <= ~odd_beat & ~issue_pad;
            if (padding)
                padding <= ~pad_counted;
            else
                padding <= head_early;
        end
    end

    always @(posedge clk) begin
        if (issue & padding) begin
            pad_remaining <= pad_remaining - {13'd0, pad_step};
        end else if (queue_pop) begin
            pad_remaining <= head_remaining;
            pad_kind <= head_kind;
        end
    end

    assign stage_write = issue;
    assign stage_write_data = padding ? 64'd0 : head_data;
    assign stage_write_pad = issue_pad;

    // end FIFO, pushed in the cycle that the last pair lands in staging
    reg end_delay_valid;
    reg end_delay_error;
    reg [7:0] end_entry;
    reg [2:0] end_write;
    reg [2:0] end_read;
    reg [3:0] end_count;

    always @(posedge clk) begin
        if (core_reset)
            end_delay_valid <= 1'b0;
        else
            end_delay_valid <= end_push;
    end

    always @(posedge clk) begin
        end_delay_error <= end_error;
        if (end_delay_valid)
            end_entry[end_write] <= end_delay_error;
    end

    always @(posedge clk) begin
        if (core_reset) begin
            end_write <= 3'd0;
            end_read <= 3'd0;
            end_count <= 4'd0;
        end else begin
            end_write <= end_write + {2'd0, end_delay_valid};
            end_read <= end_read + {2'd0, cw_done_pop};
            end_count <= end_count + {3'd0, end_delay_valid} - {3'd0, cw_done_pop};
        end
    end

    assign cw_done_valid = end_count != 4'd0;
    assign cw_done_error = end_entry[end_read];

    // ready for the next cycle
    // counts every beat that may still reach the queue, with one more on the pins and one after it
    wire [3:0] queue_claims;
    wire [3:0] header_claims;
    wire queue_fits;
    wire header_fits;
    wire pad_coming;

    assign queue_claims = {1'b0, queue_count} - {3'd0, queue_pop} + {3'd0, framed_valid} + {3'd0, beat_valid} + {3'd0, ready};
    assign queue_fits = queue_claims < QUEUE_DEPTH;

    assign header_claims = {1'b0, header_count} + {3'd0, header_push} - {3'd0, cw_pop} + {3'd0, ready & codeword_ended};
    assign header_fits = header_claims < HEADER_DEPTH;

    assign pad_coming = padding | (queue_nonempty & head_early);

    always @(posedge clk) begin
        if (port_reset)
            ready <= 1'b0;
        else
            ready <= config_valid & ~hold & queue_fits & header_fits & ~pad_coming;
    end

    assign busy = ~expect_first | beat_valid | framed_valid | queue_nonempty | padding
                | end_delay_valid | cw_valid | cw_done_valid;

endmodule
