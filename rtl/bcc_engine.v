module bcc_engine (
    input clk,
    input core_reset,
    input cw_valid,
    input cw_mode,
    input [1:0] cw_rate,
    input [15:0] cw_bits,
    input [1:0] cw_stream,
    input cw_reserved,
    output bcc_cw_pop,
    input cw_done_valid,
    input cw_done_error,
    output bcc_cw_done_pop,
    input [7:0] stage_pairs,
    input [127:0] stage_data,
    output bcc_stage_pop,
    input ldpc_idle,
    output bcc_idle,
    output bcc_clock_enable,
    output acs_init,
    output acs_step,
    output acs_window_first,
    output [127:0] acs_branch_metrics,
    input [127:0] acs_decisions,
    input [5:0] acs_tag_state0,
    output bcc_chunk_valid,
    input bcc_chunk_ready,
    output [80:0] bcc_chunk_bits,
    output [6:0] bcc_chunk_count,
    output bcc_chunk_last,
    output bcc_chunk_error,
    output [1:0] bcc_chunk_stream
);

    localparam IDLE = 3'd0;
    localparam LOAD = 3'd1;
    localparam RUN = 3'd2;
    localparam FINISH = 3'd3;
    localparam PREVIOUS = 3'd4;
    localparam FINAL = 3'd5;
    localparam DRAIN = 3'd6;

    reg [2:0] phase;

    reg [1:0] block_rate;
    reg [15:0] block_bits;
    reg [16:0] stages;
    reg [1:0] block_stream;
    reg block_error;

    reg block_ended;
    reg several_windows;
    reg [5:0] end_tag;
    reg [6:0] final_length;
    reg [1:0] job_window;
    reg [15:0] payload_left;

    wire read_enable;
    wire [6:0] read_address;
    wire [127:0] read_data;
    wire traceback_pending;
    wire traceback_room;
    wire traceback_empty;
    wire traceback_reading;
    wire step_ready;

    // codeword start
    wire head_ours = cw_valid & cw_mode & ldpc_idle & (phase == IDLE);
    wire start_block = head_ours & ~cw_reserved;
    wire start_reserved = head_ours & cw_reserved & traceback_empty;

    assign bcc_cw_pop = start_block | start_reserved;

    // step issue
    reg [15:0] steps_left;
    reg [5:0] window_step;
    reg [1:0] window_index;
    reg later_window;

    // The room flag is registered because it comes from the traceback unit at the far side of the
    // lane pool. Seeing it a cycle late is safe, as the only traceback that can start meanwhile is the
    // one that the waiting window needs.
    reg room_seen;
    always @(posedge clk) begin
        if (core_reset) begin
            room_seen <= 1'b0;
        end else begin
            room_seen <= traceback_room;
        end
    end

    wire window_start = window_step == 6'd0;
    wire issue = (phase == RUN) & step_ready & (~window_start | ~later_window | room_seen);
    wire block_last = steps_left == 16'd1;
    wire window_last = (window_step == 6'd63) | block_last;
    wire [6:0] write_address = {window_index[0], window_index[1] ? ~window_step : window_step};

    always @(posedge clk) begin
        if (core_reset) begin
            phase <= IDLE;
        end else begin
            case (phase)
                IDLE: begin
                    if (start_block) begin
                        phase <= LOAD;
                    end
                end
                LOAD: begin
                    phase <= RUN;
                end
                RUN: begin
                    if (issue & block_last) begin
                        phase <= FINISH;
                    end
                end
                FINISH: begin
                    if (block_done & cw_done_valid) begin
                        phase <= PREVIOUS;
                    end
                end
                PREVIOUS: begin
                    if (~several_windows | ~traceback_pending) begin
                        phase <= FINAL;
                    end
                end
                FINAL: begin
                    if (~traceback_pending) begin
                        phase <= DRAIN;
                    end
                end
                default: begin
                    if (~traceback_pending & ~traceback_reading) begin
                        phase <= IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (start_block) begin
            block_rate <= cw_rate;
            block_bits <= cw_bits;
            // taken with the header, so that the budget in LOAD needs one adder
            stages <= {1'b0, cw_bits} + 17'd6;
            block_stream <= cw_stream;
        end
        if (bcc_cw_done_pop) begin
            block_error <= cw_done_error;
        end
    end

    always @(posedge clk) begin
        if (phase == LOAD) begin
            steps_left <= stages[16:1];
            window_step <= 6'd0;
            window_index <= 2'd0;
            later_window <= 1'b0;
        end else if (issue) begin
            steps_left <= steps_left - 16'd1;
            window_step <= window_step + 6'd1;
            if (window_step == 6'd63) begin
                window_index <= window_index + 2'd1;
                if (window_index[0]) begin
                    later_window <= 1'b1;
                end
            end
        end
    end

    // step pipeline: issue, depunctured llrs, branch metrics to the lane pool, step in its trellis
    // stage, decisions
    reg init_pending;
    reg issued;
    reg issued_first;
    reg issued_window_last;
    reg issued_block_last;
    reg issued_later;
    reg [6:0] issued_address;
    reg step_valid;
    reg step_first;
    reg step_window_last;
    reg step_block_last;
    reg step_later;
    reg [6:0] step_address;
    reg applied_valid;
    reg applied_window_last;
    reg applied_block_last;
    reg applied_later;
    reg [6:0] applied_address;
    reg decision_valid;
    reg decision_window_end;
    reg decision_block_end;
    reg decision_later;
    reg [6:0] decision_address;

    // the block's last decisions are out in the cycle of decision_block_end
    wire block_done = block_ended | decision_block_end;

    always @(posedge clk) begin
        if (core_reset) begin
            init_pending <= 1'b0;
            issued <= 1'b0;
            step_valid <= 1'b0;
            decision_valid <= 1'b0;
            decision_window_end <= 1'b0;
            decision_block_end <= 1'b0;
            step_first <= 1'b0;
            applied_valid <= 1'b0;
        end else begin
            init_pending <= start_block;
            issued <= issue;
            step_valid <= issued;
            applied_valid <= step_valid;
            decision_valid <= applied_valid;
            decision_window_end <= applied_valid & applied_window_last;
            decision_block_end <= applied_valid & applied_block_last;
            if (issued) begin
                step_first <= issued_first;
            end
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            issued_first <= window_start;
            issued_window_last <= window_last;
            issued_block_last <= block_last;
            issued_later <= (window_index != 2'd0) | later_window;
            issued_address <= write_address;
        end
        if (issued) begin
            step_window_last <= issued_window_last;
            step_block_last <= issued_block_last;
            step_later <= issued_later;
            step_address <= issued_address;
        end
        if (step_valid) begin
            applied_window_last <= step_window_last;
            applied_block_last <= step_block_last;
            applied_later <= step_later;
            applied_address <= step_address;
        end
        if (applied_valid) begin
            decision_later <= applied_later;
            decision_address <= applied_address;
        end
    end

    assign acs_init = init_pending;
    assign acs_step = step_valid;
    assign acs_window_first = step_first;

    branch_metric_unit u_branch_metric_unit (
        .clk(clk),
        .core_reset(core_reset),
        .start(phase == LOAD),
        .rate(block_rate),
        .stages(stages),
        .stage_pairs(stage_pairs),
        .stage_data(stage_data),
        .stage_pop(bcc_stage_pop),
        .step_ready(step_ready),
        .issue(issue),
        .branch_metrics(acs_branch_metrics)
    );

    // block end and tracebacks

    always @(posedge clk) begin
        if (issue & block_last) begin
            several_windows <= (window_index != 2'd0) | later_window;
            final_length <= {1'b0, window_step} + 7'd1;
        end
    end

    wire push_middle = decision_window_end & ~decision_block_end & decision_later;
    wire push_previous = (phase == PREVIOUS) & several_windows & ~traceback_pending;
    wire push_final = (phase == FINAL) & ~traceback_pending & (payload_left != 16'd0);
    wire push_window = push_middle | push_previous | push_final;
    wire job_last = payload_left <= 16'd128;
    wire [7:0] job_payload = job_last ? payload_left[7:0] : 8'd128;
    wire [5:0] job_state = push_middle ? acs_tag_state0 : (push_previous ? end_tag : 6'd0);
    wire [6:0] job_length = push_final ? final_length : 7'd64;
    wire job_error = start_reserved | (block_error & job_last & ~push_middle);

    assign bcc_cw_done_pop = (phase == FINISH) & block_done & cw_done_valid;

    always @(posedge clk) begin
        if (phase == LOAD) begin
            block_ended <= 1'b0;
            job_window <= 2'd0;
            payload_left <= block_bits;
        end else begin
            if (decision_block_end) begin
                block_ended <= 1'b1;
                end_tag <= acs_tag_state0;
            end
            if (push_window) begin
                job_window <= job_window + 2'd1;
                payload_left <= job_last ? 16'd0 : payload_left - 16'd128;
            end
        end
    end

    survivor_memory u_survivor_memory (
        .clk(clk),
        .core_reset(core_reset),
        .write_enable(decision_valid),
        .write_address(decision_address),
        .write_data(acs_decisions),
        .read_enable(read_enable),
        .read_address(read_address),
        .read_data(read_data)
    );

    traceback_unit u_traceback_unit (
        .clk(clk),
        .core_reset(core_reset),
        .job_push(push_window | start_reserved),
        .job_state(job_state),
        .job_length(job_length),
        .job_half(job_window[0]),
        .job_reverse(job_window[1]),
        .job_payload(job_payload),
        .job_last(job_last | start_reserved),
        .job_error(job_error),
        .job_skip(start_reserved),
        .job_stream(start_reserved ? cw_stream : block_stream),
        .job_pending(traceback_pending),
        .room(traceback_room),
        .empty(traceback_empty),
        .reading(traceback_reading),
        .read_enable(read_enable),
        .read_address(read_address),
        .read_data(read_data),
        .chunk_valid(bcc_chunk_valid),
        .chunk_ready(bcc_chunk_ready),
        .chunk_bits(bcc_chunk_bits),
        .chunk_count(bcc_chunk_count),
        .chunk_last(bcc_chunk_last),
        .chunk_error(bcc_chunk_error),
        .chunk_stream(bcc_chunk_stream)
    );

    // activity
    assign bcc_idle = (phase == IDLE) & traceback_empty;
    assign bcc_clock_enable = ~bcc_idle | head_ours;

endmodule
