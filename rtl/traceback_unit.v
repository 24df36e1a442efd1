module traceback_unit (
    input clk,
    input core_reset,
    input job_push,
    input [5:0] job_state,
    input [6:0] job_length,
    input job_half,
    input job_reverse,
    input [7:0] job_payload,
    input job_last,
    input job_error,
    input job_skip,
    input [1:0] job_stream,
    output job_pending,
    output room,
    output empty,
    output reading,
    output read_enable,
    output [6:0] read_address,
    input [127:0] read_data,
    output chunk_valid,
    input chunk_ready,
    output [80:0] chunk_bits,
    output [6:0] chunk_count,
    output chunk_last,
    output chunk_error,
    output [1:0] chunk_stream
);

    // waiting job
    reg pending_valid;
    reg [5:0] pending_state;
    reg [6:0] pending_length;
    reg pending_half;
    reg pending_reverse;
    reg [7:0] pending_payload;
    reg pending_last;
    reg pending_error;
    reg pending_skip;
    reg [1:0] pending_stream;

    // windows started and not yet handed to the packer
    reg [1:0] windows;

    reg [6:0] reads_left;
    reg [6:0] next_address;
    reg read_reverse;
    reg data_valid;
    reg data_last;
    reg [5:0] state;

    reg [7:0] trace_payload;
    reg trace_last;
    reg trace_error;
    reg [1:0] trace_stream;

    reg [127:0] reversal;
    reg holding;
    reg [7:0] held_payload;
    reg held_last;
    reg held_error;
    reg [1:0] held_stream;

    reg output_full;
    reg output_second;
    reg [127:0] output_bits;
    reg [6:0] first_count;
    reg [6:0] second_count;
    reg has_second;
    reg output_last;
    reg output_error;
    reg [1:0] output_stream;

    // start
    wire can_start = pending_valid & (reads_left == 7'd0) & (pending_skip ? (windows == 2'd0) : ~windows[1]);
    wire start_trace = can_start & ~pending_skip;
    wire start_skip = can_start & pending_skip;

    always @(posedge clk) begin
        if (core_reset) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= job_push | (pending_valid & ~can_start);
        end
    end

    always @(posedge clk) begin
        if (job_push) begin
            pending_state <= job_state;
            pending_length <= job_length;
            pending_half <= job_half;
            pending_reverse <= job_reverse;
            pending_payload <= job_payload;
            pending_last <= job_last;
            pending_error <= job_error;
            pending_skip <= job_skip;
            pending_stream <= job_stream;
        end
    end

    // decision reads, last step of the window first
    wire [5:0] last_step = pending_length[5:0] - 6'd1;
    wire [6:0] first_address = {pending_half, pending_reverse ? ~last_step : last_step};
    wire [6:0] step_address = start_trace ? first_address : next_address;
    wire reverse_now = start_trace ? pending_reverse : read_reverse;
    wire [6:0] following_address = reverse_now ? step_address + 7'd1 : step_address - 7'd1;

    assign read_enable = start_trace | (reads_left != 7'd0);
    assign read_address = step_address;

    always @(posedge clk) begin
        if (core_reset) begin
            reads_left <= 7'd0;
            data_valid <= 1'b0;
            data_last <= 1'b0;
        end else begin
            if (start_trace) begin
                reads_left <= pending_length - 7'd1;
            end else if (reads_left != 7'd0) begin
                reads_left <= reads_left - 7'd1;
            end
            data_valid <= read_enable;
            data_last <= start_trace ? (pending_length == 7'd1) : (reads_left == 7'd1);
        end
    end

    always @(posedge clk) begin
        if (read_enable) begin
            next_address <= following_address;
        end
        if (start_trace) begin
            read_reverse <= pending_reverse;
            trace_payload <= pending_payload;
            trace_last <= pending_last;
            trace_error <= pending_error;
            trace_stream <= pending_stream;
        end
    end

    // state loop
    wire [1:0] decision = read_data[2 * state +: 2];

    always @(posedge clk) begin
        if (core_reset) begin
            state <= 6'd0;
        end else if (start_trace) begin
            state <= pending_state;
        end else if (data_valid) begin
            state <= {state[3:0], decision};
        end
    end

    // reversal buffer
    wire [127:0] reversal_next = {reversal[125:0], state[5], state[4]};

    always @(posedge clk) begin
        if (data_valid) begin
            reversal <= reversal_next;
        end
    end

    // hand-over to the output register
    wire final_chunk = ~has_second | output_second;
    wire release_output = output_full & chunk_ready & final_chunk;
    wire output_free = ~output_full | release_output;
    wire complete = data_valid & data_last;
    wire load_traced = complete & output_free;
    wire load_held = holding & output_free;
    wire load_window = load_traced | load_held;
    wire load_output = load_window | start_skip;

    wire [127:0] window_bits = holding ? reversal : reversal_next;
    wire [7:0] window_payload = holding ? held_payload : trace_payload;
    wire window_last = holding ? held_last : trace_last;
    wire window_error = holding ? held_error : trace_error;
    wire [1:0] window_stream = holding ? held_stream : trace_stream;
    wire [127:0] payload_mask = ~({128{1'b1}} << window_payload);

    always @(posedge clk) begin
        if (core_reset) begin
            holding <= 1'b0;
        end else if (complete & ~output_free) begin
            holding <= 1'b1;
        end else if (load_held) begin
            holding <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (complete & ~output_free) begin
            held_payload <= trace_payload;
            held_last <= trace_last;
            held_error <= trace_error;
            held_stream <= trace_stream;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            windows <= 2'd0;
        end else begin
            windows <= windows + {1'b0, can_start} - {1'b0, release_output};
        end
    end

    // output register, up to two chunks a window
    always @(posedge clk) begin
        if (core_reset) begin
            output_full <= 1'b0;
            output_second <= 1'b0;
            has_second <= 1'b0;
            output_last <= 1'b0;
            output_error <= 1'b0;
        end else if (load_output) begin
            output_full <= 1'b1;
            output_second <= 1'b0;
            has_second <= ~start_skip & (window_payload > 8'd64);
            output_last <= start_skip | window_last;
            output_error <= start_skip | (window_error & window_last);
        end else if (output_full & chunk_ready) begin
            output_full <= ~final_chunk;
            output_second <= ~final_chunk;
        end
    end

    always @(posedge clk) begin
        if (start_skip) begin
            output_bits <= 128'd0;
            first_count <= 7'd0;
            second_count <= 7'd0;
            output_stream <= pending_stream;
        end else if (load_window) begin
            output_bits <= window_bits & payload_mask;
            output_stream <= window_stream;
            if (window_payload > 8'd64) begin
                first_count <= 7'd64;
            end else begin
                first_count <= (window_error & window_last) ? 7'd0 : window_payload[6:0];
            end
            second_count <= (window_error & window_last) ? 7'd0 : window_payload[6:0] - 7'd64;
        end
    end

    assign job_pending = pending_valid;
    assign room = ~windows[1];
    assign empty = (windows == 2'd0) & ~pending_valid;
    assign reading = reads_left != 7'd0;

    assign chunk_valid = output_full;
    assign chunk_bits = {17'd0, output_second ? output_bits[127:64] : output_bits[63:0]};
    assign chunk_count = output_second ? second_count : first_count;
    assign chunk_last = output_last & final_chunk;
    assign chunk_error = output_error & final_chunk;
    assign chunk_stream = output_stream;

endmodule
