module processing_lane #(parameter LANE = 0) (
    input lane_clock,
    input [22:0] queue_clocks,
    input acs_clock,
    input [11:0] load_clocks,
    input core_reset,

    input [4:0] check_read_field,

    input [4:0] read_edge,
    input [4:0] read_sign_select,
    input first_iteration,

    input [7:0] posterior,

    input update_first,
    input [4:0] update_edge,

    input [22:0] queue_select,
    input [4:0] write_edge,

    input [3:0] check_write_select,

    output [7:0] posterior_update,
    output [4:0] check_write_field,

    input acs_init,
    input acs_window_first,
    input [31:0] acs_branch_metrics,
    input [47:0] acs_branch_differences,
    input [47:0] acs_pred_metrics,
    input [23:0] acs_pred_tags,
    output [11:0] acs_metric,
    output [5:0] acs_tag,
    output [1:0] acs_decision
);

    // clamp(value - 1, 0, 9), the offset min-sum magnitude
    function [3:0] offset_magnitude;
        input [4:0] value;
        begin
            if (value == 5'd0)
                offset_magnitude = 4'd0;
            else if (value >= 5'd10)
                offset_magnitude = 4'd9;
            else
                offset_magnitude = value[3:0] - 4'd1;
        end
    endfunction

    // clocks of the registers that load on a control
    wire first_offset_clock = load_clocks[0];
    wire second_offset_clock = load_clocks[1];
    wire minimum_index_clock = load_clocks[2];
    wire signs_clock = load_clocks[3];
    wire layer_start_clock = load_clocks[4];
    wire update_clock = load_clocks[5];
    wire layer_end_clock = load_clocks[6];
    wire [4:0] sign_write_clocks = load_clocks[11:7];

    // state of the layer read one layer ahead
    // The pending state is stored inverted, because the kit's flip-flops have only an inverted
    // output, so the layer state copies it without inverters.
    reg [3:0] pending_first_inverted;
    reg [3:0] pending_second_inverted;
    reg [4:0] pending_index_inverted;
    reg [4:0] read_signs;

    always @(posedge first_offset_clock)
        pending_first_inverted <= ~check_read_field[3:0];

    always @(posedge second_offset_clock)
        pending_second_inverted <= ~check_read_field[3:0];

    always @(posedge minimum_index_clock)
        pending_index_inverted <= ~check_read_field;

    always @(posedge signs_clock)
        read_signs <= check_read_field;

    // state of the layer in flight
    reg [3:0] old_first;
    reg [3:0] old_second;
    reg [4:0] old_index;

    always @(posedge layer_start_clock) begin
        old_first <= ~pending_first_inverted;
        old_second <= ~pending_second_inverted;
        old_index <= ~pending_index_inverted;
    end

    // old message of the edge
    wire [3:0] old_magnitude = (read_edge == old_index) ? old_second : old_first;
    wire old_negative = |(read_signs & read_sign_select);
    wire [4:0] old_positive_message = {1'b0, old_magnitude};
    wire [4:0] old_negative_message = 5'd0 - old_positive_message;
    reg [4:0] old_message;

    always @(posedge lane_clock) begin
        if (first_iteration)
            old_message <= 5'd0;
        else if (old_negative)
            old_message <= old_negative_message;
        else
            old_message <= old_positive_message;
    end

    // subtract, take the magnitude and saturate
    wire [7:0] old_extended = {{3{old_message[4]}}, old_message};
    wire [7:0] difference = posterior - old_extended;
    wire [7:0] difference_negated = old_extended - posterior;
    wire difference_negative = difference[7];
    wire [7:0] difference_magnitude = difference_negative ? difference_negated : difference;
    wire magnitude_saturated = |difference_magnitude[7:5];
    wire [4:0] magnitude = magnitude_saturated ? 5'd31 : difference_magnitude[4:0];

    reg [4:0] update_magnitude;
    reg update_negative;

    always @(posedge lane_clock) begin
        update_magnitude <= magnitude;
        update_negative <= difference_negative;
    end

    // q fifo, one gated clock an entry
    // Twenty-three entries are enough, because a lane holds at most the largest layer degree (22)
    // and the next layer's first entry, which can arrive one cycle before the first write-back.
    // Entries are stored inverted, because the kit's flip-flops have only an inverted output,
    // which then feeds the read multiplexer directly.
    wire [7:0] queue_entry [0:22];

    genvar entry;
    generate
        for (entry = 0; entry < 23; entry = entry + 1) begin : queue
            reg [7:0] inverted;

            always @(posedge queue_clocks[entry])
                inverted <= ~difference;

            assign queue_entry[entry] = ~inverted;
        end
    endgenerate

    // running minima of the layer
    reg [4:0] first_minimum;
    reg [4:0] second_minimum;
    reg [4:0] minimum_index;
    reg parity;

    wire [4:0] current_first = first_minimum | {5{update_first}};
    wire [4:0] current_second = second_minimum | {5{update_first}};
    wire [4:0] current_index = minimum_index & {5{~update_first}};
    wire current_parity = parity & ~update_first;

    wire below_first = update_magnitude < current_first;
    wire below_second = update_magnitude < current_second;

    wire [4:0] next_first = below_first ? update_magnitude : current_first;
    wire [4:0] next_second = below_first ? current_first : (below_second ? update_magnitude : current_second);
    wire [4:0] next_index = below_first ? update_edge : current_index;
    wire next_parity = current_parity ^ update_negative;

    always @(posedge update_clock) begin
        first_minimum <= next_first;
        second_minimum <= next_second;
        minimum_index <= next_index;
        parity <= next_parity;
    end

    // the offset minima of the layer, ready one cycle after its last edge
    wire [3:0] next_first_offset = offset_magnitude(next_first);
    wire [3:0] next_second_offset = offset_magnitude(next_second);

    // layer result for the write-back
    reg [3:0] layer_first;
    reg [3:0] layer_second;
    reg [4:0] layer_index;
    reg layer_parity;

    always @(posedge layer_end_clock) begin
        layer_first <= next_first_offset;
        layer_second <= next_second_offset;
        layer_index <= next_index;
        layer_parity <= next_parity;
    end

    // new message and posterior
    reg [7:0] queued;
    integer position;

    always @(*) begin
        queued = 8'd0;
        for (position = 0; position < 23; position = position + 1)
            queued = queued | (queue_entry[position] & {8{queue_select[position]}});
    end

    wire new_negative = layer_parity ^ queued[7];
    wire [3:0] new_magnitude = (write_edge == layer_index) ? layer_second : layer_first;
    wire [7:0] new_message = {8{new_negative}} ^ {4'd0, new_magnitude};

    reg [7:0] updated;

    always @(posedge lane_clock)
        updated <= queued + new_message + {7'd0, new_negative};

    wire [4:0] write_signs;

    genvar sign;
    generate
        for (sign = 0; sign < 5; sign = sign + 1) begin : sign_write
            reg value;

            always @(posedge sign_write_clocks[sign])
                value <= new_negative;

            assign write_signs[sign] = value;
        end
    endgenerate

    assign posterior_update = updated;

    // check memory field
    assign check_write_field = ({5{check_write_select[0]}} & {1'b0, layer_first})
                             | ({5{check_write_select[1]}} & {1'b0, layer_second})
                             | ({5{check_write_select[2]}} & layer_index)
                             | ({5{check_write_select[3]}} & write_signs);

    // add-compare-select state of the bcc trellis
    generate
        if (LANE < 64) begin : trellis
            acs_node #(.STATE(LANE)) u_acs (
                .clk(acs_clock),
                .core_reset(core_reset),
                .init(acs_init),
                .window_first(acs_window_first),
                .branch_metrics(acs_branch_metrics),
                .branch_differences(acs_branch_differences),
                .pred_metrics(acs_pred_metrics),
                .pred_tags(acs_pred_tags),
                .metric(acs_metric),
                .tag(acs_tag),
                .decision(acs_decision)
            );
        end else begin : no_trellis
            wire unused_trellis_inputs = acs_clock ^ core_reset ^ acs_init ^ acs_window_first ^
                                         (^acs_branch_metrics) ^ (^acs_branch_differences) ^
                                         (^acs_pred_metrics) ^ (^acs_pred_tags);

            assign acs_metric = 12'd0;
            assign acs_tag = 6'd0;
            assign acs_decision = 2'd0;
        end
    endgenerate

endmodule
