module branch_metric_unit (
    input clk,
    input core_reset,
    input start,
    input [1:0] rate,
    input [16:0] stages,
    input [7:0] stage_pairs,
    input [127:0] stage_data,
    output stage_pop,
    output step_ready,
    input issue,
    output [127:0] branch_metrics
);

    localparam RATE_1_2 = 2'd0;
    localparam RATE_2_3 = 2'd1;
    localparam RATE_3_4 = 2'd2;

    reg [1:0] block_rate;
    reg [2:0] phase;
    reg [18:0] budget;
    reg [255:0] buffer;
    reg [4:0] read_pointer;
    reg [5:0] fill;
    reg write_half;
    reg in_flight;

    // pair budget
    // The budget counts stages (or three times the stages) so that every rate
    // decrements by a whole number per pair, which avoids a divider for 4S/3 and 6S/5.
    wire [18:0] stages_wide = {2'b00, stages};
    wire [18:0] stages_triple = stages_wide + {stages_wide[17:0], 1'b0};
    wire triple_budget = (rate == RATE_2_3) | (rate == 2'd3);
    wire [18:0] start_budget = triple_budget ? stages_triple : stages_wide;

    reg [18:0] pair_cost;
    always @(*) begin
        case (block_rate)
            RATE_1_2: pair_cost = 19'd8;
            RATE_2_3: pair_cost = 19'd32;
            RATE_3_4: pair_cost = 19'd12;
            default: pair_cost = 19'd40;
        endcase
    end

    wire budget_left = ~budget[18] & (budget != 19'd0);
    wire pair_available = (stage_pairs > 8'd1) | ((stage_pairs == 8'd1) & ~in_flight);
    wire [6:0] committed = {1'b0, fill} + (in_flight ? 7'd16 : 7'd0);
    wire room = committed <= 7'd16;
    assign stage_pop = budget_left & pair_available & room;

    // llrs needed by the next step
    reg [2:0] need;
    always @(*) begin
        case (block_rate)
            RATE_1_2: need = 3'd4;
            RATE_2_3: need = 3'd3;
            RATE_3_4: need = (phase == 3'd2) ? 3'd2 : 3'd3;
            default: need = ((phase == 3'd0) | (phase == 3'd2)) ? 3'd3 : 3'd2;
        endcase
    end

    assign step_ready = {3'b000, need} <= fill;

    // front of the buffer: the two words of four llrs that hold it, then its four llrs by offset
    wire [2:0] word = read_pointer[4:2];
    wire [2:0] next_word = word + 3'd1;
    wire [1:0] offset = read_pointer[1:0];
    wire [63:0] window = {buffer[32 * next_word +: 32], buffer[32 * word +: 32]};
    wire [7:0] front0 = window[8 * offset +: 8];
    wire [7:0] front1 = window[8 * offset + 8 +: 8];
    wire [7:0] front2 = window[8 * offset + 16 +: 8];
    wire [7:0] front3 = window[8 * offset + 24 +: 8];

    // depuncturing
    reg [7:0] llr_a0;
    reg [7:0] llr_b0;
    reg [7:0] llr_a1;
    reg [7:0] llr_b1;
    always @(*) begin
        llr_a0 = front0;
        llr_b0 = front1;
        llr_a1 = front2;
        llr_b1 = 8'd0;
        case (block_rate)
            RATE_1_2: begin
                llr_b1 = front3;
            end
            RATE_2_3: begin
                llr_b1 = 8'd0;
            end
            RATE_3_4: begin
                if (phase == 3'd1) begin
                    llr_a0 = 8'd0;
                    llr_b0 = front0;
                    llr_a1 = front1;
                    llr_b1 = front2;
                end else if (phase == 3'd2) begin
                    llr_b0 = 8'd0;
                    llr_a1 = 8'd0;
                    llr_b1 = front1;
                end
            end
            default: begin
                if (phase == 3'd1) begin
                    llr_a0 = 8'd0;
                    llr_b0 = front0;
                    llr_a1 = front1;
                end else if (phase == 3'd2) begin
                    llr_a0 = 8'd0;
                    llr_b0 = front0;
                    llr_a1 = front1;
                    llr_b1 = front2;
                end else if (phase != 3'd0) begin
                    llr_b0 = 8'd0;
                    llr_a1 = 8'd0;
                    llr_b1 = front1;
                end
            end
        endcase
    end

    reg [2:0] next_phase;
    always @(*) begin
        next_phase = phase + 3'd1;
        if (block_rate == RATE_3_4 && phase == 3'd2) begin
            next_phase = 3'd0;
        end
        if (block_rate == 2'd3 && phase == 3'd4) begin
            next_phase = 3'd0;
        end
    end

    // buffer control
    wire [5:0] fill_after_issue = fill - (issue ? {3'b000, need} : 6'd0);

    always @(posedge clk) begin
        if (core_reset) begin
            budget <= 19'd0;
            block_rate <= 2'd0;
            phase <= 3'd0;
            read_pointer <= 5'd0;
            fill <= 6'd0;
            write_half <= 1'b0;
            in_flight <= 1'b0;
        end else if (start) begin
            budget <= start_budget;
            block_rate <= rate;
            phase <= 3'd0;
            read_pointer <= 5'd0;
            fill <= 6'd0;
            write_half <= 1'b0;
            in_flight <= 1'b0;
        end else begin
            in_flight <= stage_pop;
            if (stage_pop) begin
                budget <= budget - pair_cost;
            end
            if (issue) begin
                read_pointer <= read_pointer + {2'b00, need};
                phase <= (block_rate == RATE_1_2 || block_rate == RATE_2_3) ? 3'd0 : next_phase;
            end
            fill <= fill_after_issue + (in_flight ? 6'd16 : 6'd0);
            if (in_flight) begin
                write_half <= ~write_half;
            end
        end
    end

    always @(posedge clk) begin
        if (in_flight & ~write_half) begin
            buffer[127:0] <= stage_data;
        end
        if (in_flight & write_half) begin
            buffer[255:128] <= stage_data;
        end
    end

    // depunctured llrs of the step at the front
    // These and the metrics load every cycle, so the metrics hold an issued step's values two
    // cycles after its issue, which is when the lane pool takes them.
    reg [7:0] stage_a0;
    reg [7:0] stage_b0;
    reg [7:0] stage_a1;
    reg [7:0] stage_b1;

    always @(posedge clk) begin
        stage_a0 <= llr_a0;
        stage_b0 <= llr_b0;
        stage_a1 <= llr_a1;
        stage_b1 <= llr_b1;
    end

    // sixteen radix-4 branch metrics
    wire [7:0] first_same = stage_a0 + stage_b0;
    wire [7:0] first_differ = stage_a0 - stage_b0;
    wire [7:0] second_same = stage_a1 + stage_b1;
    wire [7:0] second_differ = stage_a1 - stage_b1;

    wire [31:0] first_pair = {8'd0 - first_same, 8'd0 - first_differ, first_differ, first_same};
    wire [31:0] second_pair = {8'd0 - second_same, 8'd0 - second_differ, second_differ, second_same};

    reg [127:0] metrics;
    integer code;
    always @(posedge clk) begin
        for (code = 0; code < 16; code = code + 1) begin
            metrics[8 * code +: 8] <= first_pair[8 * (code / 4) +: 8] + second_pair[8 * (code % 4) +: 8];
        end
    end

    assign branch_metrics = metrics;

endmodule
