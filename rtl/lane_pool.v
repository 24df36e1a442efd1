module lane_pool (
    input clk,
    input core_reset,
    input scan_en,

    input lane_clock_enable,
    input [1:0] lane_z,

    input load_signs,
    input load_first_offset,
    input load_second_offset,
    input load_minimum_index,
    input start_layer,

    input [4:0] read_edge,
    input [4:0] read_sign_select,
    input first_iteration,

    input queue_push,

    input update_valid,
    input update_first,
    input update_last,
    input [4:0] update_edge,

    input write_valid,
    input [4:0] write_edge,
    input [4:0] write_sign_select,

    input [3:0] check_write_select,

    input [647:0] posterior,
    input [511:0] check_read_data,
    output [647:0] posterior_update,
    output [511:0] check_write_data,

    input acs_init,
    input acs_step,
    input acs_window_first,
    input [127:0] acs_branch_metrics,
    input bcc_clock_enable,
    output [127:0] acs_decisions,
    output [5:0] acs_tag_state0
);

    localparam GROUPS = 9;
    localparam GROUP_LANES = 9;

    // groups in use: three for z = 27, six for z = 54, nine for z = 81
    wire [GROUPS-1:0] group_active = (lane_z == 2'd0) ? 9'b000000111 :
                                     (lane_z == 2'd1) ? 9'b000111111 : 9'b111111111;

    // q fifo pointers, common to every lane
    reg queue_write;
    reg [23:0] write_pointer;

    always @(posedge clk) begin
        if (core_reset) begin
            queue_write <= 1'b0;
            write_pointer <= 24'd1;
        end else begin
            queue_write <= queue_push;
            if (queue_write)
                write_pointer <= {write_pointer[22:0], write_pointer[23]};
        end
    end

    // bcc clock
    wire acs_clock;

    clock_gate u_acs_gate (
        .clk(clk),
        .enable(bcc_clock_enable | core_reset),
        .test_enable(scan_en),
        .gated_clk(acs_clock)
    );

    wire [12:0] lane_metric [0:80];
    wire [5:0] lane_tag [0:80];
    wire [1:0] lane_decision [0:80];

    genvar group;
    genvar member;
    genvar entry;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : lane_group
            // clocks of the group
            wire lane_clock;
            wire [23:0] queue_clocks;

            clock_gate u_lane_gate (
                .clk(clk),
                .enable((lane_clock_enable & group_active[group]) | core_reset),
                .test_enable(scan_en),
                .gated_clk(lane_clock)
            );

            for (entry = 0; entry < 24; entry = entry + 1) begin : queue_gate
                clock_gate u_queue_gate (
                    .clk(clk),
                    .enable((queue_write & write_pointer[entry] & group_active[group]) | core_reset),
                    .test_enable(scan_en),
                    .gated_clk(queue_clocks[entry])
                );
            end

            // controls, one copy a group
            reg group_load_signs;
            reg group_load_first_offset;
            reg group_load_second_offset;
            reg group_load_minimum_index;
            reg group_start_layer;
            reg [4:0] group_read_edge;
            reg [4:0] group_read_sign_select;
            reg group_first_iteration;
            reg group_update_valid;
            reg group_update_first;
            reg group_update_last;
            reg [4:0] group_update_edge;
            reg group_write_valid;
            reg [4:0] group_write_edge;
            reg [4:0] group_write_sign_select;
            reg [3:0] group_check_write_select;
            reg [23:0] read_pointer;

            always @(posedge clk) begin
                if (core_reset) begin
                    group_load_signs <= 1'b0;
                    group_load_first_offset <= 1'b0;
                    group_load_second_offset <= 1'b0;
                    group_load_minimum_index <= 1'b0;
                    group_start_layer <= 1'b0;
                    group_update_valid <= 1'b0;
                    group_write_valid <= 1'b0;
                    group_check_write_select <= 4'd0;
                    read_pointer <= 24'd1;
                end else begin
                    group_load_signs <= load_signs;
                    group_load_first_offset <= load_first_offset;
                    group_load_second_offset <= load_second_offset;
                    group_load_minimum_index <= load_minimum_index;
                    group_start_layer <= start_layer;
                    group_update_valid <= update_valid;
                    group_write_valid <= write_valid;
                    group_check_write_select <= check_write_select;
                    if (group_write_valid)
                        read_pointer <= {read_pointer[22:0], read_pointer[23]};
                end
            end

            always @(posedge clk) begin
                group_read_edge <= read_edge;
                group_read_sign_select <= read_sign_select;
                group_first_iteration <= first_iteration;
                group_update_first <= update_first;
                group_update_last <= update_last;
                group_update_edge <= update_edge;
                group_write_edge <= write_edge;
                group_write_sign_select <= write_sign_select;
            end

            for (member = 0; member < GROUP_LANES; member = member + 1) begin : lane
                localparam INDEX = group * GROUP_LANES + member;
                localparam CHECK_MACRO = (INDEX == 80) ? 7 : INDEX / 10;
                localparam CHECK_FIELD = INDEX - 10 * CHECK_MACRO;
                localparam PREDECESSOR = (INDEX % 16) * 4;

                wire [51:0] pred_metrics;
                wire [23:0] pred_tags;

                if (INDEX < 64) begin : trellis_links
                    assign pred_metrics = {lane_metric[PREDECESSOR + 3], lane_metric[PREDECESSOR + 2],
                                           lane_metric[PREDECESSOR + 1], lane_metric[PREDECESSOR]};
                    assign pred_tags = {lane_tag[PREDECESSOR + 3], lane_tag[PREDECESSOR + 2],
                                        lane_tag[PREDECESSOR + 1], lane_tag[PREDECESSOR]};
                end else begin : no_trellis_links
                    assign pred_metrics = 52'd0;
                    assign pred_tags = 24'd0;
                end

                processing_lane #(.LANE(INDEX)) u_lane (
                    .lane_clock(lane_clock),
                    .queue_clocks(queue_clocks),
                    .acs_clock(acs_clock),
                    .core_reset(core_reset),
                    .check_read_field(check_read_data[64 * CHECK_MACRO + 5 * CHECK_FIELD +: 5]),
                    .load_signs(group_load_signs),
                    .load_first_offset(group_load_first_offset),
                    .load_second_offset(group_load_second_offset),
                    .load_minimum_index(group_load_minimum_index),
                    .start_layer(group_start_layer),
                    .read_edge(group_read_edge),
                    .read_sign_select(group_read_sign_select),
                    .first_iteration(group_first_iteration),
                    .posterior(posterior[8 * INDEX +: 8]),
                    .update_valid(group_update_valid),
                    .update_first(group_update_first),
                    .update_last(group_update_last),
                    .update_edge(group_update_edge),
                    .queue_select(read_pointer),
                    .write_valid(group_write_valid),
                    .write_edge(group_write_edge),
                    .write_sign_select(group_write_sign_select),
                    .check_write_select(group_check_write_select),
                    .posterior_update(posterior_update[8 * INDEX +: 8]),
                    .check_write_field(check_write_data[64 * CHECK_MACRO + 5 * CHECK_FIELD +: 5]),
                    .acs_init(acs_init),
                    .acs_step(acs_step),
                    .acs_window_first(acs_window_first),
                    .acs_branch_metrics(acs_branch_metrics),
                    .acs_pred_metrics(pred_metrics),
                    .acs_pred_tags(pred_tags),
                    .acs_metric(lane_metric[INDEX]),
                    .acs_tag(lane_tag[INDEX]),
                    .acs_decision(lane_decision[INDEX])
                );
            end
        end
    endgenerate

    // unused fields of the check words
    wire [134:0] unused_check_read_data;

    genvar macro;
    generate
        for (macro = 0; macro < 8; macro = macro + 1) begin : check_padding
            if (macro == 7) begin : wide
                assign check_write_data[64 * macro + 55 +: 9] = 9'd0;
                assign unused_check_read_data[14 * macro +: 9] = check_read_data[64 * macro + 55 +: 9];
            end else begin : narrow
                assign check_write_data[64 * macro + 50 +: 14] = 14'd0;
                assign unused_check_read_data[14 * macro +: 14] = check_read_data[64 * macro + 50 +: 14];
            end
        end
    endgenerate

    // decisions of states 0 to 63
    genvar state;
    generate
        for (state = 0; state < 64; state = state + 1) begin : decisions
            assign acs_decisions[2 * state +: 2] = lane_decision[state];
        end
    endgenerate

    assign acs_tag_state0 = lane_tag[0];

endmodule
