module posterior_loader (
    input clk,
    input core_reset,

    input start,
    input [1:0] start_z,
    input start_slot,
    output busy,
    output caught_up,
    output loading_slot,
    output [23:0] loaded_columns,

    input [7:0] stage_pairs,
    output stage_pop,
    input [127:0] stage_data,

    input decoder_write,
    output write_enable,
    output [5:0] write_address,
    output [119:0] write_ring,
    output [6:0] write_low,
    output [6:0] write_high
);

    // codeword in load
    reg active;
    reg slot;
    reg [1:0] lane_z;
    reg [6:0] pairs_left;

    wire [6:0] z_value = (lane_z == 2'd0) ? 7'd27 : (lane_z == 2'd1) ? 7'd54 : 7'd81;
    wire [4:0] z_ring = (lane_z == 2'd0) ? 5'd3 : (lane_z == 2'd1) ? 5'd6 : 5'd9;

    // staging reads
    reg popped;
    reg capture;

    // pairs read from staging, saturated to the channel range
    reg [1:0] queue_count;
    reg [79:0] queue_head;
    reg [79:0] queue_tail;

    // column part ready to write
    reg part_valid;
    reg [4:0] part_column;
    reg [119:0] part_ring;
    reg [6:0] part_low;
    reg [6:0] part_high;
    reg part_complete;

    // cursor: lane of the head pair's first LLR within the current column, and that lane mod 24
    reg [4:0] column;
    reg signed [7:0] first_lane;
    reg [4:0] ring_rotation;

    reg [23:0] columns_done;

    wire part_write = part_valid & ~decoder_write;
    wire part_free = ~part_valid | part_write;

    // part of the head pair in the current column
    wire signed [7:0] last_lane = first_lane + 8'sd15;
    wire straddle = last_lane >= $signed({1'b0, z_value});
    wire [6:0] head_low = first_lane[7] ? 7'd0 : first_lane[6:0];
    wire [6:0] head_high = straddle ? z_value - 7'd1 : last_lane[6:0];
    wire head_complete = head_high == z_value - 7'd1;
    // the zero pad beat of an odd count lands past column 23 and is dropped
    wire padding = column == 5'd24;
    wire head_move = (queue_count != 2'd0) & (part_free | padding);
    wire head_done = head_move & (~straddle | padding);

    // saturation to -15 .. +15
    function [4:0] channel_value;
        input [7:0] value;
        begin
            if (~value[7] & (value[6:4] != 3'd0))
                channel_value = 5'd15;
            else if (value[7] & ((value[6:4] != 3'b111) | (value[3:0] == 4'd0)))
                channel_value = 5'b10001;
            else
                channel_value = value[4:0];
        end
    endfunction

    wire [79:0] staged_values;

    genvar llr;
    generate
        for (llr = 0; llr < 16; llr = llr + 1) begin : saturate
            assign staged_values[5 * llr +: 5] = channel_value(stage_data[8 * llr +: 8]);
        end
    endgenerate

    // ring of 24 lanes, pair LLR b at position (b + rotation) mod 24
    wire [119:0] ring_level [0:5];

    assign ring_level[0] = {40'd0, queue_head};

    genvar step;
    genvar position;
    generate
        for (step = 0; step < 5; step = step + 1) begin : rotate
            for (position = 0; position < 24; position = position + 1) begin : ring_mux
                localparam SOURCE = (position + 24 - ((1 << step) % 24)) % 24;

                assign ring_level[step + 1][5 * position +: 5] = ring_rotation[step] ?
                                                                 ring_level[step][5 * SOURCE +: 5] :
                                                                 ring_level[step][5 * position +: 5];
            end
        end
    endgenerate

    // ring rotation after a part, modulo 24
    wire [5:0] rotation_wide = {1'b0, ring_rotation};
    wire [5:0] ring_back = rotation_wide + 6'd24 - {1'b0, z_ring};
    wire [5:0] ring_forward = rotation_wide + 6'd16;
    wire [5:0] ring_forward_back = ring_forward - {1'b0, z_ring};
    wire [4:0] straddle_rotation = (ring_back >= 6'd24) ? ring_back[4:0] - 5'd24 : ring_back[4:0];
    wire [4:0] next_pair_rotation = (ring_forward >= 6'd24) ? ring_forward[4:0] - 5'd24 : ring_forward[4:0];
    wire [4:0] next_column_rotation = (ring_forward_back >= 6'd24) ? ring_forward_back[4:0] - 5'd24 : ring_forward_back[4:0];

    // pops: one in flight is counted against the staged pairs until the count drops
    wire [2:0] holding = {1'b0, queue_count} + {2'd0, popped} + {2'd0, capture} - {2'd0, head_done};
    wire pop_now = active & (pairs_left != 7'd0) & ({1'b0, stage_pairs} > {8'd0, popped}) & (holding < 3'd2);

    always @(posedge clk) begin
        if (core_reset) begin
            active <= 1'b0;
            popped <= 1'b0;
            capture <= 1'b0;
            queue_count <= 2'd0;
            part_valid <= 1'b0;
            columns_done <= 24'd0;
        end else begin
            popped <= pop_now;
            capture <= popped;

            if (start) begin
                active <= 1'b1;
                slot <= start_slot;
                lane_z <= start_z;
                pairs_left <= (start_z == 2'd0) ? 7'd41 : (start_z == 2'd1) ? 7'd81 : 7'd122;
                column <= 5'd0;
                first_lane <= 8'sd0;
                ring_rotation <= 5'd0;
                columns_done <= 24'd0;
            end else begin
                if (pop_now)
                    pairs_left <= pairs_left - 7'd1;
                if (active & (pairs_left == 7'd0) & ~popped & ~capture & (queue_count == 2'd0) & ~part_valid)
                    active <= 1'b0;

                if (head_move) begin
                    if (padding) begin
                        first_lane <= first_lane;
                    end else if (straddle) begin
                        column <= column + 5'd1;
                        first_lane <= first_lane - $signed({1'b0, z_value});
                        ring_rotation <= straddle_rotation;
                    end else if (first_lane + 8'sd16 >= $signed({1'b0, z_value})) begin
                        column <= column + 5'd1;
                        first_lane <= 8'sd0;
                        ring_rotation <= next_column_rotation;
                    end else begin
                        first_lane <= first_lane + 8'sd16;
                        ring_rotation <= next_pair_rotation;
                    end
                end
            end

            if (capture & ~head_done)
                queue_count <= queue_count + 2'd1;
            else if (~capture & head_done)
                queue_count <= queue_count - 2'd1;

            if (head_move & ~padding)
                part_valid <= 1'b1;
            else if (part_write)
                part_valid <= 1'b0;

            if (part_write & part_complete)
                columns_done[part_column] <= 1'b1;
        end
    end

    // pair queue, head first
    always @(posedge clk) begin
        if (capture) begin
            if ((queue_count == 2'd0) | ((queue_count == 2'd1) & head_done))
                queue_head <= staged_values;
            else
                queue_tail <= staged_values;
        end
        if (head_done & (queue_count == 2'd2))
            queue_head <= queue_tail;
    end

    always @(posedge clk) begin
        if (head_move & ~padding) begin
            part_column <= column;
            part_ring <= ring_level[5];
            part_low <= head_low;
            part_high <= head_high;
            part_complete <= head_complete;
        end
    end

    assign busy = active;
    assign caught_up = (queue_count == 2'd0) & ~popped & ~capture & ~part_valid & (stage_pairs == 8'd0);
    assign loading_slot = slot;
    assign loaded_columns = columns_done;

    assign stage_pop = popped;

    assign write_enable = part_write;
    assign write_address = {slot, part_column};
    assign write_ring = part_ring;
    assign write_low = part_low;
    assign write_high = part_high;

endmodule
