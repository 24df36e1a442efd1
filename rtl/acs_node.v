module acs_node #(parameter STATE = 0) (
    input clk,
    input core_reset,
    input init,
    input step,
    input window_first,
    input [127:0] branch_metrics,
    input [51:0] pred_metrics,
    input [23:0] pred_tags,
    output [12:0] metric,
    output [5:0] tag,
    output [1:0] decision
);

    localparam [5:0] NODE = STATE[5:0];
    localparam [12:0] START_METRIC = (STATE == 0) ? 13'h0000 : 13'h1C00;

    // predecessor p_d = {NODE[3:0], d}, inputs u_t = NODE[4], u_t+1 = NODE[5]
    localparam [5:0] PRED0 = {NODE[3:0], 2'd0};
    localparam [5:0] PRED1 = {NODE[3:0], 2'd1};
    localparam [5:0] PRED2 = {NODE[3:0], 2'd2};
    localparam [5:0] PRED3 = {NODE[3:0], 2'd3};

    localparam [5:0] MID0 = {NODE[4], PRED0[5:1]};
    localparam [5:0] MID1 = {NODE[4], PRED1[5:1]};
    localparam [5:0] MID2 = {NODE[4], PRED2[5:1]};
    localparam [5:0] MID3 = {NODE[4], PRED3[5:1]};

    localparam [3:0] CODE0 = {NODE[4] ^ PRED0[4] ^ PRED0[3] ^ PRED0[1] ^ PRED0[0],
                              NODE[4] ^ PRED0[5] ^ PRED0[4] ^ PRED0[3] ^ PRED0[0],
                              NODE[5] ^ MID0[4] ^ MID0[3] ^ MID0[1] ^ MID0[0],
                              NODE[5] ^ MID0[5] ^ MID0[4] ^ MID0[3] ^ MID0[0]};
    localparam [3:0] CODE1 = {NODE[4] ^ PRED1[4] ^ PRED1[3] ^ PRED1[1] ^ PRED1[0],
                              NODE[4] ^ PRED1[5] ^ PRED1[4] ^ PRED1[3] ^ PRED1[0],
                              NODE[5] ^ MID1[4] ^ MID1[3] ^ MID1[1] ^ MID1[0],
                              NODE[5] ^ MID1[5] ^ MID1[4] ^ MID1[3] ^ MID1[0]};
    localparam [3:0] CODE2 = {NODE[4] ^ PRED2[4] ^ PRED2[3] ^ PRED2[1] ^ PRED2[0],
                              NODE[4] ^ PRED2[5] ^ PRED2[4] ^ PRED2[3] ^ PRED2[0],
                              NODE[5] ^ MID2[4] ^ MID2[3] ^ MID2[1] ^ MID2[0],
                              NODE[5] ^ MID2[5] ^ MID2[4] ^ MID2[3] ^ MID2[0]};
    localparam [3:0] CODE3 = {NODE[4] ^ PRED3[4] ^ PRED3[3] ^ PRED3[1] ^ PRED3[0],
                              NODE[4] ^ PRED3[5] ^ PRED3[4] ^ PRED3[3] ^ PRED3[0],
                              NODE[5] ^ MID3[4] ^ MID3[3] ^ MID3[1] ^ MID3[0],
                              NODE[5] ^ MID3[5] ^ MID3[4] ^ MID3[3] ^ MID3[0]};

    // branch metrics of the four transitions
    wire [7:0] branch0 = branch_metrics[8 * CODE0 +: 8];
    wire [7:0] branch1 = branch_metrics[8 * CODE1 +: 8];
    wire [7:0] branch2 = branch_metrics[8 * CODE2 +: 8];
    wire [7:0] branch3 = branch_metrics[8 * CODE3 +: 8];

    wire [12:0] extended0 = {{5{branch0[7]}}, branch0};
    wire [12:0] extended1 = {{5{branch1[7]}}, branch1};
    wire [12:0] extended2 = {{5{branch2[7]}}, branch2};
    wire [12:0] extended3 = {{5{branch3[7]}}, branch3};

    wire [12:0] metric0 = pred_metrics[12:0];
    wire [12:0] metric1 = pred_metrics[25:13];
    wire [12:0] metric2 = pred_metrics[38:26];
    wire [12:0] metric3 = pred_metrics[51:39];

    // candidates
    wire [12:0] candidate0 = metric0 + extended0;
    wire [12:0] candidate1 = metric1 + extended1;
    wire [12:0] candidate2 = metric2 + extended2;
    wire [12:0] candidate3 = metric3 + extended3;

    // Each comparison adds the branch difference straight to the metric difference instead of
    // subtracting two candidates, so only one carry chain lies on the loop.
    wire [12:0] delta_10 = extended0 - extended1;
    wire [12:0] delta_32 = extended2 - extended3;
    wire [12:0] delta_20 = extended0 - extended2;
    wire [12:0] delta_30 = extended0 - extended3;
    wire [12:0] delta_21 = extended1 - extended2;
    wire [12:0] delta_31 = extended1 - extended3;

    wire [12:0] difference_10 = metric0 - metric1 + delta_10;
    wire [12:0] difference_32 = metric2 - metric3 + delta_32;
    wire [12:0] difference_20 = metric0 - metric2 + delta_20;
    wire [12:0] difference_30 = metric0 - metric3 + delta_30;
    wire [12:0] difference_21 = metric1 - metric2 + delta_21;
    wire [12:0] difference_31 = metric1 - metric3 + delta_31;

    // tournament
    wire one_beats_zero = difference_10 >= 13'h1000;
    wire three_beats_two = difference_32 >= 13'h1000;
    wire two_beats_zero = difference_20 >= 13'h1000;
    wire three_beats_zero = difference_30 >= 13'h1000;
    wire two_beats_one = difference_21 >= 13'h1000;
    wire three_beats_one = difference_31 >= 13'h1000;

    wire upper_beats_zero = three_beats_two ? three_beats_zero : two_beats_zero;
    wire upper_beats_one = three_beats_two ? three_beats_one : two_beats_one;
    wire upper_wins = one_beats_zero ? upper_beats_one : upper_beats_zero;

    wire [12:0] lower_metric = one_beats_zero ? candidate1 : candidate0;
    wire [12:0] upper_metric = three_beats_two ? candidate3 : candidate2;
    wire [12:0] next_metric = upper_wins ? upper_metric : lower_metric;

    wire [1:0] winner = upper_wins ? {1'b1, three_beats_two} : {1'b0, one_beats_zero};

    // trace-forward tag
    wire [5:0] lower_tag = one_beats_zero ? pred_tags[11:6] : pred_tags[5:0];
    wire [5:0] upper_tag = three_beats_two ? pred_tags[23:18] : pred_tags[17:12];
    wire [5:0] carried_tag = upper_wins ? upper_tag : lower_tag;
    wire [5:0] next_tag = window_first ? {NODE[3:0], winner} : carried_tag;

    reg [12:0] metric_state;
    reg [5:0] tag_state;
    reg [1:0] decision_state;

    always @(posedge clk) begin
        if (core_reset | init) begin
            metric_state <= START_METRIC;
            tag_state <= NODE;
        end else if (step) begin
            metric_state <= next_metric;
            tag_state <= next_tag;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            decision_state <= 2'd0;
        end else if (step) begin
            decision_state <= winner;
        end
    end

    assign metric = metric_state;
    assign tag = tag_state;
    assign decision = decision_state;

endmodule
