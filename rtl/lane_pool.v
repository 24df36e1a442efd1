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
    reg [22:0] write_pointer;

    always @(posedge clk) begin
        if (core_reset) begin
            queue_write <= 1'b0;
            write_pointer <= 23'd1;
        end else begin
            queue_write <= queue_push;
            if (queue_write)
                write_pointer <= {write_pointer[21:0], write_pointer[22]};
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

    // branch code of the step from predecessor {state[3:0], d} to state
    function [3:0] branch_code;
        input [5:0] state;
        input [1:0] d;
        reg [5:0] previous;
        begin
            previous = {state[3:0], d};
            branch_code = {state[4] ^ previous[4] ^ previous[3] ^ previous[1] ^ previous[0],
                           state[4] ^ previous[5] ^ previous[4] ^ previous[3] ^ previous[0],
                           state[5] ^ previous[5] ^ previous[4] ^ previous[2] ^ previous[1],
                           state[5] ^ state[4] ^ previous[5] ^ previous[4] ^ previous[1]};
        end
    endfunction

    // The two codes compared by an ACS node differ by 1100, 1011 or 0111, and BM(a) - BM(b) then
    // depends only on that mask and on the bits of a under it, so twenty differences serve every
    // comparison. Slots 0 to 3 hold mask 1100, 4 to 11 mask 1011 and 12 to 19 mask 0111.
    function [3:0] slot_mask;
        input integer slot;
        begin
            if (slot < 4)
                slot_mask = 4'b1100;
            else if (slot < 12)
                slot_mask = 4'b1011;
            else
                slot_mask = 4'b0111;
        end
    endfunction

    function [3:0] slot_code;
        input integer slot;
        reg [2:0] offset;
        begin
            offset = slot[2:0];
            if (slot < 4)
                slot_code = {offset[1:0], 2'b00};
            else if (slot < 12)
                slot_code = {offset[2] ^ 1'b1, 1'b0, offset[1:0]};
            else
                slot_code = {1'b0, offset[2:0] ^ 3'b100};
        end
    endfunction

    function integer difference_slot;
        input [3:0] first;
        input [3:0] second;
        reg [3:0] mask;
        begin
            mask = first ^ second;
            if (mask == 4'b1100)
                difference_slot = {30'd0, first[3:2]};
            else if (mask == 4'b1011)
                difference_slot = 4 + {29'd0, first[3], first[1:0]};
            else
                difference_slot = 12 + {29'd0, first[2:0]};
        end
    endfunction

    wire [11:0] lane_metric [0:80];
    wire [5:0] lane_tag [0:80];
    wire [1:0] lane_decision [0:80];

    // trellis stage
    // The branch metrics and their differences are registered once more beside the ACS nodes, one
    // cycle after the branch metric unit, so its broadcast leaves the ACS cycle.
    reg [127:0] step_metrics;

    always @(posedge acs_clock)
        step_metrics <= acs_branch_metrics;

    // Two copies of the differences, one for the states with bit 4 clear and one for those with it
    // set, halve the loads of each. The second is stored inverted, so that synthesis keeps the two
    // apart. States that share a comparison have the same bit 4.
    wire [159:0] step_differences;
    wire [159:0] step_differences_upper;

    genvar slot;
    generate
        for (slot = 0; slot < 20; slot = slot + 1) begin : step_difference
            localparam [3:0] FIRST = slot_code(slot);
            localparam [3:0] SECOND = FIRST ^ slot_mask(slot);

            // All sixteen metrics share one parity, so half the difference is the difference of
            // the halves.
            wire [7:0] difference = {acs_branch_metrics[8 * FIRST + 7], acs_branch_metrics[8 * FIRST + 1 +: 7]}
                                  - {acs_branch_metrics[8 * SECOND + 7], acs_branch_metrics[8 * SECOND + 1 +: 7]};
            reg [7:0] half;
            reg [7:0] half_inverted;

            always @(posedge acs_clock) begin
                half <= difference;
                half_inverted <= ~difference;
            end

            assign step_differences[8 * slot +: 8] = half;
            assign step_differences_upper[8 * slot +: 8] = ~half_inverted;
        end
    endgenerate

    // step controls and the clock of sixteen ACS nodes, one copy a quarter of the states
    // The nodes run only in cycles with a step or an init.
    wire [3:0] quarter_clock;
    wire [3:0] quarter_init;
    wire [3:0] quarter_window_first;

    genvar quarter;
    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : trellis_quarter
            reg step;
            reg init;
            reg window_first;

            always @(posedge clk) begin
                if (core_reset) begin
                    step <= 1'b0;
                    init <= 1'b0;
                    window_first <= 1'b0;
                end else begin
                    step <= acs_step;
                    init <= acs_init;
                    window_first <= acs_window_first;
                end
            end

            clock_gate u_step_gate (
                .clk(clk),
                .enable(step | init | core_reset),
                .test_enable(scan_en),
                .gated_clk(quarter_clock[quarter])
            );

            assign quarter_init[quarter] = init;
            assign quarter_window_first[quarter] = window_first;
        end
    endgenerate

    genvar group;
    genvar member;
    genvar entry;
    genvar load;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : lane_group
            // clocks of the group
            wire lane_clock;
            wire [22:0] queue_clocks;

            wire lane_active = lane_clock_enable & group_active[group];

            clock_gate u_lane_gate (
                .clk(clk),
                .enable(lane_active | core_reset),
                .test_enable(scan_en),
                .gated_clk(lane_clock)
            );

            for (entry = 0; entry < 23; entry = entry + 1) begin : queue_gate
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
            reg [22:0] read_pointer;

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
                    read_pointer <= 23'd1;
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
                        read_pointer <= {read_pointer[21:0], read_pointer[22]};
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

            // clocks of the lane registers that load on a control: the two offsets, the minimum
            // index and the signs read ahead, layer start, update, layer end and each written sign
            wire [11:0] load_enables = {group_write_sign_select & {5{group_write_valid}},
                                        group_update_valid & group_update_last,
                                        group_update_valid,
                                        group_start_layer,
                                        group_load_signs,
                                        group_load_minimum_index,
                                        group_load_second_offset,
                                        group_load_first_offset};
            wire [11:0] load_clocks;

            for (load = 0; load < 12; load = load + 1) begin : load_gate
                clock_gate u_load_gate (
                    .clk(clk),
                    .enable((lane_active & load_enables[load]) | core_reset),
                    .test_enable(scan_en),
                    .gated_clk(load_clocks[load])
                );
            end

            for (member = 0; member < GROUP_LANES; member = member + 1) begin : lane
                localparam INDEX = group * GROUP_LANES + member;
                localparam CHECK_MACRO = (INDEX == 80) ? 7 : INDEX / 10;
                localparam CHECK_FIELD = INDEX - 10 * CHECK_MACRO;
                localparam PREDECESSOR = (INDEX % 16) * 4;

                wire [47:0] pred_metrics;
                wire [23:0] pred_tags;
                wire step_clock;
                wire step_init;
                wire step_window_first;
                wire [31:0] branch_metrics;
                wire [47:0] branch_differences;

                if (INDEX < 64) begin : trellis_links
                    localparam [3:0] CODE0 = branch_code(INDEX, 2'd0);
                    localparam [3:0] CODE1 = branch_code(INDEX, 2'd1);
                    localparam [3:0] CODE2 = branch_code(INDEX, 2'd2);
                    localparam [3:0] CODE3 = branch_code(INDEX, 2'd3);
                    localparam QUARTER = INDEX / 16;

                    assign pred_metrics = {lane_metric[PREDECESSOR + 3], lane_metric[PREDECESSOR + 2],
                                           lane_metric[PREDECESSOR + 1], lane_metric[PREDECESSOR]};
                    assign pred_tags = {lane_tag[PREDECESSOR + 3], lane_tag[PREDECESSOR + 2],
                                        lane_tag[PREDECESSOR + 1], lane_tag[PREDECESSOR]};
                    assign step_clock = quarter_clock[QUARTER];
                    assign step_init = quarter_init[QUARTER];
                    assign step_window_first = quarter_window_first[QUARTER];
                    assign branch_metrics = {step_metrics[8 * CODE3 +: 8], step_metrics[8 * CODE2 +: 8],
                                             step_metrics[8 * CODE1 +: 8], step_metrics[8 * CODE0 +: 8]};
                    wire upper = INDEX[4];
                    wire [159:0] differences = upper ? step_differences_upper : step_differences;

                    assign branch_differences = {differences[8 * difference_slot(CODE1, CODE3) +: 8],
                                                 differences[8 * difference_slot(CODE1, CODE2) +: 8],
                                                 differences[8 * difference_slot(CODE0, CODE3) +: 8],
                                                 differences[8 * difference_slot(CODE0, CODE2) +: 8],
                                                 differences[8 * difference_slot(CODE2, CODE3) +: 8],
                                                 differences[8 * difference_slot(CODE0, CODE1) +: 8]};
                end else begin : no_trellis_links
                    assign pred_metrics = 48'd0;
                    assign pred_tags = 24'd0;
                    assign step_clock = 1'b0;
                    assign step_init = 1'b0;
                    assign step_window_first = 1'b0;
                    assign branch_metrics = 32'd0;
                    assign branch_differences = 48'd0;
                end

                processing_lane #(.LANE(INDEX)) u_lane (
                    .lane_clock(lane_clock),
                    .queue_clocks(queue_clocks),
                    .acs_clock(step_clock),
                    .core_reset(core_reset),
                    .load_clocks(load_clocks),
                    .check_read_field(check_read_data[64 * CHECK_MACRO + 5 * CHECK_FIELD +: 5]),
                    .read_edge(group_read_edge),
                    .read_sign_select(group_read_sign_select),
                    .first_iteration(group_first_iteration),
                    .posterior(posterior[8 * INDEX +: 8]),
                    .update_first(group_update_first),
                    .update_edge(group_update_edge),
                    .queue_select(read_pointer),
                    .write_edge(group_write_edge),
                    .check_write_select(group_check_write_select),
                    .posterior_update(posterior_update[8 * INDEX +: 8]),
                    .check_write_field(check_write_data[64 * CHECK_MACRO + 5 * CHECK_FIELD +: 5]),
                    .acs_init(step_init),
                    .acs_window_first(step_window_first),
                    .acs_branch_metrics(branch_metrics),
                    .acs_branch_differences(branch_differences),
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
