module acs_node #(parameter STATE = 0) (
    input clk,
    input core_reset,
    input init,
    input window_first,
    input [31:0] branch_metrics,
    input [47:0] branch_differences,
    input [47:0] pred_metrics,
    input [23:0] pred_tags,
    output [11:0] metric,
    output [5:0] tag,
    output [1:0] decision
);

    localparam [5:0] NODE = STATE[5:0];
    localparam [11:0] START_METRIC = (STATE == 0) ? 12'h000 : 12'hC00;

    // Path metrics are held modulo 2^12 instead of 2^13. Two compared candidates never differ by
    // more than 1,768 (state metrics spread at most 1,520 in the first two steps and 744 later,
    // and branch metrics 248), so a twelve-bit difference has the sign of the thirteen-bit one and
    // every decision and tag is the same.
    wire [11:0] metric0 = pred_metrics[11:0];
    wire [11:0] metric1 = pred_metrics[23:12];
    wire [11:0] metric2 = pred_metrics[35:24];
    wire [11:0] metric3 = pred_metrics[47:36];

    // candidates
    // Each candidate adds BM + 128, an unsigned byte, which raises every metric of a step by the
    // same amount and so changes no comparison. The upper four bits then only take the carry of
    // the lower byte, and are chosen between the metric and its increment to keep the carry chain
    // to eight bits.
    wire [7:0] branch0 = {~branch_metrics[7], branch_metrics[6:0]};
    wire [7:0] branch1 = {~branch_metrics[15], branch_metrics[14:8]};
    wire [7:0] branch2 = {~branch_metrics[23], branch_metrics[22:16]};
    wire [7:0] branch3 = {~branch_metrics[31], branch_metrics[30:24]};

    wire [8:0] lower0 = {1'b0, metric0[7:0]} + {1'b0, branch0};
    wire [8:0] lower1 = {1'b0, metric1[7:0]} + {1'b0, branch1};
    wire [8:0] lower2 = {1'b0, metric2[7:0]} + {1'b0, branch2};
    wire [8:0] lower3 = {1'b0, metric3[7:0]} + {1'b0, branch3};

    wire [3:0] raised0 = metric0[11:8] + 4'd1;
    wire [3:0] raised1 = metric1[11:8] + 4'd1;
    wire [3:0] raised2 = metric2[11:8] + 4'd1;
    wire [3:0] raised3 = metric3[11:8] + 4'd1;

    wire [11:0] candidate0 = {lower0[8] ? raised0 : metric0[11:8], lower0[7:0]};
    wire [11:0] candidate1 = {lower1[8] ? raised1 : metric1[11:8], lower1[7:0]};
    wire [11:0] candidate2 = {lower2[8] ? raised2 : metric2[11:8], lower2[7:0]};
    wire [11:0] candidate3 = {lower3[8] ? raised3 : metric3[11:8], lower3[7:0]};

    // comparisons
    // Each difference holds half of BM(x) - BM(y), which is always even. Adding it, doubled and
    // plus one, to metric x and the complement of metric y gives cand(x) - cand(y) with a single
    // carry chain behind the predecessor registers.
    wire [7:0] half_10 = branch_differences[7:0];
    wire [7:0] half_32 = branch_differences[15:8];
    wire [7:0] half_20 = branch_differences[23:16];
    wire [7:0] half_30 = branch_differences[31:24];
    wire [7:0] half_21 = branch_differences[39:32];
    wire [7:0] half_31 = branch_differences[47:40];

    wire [11:0] difference_10 = metric0 + ~metric1 + {{3{half_10[7]}}, half_10, 1'b1};
    wire [11:0] difference_32 = metric2 + ~metric3 + {{3{half_32[7]}}, half_32, 1'b1};
    wire [11:0] difference_20 = metric0 + ~metric2 + {{3{half_20[7]}}, half_20, 1'b1};
    wire [11:0] difference_30 = metric0 + ~metric3 + {{3{half_30[7]}}, half_30, 1'b1};
    wire [11:0] difference_21 = metric1 + ~metric2 + {{3{half_21[7]}}, half_21, 1'b1};
    wire [11:0] difference_31 = metric1 + ~metric3 + {{3{half_31[7]}}, half_31, 1'b1};

    wire one_beats_zero = difference_10 >= 12'h800;
    wire three_beats_two = difference_32 >= 12'h800;
    wire two_beats_zero = difference_20 >= 12'h800;
    wire three_beats_zero = difference_30 >= 12'h800;
    wire two_beats_one = difference_21 >= 12'h800;
    wire three_beats_one = difference_31 >= 12'h800;

    // tournament
    wire upper_beats_zero = three_beats_two ? three_beats_zero : two_beats_zero;
    wire upper_beats_one = three_beats_two ? three_beats_one : two_beats_one;
    wire upper_wins = one_beats_zero ? upper_beats_one : upper_beats_zero;

    wire [11:0] lower_metric = one_beats_zero ? candidate1 : candidate0;
    wire [11:0] upper_metric = three_beats_two ? candidate3 : candidate2;
    wire [11:0] next_metric = upper_wins ? upper_metric : lower_metric;

    wire [1:0] winner = upper_wins ? {1'b1, three_beats_two} : {1'b0, one_beats_zero};

    // trace-forward tag
    wire [5:0] lower_tag = one_beats_zero ? pred_tags[11:6] : pred_tags[5:0];
    wire [5:0] upper_tag = three_beats_two ? pred_tags[23:18] : pred_tags[17:12];
    wire [5:0] carried_tag = upper_wins ? upper_tag : lower_tag;

    wire [5:0] next_tag = window_first ? {NODE[3:0], winner} : carried_tag;

    // The clock runs only in cycles with a step or an init, so the registers need no enable. The
    // tag is stored inverted, because the kit's flip-flops have only an inverted output, which then
    // feeds the successors' tag selects directly.
    reg [11:0] metric_state;
    reg [5:0] tag_inverted;
    reg [1:0] decision_state;

    always @(posedge clk) begin
        if (core_reset | init) begin
            metric_state <= START_METRIC;
            tag_inverted <= ~NODE;
            decision_state <= 2'd0;
        end else begin
            metric_state <= next_metric;
            tag_inverted <= ~next_tag;
            decision_state <= winner;
        end
    end

    assign metric = metric_state;
    assign tag = ~tag_inverted;
    assign decision = decision_state;

endmodule
