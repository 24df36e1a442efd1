module output_packer (
    input clk,
    input core_reset,
    input port_reset,

    input ldpc_chunk_valid,
    output ldpc_chunk_ready,
    input [80:0] ldpc_chunk_bits,
    input [6:0] ldpc_chunk_count,
    input ldpc_chunk_last,
    input ldpc_chunk_error,
    input [1:0] ldpc_chunk_stream,

    input bcc_chunk_valid,
    output bcc_chunk_ready,
    input [80:0] bcc_chunk_bits,
    input [6:0] bcc_chunk_count,
    input bcc_chunk_last,
    input bcc_chunk_error,
    input [1:0] bcc_chunk_stream,

    output out_valid,
    input out_ready,
    output [63:0] out_data,
    output [1:0] out_stream,
    output out_last,
    output out_error,

    output decoded_pulse,
    output busy
);

    integer bit_index;

    // chunk select
    wire chunk_valid;
    wire [80:0] chunk_bits;
    wire [6:0] chunk_count;
    wire chunk_last;
    wire chunk_error;
    wire [1:0] chunk_stream;
    wire chunk_ready;
    wire chunk_accept;

    assign chunk_valid = ldpc_chunk_valid | bcc_chunk_valid;
    assign chunk_bits = ldpc_chunk_valid ? ldpc_chunk_bits : bcc_chunk_bits;
    assign chunk_count = ldpc_chunk_valid ? ldpc_chunk_count : bcc_chunk_count;
    assign chunk_last = ldpc_chunk_valid ? ldpc_chunk_last : bcc_chunk_last;
    assign chunk_error = ldpc_chunk_valid ? ldpc_chunk_error : bcc_chunk_error;
    assign chunk_stream = ldpc_chunk_valid ? ldpc_chunk_stream : bcc_chunk_stream;
    assign ldpc_chunk_ready = chunk_ready;
    assign bcc_chunk_ready = chunk_ready & ~ldpc_chunk_valid;
    assign chunk_accept = chunk_valid & chunk_ready;

    // bit accumulator
    reg [143:0] buffer;
    reg [7:0] fill;
    reg [1:0] stream;
    reg last_pending;
    reg error_pending;

    wire skid_ready;
    wire beat_valid;
    wire beat_full;
    wire beat_flush;
    wire beat_last;
    wire [143:0] buffer_after;
    wire [7:0] fill_after;
    wire last_pending_after;
    wire error_pending_after;

    assign beat_full = ~error_pending & (fill >= 8'd64);
    assign beat_flush = ~error_pending & ~beat_full & last_pending;
    assign beat_valid = skid_ready & (error_pending | beat_full | beat_flush);
    assign beat_last = error_pending | beat_flush | (last_pending & (fill == 8'd64));

    assign buffer_after = ~beat_valid ? buffer : (beat_full ? {64'd0, buffer[143:64]} : 144'd0);
    assign fill_after = ~beat_valid ? fill : (beat_full ? fill - 8'd64 : 8'd0);
    assign last_pending_after = last_pending & ~(beat_valid & beat_last);
    assign error_pending_after = error_pending & ~beat_valid;

    // a new codeword waits until the previous one has left the accumulator, so a chunk
    // always lands at bit fill modulo 64 and the shifter works straight from the register
    assign chunk_ready = ~error_pending & ~last_pending & ~fill[7] & (~fill[6] | skid_ready);

    // bits above count are cleared before the chunk joins the buffer
    reg [80:0] chunk_masked;

    always @(*) begin
        for (bit_index = 0; bit_index < 81; bit_index = bit_index + 1)
            chunk_masked[bit_index] = chunk_bits[bit_index] & (bit_index < chunk_count);
    end

    always @(posedge clk) begin
        if (core_reset) begin
            buffer <= 144'd0;
            fill <= 8'd0;
            last_pending <= 1'b0;
            error_pending <= 1'b0;
        end else if (chunk_accept & chunk_error) begin
            buffer <= 144'd0;
            fill <= 8'd0;
            last_pending <= 1'b0;
            error_pending <= 1'b1;
        end else if (chunk_accept) begin
            buffer <= buffer_after | ({63'd0, chunk_masked} << fill[5:0]);
            fill <= {2'b00, fill[5:0]} + {1'b0, chunk_count};
            last_pending <= chunk_last;
            error_pending <= 1'b0;
        end else begin
            buffer <= buffer_after;
            fill <= fill_after;
            last_pending <= last_pending_after;
            error_pending <= error_pending_after;
        end
    end

    always @(posedge clk) begin
        if (core_reset)
            stream <= 2'd0;
        else if (chunk_accept)
            stream <= chunk_stream;
    end

    // two-entry skid buffer
    reg main_valid;
    reg [63:0] main_data;
    reg [1:0] main_stream;
    reg main_last;
    reg main_error;
    reg skid_valid;
    reg [63:0] skid_data;
    reg [1:0] skid_stream;
    reg skid_last;
    reg skid_error;

    wire main_load;
    wire [63:0] beat_data;

    assign skid_ready = ~skid_valid;
    assign main_load = ~main_valid | out_ready;
    assign beat_data = error_pending ? 64'd0 : buffer[63:0];

    always @(posedge clk) begin
        if (port_reset)
            main_valid <= 1'b0;
        else if (main_load)
            main_valid <= skid_valid | beat_valid;
    end

    always @(posedge clk) begin
        if (main_load) begin
            if (skid_valid)
                main_data <= skid_data;
            else
                main_data <= beat_data;
        end
    end

    // the port's flags are known from reset on
    always @(posedge clk) begin
        if (port_reset) begin
            main_stream <= 2'd0;
            main_last <= 1'b0;
            main_error <= 1'b0;
        end else if (main_load) begin
            if (skid_valid) begin
                main_stream <= skid_stream;
                main_last <= skid_last;
                main_error <= skid_error;
            end else begin
                main_stream <= stream;
                main_last <= beat_last;
                main_error <= error_pending;
            end
        end
    end

    always @(posedge clk) begin
        if (core_reset)
            skid_valid <= 1'b0;
        else if (main_load)
            skid_valid <= 1'b0;
        else if (beat_valid)
            skid_valid <= 1'b1;
    end

    // the skid entry follows the accumulator while empty, which keeps out_ready off its enables
    always @(posedge clk) begin
        if (~skid_valid) begin
            skid_data <= beat_data;
            skid_stream <= stream;
            skid_last <= beat_last;
            skid_error <= error_pending;
        end
    end

    assign out_valid = main_valid;
    assign out_data = main_data;
    assign out_stream = main_stream;
    assign out_last = main_last;
    assign out_error = main_error;

    // good codeword ends, counted as they leave
    reg decoded;

    always @(posedge clk) begin
        if (core_reset)
            decoded <= 1'b0;
        else
            decoded <= main_valid & out_ready & main_last & ~main_error;
    end

    assign decoded_pulse = decoded;
    assign busy = (fill != 8'd0) | last_pending | error_pending | main_valid | skid_valid;

endmodule
