module layer_scheduler #(parameter START_DELAY = 0) (
    input clk,
    input core_reset,

    input cw_valid,
    input cw_mode,
    input [1:0] cw_rate,
    input [1:0] cw_z,
    input [1:0] cw_stream,
    input cw_reserved,
    output cw_pop,

    input cw_done_valid,
    input cw_done_error,
    output cw_done_pop,

    input cw_last_accepted,
    input bcc_idle,
    output ldpc_idle,
    output ldpc_admit_last,

    output loader_start,
    output [1:0] loader_z,
    output loader_slot,
    input loader_busy,
    input loader_caught_up,
    input loading_slot,
    input [23:0] loaded_columns,

    output read_enable,
    output [5:0] read_address,
    output decoder_write,
    output [5:0] decoder_address,
    output [1:0] lane_z,
    output [6:0] rotation,
    output lane_clock_enable,

    output check_read_enable,
    output [6:0] check_read_address,
    output check_write_enable,
    output [6:0] check_write_address,

    output load_signs,
    output load_first_offset,
    output load_second_offset,
    output load_minimum_index,
    output start_layer,
    output [4:0] read_edge,
    output [4:0] read_sign_select,
    output first_iteration,
    output queue_push,
    output update_valid,
    output update_first,
    output update_last,
    output [4:0] update_edge,
    output write_valid,
    output [4:0] write_edge,
    output [4:0] write_sign_select,
    output [3:0] check_write_select,

    input [80:0] hard_bits,

    output ldpc_chunk_valid,
    input ldpc_chunk_ready,
    output [80:0] ldpc_chunk_bits,
    output [6:0] ldpc_chunk_count,
    output ldpc_chunk_last,
    output ldpc_chunk_error,
    output [1:0] ldpc_chunk_stream
);

    // codeword taken from the header queue, in load
    reg back_valid;
    reg back_reserved;
    reg back_slot;
    reg [1:0] back_z;
    reg [1:0] back_rate;
    reg [1:0] back_stream;
    reg back_last_seen;
    reg [3:0] back_timer;

    // codeword in decode, output pass or write drain
    reg front_valid;
    reg front_slot;
    reg [1:0] front_z;
    reg [1:0] front_rate;
    reg [1:0] front_stream;

    reg next_slot;

    // code constants of the codeword in decode
    wire [6:0] z_value = (front_z == 2'd0) ? 7'd27 : (front_z == 2'd1) ? 7'd54 : 7'd81;
    wire [6:0] state_words = (front_rate == 2'd0) ? 7'd36 : (front_rate == 2'd1) ? 7'd24 :
                             (front_rate == 2'd2) ? 7'd18 : 7'd12;
    wire [6:0] last_state_base = state_words - 7'd3;
    wire [4:0] last_information_column = (front_rate == 2'd0) ? 5'd11 : (front_rate == 2'd1) ? 5'd15 :
                                         (front_rate == 2'd2) ? 5'd17 : 5'd19;
    wire [80:0] lane_mask = (front_z == 2'd0) ? {54'd0, {27{1'b1}}} :
                            (front_z == 2'd1) ? {27'd0, {54{1'b1}}} : {81{1'b1}};
    wire [6:0] back_state_words = (back_rate == 2'd0) ? 7'd36 : (back_rate == 2'd1) ? 7'd24 :
                                  (back_rate == 2'd2) ? 7'd18 : 7'd12;

    // decode progress
    reg decoding;
    reg outputting;
    reg [2:0] iteration;
    reg [3:0] layer;
    reg [4:0] edge_position;
    reg [4:0] edge_sign_select;
    reg [6:0] sign_read_address;
    reg [6:0] next_state_base;
    reg [4:0] layer_gap;

    // table entries fetched ahead of issue
    reg [6:0] table_index;
    reg [1:0] queue_count;
    reg [4:0] head_column;
    reg [23:0] head_hot;
    reg [6:0] head_shift;
    reg head_layer_last;
    reg head_iteration_last;
    reg [4:0] next_column;
    reg [23:0] next_hot;
    reg [6:0] next_shift;
    reg next_layer_last;
    reg next_iteration_last;

    wire [4:0] table_column;
    wire [6:0] table_shift;
    wire table_layer_last;
    wire table_iteration_last;

    // The entries of a waiting codeword are fetched before its start, so its first edge can
    // issue in the cycle after the start.
    wire prefetch = back_valid & ~back_reserved & ~front_valid;
    wire [3:0] table_code = front_valid ? {front_z, front_rate} : {back_z, back_rate};

    layer_tables u_tables (
        .code(table_code),
        .index(table_index),
        .column(table_column),
        .shift(table_shift),
        .layer_last(table_layer_last),
        .iteration_last(table_iteration_last)
    );

    wire [23:0] table_hot = 24'd1 << table_column;

    // output pass
    reg [4:0] output_column;
    reg [23:0] output_hot;

    // issue stage (posterior read in this cycle) and the three stages behind it
    reg issue_decode;
    reg issue_output;
    reg issue_output_last;
    reg [4:0] issue_column;
    reg [23:0] issue_hot;
    reg [6:0] issue_shift;
    reg [4:0] issue_edge;
    reg issue_first;
    reg issue_last;
    reg issue_first_iteration;
    reg [4:0] issue_sign_select;
    reg issue_load_signs;
    reg issue_load_first_offset;
    reg issue_load_second_offset;
    reg issue_load_minimum_index;
    reg [5:0] issue_address;
    reg issue_check_read;
    reg [6:0] issue_check_address;

    reg stage1_decode;
    reg stage1_output;
    reg stage1_output_last;
    reg [4:0] stage1_column;
    reg [4:0] stage1_edge;
    reg stage1_first;
    reg stage1_last;
    reg stage1_first_iteration;
    reg [4:0] stage1_sign_select;

    reg stage2_decode;
    reg stage2_output;
    reg stage2_output_last;
    reg [4:0] stage2_column;
    reg [4:0] stage2_edge;
    reg stage2_first;
    reg stage2_last;

    reg stage3_decode;
    reg stage3_output;
    reg stage3_output_last;
    reg [4:0] stage3_column;
    reg [4:0] stage3_edge;
    reg stage3_first;
    reg stage3_last;

    // write-back sequence of a layer and its two stages
    reg sequence_active;
    reg [4:0] sequence_edge;
    reg [4:0] sequence_last_edge;
    reg [4:0] sequence_sign_select;

    reg write1_valid;
    reg [4:0] write1_column;
    reg [4:0] write1_edge;
    reg write1_last;
    reg write1_state;
    reg write1_sign;

    reg write2_valid;
    reg [4:0] write2_column;
    reg [23:0] write2_hot;
    reg [4:0] write2_edge;
    reg write2_last;
    reg write2_state;
    reg write2_sign;

    reg [6:0] write_state_base;
    reg [6:0] write_sign_address;

    // columns of issued edges, in issue order, until their write
    reg [4:0] column_queue [0:23];
    reg [4:0] column_write_pointer;
    reg [4:0] column_read_pointer;
    reg [4:0] column_count;

    reg [23:0] write_pending;
    reg [6:0] offsets [0:23];

    // chunk queue towards the packer, deep enough for a read every cycle
    reg [80:0] chunk_bits [0:4];
    reg [6:0] chunk_count [0:4];
    reg chunk_last [0:4];
    reg chunk_error [0:4];
    reg [1:0] chunk_stream [0:4];
    reg [2:0] chunk_write_pointer;
    reg [2:0] chunk_read_pointer;
    reg [2:0] chunk_fill;

    wire chunk_pop = ldpc_chunk_valid & ldpc_chunk_ready;

    // codeword control
    wire take_header = cw_valid & ~cw_mode & bcc_idle & ~back_valid & ~loader_busy;
    wire chunk_room = chunk_fill != 3'd5;
    wire back_ready = back_valid & ~front_valid;
    wire emit_error = back_ready & chunk_room &
                      (back_reserved | (cw_done_valid & cw_done_error & ~loader_busy));
    wire start_decode = back_ready & ~back_reserved & cw_done_valid & ~cw_done_error &
                        back_last_seen & (back_timer == 4'd0);

    assign cw_pop = take_header;
    assign cw_done_pop = (emit_error & ~back_reserved) | start_decode;
    assign loader_start = take_header & ~cw_reserved;
    assign loader_z = cw_z;
    assign loader_slot = next_slot;

    // A column is busy while its write is pending, or while the loader still fills it in the
    // slot of the codeword in decode.
    wire [23:0] write_clear = write2_valid ? write2_hot : 24'd0;
    wire [23:0] front_loading = (loader_busy & (loading_slot == front_slot)) ? ~loaded_columns : 24'd0;
    wire [23:0] back_loading = (loader_busy & (loading_slot == back_slot)) ? ~loaded_columns : 24'd0;
    wire [23:0] write_busy = write_pending & ~write_clear;
    wire [23:0] column_busy = write_busy | front_loading;

    // issue decisions
    // A layer's last edge waits until the write-back of the layer before has had its cycles, so
    // two layers never meet at the write port. The committed column order never needs this stall.
    wire head_free = ~|(column_busy & head_hot);
    wire start_head_free = ~|((write_busy | back_loading) & head_hot);
    wire gap_free = ~head_layer_last | (layer_gap == 5'd0);
    wire head_ready = (queue_count != 2'd0) & gap_free;

    // The start enters last, so that the end flag from the ingress has a short path.
    wire issue_running = head_ready & decoding & head_free;
    wire issue_now = issue_running | (head_ready & start_decode & start_head_free);
    wire decode_slot = start_decode ? back_slot : front_slot;
    wire finish_decode = issue_running & head_iteration_last & (iteration == 3'd7);

    wire [2:0] outputs_in_flight = {2'd0, issue_output} + {2'd0, stage1_output} +
                                   {2'd0, stage2_output} + {2'd0, stage3_output};
    wire [3:0] chunk_claims = {1'b0, chunk_fill} + {1'b0, outputs_in_flight} - {3'd0, chunk_pop};
    wire output_now = outputting & ~|(column_busy & output_hot) & (chunk_claims < 4'd5);

    wire state_reads = (iteration != 3'd0) | (next_state_base == 7'd0);
    wire sign_reads = iteration != 3'd0;
    wire read_state_word = issue_running & state_reads & (edge_position != 5'd0) & (edge_position < 5'd4);
    wire read_sign_word = issue_running & sign_reads & edge_sign_select[0];

    wire drained = ~decoding & ~outputting & ~issue_decode & ~issue_output & ~stage1_decode & ~stage1_output &
                   ~stage2_decode & ~stage2_output & ~stage3_decode & ~stage3_output & ~sequence_active &
                   ~write1_valid & ~write2_valid & (write_pending == 24'd0);

    // header, slots and start
    always @(posedge clk) begin
        if (core_reset) begin
            back_valid <= 1'b0;
            back_last_seen <= 1'b0;
            back_timer <= 4'd0;
            front_valid <= 1'b0;
            next_slot <= 1'b0;
        end else begin
            if (take_header) begin
                back_valid <= 1'b1;
                back_reserved <= cw_reserved;
                back_slot <= next_slot;
                back_z <= cw_z;
                back_rate <= cw_rate;
                back_stream <= cw_stream;
                back_last_seen <= 1'b0;
                back_timer <= 4'd0;
                if (~cw_reserved)
                    next_slot <= ~next_slot;
            end else if (emit_error | start_decode) begin
                back_valid <= 1'b0;
            end else begin
                if (cw_last_accepted & back_valid & ~back_reserved & ~back_last_seen) begin
                    back_last_seen <= 1'b1;
                    back_timer <= START_DELAY;
                end else if (back_timer != 4'd0) begin
                    back_timer <= back_timer - 4'd1;
                end
            end

            if (start_decode)
                front_valid <= 1'b1;
            else if (front_valid & drained)
                front_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start_decode) begin
            front_slot <= back_slot;
            front_z <= back_z;
            front_rate <= back_rate;
            front_stream <= back_stream;
        end
    end

    // The last beat is admitted only while nothing decodes and the loader has taken every staged
    // pair, so the decode starts a fixed time after the beat.
    reg admit;

    always @(posedge clk) begin
        if (core_reset)
            admit <= 1'b0;
        else
            admit <= back_valid & ~back_reserved & ~back_last_seen & ~front_valid & loader_caught_up;
    end

    assign ldpc_admit_last = admit;
    assign ldpc_idle = ~back_valid & ~front_valid & (chunk_fill == 3'd0) & ~loader_busy;

    // edge issue
    always @(posedge clk) begin
        if (core_reset) begin
            decoding <= 1'b0;
            outputting <= 1'b0;
            queue_count <= 2'd0;
            write_pending <= 24'd0;
            layer_gap <= 5'd0;
        end else begin
            // The first edge can issue in the start cycle, so the decode state waits at its
            // starting values while no codeword decodes.
            if (start_decode)
                decoding <= 1'b1;
            if (finish_decode) begin
                decoding <= 1'b0;
                outputting <= 1'b1;
                output_column <= 5'd0;
                output_hot <= 24'd1;
            end

            // layer and iteration counts never change at a codeword's first edge
            if (~decoding) begin
                iteration <= 3'd0;
                layer <= 4'd0;
                next_state_base <= 7'd3;
            end else if (issue_running & head_layer_last) begin
                if (next_state_base == last_state_base)
                    next_state_base <= 7'd0;
                else
                    next_state_base <= next_state_base + 7'd3;
                if (head_iteration_last) begin
                    iteration <= iteration + 3'd1;
                    layer <= 4'd0;
                end else begin
                    layer <= layer + 4'd1;
                end
            end

            if (issue_now) begin
                if (head_layer_last) begin
                    edge_position <= 5'd0;
                    edge_sign_select <= 5'd1;
                end else begin
                    edge_position <= edge_position + 5'd1;
                    edge_sign_select <= {edge_sign_select[3:0], edge_sign_select[4]};
                end
                if (head_iteration_last)
                    sign_read_address <= state_words;
                else if (edge_sign_select[0])
                    sign_read_address <= sign_read_address + 7'd1;
            end else if (~decoding) begin
                edge_position <= 5'd0;
                edge_sign_select <= 5'd1;
                sign_read_address <= back_state_words;
            end

            if (issue_running & head_layer_last)
                layer_gap <= edge_position;
            else if (layer_gap != 5'd0)
                layer_gap <= layer_gap - 5'd1;

            if (output_now) begin
                output_column <= output_column + 5'd1;
                output_hot <= {output_hot[22:0], 1'b0};
                if (output_column == last_information_column)
                    outputting <= 1'b0;
            end

            // table queue
            if (finish_decode | (take_header & ~decoding)) begin
                queue_count <= 2'd0;
                table_index <= 7'd0;
            end else if (decoding | prefetch) begin
                case ({issue_now, queue_count})
                    3'b0_00: begin
                        head_column <= table_column;
                        head_hot <= table_hot;
                        head_shift <= table_shift;
                        head_layer_last <= table_layer_last;
                        head_iteration_last <= table_iteration_last;
                        queue_count <= 2'd1;
                    end
                    3'b0_01: begin
                        next_column <= table_column;
                        next_hot <= table_hot;
                        next_shift <= table_shift;
                        next_layer_last <= table_layer_last;
                        next_iteration_last <= table_iteration_last;
                        queue_count <= 2'd2;
                    end
                    3'b1_01: begin
                        head_column <= table_column;
                        head_hot <= table_hot;
                        head_shift <= table_shift;
                        head_layer_last <= table_layer_last;
                        head_iteration_last <= table_iteration_last;
                    end
                    3'b1_10: begin
                        head_column <= next_column;
                        head_hot <= next_hot;
                        head_shift <= next_shift;
                        head_layer_last <= next_layer_last;
                        head_iteration_last <= next_iteration_last;
                        queue_count <= 2'd1;
                    end
                    default: begin
                        queue_count <= queue_count;
                    end
                endcase
                if (queue_count != 2'd2)
                    table_index <= table_iteration_last ? 7'd0 : table_index + 7'd1;
            end

            write_pending <= (write_pending & ~write_clear) | (issue_now ? head_hot : 24'd0);
        end
    end

    // issue stage registers
    always @(posedge clk) begin
        if (core_reset) begin
            issue_decode <= 1'b0;
            issue_output <= 1'b0;
            issue_check_read <= 1'b0;
            issue_load_signs <= 1'b0;
            issue_load_first_offset <= 1'b0;
            issue_load_second_offset <= 1'b0;
            issue_load_minimum_index <= 1'b0;
        end else begin
            issue_decode <= issue_now;
            issue_output <= output_now;
            issue_check_read <= read_state_word | read_sign_word;
            issue_load_signs <= read_sign_word;
            issue_load_first_offset <= read_state_word & (edge_position == 5'd1);
            issue_load_second_offset <= read_state_word & (edge_position == 5'd2);
            issue_load_minimum_index <= read_state_word & (edge_position == 5'd3);
        end
    end

    always @(posedge clk) begin
        if (output_now) begin
            issue_column <= output_column;
            issue_hot <= output_hot;
            issue_shift <= 7'd0;
            issue_address <= {front_slot, output_column};
        end else begin
            issue_column <= head_column;
            issue_hot <= head_hot;
            issue_shift <= head_shift;
            issue_address <= {decode_slot, head_column};
        end
        issue_output_last <= output_column == last_information_column;
        issue_edge <= edge_position;
        issue_first <= edge_position == 5'd0;
        issue_last <= head_layer_last;
        issue_first_iteration <= iteration == 3'd0;
        issue_sign_select <= edge_sign_select;
        issue_check_address <= read_sign_word ? sign_read_address : next_state_base + {2'd0, edge_position} - 7'd1;
    end

    // rotation from the stored offset to the new shift
    reg [6:0] current_offset;
    integer column_index;

    always @(*) begin
        current_offset = 7'd0;
        for (column_index = 0; column_index < 24; column_index = column_index + 1)
            current_offset = current_offset | (offsets[column_index] & {7{issue_hot[column_index]}});
    end

    wire [7:0] rotation_difference = {1'b0, issue_shift} - {1'b0, current_offset};
    wire [6:0] rotation_value = rotation_difference[7] ? rotation_difference[6:0] + z_value : rotation_difference[6:0];

    reg [6:0] rotation_register;

    always @(posedge clk)
        rotation_register <= rotation_value;

    always @(posedge clk) begin
        for (column_index = 0; column_index < 24; column_index = column_index + 1) begin
            if (start_decode)
                offsets[column_index] <= 7'd0;
            else if (issue_decode & issue_hot[column_index])
                offsets[column_index] <= issue_shift;
        end
    end

    // stages 1 to 3
    always @(posedge clk) begin
        if (core_reset) begin
            stage1_decode <= 1'b0;
            stage1_output <= 1'b0;
            stage2_decode <= 1'b0;
            stage2_output <= 1'b0;
            stage3_decode <= 1'b0;
            stage3_output <= 1'b0;
        end else begin
            stage1_decode <= issue_decode;
            stage1_output <= issue_output;
            stage2_decode <= stage1_decode;
            stage2_output <= stage1_output;
            stage3_decode <= stage2_decode;
            stage3_output <= stage2_output;
        end
    end

    always @(posedge clk) begin
        stage1_output_last <= issue_output_last;
        stage1_column <= issue_column;
        stage1_edge <= issue_edge;
        stage1_first <= issue_first;
        stage1_last <= issue_last;
        stage1_first_iteration <= issue_first_iteration;
        stage1_sign_select <= issue_sign_select;
        stage2_output_last <= stage1_output_last;
        stage2_column <= stage1_column;
        stage2_edge <= stage1_edge;
        stage2_first <= stage1_first;
        stage2_last <= stage1_last;
        stage3_output_last <= stage2_output_last;
        stage3_column <= stage2_column;
        stage3_edge <= stage2_edge;
        stage3_first <= stage2_first;
        stage3_last <= stage2_last;
    end

    // column queue
    wire column_push = stage3_decode;
    wire column_pop = sequence_active;

    always @(posedge clk) begin
        if (core_reset) begin
            column_write_pointer <= 5'd0;
            column_read_pointer <= 5'd0;
            column_count <= 5'd0;
        end else begin
            if (column_push)
                column_write_pointer <= (column_write_pointer == 5'd23) ? 5'd0 : column_write_pointer + 5'd1;
            if (column_pop)
                column_read_pointer <= (column_read_pointer == 5'd23) ? 5'd0 : column_read_pointer + 5'd1;
            if (column_push & ~column_pop)
                column_count <= column_count + 5'd1;
            else if (~column_push & column_pop)
                column_count <= column_count - 5'd1;
        end
    end

    always @(posedge clk)
        if (column_push)
            column_queue[column_write_pointer] <= stage3_column;

    // write-back sequence, started by the layer's last edge in stage 3
    always @(posedge clk) begin
        if (core_reset) begin
            sequence_active <= 1'b0;
            write1_valid <= 1'b0;
            write2_valid <= 1'b0;
        end else begin
            if (stage3_decode & stage3_last) begin
                sequence_active <= 1'b1;
                sequence_edge <= 5'd0;
                sequence_last_edge <= stage3_edge;
                sequence_sign_select <= 5'd1;
            end else if (sequence_active) begin
                if (sequence_edge == sequence_last_edge)
                    sequence_active <= 1'b0;
                sequence_edge <= sequence_edge + 5'd1;
                sequence_sign_select <= {sequence_sign_select[3:0], sequence_sign_select[4]};
            end
            write1_valid <= sequence_active;
            write2_valid <= write1_valid;
        end
    end

    always @(posedge clk) begin
        write1_column <= column_queue[column_read_pointer];
        write1_edge <= sequence_edge;
        write1_last <= sequence_edge == sequence_last_edge;
        write1_state <= sequence_edge < 5'd3;
        write1_sign <= sequence_sign_select[4] | (sequence_edge == sequence_last_edge);
        write2_column <= write1_column;
        write2_hot <= 24'd1 << write1_column;
        write2_edge <= write1_edge;
        write2_last <= write1_last;
        write2_state <= write1_state;
        write2_sign <= write1_sign;
    end

    // check memory addresses of the write side
    always @(posedge clk) begin
        if (start_decode) begin
            write_state_base <= 7'd0;
            write_sign_address <= back_state_words;
        end else if (write2_valid) begin
            if (write2_last & (write_state_base == last_state_base))
                write_sign_address <= state_words;
            else if (write2_sign)
                write_sign_address <= write_sign_address + 7'd1;
            if (write2_last)
                write_state_base <= (write_state_base == last_state_base) ? 7'd0 : write_state_base + 7'd3;
        end
    end

    // chunk queue
    wire chunk_push_data = stage3_output;
    wire chunk_push = chunk_push_data | emit_error;

    always @(posedge clk) begin
        if (core_reset) begin
            chunk_write_pointer <= 3'd0;
            chunk_read_pointer <= 3'd0;
            chunk_fill <= 3'd0;
        end else begin
            if (chunk_push)
                chunk_write_pointer <= (chunk_write_pointer == 3'd4) ? 3'd0 : chunk_write_pointer + 3'd1;
            if (chunk_pop)
                chunk_read_pointer <= (chunk_read_pointer == 3'd4) ? 3'd0 : chunk_read_pointer + 3'd1;
            if (chunk_push & ~chunk_pop)
                chunk_fill <= chunk_fill + 3'd1;
            else if (~chunk_push & chunk_pop)
                chunk_fill <= chunk_fill - 3'd1;
        end
    end

    always @(posedge clk) begin
        if (chunk_push) begin
            chunk_bits[chunk_write_pointer] <= chunk_push_data ? (hard_bits & lane_mask) : 81'd0;
            chunk_count[chunk_write_pointer] <= chunk_push_data ? z_value : 7'd0;
            chunk_last[chunk_write_pointer] <= chunk_push_data ? stage3_output_last : 1'b1;
            chunk_error[chunk_write_pointer] <= ~chunk_push_data;
            chunk_stream[chunk_write_pointer] <= chunk_push_data ? front_stream : back_stream;
        end
    end

    assign ldpc_chunk_valid = chunk_fill != 3'd0;
    assign ldpc_chunk_bits = chunk_bits[chunk_read_pointer];
    assign ldpc_chunk_count = chunk_count[chunk_read_pointer];
    assign ldpc_chunk_last = chunk_last[chunk_read_pointer];
    assign ldpc_chunk_error = chunk_error[chunk_read_pointer];
    assign ldpc_chunk_stream = chunk_stream[chunk_read_pointer];

    // memory ports
    assign read_enable = issue_decode | issue_output;
    assign read_address = issue_address;
    assign decoder_write = write2_valid;
    assign decoder_address = {front_slot, write2_column};
    assign lane_z = front_z;
    assign rotation = rotation_register;
    assign lane_clock_enable = front_valid;

    assign check_read_enable = issue_check_read;
    assign check_read_address = issue_check_address;
    assign check_write_enable = write2_valid & (write2_state | write2_sign);
    assign check_write_address = write2_state ? write_state_base + {2'd0, write2_edge} : write_sign_address;

    // lane controls, each one cycle ahead of its lane stage
    assign load_signs = issue_load_signs;
    assign load_first_offset = issue_load_first_offset;
    assign load_second_offset = issue_load_second_offset;
    assign load_minimum_index = issue_load_minimum_index;
    assign start_layer = issue_decode & issue_first;
    assign read_edge = stage1_edge;
    assign read_sign_select = stage1_sign_select;
    assign first_iteration = stage1_first_iteration;
    assign queue_push = stage2_decode;
    assign update_valid = stage3_decode;
    assign update_first = stage3_first;
    assign update_last = stage3_last;
    assign update_edge = stage3_edge;
    assign write_valid = sequence_active;
    assign write_edge = sequence_edge;
    assign write_sign_select = sequence_sign_select;
    assign check_write_select = {write1_sign & write1_valid,
                                 write1_valid & write1_state & (write1_edge == 5'd2),
                                 write1_valid & write1_state & (write1_edge == 5'd1),
                                 write1_valid & write1_state & (write1_edge == 5'd0)};

endmodule
