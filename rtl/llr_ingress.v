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

    // bits modulo 3 and 5 from nibble residues, since 16 leaves 1 for both
    function [1:0] nibble_mod_3;
        input [3:0] nibble;
        begin
            case (nibble)
                4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: nibble_mod_3 = 2'd0;
                4'd1, 4'd4, 4'd7, 4'd10, 4'd13: nibble_mod_3 = 2'd1;
                default: nibble_mod_3 = 2'd2;
            endcase
        end
    endfunction

    function [1:0] add_mod_3;
        input [1:0] first;
        input [1:0] second;
        reg [2:0] sum;
        begin
            sum = {1'b0, first} + {1'b0, second};
            add_mod_3 = (sum >= 3'd3) ? sum[1:0] + 2'd1 : sum[1:0];
        end
    endfunction

    function [2:0] nibble_mod_5;
        input [3:0] nibble;
        begin
            case (nibble)
                4'd0, 4'd5, 4'd10, 4'd15: nibble_mod_5 = 3'd0;
                4'd1, 4'd6, 4'd11: nibble_mod_5 = 3'd1;
                4'd2, 4'd7, 4'd12: nibble_mod_5 = 3'd2;
                4'd3, 4'd8, 4'd13: nibble_mod_5 = 3'd3;
                default: nibble_mod_5 = 3'd4;
            endcase
        end
    endfunction

    function [2:0] add_mod_5;
        input [2:0] first;
        input [2:0] second;
        reg [3:0] sum;
        begin
            sum = {1'b0, first} + {1'b0, second};
            add_mod_5 = (sum >= 4'd5) ? sum[2:0] - 3'd5 : sum[2:0];
        end
    endfunction

    wire [1:0] bits_mod_3;
    wire [2:0] bits_mod_5;

    assign bits_mod_3 = add_mod_3(add_mod_3(nibble_mod_3(desc_bits[3:0]), nibble_mod_3(desc_bits[7:4])),
                                  add_mod_3(nibble_mod_3(desc_bits[11:8]), nibble_mod_3(desc_bits[15:12])));
    assign bits_mod_5 = add_mod_5(add_mod_5(nibble_mod_5(desc_bits[3:0]), nibble_mod_5(desc_bits[7:4])),
                                  add_mod_5(nibble_mod_5(desc_bits[11:8]), nibble_mod_5(desc_bits[15:12])));

    // descriptor check
    wire ldpc_reserved;
    wire bcc_reserved;
    wire desc_reserved;

    assign ldpc_reserved = (desc_z == 2'd3) | (beat_desc[18:0] != 19'd0);
    assign bcc_reserved = (beat_desc[20:16] != 5'd0) | (desc_bits == 16'd0) | desc_bits[0]
                        | ((desc_rate == 2'd2) & (bits_mod_3 != 2'd0))
                        | ((desc_rate == 2'd3) & (bits_mod_5 != 3'd4));
    assign desc_reserved = desc_bcc ? bcc_reserved : ldpc_reserved;

    // port framing and last-beat hold
    reg expect_first;
    reg [7:0] port_count;
    reg hold_enable;
    reg [7:0] count_before_last;
    reg [7:0] count_two_before_last;
    reg [7:0] count_three_before_last;

    wire beat_first;
    wire [7:0] desc_ldpc_beats;
    wire codeword_ended;
    wire hold_live;
    wire near_last;
    wire hold;
    wire at_one_before;
    wire at_two_before;
    wire at_three_before;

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
        if (beat_valid & beat_first) begin
            count_before_last <= desc_ldpc_beats - 8'd1;
            count_two_before_last <= desc_ldpc_beats - 8'd2;
            count_three_before_last <= desc_ldpc_beats - 8'd3;
        end
    end

    // the beat on the pins this cycle is not known yet, so the hold allows for one more beat
    assign at_one_before = port_count == count_before_last;
    assign at_two_before = port_count == count_two_before_last;
    assign at_three_before = port_count == count_three_before_last;

    assign codeword_ended = beat_valid ? beat_last : expect_first;
    assign hold_live = hold_enable & ~codeword_ended & ~(beat_valid & beat_first);
    assign near_last = beat_valid ? (at_two_before | (ready & at_three_before)) : (at_one_before | (ready & at_two_before));
    assign hold = hold_live & near_last & ~ldpc_admit_last;

    // descriptor stage
    reg [1:0] codeword_shift;
    reg [2:0] codeword_kind;

    wire [1:0] shift;
    wire [2:0] kind;

    assign shift = beat_first ? cfg_llr_shift : codeword_shift;
    assign kind = beat_first ? {desc_bcc, desc_rate} : codeword_kind;

    always @(posedge clk) begin
        if (beat_valid) begin
            codeword_shift <= shift;
            codeword_kind <= kind;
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

    reg decoded_valid;
    reg decoded_first;
    reg decoded_last;
    reg [63:0] decoded_data;
    reg decoded_reserved;
    reg [2:0] decoded_kind;
    reg [15:0] decoded_bits;
    reg [7:0] decoded_ldpc_beats;
    reg [22:0] decoded_header;

    always @(posedge clk) begin
        if (core_reset)
            decoded_valid <= 1'b0;
        else
            decoded_valid <= beat_valid;
    end

    // qualified by decoded_valid, so these load every cycle
    always @(posedge clk) begin
        decoded_first <= beat_first;
        decoded_last <= beat_last;
        decoded_data <= scaled;
        decoded_reserved <= desc_reserved;
        decoded_kind <= kind;
        decoded_bits <= desc_bits;
        decoded_ldpc_beats <= desc_ldpc_beats;
        decoded_header <= {beat_stream, desc_bits, desc_z, desc_rate, desc_bcc};
    end

    // framing stage: beat counting, early and late last
    // a BCC beat b is the counted last once floor(8b / coded LLRs per stage) reaches S = bits + 6.
    // that floor grows by a fixed step, or at rates 2/3 and 5/6 by steps that repeat every three beats.
    function [2:0] beat_step;
        input [2:0] step_kind;
        input [1:0] phase;
        begin
            if (~step_kind[2])
                beat_step = 3'd1;
            else if (step_kind[1:0] == 2'd0)
                beat_step = 3'd4;
            else if (step_kind[1:0] == 2'd1)
                beat_step = (phase == 2'd2) ? 3'd6 : 3'd5;
            else if (step_kind[1:0] == 2'd2)
                beat_step = 3'd6;
            else
                beat_step = (phase == 2'd0) ? 3'd6 : 3'd7;
        end
    endfunction

    reg codeword_reserved;
    reg codeword_past;
    reg [16:0] codeword_remaining;
    reg [1:0] codeword_phase;

    wire [2:0] step;
    wire counted;
    wire write_beat;
    wire early;
    wire late;
    wire [16:0] first_remaining;
    wire [16:0] remaining_next;
    wire [1:0] phase_next;

    // count left after the first beat
    assign first_remaining = ~decoded_kind[2] ? {9'd0, decoded_ldpc_beats - 8'd1} :
                             (decoded_kind[1:0] == 2'd0) ? {1'b0, decoded_bits} + 17'd2 :
                             (decoded_kind[1:0] == 2'd1) ? {1'b0, decoded_bits} + 17'd1 : {1'b0, decoded_bits};

    assign step = beat_step(decoded_kind, codeword_phase);
    assign counted = ~decoded_first & ~codeword_reserved & ~codeword_past
                   & (codeword_remaining[16:3] == 14'd0) & (codeword_remaining[2:0] <= step);
    assign remaining_next = decoded_first ? first_remaining : codeword_remaining - {14'd0, step};
    assign phase_next = decoded_first ? 2'd1 : ((codeword_phase == 2'd2) ? 2'd0 : codeword_phase + 2'd1);
    assign write_beat = decoded_first ? ~decoded_reserved : ~codeword_reserved & ~codeword_past;
    assign early = write_beat & decoded_last & ~counted;
    assign late = counted & ~decoded_last;

    always @(posedge clk) begin
        if (core_reset) begin
            codeword_reserved <= 1'b0;
            codeword_past <= 1'b0;
        end else if (decoded_valid) begin
            codeword_reserved <= decoded_first ? decoded_reserved : codeword_reserved;
            codeword_past <= ~decoded_first & (codeword_past | counted);
        end
    end

    always @(posedge clk) begin
        if (decoded_valid) begin
            codeword_remaining <= remaining_next;
            codeword_phase <= phase_next;
        end
    end

    reg drop;

    always @(posedge clk) begin
        if (core_reset)
            drop <= 1'b0;
        else
            drop <= decoded_valid & ((decoded_first & decoded_reserved) | early | late);
    end

    assign drop_pulse = drop;

    // header FIFO
    reg [23:0] header_entry [0:HEADER_DEPTH-1];
    reg [1:0] header_write;
    reg [1:0] header_read;
    reg [2:0] header_count;

    wire header_push;
    wire [23:0] header_head;

    assign header_push = decoded_valid & decoded_first;

    always @(posedge clk) begin
        if (header_push)
            header_entry[header_write] <= {decoded_reserved, decoded_header};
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
    reg [24:0] queue_flags [0:QUEUE_DEPTH-1];
    reg [1:0] queue_write;
    reg [1:0] queue_read;
    reg [2:0] queue_count;

    wire queue_push;
    wire queue_pop;
    wire queue_nonempty;
    wire [63:0] head_data;
    wire head_counted;
    wire head_early;
    wire head_late;
    wire [16:0] head_remaining;
    wire [2:0] head_kind;
    wire [1:0] head_phase;

    assign queue_push = decoded_valid & write_beat;

    always @(posedge clk) begin
        if (queue_push) begin
            queue_data[queue_write] <= decoded_data;
            queue_flags[queue_write] <= {counted, early, late, remaining_next, decoded_kind, phase_next};
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            queue_write <= queue_write + {1'b0, queue_push};
            queue_read <= queue_read + {1'b0, queue_pop};
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
        end
    end

    assign queue_nonempty = queue_count != 3'd0;
    assign head_data = queue_data[queue_read];
    assign head_counted = queue_flags[queue_read][24];
    assign head_early = queue_flags[queue_read][23];
    assign head_late = queue_flags[queue_read][22];
    assign head_remaining = queue_flags[queue_read][21:5];
    assign head_kind = queue_flags[queue_read][4:2];
    assign head_phase = queue_flags[queue_read][1:0];

    // staging writer and zero padding
    reg padding;
    reg odd_beat;
    reg [16:0] pad_remaining;
    reg [2:0] pad_kind;
    reg [1:0] pad_phase;

    wire [2:0] pad_step;
    wire pad_counted;
    wire issue;
    wire issue_counted;
    wire issue_pad;
    wire end_push;
    wire end_error;

    assign pad_step = beat_step(pad_kind, pad_phase);
    assign pad_counted = (pad_remaining[16:3] == 14'd0) & (pad_remaining[2:0] <= pad_step);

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
            pad_remaining <= pad_remaining - {14'd0, pad_step};
            pad_phase <= (pad_phase == 2'd2) ? 2'd0 : pad_phase + 2'd1;
        end else if (queue_pop) begin
            pad_remaining <= head_remaining;
            pad_kind <= head_kind;
            pad_phase <= head_phase;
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

    assign queue_claims = {1'b0, queue_count} - {3'd0, queue_pop} + {3'd0, decoded_valid} + {3'd0, beat_valid} + {3'd0, ready};
    assign queue_fits = queue_claims < QUEUE_DEPTH;

    assign header_claims = {1'b0, header_count} + {3'd0, header_push} + {3'd0, beat_valid & beat_first} - {3'd0, cw_pop}
                         + {3'd0, ready & codeword_ended};
    assign header_fits = header_claims < HEADER_DEPTH;

    assign pad_coming = padding | (queue_nonempty & head_early);

    always @(posedge clk) begin
        if (port_reset)
            ready <= 1'b0;
        else
            ready <= config_valid & ~hold & queue_fits & header_fits & ~pad_coming;
    end

    assign busy = ~expect_first | beat_valid | decoded_valid | queue_nonempty | padding
                | end_delay_valid | cw_valid | cw_done_valid;

endmodule
